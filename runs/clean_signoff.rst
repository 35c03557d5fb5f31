Clean sign-off run
==================

This record covers a ``make signoff`` from a clean checkout of commit
dbf138f (make-signoff-3), the cause of the top's run-to-run differences that
it exposed, and the two top-level runs that followed.

Clean build
-----------

A fresh clone was built with an empty build folder. The partitions were
built side by side with ``make -j2 handoff-lme_lane handoff-lme_fitter``,
and then ``make signoff`` ran sign-off on each level, built the top and ran
the project's own checks::

   SIGNOFF PASS lme_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS lme_fitter: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS basenji_lme: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check was not applicable in the clone, so it is the one check that
this run did not make. Both partitions repeat route-lane-7 and
route-fitter-7 exactly: their netlists are identical, and their parasitics
differ only in the SPEF's date line (route-lane-8, route-fitter-8,
signoff-lane-9, signoff-fitter-7).

The top (route-top-13, signoff-top-14) passed with +37.7 ps of setup and
+3.5 ps of hold at FF. Its taps read 14.7 ps apart at SS and 22.6 ps at FF
on the global routes, as in route-top-11, and 37.0 and 29.0 ps on the routed
wires before the ECO. The ECO's 12 tree swaps brought them to 16.7 and
19.8 ps, and its 2 hold swaps closed the last 3 hold misses.

The project's own checks then passed 16 and failed one, the lane's
utilization (37.4%), which stays open in signoff/pending. Flat timing read
+16.6 ps of setup at SS and +2.7 ps of hold at FF, and every scan chain
shifted on the routed netlists. The whole run took 3 hours 50 minutes, of
which the partitions took 46 minutes and the top's sign-off 53.

Where the top's runs part
-------------------------

route-top-13's placement is identical to route-top-11's, but its clock tree
database is not. The placement of route-top-12 was not identical either,
although all three runs started from the same global placement. A dump of
every instance's place and orientation found the only differences:

=====================  =========================================================
Runs compared          Differences
=====================  =========================================================
placement, 11 and 12   orientation of 4 flops (``u_ingest.data_q[66]`` to ``[69]``)
tree, 11 and 13        orientation of 3 port hold buffers, and the detailed
                       placer's log reads ``Mirrored 4912 instances`` against 4914
=====================  =========================================================

Both come from ``optimize_mirroring``, the last step of the placement and
tree stages. Two more runs of the placement stage on the same global
placement gave route-top-11's database, so the step differs only now and
then. The balance stage run twice on route-top-12's tree gave identical
databases, and the global route stage had already repeated on one balance
database, so every later difference follows from those few orientations.

The top now keeps the orientations that legalization gives (setting
``mirror_cells``), and the partitions still mirror. Without mirroring, the
placement and tree stages gave identical databases in two runs each, and so
did the balance stage run again on the new flow's tree.

Top without mirroring
---------------------

route-top-14 is the first top of the new flow, built with the partitions of
make-signoff-3. Its taps read 75.1 ps apart at SS and 43.5 ps at FF on the
global routes, and 65.7 and 36.2 ps on the routed wires, because the
channel 0 tap came out about 50 ps early. The ECO swapped three cells of that
branch, which moved channel 0 49 ps later and left one hold miss that no swap
could reach. Sign-off (signoff-top-15) failed the slack class in both modes
and was stopped, with -9.4 ps at TT as the worst::

   fail hold/shift/SS: -0.008349 ns (at least 0), scan_in[7] to u_ingest_stage0.out_data[15]_reg/SI; 1 of 10361 endpoints miss
   fail hold/shift/FF: -0.006577 ns (at least 0), scan_in[7] to u_ingest_stage0.out_data[15]_reg/SI; 1 of 10361 endpoints miss

The scan input ports' delays refer to the taps' mean, so a path from
``scan_in`` moves with its flop's tap as much as a scan hop between taps
does. The global route stage now holds the nine clk flops behind scan input
ports to the hops' 33 ps of hold uncertainty during repair, with the 20 hops
between taps.

Scan input ports held
---------------------

