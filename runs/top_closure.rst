Top closure: port hold, slew, clock slew and a hold ECO
=======================================================

signoff-top-5 left the top open on three classes: hold at lane 0's scan
inputs, slew on 23 pins and clock slew at 11 pins. This record covers the
causes, route-top-8, the hold ECO and the sign-off runs signoff-top-6 to
signoff-top-8.

Hold at the scan inputs
-----------------------

The flow's final stage read hold +4.5 ps at FF on route-top-6, while
sign-off read -8.4 ps on the same database and SPEF. The same path timed in a
session with both corners and in one with FF alone differs only in the launch
time of the input::

   two corners   0.0000  396.4956 v input external delay    4.4581   slack (MET)
   FF alone      0.0000  383.6901 v input external delay   -8.3709   slack (VIOLATED)

The input delays refer to the register that ``at_mean_arrival`` picks, the
one nearest the mean clock arrival at every loaded corner. With both corners
loaded it picked ``u_ingest_stage0.out_data[109]_reg``, whose clock sat
16.7 ps after the mean at SS (684.3 against 667.6 ps) and 13.6 ps after it at
FF (422.5 against 408.9 ps). Sign-off times one corner at a time and picks a
register at that corner's mean, so every input path launches earlier there.
Only the scan inputs that run straight to lane 0's pins had less margin than
that.

The flow now measures this offset after the tree is built
(``port_reference_offset``) and sizes the delay chains at the input ports'
loads for the hold margin plus the offset. The chains now also reach
partition pins, and a partition pin gets its whole miss, because hold repair
stops at the margin that the two-corner session reads.

Slew on long nets
-----------------

The 23 pins over the slew limit sat on nets from the west region to channel
0 and from channel 0 to lane 1. The worst net ran 121 um on M4 in the 2.24 um
strip above the fitter, and eight others ran about 130 um on M2 there::

   net6213  M4 20.277 105.228 141.633 105.228
   net5769  M2 15.957 104.949 144.513 104.949

The top floorplan now puts routing obstructions on M2 to M5 over the strip
above each partition, so these nets cross on M6 and M7. Three 190 um nets on
M6 still read up to 0.361 ns against 0.32 ns with a 10% repair margin, so the
top's margin is now 20%.

Clock slew
----------

The tree builder left one leaf of each of three ingest stages spread along
the whole height of its channel, although the cluster span was 30 um:

========================================  =====  ============
Leaf net                                  Flops  Span (um)
========================================  =====  ============
clknet_leaf_13_u_ingest_stage3.data_clk   13     105.9
clknet_leaf_12_u_ingest_stage0.data_clk   17     102.3
clknet_leaf_13_u_ingest_stage1.data_clk   13     98.9
========================================  =====  ============

The clock tree stage now splits every leaf wider than twice the cluster span
into groups along y, each on a copy of the leaf buffer, before it balances
the tree. route-top-8 split these three into seven more leaves.

route-top-8
-----------

The first attempt stopped in the tree stage on a pin with no hold constraint
(``integer value too large to represent``), and the chain sizing now skips
such pins. The second ran to GDS::

   [INFO FLW-0104] Added 7 leaf buffers to split long leaves.
   [INFO FLW-0103] Added 2747 delay buffers at 349 pins behind input ports, with a reference offset of 27.8 ps.
   Corner ss: tap to tap skew 45.9 ps over 6 taps
   Corner ff: tap to tap skew 38.6 ps over 6 taps
   Global route overflow 0

Detailed routing ended with no violations. The flow's final timing read
setup +10.3 ps at SS and hold -1.0 ps at FF on three register paths from
``u_ingest.data_q`` to channel 0. The global route's repair had left them at
its 10 ps margin, and detailed routing took 11 ps of it. signoff-top-6 on this database
passed electrical and clocks, whose pending rows it then asked to remove, and
failed hold by the same 1.0 ps::

   fail hold/func/FF: -0.001 ns (at least 0), u_ingest.data_q[159]_reg/QN to u_ingest_stage0.out_data[159]_reg/D; 3 of 10371 endpoints miss

