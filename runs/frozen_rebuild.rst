Rebuild at the frozen outline
=============================

Every level was rebuilt from a clean build folder at the frozen outline, with
the lane's grid and tree changed for its sign-off misses and the top's repair
on global routes turned back on. This record covers route-lane-4,
route-fitter-6, route-top-3 and route-top-4 and their sign-off runs. A first
attempt at route-top-3 was stopped by a machine restart in its final stage and
left no result.

Lane grid and clock leaves
--------------------------

signoff-lane-4 failed IR drop and clock slew at 86.022 um. The lane's M1 and
M2 rails reached 2.7 um to the nearest M5 strap, and the worst leaf nets of
its tree spanned the 50 um clusters that the tree builder allows. The
partition grid now takes its M5 strap pitch from the level's settings, 2.7 um
in the lane and 5.4 um in the fitter, and the lane's leaf clusters span at
most 30 um. The lane's sign-off (signoff-lane-5) reads::

   drop/VDD 0.48857 % (at most 1), 3.42 mV at clkbuf_macro_g_tile[2]_u_bank_u_macro (57.132, 100.98)
   slew/func/TT 38.752 ps (at most 60), u_warp.s2_address[2]_reg/CLK; 0 of 2101 pins over
   fail slew/func/SS: 13 pins over; worst _17435_/B 0.325 ns (at most 0.32), _17116_/B 0.3249 ns (at most 0.32)

=========================  ================  ================
Figure                     signoff-lane-4    signoff-lane-5
=========================  ================  ================
Setup / hold (ps)          +55.2 / +7.5      +51.1 / +5.7
IR drop VDD / VSS          1.04% / 1.045%    0.49% / 0.35%
Clock slew at TT           62.3 ps           38.8 ps
Data slew at SS            under 0.32 ns     0.325 ns, 13 pins
Cell area (um2)            1,857             1,888
=========================  ================  ================

The new slew miss is on one net (net887, 53 loads behind the placement
buffer place891). Repair on the global routes read it under the limit, and
the routed extraction is a few ps worse. It stands in signoff/pending as
``lme_lane:electrical``.

The fitter's inputs did not change in content, and route-fitter-6 repeats
route-fitter-5 exactly (+14.0 ps setup, +4.6 ps hold at FF, 6,315.3 um2).
Its sign-off, signoff-fitter-5, passes.

Top without repair on global routes
-----------------------------------

route-top-3 used the committed flow, which skipped repair on the top's global
routes. Its tree balanced the taps within 19.8 ps at SS and 11.5 ps at FF,
but the global routes read::

   Corner ss: setup worst slack -47.4 ps, total -1231.5 ps; hold worst slack -25.7 ps, total -25.7 ps
   Corner ff: setup worst slack 232.3 ps, total 0.0 ps; hold worst slack -41.3 ps, total -82.1 ps
   Global route overflow 2827

The setup paths run from ``u_merge_stage3.out_valid_reg`` to the east port
registers through one BUFx10 with 433.7 ps of delay, a long net that repair
on the tree's estimated wires had left alone. The hold paths are the lane 2
grant and ready paths, and the parameter bus into ``u_merge_stage2``.
Detailed routing closed with no violation in 31 minutes. Its sign-off
(signoff-top-2) failed hold by 70.6 ps at FF (47 endpoints) and slew on
141 pins up to 0.766 ns.

Top with repair on global routes
--------------------------------

Repair on the global routes is on again for the top, and each incremental
reroute runs at most three rip-up rounds with the overflow left in place.
Setup repair leaves a 10 ps margin. route-top-4 started from route-top-3's
tree database, so everything before global routing is the same. Repair
buffered 85 nets for slew (135 buffers), found no setup violation after that,
and put in 331 hold buffers::

   [INFO RSZ-0034] Found 85 slew violations.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0032] Inserted 331 hold buffers.

Global routing with repair took 1,670 s against 1,077 s without, and
detailed routing 2,172 s, again with no violation.

========================  ==========================  ==========================
Figure                    route-top-3                 route-top-4
========================  ==========================  ==========================
Global routes, SS setup   -47.4 ps                    +11.2 ps
Global routes, FF hold    -41.3 ps                    +3.3 ps
Flow extraction, SS       +10.2 ps setup, -63.3 hold  -3.1 ps setup, -16.4 hold
Flow extraction, FF hold  -70.6 ps (TNS -636.7)       -13.3 ps (TNS -50.1)
Cells less fill, area     16,886, 2,862.6 um2         17,354, 2,922.5 um2
========================  ==========================  ==========================

