Strip at 5:1
============

The strip is 562.194 by 107 um (5.25:1) because the lanes are 86.022 um wide.
A scratch run (place-top-11) tried to keep the 5:1 ratio at 534.978 by 107 um
with the same partitions, by giving the top less width: a 13.662 um west
region, channels sized by the stages that they hold (7.020, 8.046, 5.022 and
8.046 um) and a 29.970 um east region. A first try with four channels of
5.94 um and an 18 um west region stopped in global placement, because
channel 1 could not hold its 623 stage cells::

   [ERROR FLW-0090] No room in channel 1 for u_param_stage1.out_data\[6\]_reg.

Placement and the clock tree met timing, but the placement's global route
overflowed more than the committed strip's, on M6 over the partitions and
on M4 at the edges of channel 1:

===============================  ================  ================
Figure                           route-top-8       place-top-11
===============================  ================  ================
Strip (um)                       562.194 x 107     534.978 x 107
Setup at placement, SS (ps)      +103.2 (+92.6)    +108.3 (+98.4)
Placement GR overflow, M4 / M6   0 / 3             161 / 63
M6 resource (placement GR)       810,121           735,142
Setup after the tree, SS (ps)    +6.9              +17.0
===============================  ================  ================

The balance stage's global route then ran for 44 minutes without finishing,
where the committed strip takes 20. A separate global route of the same
tree with five rip-up rounds ended at 1,970 overflow::

   M4              205494         29174           14.20%             2 /  0 / 473
   M6              735142        347555           47.28%             2 /  1 / 1422
   M7             1212198         39473            3.26%             2 /  2 / 74

The same five-round route of the committed strip's tree ends at 1,253
(M6 993, M4 151, M7 109) in 2 minutes, and the flow's 20 rounds clear that.
In both, most of the M6 overflow lies over lanes 1 and 2 and the fitter
between 40 and 60 um, the rows of the partitions' middle pins and the top's
wide M6 supply straps, and the 5:1 strip has about twice as much there
(1,153 against 598 in the congestion reports). The M6 demand is the same as in the committed strip, but the
narrower channels and west region give up the M5 and M6 tracks on which the
buses change rows, so the buses change rows over the partitions, where the
router rates M6 at half its tracks. The run was stopped at 44 minutes, so
whether its 20 rounds would have cleared the overflow is not known. The
strip stays at 562.194 um with its 5.25:1 ratio open in signoff/pending.
Detailed routing, sign-off and flat timing were not run on this floorplan.

The run was later resumed from its tree (balance-top-11b). The balance
stage's global route finished after 77 minutes, against 20 for the committed
strip, and the taps stood 81.5 ps apart at SS before the balance (about
45 ps in the committed strip)::

   before ss  east 469.7 channel2 482.4 channel3 516.5 channel1 535.7 channel0 551.2 west 499.0, tap to tap skew 81.5 ps

The global routing stage that followed had not finished when it was stopped.

A narrower lane
---------------

The other way to a 5:1 strip keeps the channels at 11.988 um and narrows
the lanes to 79.218 um, which makes the strip 534.978 um long. A scratch run
at that width (route-lane-79a) took the lane with its ingest pins on M5 over
the band, as in route-lane-71h, through global and detailed routing:

===============================  ================  ================
Figure                           route-lane-6      route-lane-79a
===============================  ================  ================
Width (um)                       86.022            79.218
Utilization, core less macros    37.4%             43.5% (scaled)
Placement GR overflow            0                 59
Global routing overflow          0                 64
Setup / hold on global routes    +32.7 / +10.1 ps  +51.4 / +8.1 ps
DRC markers by iteration         5,318 to 0 in 7   7,114 to 81 in 13
===============================  ================  ================

The flow's incremental reroutes after repair stop on any overflow
(``GRT-0232 Routing congestion too high``), so the scratch run let them keep
the overflow that they start from. Detailed routing was still clearing its
last markers when it was stopped. Its utilization is scaled from
route-lane-6's cell area, and no extraction, sign-off or top-level
run was made at this width. The lane would still miss the specification's
54%, but the strip would be 5:1 with the committed channels.


The same lane was run again in the committed flow's build folder
(route-lane-79b). Its global route matched route-lane-79a's (64 overflow),
and detailed routing went on past iteration 13 to 26 markers at iteration 16,
then rose again and stood at 43 after 35 iterations, most of them shorts on
M3. It was stopped after 88 minutes.

