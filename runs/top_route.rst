Top routing
===========

route-top-1 built the top's tree and global routes but stopped in hold repair
on the global routes. Its tree balanced the taps within 27.4 ps at SS and
39.6 ps at FF, against the plan's 30 ps, and left 3,561 hold buffers. This
record covers the changes to the tree and the run that took the top to GDS
(route-top-2) with the rebuilt partitions.

Tree
----

Four trial trees were built on the placement of route-top-1 (place-top-7),
each one change apart, in scratch folders with three threads. They are not
in the table of runs, because no database of theirs was kept.

The reset pins reach every reset register's data pin through the test-mode
bypass once the flow frees ``test_mode``. Under the 1 ns bound on the reset
pins those paths across the strip read -55.5 ps at the tree (total
-3,952 ps), and setup repair on the global routes did not end. Those paths exist only in shift, at 100 MHz, so the flow
now times them at the shift period. Sign-off holds ``test_mode`` at 0 in
``func`` and is not affected.

The taps could not be balanced at both corners because their wire was
unequal: the channel 1 tap sat at the split with no wire, while the east tap
had three hops of about 110 um. Wire delay is the same at SS and FF, and the
delay chains are cells, so any chain count left one corner over 30 ps. The
near taps' branches now run out to the next channel and back, which gives
every branch two or three hops. The first trial read 16.5 ps at SS and
16.4 ps at FF.

The balance measured only the top's ungated registers, but most of the
top's registers sit behind a clock gate (every bus stage and the output
FIFO), about 100 ps later at FF. Hold at the merge registers then needed
up to 140 ps, and repair inserted 2,747 buffers::

   0 |  0 |  0 |  0 | +0.0% | -140.256 | -99719.555 | u_merge_stage3.out_data[80]_reg/D

Each tap now feeds its clock gates from a buffer of its own, and the gated
registers get their own chain, sized to the same target as the others. In
the second trial hold repair cleared the merge registers, but left the
ingest port registers at -44.5 ps of hold at FF: their input nets also feed
the admission logic, whose setup had 5 ps to spare, and hold repair backed
out every buffer that it put on those shared nets. A third trial that let
hold repair cost setup put the buffers ahead of the branch, and setup fell to
-125.6 ps at SS on ``s_axis_tuser[0]``. The flow now gives each register that
an input port reaches through at most three gates a delay chain at its own
data pin, for three quarters of its hold miss and within its setup slack, and
leaves the rest to hold repair. The fourth trial, with the rebuilt lane's
views, ended at +7.3 ps setup at SS and +7.6 ps hold at FF.

route-top-2
-----------

The committed flow took the top from synthesis with both rebuilt partitions.
At the tree the balance report gives::

   ss  tap to tap skew 16.0 ps
   ff  tap to tap skew 11.9 ps

.. list-table::
   :header-rows: 1

   * - Figure at the tree
     - route-top-1
     - route-top-2
   * - Tap-to-tap skew SS / FF (ps)
     - 27.4 / 39.6
     - 16.0 / 11.9
   * - Setup WNS SS (ps)
     - -55.5 (test-mode reset path)
     - -1.1
   * - Hold WNS SS / FF (ps)
     - +8.3 / +7.5
     - +18.6 / +7.5
   * - Delay cells for hold
     - 3,561 repair buffers
     - 2,872 port chain buffers and 488 repair buffers
   * - Instances
     - 24,283
     - 22,022

The total of hold cells barely changed. They moved from the merge registers
to the ingest port registers, whose need comes from the 5% derates on about
600 ps of insertion and does not depend on the tree's balance.

Global routing left 3,568 overflow (M6 1,872, M2 1,360, M4 336) after 20
rounds, against 521 in route-top-1. The overflow lies in rows over lanes 0 to
2, where the ingest, parameter and output buses cross between the channels
at the y of the lane pins. The global router counts M6 over the partitions at
about half its tracks: with the partitions in place its resource table starts
M6 at 875,133 track gcells, and with the partition instances removed from a
copy of the same database at 1,642,220. The cause in the router was not found.
The repair after global routing then ran for more than half an hour in the
incremental reroute, in FastRoute's maze router, and was stopped, so the top
now skips repair on its global routes and goes to detailed routing from the
tree stage. On the global routes, without that repair, the run reads::

   Corner ss: setup worst slack -113.8 ps, total -380.2 ps; hold worst slack -57.4 ps, total -503.7 ps
   Corner ff: setup worst slack 224.5 ps, total 0.0 ps; hold worst slack -76.1 ps, total -2832.0 ps

The routed top reads, at the final stage on its own extraction::

   Corner ss: setup worst slack -110.8 ps, total -372.5 ps; hold worst slack -93.5 ps, total -360.5 ps
   Corner ff: setup worst slack 235.0 ps, total 0.0 ps; hold worst slack -113.2 ps, total -7076.1 ps

Detailed routing took 75 minutes on 8 threads and ended with no violation.
The setup misses are four tag pointer registers of the output queue in
channel 3, fed over about 110 um from the east region through small gates.
The hold misses sit between channel 3 and lane 2 and between channels 1 and
2: after routing, the clock branches no longer match the balance that the
tree stage made on estimated wires. The channel 3 tap reads 220 ps at FF, the
channel 2 branch's two return hops read 132 and 109 ps, and the tree stage
had estimated every tap at about 410 ps.

Sign-off
--------

The first sign-off run of the routed top was stopped, because every net that
the tree and the port chains had named after its buffer lost its parasitics
(2,981 of 18,048 nets) and Yosys refused the netlist::

   ERROR: Cannot add cell `\clk_branch_channel0_0' because a signal with the same name was already created

The final stage now renames such nets (3,041 of them). The repeated run,
signoff-top-1, ends::

   SIGNOFF FAIL basenji_lme (not signed off): 22 passed; failed: structure, crossings, ir; open: gatesim, slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Check
     - Result in signoff-top-1
   * - slack
     - setup -110.8 ps, hold -113.2 ps
   * - electrical
     - slew up to 0.68 ns on the tag pointer paths
   * - clocks
     - clock slew 65.5 ps at TT, port skew 51.6 ps (1 of 470)
   * - ir
     - 19.9% on VDD, 19.2% on VSS, fed from the M9 pin shapes
   * - gatesim
     - ``both_resets`` stops at 5 ns on a lane assertion armed by a random reset pulse
   * - structure, crossings
     - 16 unread write data bits and the fitter's tied-off status bits, since listed with reasons
   * - drc, lvs, routing, equiv, bench, coverage, mutants, levels
     - pass

Flat timing over both levels (118,274 cells, every lane instance, sign-off
parasitics) reads setup -110.8 ps at SS, hold -93.5 ps at SS and -118.3 ps
at FF, on the same paths. The routed top's 54 scan chains shift in the scan
shift simulation.

Unchecked in this pass: the tap skew and IR share own checks on the routed
top, a rerun of sign-off after the new [[allow]] and [[crossing]] entries,
and the tree built with the buffer nets named apart from their buffers.