A first sign-off of route-top-4 ran while the lane's sign-off was being run
again, so it read the lanes at zero power in its IR check and was stopped.
signoff-top-3 is the whole run that followed. It is open on four checks and
passes the rest, DRC, LVS and gate-level simulation included::

   SIGNOFF OPEN basenji_lme (not signed off): 24 passed; open: ir, slack, clocks, electrical, levels
   setup/func/SS -0.015667 ns (at least 0), s_axis_tvalid to u_ingest.count[7]_reg/D; 2 of 10375 endpoints miss
   hold/func/FF -0.013315 ns (at least 0), u_ingest_stage3.out_tag_valid_reg/QN to u_output.tag_write_pointer[0]_reg/D; 7 of 10371 endpoints miss
   slew/func/SS 52 pins over; worst place5459/A 0.5262 ns (at most 0.32)
   slew/func/TT 83.587 ps (at most 60), u_ingest_stage3.out_data[255]_reg/CLK; 4 of 4563 pins over
   drop/VSS 7.6236 % (at most 2), 53.4 mV at u_lane1 (293.116, 52.38)

=============================  ======================  ======================
Figure                         signoff-top-2           signoff-top-3
=============================  ======================  ======================
Setup, worst at SS             +0.7 ps                 -15.7 ps, 2 endpoints
Hold, worst at FF              -70.6 ps, 47 endpoints  -13.3 ps, 7 endpoints
Data slew over 0.32 ns at SS   141 pins, 0.766 ns      52 pins, 0.526 ns
Clock slew at TT               73.2 ps, 9 pins         83.6 ps, 4 pins
Port register skew at SS       29.2 ps                 35.6 ps
IR drop VDD / VSS              7.26% / 7.62%           7.26% / 7.62%
=============================  ======================  ======================

The remaining slew and timing misses come from detours in detailed routing.
The worst slew net (net5449) runs 98 um from a BUFx2 in channel 1 to lane 2,
but its extracted route has about 4.5 kOhm, mostly in two M7 segments of
about 80 um each, so it was routed round the overflow instead of straight
along M6. Global routing left 1,816 overflow on M6, almost all of it over
lanes 1 and 2, in the bands 0 to 20 um and 50 to 70 um from the south edge.
Repair on the global routes saw the straight routes.

The IR drop does not change with the repair, since the grid is the same.
With the bump sites as sources it fell from 19.9% (signoff-top-1) to 7.6%.
The voltage map holds one node for each partition, at its centre, and the
worst nodes are those (u_lane2 at 0.6492 V). The worst of the top's own cells
reads 3.26% (``clk_local_channel2`` in signoff-top-2). Whether the drop comes
from drawing each partition's whole power at one node or from the top's M6
and M7 straps, which are the only path from the mesh to the partitions' M5
pins, was not settled.

A trial from the same tree database (route-top-5, in a scratch folder)
raised the margins on the global routes to 30 ps for setup and 25 ps for
hold, to cover what detailed routing lost in route-top-4. Setup
repair found nothing to do, but hold repair found most of the top under the
new margin::

   [INFO RSZ-0046] Found 4922 endpoints with hold violations.

Thousands of hold buffers would have added to the M6 overflow that causes
the detours, so the trial was stopped before detailed routing and the
settings stay as in route-top-4.

Flat timing and tap skew
------------------------

The project's own checks ran on the sign-off views of signoff-top-3,
signoff-lane-6 and signoff-fitter-5. Flat timing links 118,733 leaf cells
with all four lane instances::

   setup           -35.2        -79.1  violated      (func, SS)
   hold            -20.0        -50.7  violated      (func and shift, FF)
   u_lane2  into    hold        -20.0  u_merge_stage3.lane_grant_reg/QN to u_lane2/u_output.out_grant_q_reg/D

The setup miss is the top's own ``s_axis_tvalid`` path, and the hold miss is
the lane 2 grant that the top's sign-off also reports. Every other crossing
of the four lanes meets setup and hold. The routed tree misses the 30 ps
tap-to-tap bound, with the channel 3 tap earlier than the others at both
corners:

=================  =========  =========
Tap output, late   SS (ps)    FF (ps)
=================  =========  =========
west               465.3      312.1
channel 1          467.2      302.1
channel 3          423.8      267.9
tap-to-tap skew    43.5       44.3
=================  =========  =========

The tree stage balanced the taps on estimated wires within 19.8 ps at SS and
11.5 ps at FF. The routed trunk and branches on M6 and M7 differ from that
estimate, and the difference is the same in ps at both corners, which points
to wire rather than cells. The split buffer drives the first buffer of all
six branches through one net with a half-perimeter of 203.8 um, and each
branch then has one hop of about 99 um, so a branch's arrival depends on
where the router laid those two nets. The arrival at each branch's first
buffer was not measured. The port registers stay within 35.6 ps of their
mean, inside the 50 ps window.

Timing ECO on the routed lane
-----------------------------

The ECO stage was tried on route-lane-4's routed database in a scratch
folder. Repair on the extracted wires fixed the slew net with one buffer and
put in 16 hold buffers up to the 10 ps margin, which changed 34 nets. The
detailed router then read the routed database with the new guides and
crashed while it checked the existing wires::

   Error: checkConnectivity break, net scan_in[3]
   Segmentation fault

The previous trials on the top and the fitter did not crash, but routed every
net again. The ECO stage therefore stays off for every level, and the
remaining misses wait for a fix in the flow before detailed routing.

Not checked
-----------

The lane's slew miss was not fixed in this pass, because any change to the
lane's routing changes its abstract and would call for the top to be rebuilt
from its floorplan.