The top over the narrower lanes
-------------------------------

A scratch top at 534.978 by 107 um (place-top-12) read four 79.218 um lanes
through an abstract written from route-lane-79b's global routes. The lanes'
192 ingest pins over the band each need an M6 row of their own inside the
20.76 um band, where 221 M6 tracks are free of the top's supply straps, and
the global router rates the tracks over a partition at about half. The rest
of the bus stays on M6 in other rows and climbs to M7. The placement's
global route overflowed 1,286 (M6 1,265, M4 18, M7 3), most of it where the
bus turns down to lane 0 (140 to 180 um, 342) and lane 1 (240 to 300 um,
825):

=================================  ================  ================
Figure                             route-top-8       place-top-12
=================================  ================  ================
Setup at placement, SS (ps)        +103.2 (+92.6)    +105.5 (+95.7)
Placement GR overflow              154               1,286
Tap balance stage                  20 minutes        42 minutes
Global routing stage               1,448 s           2,619 s
Global routing overflow            0                 451 (M6 267, M7 184)
Setup SS / hold FF on global       +25.9 / +10.0     +17.8 / +10.0
routes (ps)
=================================  ================  ================

The taps stood 36.2 ps apart at SS and 22.7 ps at FF after the balance, where
the top's ECO stage later brings them under 30 ps. Detailed routing had
started when the machine was restarted, and it left no result.

Half of the ingest bits over the band
-------------------------------------

A third lane (place-lane-79c) put only the even bits of each pixel's colour
and depth on M5 over the band (96 pins), so that the band's free M6 rows at
the top carry half as many turns. The other ingest bits went back to the west
edge, half of them south of the band and half north of it. The top's
placement over this lane overflowed 334 on its global route (place-top-12c,
+104.2 ps setup at SS, +95.3 on global routes), against 1,286 with all 192
bits over the band. An earlier try with the lane's abstract written from its
placement (place-top-12b) read 186 overflow, all on M6, but its timing was
not usable because the lane's scan output read 820 ps from the clock on
placement wires. Neither top run reached detailed routing.

The lane itself placed with 59 overflow and routed globally with 60, mostly
one net on M2 over the north source banks (y about 67 um, where the banks
leave no M2 capacity) and the output banks' read data in the east pin
channel (x 70 to 78 um, y 31 to 33 um):

===============================  ================  ================
Figure                           route-lane-6      route-lane-79d
===============================  ================  ================
Width (um)                       86.022            79.218
Cells                            11,931            11,938
Utilization of the free core     41.1%             49.2%
Setup at placement, SS (ps)      +84.5 (+58.5)     +95.9 (+63.3)
Placement GR overflow            0                 59
Global routing overflow          0                 60
Setup SS / hold FF on global     +32.7 / +10.1     +33.5 / +10.0
routes (ps)
DRC markers by iteration         5,318 to 0 in 7   5,998 to 13 in 50
===============================  ================  ================

The utilization in this table is the flow's placement report, which counts
the macro halos as blocked. The specification's 54% is judged by the
project's utilization check, which read 37.4% on route-lane-6.
place-lane-79c was stopped by a machine restart at 37 markers after 22
iterations. route-lane-79d is the same lane rebuilt from a clean folder on
the replacement machine. It repeated place-lane-79c's figures exactly, the
marker counts of detailed routing included, and went on from 37 markers to
10 at iteration 35. It then stayed between 10 and 17 markers for 15 more
iterations, each of them longer than the last, and was stopped after
3 hours of detailed routing. The router writes its marker report only at the
end, so the layers and rules of the last markers are not known.

The changes that these scratch runs made to the frozen flow are kept in
runs/strip_5to1.patch, written by ``git diff`` against the frozen flow. You
can apply it with ``git apply`` in a separate worktree. It sets the lane to 79.218 um and the strip to 534.978 um, moves
the lanes west onto the 0.432 um grid, puts the 96 ingest pins on M5 over the
band, lets the incremental reroutes keep their overflow, and regenerates the
top's bump sites. None of it is in the committed flow, and no extraction,
sign-off or flat timing has been run on either level at these widths. Note
that ingest pins over the band depart from the plan's rule that a lane's
ingest pins sit on its west edge, so the plan and its review would change
with them.
