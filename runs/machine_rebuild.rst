Rebuild on a replacement machine
================================

The build machine was replaced, and every level was built again from a clean
checkout of commit 39b8a70 with an empty build folder (make-signoff-2). The
partitions ran side by side, then the top, then ``signoff run`` on each level.

Partitions
----------

Both partitions repeat their signed-off runs to the last digit
(route-lane-7 against route-lane-6, route-fitter-7 against route-fitter-6)::

   SIGNOFF PASS lme_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS lme_fitter: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The lane reads +38.6 ps of setup and +6.5 ps of hold with 1,889.5 um2 of
cells, and the fitter +14.0 and +4.6 ps with 6,315.3 um2, as in
signoff-lane-7 and signoff-fitter-5.

Top
---

The top's placement and clock tree repeat route-top-8 (+103.2 ps at SS on
placement wires, 154 overflow on the placement's global route, +6.9 ps after
the tree). From the balance stage's global route on, the routes differ from
run to run at the same thread count, as they did in make-signoff-1. The
rebuilt top (route-top-10) balanced its taps to 14.7 ps at SS and 22.6 ps at
FF on the global routes, against 45.9 and 38.6 ps in route-top-8, and
detailed routing ended with no violation. Its sign-off (signoff-top-11)
failed two classes::

   fail slew/func/SS: 4 pins over; worst place6517/Y 0.3409 ns (at most 0.32), place6511/Y 0.3323 ns (at most 0.32)
   fail hold/func/FF: -0.012062 ns (at least 0), u_merge_stage2.lane_grant_reg/QN to u_merge_stage1.out_data[1]_reg/SI; 1 of 10371 endpoints miss, by 0.01206 ns in all

The same two misses appear in the ``shift`` mode. The four slew pins are
BUFx2 drivers of the scan inputs of lanes 2 and 3, placed over the fitter and
lane 1, on nets of about 100 to 300 um that repair on the global routes had
left inside its 20% margin. The hold miss is a scan hop from channel 2 into
channel 1. The launching register is clocked through a chain of 16 BUFx2
delay cells after the channel 2 tap, and the capturing register through the
data clock gate of ``u_merge_stage1`` and its three-level subtree after the
channel 1 tap, so at FF the capture clock arrives 76 ps after the launch
clock (434.4 against 510.2 ps). Every hold path stood at +10.0 ps or more on
the global routes, and the routed wires read -22.9 ps at worst before the
ECO. The ECO swapped the hop's only buffer (place6337) to RVT, which left
-12.1 ps. The ECO swaps cells only, because a detailed route of an edited
routed database crashed (run record Top closure), and no other cell on the
path has an RVT twin that adds enough delay (the launching flop's twin adds
about 7 ps at FF).

=================================  ====================  ====================
Figure                             route-top-8-eco2      route-top-10
=================================  ====================  ====================
Sign-off                           signoff-top-9, PASS   signoff-top-11, FAIL
Setup slack, worst                 +51.5 ps              +42.5 ps
Hold slack, worst                  +4.2 ps at FF         -12.1 ps at FF
Slew at SS                         within 0.32 ns        4 pins, 0.341 ns
Cell area (um2)                    2,913.3               2,910.2
Taps on global routes, SS / FF     45.9 / 38.6 ps        14.7 / 22.6 ps
=================================  ====================  ====================

The project's own checks on these databases passed 14 and failed 3. Flat
timing through both levels read setup +16.6 ps and hold +14.4 ps at SS, and
setup +214.8 ps and hold -12.1 ps at FF, the hold miss being the same scan
hop in both modes. The taps were 19.2 ps apart at SS and 20.3 ps at FF
after the ECO, and the third failure is the lane's utilization::

   flat-timing-ff             FAIL
   flat-timing-shift-ff       FAIL
   utilization-lme_lane       FAIL
   14 passed, 3 failed

The top's misses stand in signoff/pending under these runs, and
signoff-top-9 stays the last top sign-off that passed.

Margins on the global routes
----------------------------

Both misses are drifts from the global routes to the routed wires that
exceed the margins of the repair on the global routes. A scratch run
(route-top-10b) restarted from route-top-10's balance database with a 30%
slew margin and 25 ps of hold margin on the global routes, where the flow
keeps 20% and 10 ps. Hold repair found far more paths under the new margin
than the drift calls for, and it added buffers without moving its worst
endpoint::

   [INFO RSZ-0046] Found 4562 endpoints with hold violations.
        1720 |       0 |    1616 |            0 |    +0.3% |  10.054 |   0.000 | u_merge_stage2.lane_grant_reg/SI

It was stopped after 13 minutes of hold repair with 1,626 buffers in, and the
margins were taken out of the flow again. A blanket margin is not the fix,
because the misses sit on a few scan nets, and on scan hops between a
delay-chain clock and a gated clock in different channels. Two narrower
fixes are left to try: hold delay on such hops before routing, or a scan
stitch that keeps them out of another channel's gated registers, and a
stronger driver for the scan inputs of the far lanes.

Not checked
-----------

route-top-10b reached neither detailed routing nor sign-off. Why the top's
global routes differ between runs at a fixed thread count was not traced.