Hold ECO
--------

The former ECO stage repaired on extracted wires and routed the changed nets
again. Tried on route-top-7's routed database in a scratch folder, it put in
57 hold buffers and 14 repair buffers, and its detailed route then rerouted
every net and crashed after the first iteration::

   Completing 100% with 646539 violations.
   Error: checkConnectivity break, net scan_in[23]

The ECO now swaps LVT buffers and inverters on each hold miss to their RVT
twins. In the kit's LEF the twins differ only in the implant obstruction, so
no pin moves and the routing stands. It picks, on each missing path, the cell
with the most setup slack, at least 40 ps, and aims at +3 ps, plus the
reference offset on input paths. On route-top-8 it swapped six cells in two
rounds and the flow's hold at FF went from -1.0 to +3.8 ps, with setup
unchanged. The final stage fills beside them with RVT fill.

The first form of the stage wrote its database from the session that had
extracted the wires. signoff-top-7 then failed routing and LVS::

   fail rules/Min_Area/M2: 13492 in .../routing/violations.txt
   fail gds/wires: 3 wires, vias or pins of the database are missing from the GDS

The extraction reorders the routed wires and drops the detailed router's
patches. The ECO now writes its swap list, and a second session swaps the
masters on the routed database as it was.

Results
-------

signoff-top-8 ran on route-top-8-eco, the database of the final two-session
ECO::

   PASS  slack        36 of 36 items passed, 75 s
   PASS  clocks       16 of 16 items passed, 192 s
   PASS  routing      6 of 6 items passed, 414 s
   PASS  drc          3 of 3 items passed, 1449 s
   SIGNOFF PASS basenji_lme: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The project's checks on the same database::

   flat-timing: setup worst 14.6 ps, total 0.0 ps        (SS)
   flat-timing: hold worst 3.0 ps, total 0.0 ps          (FF)
   Tap-to-tap skew 41.6 ps early, 46.2 ps late, limit 30.0 ps   (SS)
   Tap-to-tap skew 32.6 ps early, 36.3 ps late, limit 30.0 ps   (FF)

=================================  ====================  ====================
Figure                             route-top-6           route-top-8-eco
=================================  ====================  ====================
Verdict                            OPEN, 27 passed       PASS, 29 passed
Setup slack, worst                 +46.8 ps              +21.0 ps
Hold slack, worst                  -8.4 ps at FF         +3.8 ps at FF
Slew, worst pin                    0.4226 ns (23 over)   0.3198 ns (0 over)
Clock slew at TT, worst pin        74.45 ps (11 over)    33.0 ps (0 over)
Port register skew                 31.2 ps               40.1 ps
Static IR drop, worst rail         1.39%                 1.39%
Flat timing, worst hold            -5.9 ps at FF         +3.0 ps at FF
Tap-to-tap skew, routed            81.0 ps at SS         46.2 ps at SS
Cell area (um2)                    2,856.6               2,913.3
=================================  ====================  ====================

Sign-off figures come from signoff-top-5 and signoff-top-8, the rest from
the project's checks on the same databases. The setup slack fell to +21.0 ps at ``s_axis_tdata[217]`` to
``u_ingest.data_q[217]_reg``, where two buffers of the new input
chains (``port_hold_519`` and ``port_hold_520``) sit on the path. The worst slew pin is within 0.1 ps of the limit.

Not checked
-----------

The reference offset was measured at the tree stage on estimated wires
(27.8 ps), where it is larger than on route-top-6's routed wires (16.7 ps),
so the chains carry more delay than sign-off needs. Their 2,747 buffers were
not traded against a smaller margin. The crash of the detailed router on an
edited routed database was not traced further. Tap-to-tap skew is the
subject of the record Top routes, taps and power grid and stays open.