route-top-15 routed route-top-14's balance database again with this margin.
Hold repair on the global routes put in 9 more buffers than in route-top-14,
and the taps read as they did there. The ECO made the same three tree swaps
and two hold swaps, and left no hold miss::

   Tap arrivals after 3 swaps
     ss max: 564.6 574.0 561.0 580.1 572.5 567.9, spread 19.1 ps
     ff max: 373.7 382.4 372.2 382.9 384.5 388.0, spread 15.8 ps
   Corner ss: setup worst slack 27.0 ps, total 0.0 ps; hold worst slack 5.5 ps, total 0.0 ps
   Corner ff: setup worst slack 231.4 ps, total 0.0 ps; hold worst slack 4.9 ps, total 0.0 ps

Its sign-off (signoff-top-16) passed every check but ``record``, because
runs/signoff.csv still held signoff-top-9's setup slack::

   fail setup_slack_ns: 0.025785, recorded as 0.051454 (within 0.02)

A second run with ``--record`` (signoff-top-17) wrote this run's figures to
the file::

   SIGNOFF PASS basenji_lme: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The project's own checks on route-top-15 passed 16 and failed the lane's
utilization, as in make-signoff-3. Flat timing read +11.7 ps of setup at SS
and +2.8 ps of hold at FF, and the taps 19.1 ps apart at SS and 15.8 ps at
FF.

=================================  ====================  ====================  ====================
Figure                             route-top-13          route-top-14          route-top-15
=================================  ====================  ====================  ====================
Flow                               dbf138f, mirroring    no mirroring          no mirroring, ports held
Sign-off                           signoff-top-14, PASS  signoff-top-15, FAIL  signoff-top-17, PASS
Setup slack, worst                 +37.7 ps              +24.9 ps (routed)     +25.8 ps
Hold slack, worst                  +3.5 ps at FF         -9.4 ps at TT         +3.7 ps at TT
Taps on global routes, SS / FF     14.7 / 22.6 ps        75.1 / 43.5 ps        75.1 / 43.5 ps
Taps after the ECO, SS / FF        16.7 / 19.8 ps        19.3 / 15.2 ps        19.1 / 15.8 ps
Port register skew                 17.4 ps               -                     16.4 ps
Cell area (um2)                    2,920.2               2,922.7               2,923.4
=================================  ====================  ====================  ====================

The setup figures of route-top-14 come from the ECO's report, because its
sign-off was stopped. The worst setup path of route-top-15 runs from
``s_axis_tdata[217]`` to its port register at SS.

Where the taps move
-------------------

The taps of route-top-14 and route-top-15 read 75 ps apart on their final
global routes, after the balance stage had added 16 delay buffers on its own
global route. A scratch run (tap-trace-1) routed route-top-15's tree once
more as the balance stage does, with 4 threads, and listed every hop from
the clock port to each tap with its routed length. One hop accounts for the
difference. In the balance stage's route, ``clk_branch_channel0_0`` runs
185.3 um over a span of 98.5 um, 71.8 um of it on M5, and its wire takes
41.7 ps at SS where the first hops of the other branches, of the same span,
take 12.0 to 13.3 ps::

   [INFO GRT-0237] Net clk_branch_channel0_0 global route wire length: 185.25um
           Layer M5   : 71.82um
           Layer M6   : 100.32um
           Layer M7   : 13.11um

The channel 0 tap is therefore the latest there (79.6 ps after the east tap
in tap-trace-1, 75.1 ps in the stage's own report), and it gets no delay
buffer while the other five get one to five. The final global route lays
the same net straight on M6 and M7 (98.6 and 16.0 um in its guides) and the
detailed router follows it (114.0 um), so the channel 0 tap arrives 55 ps
before the others on the routed wires, and the ECO's three swaps on that
branch close the gap. Why the first route takes the detour and the second
does not was not found. The two databases differ only in the 16 delay
buffers and the cells that legalization moved for them.

The record Top routes, taps and power grid lists the other ways of placing
these buffers that were tried. Each of them moved a branch hop or broke hold
on the routed wires, so the flow keeps the balance stage and the ECO.

Not checked
-----------

Only the placement, tree and balance stages were run twice on the new flow.
The global route stage repeated once on one balance database before this
record, and the detailed router repeats in the partitions, but neither was
run twice on route-top-15's inputs. No clean ``make signoff`` had been run on
the present flow when route-top-15 was made.
