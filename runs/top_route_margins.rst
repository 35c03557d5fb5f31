Top hold and slew margins on the global routes
==============================================

The clean rebuild's top (route-top-10, signoff-top-11) missed hold by
12.1 ps at FF on one scan hop and slew on four scan-input drivers (run
record Rebuild on a replacement machine). Both misses were read back on
route-top-10's databases before any change was made, and route-top-11 then
routed the top again from the same balance database with two fixes in the
global route stage.

Scan hops between taps
----------------------

The failing hop runs from ``u_merge_stage2.lane_grant_reg`` under the
channel 2 tap to ``u_merge_stage1.out_data[1]_reg`` under the channel 1 tap.
On the global routes it read +21.5 ps at FF. The routed wires moved the
capture clock 23 ps later, most of it on the channel 1 branch hop (37.6 ps on
the global route, 55.1 ps routed), and the data path 7 ps earlier::

   global routes   clk_branch_channel1_1/Y   37.6   capture at the flop 487.2 ps
   routed          clk_branch_channel1_1/Y   55.1   capture at the flop 510.2 ps

Such a hop takes the whole skew between its two taps, and the tap balance
ECO can only bring the taps within 20 ps of each other. Slowing the launching
clock by ECO does not help either. The launching register's local tree drives
that one flop, whose own scan input comes from under the channel 3 tap, and a
trial on route-top-10 that swapped its 16 delay buffers to RVT one by one
moved both scan inputs by the same step in opposite directions (hop -12.1 to
+14.6 ps, the register's own scan input +5.4 to -25.5 ps).

The fix finds every scan input whose flop sits under another tap than the
flop that drives it (20 in the top), and hold repair on the global routes
times their capture clock pins with 33 ps of hold uncertainty in place of the
SDC's 8 ps. Repair found 60 endpoints under the new figure and kept 2 hold
buffers. On the final global routes every one of the 20 hops reads at least
+30.7 ps at FF with the SDC's uncertainty, and the failing hop reads
+49.8 ps.

Slew on long M6 nets
--------------------

The four drivers are BUFx2 cells that drive about 200 um of M6 each to the
scan inputs of lanes 2 and 3. At the end of route-top-10's global route stage
15 drivers stood above the 20% margin (256 ps at SS), because the incremental
reroutes after repair had lengthened some nets and nothing repaired them
again. The routed wires then added up to 44% (``place6517/Y`` 236.6 ps on the
global routes, 340.9 ps in sign-off). Extraction gives the net 49.8 fF over
201.5 um of wire, against 35.5 fF from the estimate's 0.176 fF/um on M6. A
fit over the 4,048 routed nets longer than 20 um gives M6 a mean of
0.158 fF/um, close to the estimate, but the M6 nets between the bus rows
reach 0.235 fF/um at the 90th percentile, because of coupling to their
neighbours.

The top now repairs slew and capacitance on its global routes with a 35%
margin, before and again after the last incremental reroute, while placement
and the tree keep 20%. The first pass found 35 pins (resized 20 cells and
put in 30 buffers), and the second found 7 more and put in 8 buffers.

The first commit of this fix raised the top's one margin setting, which
placement and the tree also read, so a clean build would not have placed
route-top-11's placement. A repeat from the floorplan showed it at once
(12,889 cells at placement against 12,735). The global route stage now has a
margin setting of its own, and the committed flow builds route-top-11 as it
was run.

Results
-------

=================================  ====================  ====================
Figure                             route-top-10          route-top-11
=================================  ====================  ====================
Failing hop on global routes, FF   +21.5 ps              +49.8 ps
Hold before the ECO, FF            -22.9 ps              -1.7 ps
Hold after the ECO, SS / FF        +10.0 / -12.1 ps      +8.6 / +3.9 ps
Setup after the ECO, SS            +44.4 ps              +46.9 ps
Cells swapped by the ECO           17 (13 in the tree)   16 (14 in the tree)
Taps after the ECO, SS / FF        19.2 / 20.3 ps        13.9 / 19.3 ps
Detailed routing markers           0                     0
Cell area (um2)                    2,910.2               2,920.2
Worst slew in sign-off, SS         340.9 ps (4 over)     273.4 ps
Sign-off                           signoff-top-11, FAIL  signoff-top-12, PASS
=================================  ====================  ====================

The figures before sign-off come from the flow's own extraction in the ECO
stage.

Sign-off
--------

The first ``signoff run`` on route-top-11 failed the slack and electrical
classes only because their pending rows had nothing left under them::

   fail pending/hold/*/FF: nothing fails under the pending row basenji_lme:slack:hold/*/FF: remove the row
   fail pending/slew/*/SS: nothing fails under the pending row basenji_lme:electrical:slew/*/SS: remove the row

It was stopped, both rows were taken out of signoff/pending, and the repeat
(signoff-top-12) passed::

   SIGNOFF PASS basenji_lme: 30 passed; not applicable: frozen, antenna, rebuilt, faults

It reads setup +43.2 ps at SS and hold +9.0 ps at SS and +3.9 ps at FF in
both modes, 17.4 ps of skew at the port registers, 1.39% of static IR drop
on VSS and no DRC violation.

The project's own checks then passed 16 and failed 1, the lane's
utilization, which stands in signoff/pending. Flat timing through both
levels reads setup +16.6 ps and hold +9.0 ps at SS, setup +215.7 ps and hold
+2.7 ps at FF, and hold +2.7 ps at FF in the ``shift`` mode. The taps are
13.9 ps apart at SS and 19.3 ps at FF, and the top and its worst partition
drop 1.742% of VSS together. A first pass of the own checks, started while
signoff-top-12 was still running, failed the IR share because the sign-off
report did not exist yet::

   ir-share: missing build/signoff/basenji_lme/report.json; run 'signoff run signoff/basenji_lme.toml' first

Every check was run again after the sign-off had ended, and the figures
above come from that second pass. The row ``flat_timing_hold`` left
signoff/pending with the two sign-off rows.

Repeat from placement
---------------------

route-top-12 built the top again with the committed flow in a build folder
of its own, from placement on (its floorplan, scan, grid and global placement
stages do not read the margins). Placement and the tree repeat route-top-11
in every reported figure, but the placement's mirroring set 4 ingest flops
differently (run record Clean sign-off run). The routes differed from the
balance stage on, and the taps read 45.9 ps apart at SS and 38.6 ps at FF on
the final global routes, as in route-top-8, against
14.7 and 22.6 ps in route-top-11. Hold repair found 76 endpoints with the
20 hops at 33 ps and put in 126 buffers. On the routed wires hold stood at
-6.7 ps at FF before the ECO and +5.8 ps after it. The ECO's 14 swaps all went
into the tree, and it stopped at 24.2 ps between the taps, with no cell left
to swap on the channel 3 branch::

   [WARNING FLW-0118] No cell is left to swap on the branch of clk_tap_channel3.

Its sign-off (signoff-top-13) ran from a clone whose build folder was
route-top-12's. It passed every check of the design and failed two that
depend on that folder::

   fail lme_lane: no run of its own has judged this GDS; see 'signoff help levels'
   fail power_mw: 5.6447, recorded as 243.31 (within 4.87)
   SIGNOFF FAIL basenji_lme (not signed off): 27 passed; failed: levels, record; not applicable: lock, frozen, antenna, rebuilt, faults

The partitions' own sign-off runs lie in the main build folder, so the run
found no judgement of their GDS and none of their macros' power. With those
runs linked into the folder, a run of only the power, levels and record
checks passed all three. signoff-top-13 reads setup +48.5 ps and hold +5.8 ps.
The project's own checks were not run on route-top-12.

=================================  ====================  ====================
Figure                             route-top-11          route-top-12
=================================  ====================  ====================
Taps on global routes, SS / FF     14.7 / 22.6 ps        45.9 / 38.6 ps
Hold buffers on global routes      2                     126
Hold before the ECO, FF            -1.7 ps               -6.7 ps
Taps after the ECO, SS / FF        13.9 / 19.3 ps        23.3 / 24.2 ps
Setup, hold in sign-off            +43.2, +3.9 ps        +48.5, +5.8 ps
Cell area (um2)                    2,920.2               2,924.0
=================================  ====================  ====================

Not checked
-----------

The 33 ps figure covers the 33 ps drift of the one hop that failed. The
drift of the other hops was not measured on route-top-10, and the flow does
not read the hops again on the routed wires, so a later run can still miss
on a hop by more than the ECO's swaps can recover. The slew margin was not
tried below 35%.
