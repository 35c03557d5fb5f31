Partition rebuild
=================

The first sign-off runs of the partitions (signoff-lane-2 and
signoff-fitter-2) were OPEN on three classes of item: gate-level simulation,
clock slew and port skew, and DRC markers at the west pins. Both partitions
were rebuilt from synthesis with three fixes (route-lane-2, route-fitter-2)
and signed off again (signoff-lane-3, signoff-fitter-3).

Gate-level simulation stopped at 1 ns in every run. The simulation starts
from a random state, and the RTL assertions of the modules that stay in RTL
fired before the reset pipeline had flushed. Each module with assertions now
checks them only after it has seen its reset asserted and released. The
flag is plain RTL, which synthesis removes because only the assertions read
it, but the changed source still gave ABC a different netlist (11,362 lane
cells against 11,351), so the rebuild starts at synthesis. With the flag in
place the bench itself then failed from a random state::

   [1.0 ns] ERROR s_axis_tready is 1 in a core reset or 0 cycles after its release

The reset synchronizers assert asynchronously, but the bench held both
resets low from time 0, so the simulator saw no falling edge and the
synchronizers kept their random state until the first clock edge. The bench
now lowers both resets a quarter period after time 0. The workload,
core_reset and both_resets runs then passed from a random start state in
Verilator, and ``make bench`` passed its 12 runs.

The lane's clock slew (212 ps at TT against 60 ps) and port skew (85 ps
against 50 ps) were both at ``out_data[13]_reg``, whose leaf also carried the
clock pins of two register files. The fitter's slew (100.6 ps) had the same
cause at the leaf that clocked both SRAMs. Each macro now gets a buffer of its
own beside its clock pins, of the same size as the nearest leaf buffer and fed
from that buffer's input::

   [INFO FLW-0072] Clocked g_source\[0\].u_bank.u_macro from clkbuf_macro_g_source\[0\]_u_bank_u_macro, beside leaf buffer clkbuf_leaf_2_clk_regs.

The M4.S.2 markers (28 in the lane, 2 in the fitter) lay between x = 0.240
and 0.248 um, on the tracks of the west pins. The pins run on M4 from the edge
to x = 0.240 um, and the first VDD strap on M5 stood at x = 0.24 to 0.36 um,
so the M4 pad of its via stack to the rails began 8 nm from a pin's end
wherever the two shared a track. The straps now start at an offset of
0.588 um, in the partitions and in the top's own rows.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-lane-1
     - route-lane-2
     - route-fitter-1
     - route-fitter-2
   * - Cells synthesized
     - 11,351
     - 11,362
     - 44,413
     - 44,530
   * - Cells placed, no fill or taps
     - 14,768
     - 13,912
     - 45,650
     - 45,337
   * - Cell area (um2)
     - 1,945.1
     - 1,881.4
     - 6,338.8
     - 6,311.3
   * - Hold buffers at the tree
     - 2,699
     - 1,790
     - not counted
     - 1,617
   * - Clock insertion SS (ps)
     - 177 to 300
     - 162 to 216
     - 226 to 303
     - 207 to 260
   * - Clock insertion FF (ps)
     - 107 to 197
     - 100 to 134
     - 138 to 191
     - 127 to 160
   * - Setup WNS SS, flow extraction (ps)
     - +26.1
     - +63.9
     - +4.5
     - +26.4
   * - Hold WNS SS / FF, flow extraction (ps)
     - +7.3 / +6.4
     - +18.5 / +4.4
     - +13.2 / +5.6
     - +15.0 / +5.4
   * - Router violations
     - 0
     - 0
     - 0
     - 0
   * - Detailed route time
     - 51 min on 4 threads
     - 34 min on 4 threads
     - 58 min on 8 threads
     - 50 min on 8 threads

The insertion range narrowed in both partitions with the macro buffers, and
the lane's hold buffers fell by a third in the same run. Which part of each
change comes from the buffers and which from the new netlist was not
separated.

Sign-off
--------

The first runs of the rebuilt partitions failed only because their pending
rows no longer had anything to cover, so the rows were removed and the runs
were repeated. Both repeated runs end in a pass::

   SIGNOFF PASS lme_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS lme_fitter: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-lane-2
     - signoff-lane-3
     - signoff-fitter-2
     - signoff-fitter-3
   * - Verdict
     - OPEN, 24 passed
     - PASS, 27 passed
     - OPEN, 24 passed
     - PASS, 27 passed
   * - Setup / hold slack (ps)
     - +26.1 / +6.4
     - +63.9 / +4.4
     - +4.5 / +3.7
     - +26.4 / +5.4
   * - Port register skew (ps)
     - 85
     - 14.5
     - 35.9
     - 12.9
   * - Clock slew (ps)
     - 212
     - 41.5
     - 100.6
     - 45.3
   * - Static IR drop, worst rail
     - 0.55%
     - 0.74%
     - 0.98%
     - 0.27%
   * - DRC markers beyond a stock block's
     - 28
     - 0
     - 2
     - 0
   * - Power (mW)
     - 55.9
     - 55.8
     - 14.1
     - 14.1
   * - Logic cells counted by sign-off
     - not read
     - 10,714
     - not read
     - 41,620

The lane's IR drop rose and the fitter's fell. Both stay within the 1% share
of a partition, and neither change was traced to its cause.

Unchecked: the partitions' timing views were written from the routed
databases in one session a corner, but no sign-off run reads them alone; the
top's sign-off and flat timing judge them.
