Top port paths and the timing ECO
=================================

This record covers the top's last timing misses in the 5:1 strip, on the
west input ports, and the ECO that closes them on the routed database.

Cause
-----

Sign-off of route-top-17 (signoff-top-19) failed on two input port paths::

   s_axis_tuser[0] to s_axis_tready_reg/D     setup  -7.8 ps  SS func
   s_axis_tvalid to u_ingest.lane_region[1]_reg/D  hold  -0.9 ps  FF func

The input delays count from the register nearest the mean clock arrival.
That register's clock path is the launch and is derated late, while the
port register's path is the capture and is derated early. Both are about
750 ps long at SS, so the 5% derate alone takes about 71 ps from every
input port path, and CRPR gives nothing back across the two paths::

   0.7860 ^ u_merge_stage3.out_data[32]_reg/CLK     reference, late
   1.7152 ^ s_axis_tready_reg/CLK                   capture, early (1.0 ns later)

At FF the hold window is the same effect reversed, 81 ps between the
reference (``u_output.skid_data[76]_reg/CLK`` at 426.8 ps) and the capture
(507.8 ps). Hold repair on the global routes filled the ingest paths to
that window at FF with buffers that cost twice their FF delay at SS. The
tready path carries nine of them, 392 ps of its data path at SS, yet on
the routed wires ten of its fourteen cells had 36 to 60 ps of hold slack
at FF.

The top's own registers do not arrive together. The east region's gated
output registers arrive about 45 ps ahead of the others, which pulls the
mean, and with it the reference, ahead of the west port registers (flow
session, both corners, mean of early and late):

==============================  =========  =========
Registers                       SS (ps)    FF (ps)
==============================  =========  =========
Mean over the top's registers   736.3      454.6
West local tree (447)           763.1      478.3
East gated entries (2,064)      717 - 726  \-
East gated tags (256)           672 - 675  \-
==============================  =========  =========

Flat timing takes the mean over the registers of both levels, where the
partitions' registers outnumber the top's three to one, so its reference sat
25.5 ps later and the tready path read -33.3 ps (own check flat-timing-ss
on route-top-17).

The ECO stage had two faults of its own. Its hold search took the worst
thousand paths of each corner, and the scan paths between taps filled them,
so the port paths never reached its list. It also swapped only buffers and
inverters, and the cells of the ingest hold misses that had setup room were
logic gates.

Fix
---

The ECO now runs three passes on the extracted routed wires, and every
swap keeps the routing, because a twin has the same outline and pins:

1. The tap balance, as before.
2. Setup: each path under its target gets one cell a round swapped to its
   SLVT twin, the cell with the most hold slack, and only where that slack
   is above the hold margin, a 10 ps room and the input ports' offset.
3. Hold: each path under its target gets one cell a round swapped to its
   RVT twin, among every logic cell that has one, where setup keeps 25 ps.

Port paths are searched apart from the rest. The input ports' setup target
adds the reference register's lag behind the flat mean. The session
estimates that mean from the top's registers and each partition's registers
at its clock pin plus the mean clock arrival that the partition's abstract
stage now writes beside its timing views (lane 179.5 ps at SS, fitter
233.8 ps). On route-top-17 the estimate read a lag of 4.4 ps where flat
timing read 15.8 ps, so the target carries a 15 ps allowance for that error.
The kit's FF RVT view of the XOR, XNOR and half adder cells lacks arcs of
its SS view, so those cells are not swapped. SLVT cells are held out of
repair in every stage, and only the top loads them.

Result
------

The new ECO was run on route-top-17's routed database (eco-top-1), with a
12 ps allowance, 3 ps less than the committed one. Its swaps were applied
and the final stage rerun, then sign-off's timing groups (signoff-top-20,
``--only timing``) and the flat timing own checks were run on the result,
with the partitions of route-top-17's build:

===========================================  ================  ============
Figure                                       route-top-17      eco-top-1
===========================================  ================  ============
Sign-off setup, worst at SS                  -7.8 ps           +28.3 ps
Sign-off hold, worst at FF                   -0.9 ps           +3.9 ps
Flat setup at SS, func                       -33.3 ps          +2.8 ps
Flat hold at SS / FF, func                   +15.7 / +3.3 ps   +15.7 / +3.3 ps
Flat setup at FF, func                       \-                +216.6 ps
Flat setup / hold at FF, shift               \-                +741.6 / +3.3 ps
Cells swapped in the tree / setup / hold     20 / 0 / 66       20 / 9 / 115
ECO session's setup at SS                    -16.7 ps          +19.4 ps
===========================================  ================  ============

The nine SLVT cells are 0.05% of the top's cells, against the
requirements' 32%. The worst hold at FF is again an ingest port path,
``s_axis_tvalid`` to ``u_ingest.count[4]_reg/D``, at +3.9 ps.

Not checked on eco-top-1: the other sign-off groups (DRC, LVS, IR, power and
the rest), tap skew, scan shift and every other own check. The committed
flow was first run in full by the clean ``make signoff`` of the run record
Release sign-off, where the ECO found no miss to repair.
The flat lag estimate is calibrated on one build, so its 15 ps allowance is
an estimate, not a bound.
