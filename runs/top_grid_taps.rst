Top routes, taps and power grid
===============================

signoff-top-3 left the top with misses in slack, slew, clock slew, tap skew
and IR drop. This record covers the changes made for them, route-lane-5,
route-lane-6, route-top-6 and route-top-7, and their sign-off runs.

M6 capacity at global route
---------------------------

route-top-4's global route ended with 2,827 overflow, 1,816 of it on M6 in
rows over lanes 1 and 2, each row one over its capacity of three::

   violation type: Horizontal congestion
	srcs: net:net4980 net:net4793 net:net5115 net:net5117
	comment: capacity:3 usage:4 overflow:1

An M6 gcell of 0.57 um holds about nine tracks. The global router halves a
layer's resources over a macro where only fat vias would fit, which left four
over the partitions, and the 10% adjustment of M6 and M7 rounded that down to
three. Detailed routing then followed guides round the full rows. The worst
slew net of signoff-top-3 had 4.5 kOhm of wire over a 98 um span, and the
branch hop ``clk_branch_channel1_0`` ran down to y = 4.5 um and back, with
2.6 kOhm where the straight hops of the same length had 1.3 to 1.4 kOhm.

The top now leaves M6 and M7 unadjusted, because the router's own halving
already holds back half of M6 over the partitions. On route-top-4's tree
database the global route then ended with no overflow on any layer.

Taps on the global routes
-------------------------

With the overflow gone, the taps still read further apart on the global
routes than on the tree stage's estimates (route-top-4's tree database)::

   before ss  east 349.2 channel3 392.2 channel2 371.6 channel1 393.7 channel0 360.4 west 369.9, tap to tap skew 44.5 ps
   before ff  east 222.2 channel3 241.2 channel2 241.1 channel1 241.7 channel0 225.1 west 230.4, tap to tap skew 19.4 ps

Delay buffers on the early taps close that, but every way of adding them
that reroutes a branch hop moves the hop, and the skew with it. The forms
tried, each measured on the global routes after the edit:

====================================================================  ==========  ==========
Form                                                                  Skew SS     Skew FF
====================================================================  ==========  ==========
None (route-top-4's tree database)                                    44.5 ps     19.4 ps
BUFx2 chain ahead of the tap, incremental reroute                     32.9 ps     38.1 ps
BUFx2 chain behind the tap, incremental reroute                       42.1 ps     45.0 ps
BUFx2 chain ahead of the tap, full reroute                            19.8 ps     9.5 ps
Stage of its own ahead of global routing (route-top-6)                55.5 ps     34.9 ps
BUFx12 chain behind the tap after repair, two rounds (route-top-7)    12.7 ps     17.5 ps
====================================================================  ==========  ==========

An incremental reroute moved the branch hop whose end pin changed, and a
BUFx2 behind the tap could not drive the tap's net. The forms that ran ahead
of repair in the global route stage stopped the repair that followed with
EST-0104 (inconsistent parasitics state). The stage of its own measured 48.3
and 22.7 ps on its first route and added seven buffers, but the global route
stage then routed the hops differently. The last form ran after repair,
kept every branch hop as routed and put BUFx12 buffers behind the tap
buffer, the last of them driving the tap's net under the tap's name. Its
first round measured 36.4 ps a buffer over SS and FF together, against the
26 ps in its settings, and its second round used that. It broke hold once
routed (below), so the flow keeps the stage of its own.

Power grid
----------

signoff-top-3 read 7.26% on VDD and 7.62% on VSS against the top's 2%. Its
current map showed each partition's current entering at the middle row of its
M5 supply pins and flowing up to 5 um along each pin to the nearest M6 strap,
then through one two-cut via on each. The grid was sized with the power grid
analyzer on the top's grid-stage database, with each partition's power from
signoff-top-3 and no current for the top's own cells, and sign-off's layer
resistances. These figures are estimates and were made by scripts that are
not part of the flow.

==============================================================  ==========  ==========
Grid                                                            VDD         VSS
==============================================================  ==========  ==========
route-top-4's grid                                              7.03%       7.40%
M7 at 5.4 um, M8 and M9 at 5.2 um, 1.6 um wide                  3.84%       3.96%
The same, and three pairs of wide M6 straps on the middle row   1.07%       1.26%
The committed grid, bumps as in the sign-off configuration      1.00%       1.38%
==============================================================  ==========  ==========

On a grid with the middle-row band, taking the resistance of M5 and V5 out
left 0.16% of 1.88%, so the rest of the drop lies in the partitions' pins and
the vias onto the band. The bump sites are unchanged. Each bump's pad now
feeds the three M9 straps of its rail under it.

The top with the new grid and routes
------------------------------------

route-top-6 ran the whole flow with the grid above, M6 unadjusted and the
tap balance in a stage of its own. Global routing needed eleven extra rip-up
rounds for the M6 band and ended with no overflow. Repair then fixed 41 slew
violations and put in 31 hold buffers, where route-top-4 needed 135 and 331.
Detailed routing finished with no violation. Its sign-off, signoff-top-4,
reads::

   drop/VDD 1.00 %, drop/VSS 1.39 % (at most 2), at the 645 and 440 bump feed points
   setup/func/SS 0.046757 ns (at least 0), s_axis_tuser[0] to u_ingest.beat_q_reg/D
   hold/func/FF -0.008371 ns (at least 0), scan_in[29] to u_lane0/scan_in[7]; 5 of 10371 endpoints miss
   slew/func/SS: 23 pins over; worst place6223/A 0.4226 ns (at most 0.32)
   slew/func/TT 74.45 ps (at most 60), u_ingest_stage3.out_data[255]_reg/CLK; 11 of 4563 pins over
   port_skew/func/SS/clk 0.031175 ns (at most 0.05)

Its verdict was FAIL only because the IR row in signoff/pending no longer
had a miss under it and runs/signoff.csv still held route-top-4's figures.
Both are updated, and signoff-top-5, the same database run again, reads::

   SIGNOFF OPEN basenji_lme (not signed off): 27 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

The IR share of the top and the worst partition, which the project's own
check sums, is 1.49% on VDD and 1.74% on VSS against 3%.

route-top-7 started from route-top-6's tree database with the balance at the
end of global routing. Its taps read 12.7 ps and 17.5 ps there, but the
routed database read hold -33.3 ps at FF in the flow's own extraction, on
``u_param_stage3.out_data[29]_reg`` to ``u_merge_stage2.lane_grant_reg``,
because the balance ran after hold repair and lengthened channel 2's tap by
one trunk buffer. It was not signed off, and the flow keeps route-top-6's
stage.

======================  ==============  ==============  ================
Figure                  signoff-top-3   signoff-top-4   route-top-7
======================  ==============  ==============  ================
Setup, SS               -15.7 ps        +46.8 ps        +11.0 ps (flow)
Hold, SS and FF         -13.3 ps        -8.4 ps         -33.3 ps (flow)
Slew over 0.32 ns       52 pins         23 pins         not run
Clock slew at TT        83.6 ps         74.5 ps         not run
Port register skew      35.6 ps         31.2 ps         not run
IR drop VDD / VSS       7.26% / 7.62%   1.00% / 1.39%   not run
Cell area (um2)         2,923           2,856.6         2,856.1
Global route overflow   2,827           0               0
======================  ==============  ==============  ================

The remaining slew misses are long nets that the router laid on M4 in the
2 um strips above and below the partitions. The worst, from the west region
to channel 0, runs 121 um on M4 over the fitter with 4.6 kOhm. The clock slew
misses sit on one leaf net of ``u_ingest_stage3``'s gated tree, whose 13
flops stand along 106 um of channel 3, beyond the 30 um cluster diameter that
the tree builder was given. The hold misses are the scan inputs of lane 0,
which the flow's extraction reads 13 ps kinder than sign-off's.

The project's own checks on route-top-6 read::

   Tap-to-tap skew 73.1 ps early, 81.0 ps late, limit 30.0 ps        (SS)
   Tap-to-tap skew 49.7 ps early, 54.7 ps late, limit 30.0 ps        (FF)
   flat-timing: setup worst 16.5 ps, total 0.0 ps; hold worst -0.5 ps (SS)
   flat-timing: setup worst 230.9 ps, total 0.0 ps; hold worst -5.9 ps, total -16.2 ps (FF)

Flat timing now meets setup, and its only misses are lane 0's scan inputs.
The tap skew is worse than route-top-4's 43.5 ps. The balance stage measured
channel 2's tap 376.9 ps at SS on its own route and lengthened it, and the
routed tap came out at 348.6 ps, the earliest. Every global route lays the
branch hops differently, so the taps need hops whose routes do not move
before any balance on routed wires can hold. That is the next step.

Lane slew
---------

Design repair in the lane now keeps a 10% slew and capacitance margin. The
lane was built twice with it (route-lane-5 and route-lane-6), because a
change to the top's grid script also dated the lane's grid stage. The two
builds differ by a few tenths of a ps and about one um2 from global placement
on, so a rebuild does not repeat exactly. A third start repeated
route-lane-6's global route exactly and was stopped there.

The first sign-off of route-lane-6 failed drc and lvs, because its GDS was
still route-lane-5's, and electrical, on the pending row of a miss that had
gone. With the GDS written again and the row removed, signoff-lane-7 passes::

   slew/func/SS 0 pins over; worst place902/A 0.2728 ns (at most 0.32)
   slew/func/TT 41.158 ps (at most 60), u_warp.s2_address[0]_reg/CLK; 0 of 2101 pins over
   drop/VDD 0.48843 % (at most 1), 3.42 mV at clkbuf_macro_g_tile[2]_u_bank_u_macro (57.132, 100.98)
   SIGNOFF PASS lme_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

=====================  ================  ================
Figure                 signoff-lane-6    signoff-lane-7
=====================  ================  ================
Setup / hold (ps)      +51.1 / +5.7      +38.6 / +6.5
Worst data slew, SS    0.325 ns          0.273 ns
Clock slew at TT       38.8 ps           41.2 ps
Port register skew     22.3 ps           23.9 ps
IR drop VDD / VSS      0.49% / 0.35%     0.49% / 0.35%
Cell area (um2)        1,888             1,889.5
=====================  ================  ================
