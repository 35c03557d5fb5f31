Basenji-LME integration notes
=============================

Basenji-LME is delivered as three hardened levels in ASAP7: the top
``basenji_lme``, the fitter partition ``lme_fitter`` and the lane partition
``lme_lane``, which the top places four times. The top is a strip of 548.232
by 109.70 um (5:1). Its ingest, register port, clocks and scan pins are on the
west edge and its output on the east edge, and it has no signal pins on the
north or south edge. What you see at the ports and registers is specified in
the interface specification, and the floorplan and clocking in the design
plan.

The figures below come from release 1.1, the ``make signoff`` of commit
76c402e (make-signoff-6: route-lane-13, route-fitter-14 and route-top-19,
with signoff-lane-13, signoff-fitter-12 and signoff-top-22).
Both partitions pass sign-off, and the top passes every check but its die
area goal, which the lane's width sets. Every figure below names the run
that made it. The SRAMs have typical-only timing
views and the top is timed against the partitions' timing views, so a figure
that rests on either is marked as an estimate.

Deliverables
------------

``make handoff`` builds every level to GDS with its abstract and copies its
views into build/handoff. It then writes build/handoff/manifest.csv with
scripts/handoff_manifest.py. The manifest lists each file with its level,
view, corner, mode, size and SHA-256, and the stage log that wrote it with
that log's date. For the constraints it gives the commit instead. When a view
or its stage log is missing, the script names the file in one line, writes no
manifest and stops the hand-off. ``make handoff-LEVEL`` copies the views of
one level without a manifest.

Each level has these files:

============  ================================  ==============  ==================================
View          File                              Corner or mode  Written by (under build/LEVEL)
============  ================================  ==============  ==================================
Layout        LEVEL.gds                                         stream-out, 6_final.gds.log
Abstract      LEVEL.lef                                         abstract step, abstract/ss.log
Timing view   LEVEL_ss.lib, _tt.lib, _ff.lib    SS, TT, FF      abstract step, abstract/CORNER.log
Netlist       LEVEL.v                                           final stage, 6_final.log
Parasitics    LEVEL.spef                        X               final stage, 6_final.log
Constraints   LEVEL.func.sdc, LEVEL.shift.sdc   func, shift     committed in constraints/
============  ================================  ==============  ==================================

The flow extracts one corner. The final stage defines a single process corner
(X) from the only model in the platform's extraction rules, writes one SPEF
and reads it at every timing corner. Each level therefore has one SPEF, and
the manifest says so. The sign-off command extracts with the same model.

The top's GDS contains both partitions' layouts. The kit has no layout for
the SRAM macros, so their cells are empty in every GDS. The netlists leave
out fill, decap and tap cells, and the top's netlist instantiates
``lme_fitter`` and ``lme_lane`` as cells.

A partition's abstract holds its outline, its signal pins on M4, its M5
straps as VDD and VSS pins and an obstruction over M1 to M5. Its timing views
are written one corner a session from the partition's own extracted wires,
without the constraints' driving cell and with no source latency, so you add
your own clock latency. The views are written in ``func`` mode. They keep the
scan ports' arcs, because a scan flop's data input keeps its timing check
when ``scan_en`` is low, so the same views serve the ``shift`` mode.

The top's abstract and timing views come from the same step. Its LEF has an
obstruction over M1 to M9, and its supply pins are only the ends of its
straps at the die edge, so take the bump sites from the section Power and
not from the LEF. The top's timing views rest on the partitions' timing
views and are estimates.

The top places each partition from its abstract and timing views, in R0 with
its south edge on the die edge (route-top-19):

========  ==========  ===============  ===============
Instance  Cell        Lower left (um)  Size (um)
========  ==========  ===============  ===============
u_fitter  lme_fitter  21.006, 0        116.208 x 107.46
u_lane0   lme_lane    149.148, 0       83.268 x 107.46
u_lane1   lme_lane    244.350, 0       83.268 x 107.46
u_lane2   lme_lane    339.552, 0       83.268 x 107.46
u_lane3   lme_lane    434.754, 0       83.268 x 107.46
========  ==========  ===============  ===============

The west region is 21.006 um wide, the four channels between the partitions
11.988 um and the east region 30.210 um. The top keeps its own cells out of
the partitions and the 2.24 um strip above them, and closes that strip to M2
to M5, so its long wires cross the partitions on M6 and M7 only. The
partitions route on M1 to M5.

Time each mode with its own constraints:

=====  ===============  ========================================================
Mode   Constraints      Clocks and held pins
=====  ===============  ========================================================
func   LEVEL.func.sdc   ``clk`` at 1.0 GHz, ``reg_clk`` at 100 MHz at the top,
                        ``scan_en`` and ``test_mode`` held at 0
shift  LEVEL.shift.sdc  every clock at 100 MHz, ``scan_en`` and ``test_mode``
                        held at 1
=====  ===============  ========================================================

Both modes have 30 ps of setup and 8 ps of hold uncertainty and the 5% OCV
derates. The partitions derate their SRAM cells by 10% instead, because those
cells have typical-only views. Every port is driven by a BUFx4_ASAP7_75t_R
and loaded with 4 fF. The budgets below count from the mean clock arrival at
each level's registers.

Port budgets
------------

Every partition port is registered inside the partition, so a budget covers
the top's side of one register-to-register path: the top register's clock to
output or setup, a buffer next to the partition pin and one wire. The budgets
are the input and output delays of the partitions' ``func`` constraints, and
the sign-off configurations hold the partitions to them. One lane budget must
hold at all four lane instances, so each maximum comes from the lane whose
route in the top is longest, and each minimum from the lanes whose channel
register sits next to them.

Stage registers. The top registers each bus in the channels. A lane meets a
stage in the channel next to it, except on three routes:

======  ============================  ===============================  ====================
Lane    Ingest and parameters from    Output to                        Grant and ready from
======  ============================  ===============================  ====================
0       channel 0                     channel 1                        channel 1
1       channel 1                     channel 3, through channel 2's   channel 3
                                      unregistered merge
2       channel 1, across lane 1      channel 3                        channel 3
3       channel 3                     east region                      east region
======  ============================  ===============================  ====================

The fitter takes its interior copy and register fields from the west region
next to it. Its parameter words are decoded into per-lane valids in channel 0
and registered there for lane 0, and in channel 1, across lane 0, for the
other lanes.

Wire length. The stage flops stand near the middle of their channel. From the
middle of channel 1 to the west edge of lane 2 is 104.0 um, and so is the
route from lane 1's east edge to the middle of channel 3 and from the fitter's
east edge to the middle of channel 1. The other routes reach the partition
next to their register, at most about 21 um away (the west region's width).

Tap offset. A budget counts from the mean clock arrival at the partition's
registers, while the top register on the same path hangs from another tap of
the top's tree. The taps may be up to 30 ps apart, so half of that, 15 ps, is
added to each maximum and taken from each minimum. On route-top-19 the taps
read 16.7 ps apart at SS and 16.1 ps at FF (make-signoff-6, own checks
port-skew), within that allowance.

The element delays below are estimates from the kit's LVT Liberty and the
platform's M6 resistance and capacitance (11.9 ohm/um and 0.176 fF/um), made
for a route of 114 um and not from a run. The routes at the frozen outline
are 104.0 um, so the sums are a few ps pessimistic. Late figures are at SS
and early ones at FF.

=========================  =======  =======
Element                    SS (ps)  FF (ps)
=========================  =======  =======
DFFHQNx1 clock to output   55       28
BUFx4 into 4 fF            41       20
BUFx4 into 21 fF (114 um)  61
BUFx4 into 40 fF           85
AO22x1 merge gate          25
DFFHQNx1 setup             16-23
114 um of M6, Elmore       14
Half the tap-to-tap skew   15       15
=========================  =======  =======

Each maximum is the sum of the elements on the worst route, times the 5% late
derate, plus the 15 ps tap offset, rounded up. Each minimum is the clock to
output and a buffer at FF, times the 5% early derate, less the tap offset,
rounded down. That gives (28 + 20) x 0.95 - 15 = 30.6 ps, against a budget
of 25 ps. Output minimums are 0, which the partition meets with its own clock to
output.

Lane (``lme_lane``):

.. list-table::
   :header-rows: 1
   :widths: 26 26 30 8 5 5

   * - Ports
     - Worst instance and route
     - Elements on the route (ps)
     - Estimate
     - Max
     - Min
   * - ``rst_n``, ``ing_*``, ``par_*`` (in)
     - lane 2, from channel 1 across lane 1
     - 55 + 85 (driver with the branch to channel 3) + 38
     - 202
     - 220
     - 25
   * - ``ing_free`` (out)
     - lane 2, to channel 1 across lane 1
     - 61 + 14 + 16
     - 111
     - 150
     - 0
   * - ``out_grant``, ``out_ready`` (in)
     - lane 1, from channel 3 across lane 2
     - 55 + 58 + 12
     - 146
     - 160
     - 25
   * - ``out_valid``, ``out_last``, ``out_data`` (out)
     - lane 1, through channel 2 to channel 3
     - 82 (valid fan-out) + 25 + 58 + 12 + 23
     - 225
     - 250
     - 0
   * - ``scan_in`` (in), ``scan_out`` (out)
     - lane 3, to the top's west edge
     - 100 (top port) + 4 repeaters of 66
     - 392
     - 500
     - 25 and 0

The wire to lane 2 also carries the branch on to the channel 3 stage, which is
why its Elmore delay is 38 ps and not 14. The top port's 100 ps on the scan
route is the top's own budget and is not derated.

Fitter (``lme_fitter``):

.. list-table::
   :header-rows: 1
   :widths: 26 26 30 8 5 5

   * - Ports
     - Worst instance and route
     - Elements on the route (ps)
     - Estimate
     - Max
     - Min
   * - ``rst_n``, ``fit_*``, ``cfg_time_scale`` (in)
     - from the west region registers
     - 55 + 41
     - 116
     - 150
     - 25
   * - ``fit_free``, ``sts_fit_last`` (out)
     - to the register file's read multiplexer
     - 41 + 60 (read multiplexer) + 16
     - 138
     - 150
     - 0
   * - ``par_*`` (out)
     - to channel 1 across lane 0
     - 41 + 25 (lane decode) + 60 + 13 + 16
     - 178
     - 200
     - 0
   * - ``scan_in`` (in), ``scan_out`` (out)
     - to the top's west edge
     - as for the lane
     - 392
     - 500
     - 25 and 0

A lane keeps the rest of the 1000 ps period, less the 30 ps setup
uncertainty, for its own side. That leaves 750 ps from an ingest pin to its
port register and 720 ps from its output register to an output pin. ``rst_n`` is budgeted
with the west inputs, so its fan-out inside the partition must fit in those
750 ps.

The scan chain ends are wired straight from the top's ``scan_in`` and
``scan_out`` pins to the partitions, with no register in the top. They are
timed in ``func`` mode too. The top gives its own scan pins 100 ps, and the
partitions' 500 ps cover the crossing of the die. In ``shift`` mode every
clock runs at 10 ns, the top's ports get 2.5 ns and the partitions' 3.0 ns,
and the minimums are those of ``func``.

The top's own ports follow the specification's budgets:

==========================================  =======  ======  ===
Ports                                       Clock    Max     Min
==========================================  =======  ======  ===
``s_axis_*`` inputs and ``s_axis_tready``   clk      500 ps  0
``m_axis_*`` outputs and ``m_axis_tready``  clk      400 ps  0
``reg_*``                                   reg_clk  4.0 ns  0
``scan_in``, ``scan_out`` (``func``)        clk      100 ps  0
==========================================  =======  ======  ===

Flat timing reads every level's routed netlist and the sign-off parasitics
through both levels, so it rests on none of the partitions' timing views. For
each lane instance it reports the worst path into the lane, out of it and
into its ingest pins, and the table gives the worst of those (make-signoff-6,
own checks flat-timing on route-top-19, slack in ps). The own checks time
``shift`` at FF, and ``shift`` at SS was run with the same script on the
same netlists after the own checks.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 14 14 22

   * - Mode, corner, check
     - u_lane0
     - u_lane1
     - u_lane2
     - u_lane3
     - Whole design
   * - func, SS, setup
     - +257.0
     - +288.6
     - +297.0
     - +121.6
     - +11.7
   * - func, SS, hold
     - +28.9
     - +41.7
     - +61.3
     - +40.6
     - +24.1
   * - func, FF, setup
     - +592.8
     - +567.8
     - +459.8
     - +503.5
     - +224.6
   * - func, FF, hold
     - +6.6
     - +17.6
     - +11.0
     - +15.0
     - +5.3
   * - shift, SS, setup
     - +7,083.5
     - +7,005.3
     - +6,943.7
     - +6,914.8
     - +541.1
   * - shift, SS, hold
     - +28.9
     - +41.7
     - +61.3
     - +40.6
     - +24.1
   * - shift, FF, setup
     - +7,248.6
     - +7,182.5
     - +7,151.8
     - +7,134.5
     - +748.8
   * - shift, FF, hold
     - +6.6
     - +17.6
     - +11.0
     - +15.0
     - +5.3

The lane budget holds at all four lane instances in every mode and corner.
The worst lane hold is lane 0's at FF (+6.6 ps), on the output ready from
``u_merge_stage1`` into the lane, and the worst hold of the whole design at
FF is +5.3 ps.

Pin assignment
--------------

Every signal pin of every level is on M4, on the west or east edge. The
partitions sit on a 2.16 um grid in y, which is a whole number of rows and of
M4 tracks, so their pins land on the top's M4 tracks. The spans below are
the ranges that the floorplan scripts fill, in um from the south edge.

Lane (``lme_lane``, 107.46 um high). The north and south macro rows leave a
band from 42.0 to 64.8 um, through which all of the lane's own horizontal
wires pass, so the narrow control groups sit in the band and the data halves
beside the macro rows:

.. list-table::
   :header-rows: 1
   :widths: 14 34 7 6 14 25

   * - Interface
     - Ports
     - Edge
     - Layer
     - Span (um)
     - Top route
   * - Ingest, low
     - ``ing_data[127:0]``
     - west
     - M4
     - 1.0 to 41.0
     - ingest stage, M6 south of the band
   * - Ingest and parameters
     - ``ing_valid``, ``ing_start``, ``ing_free``, ``par_*``, ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - west
     - M4
     - 42.0 to 64.8
     - ingest and parameter stages, M6 at the band, the clock tap and scan wires
   * - Ingest, high
     - ``ing_data[255:128]``
     - west
     - M4
     - 65.8 to 106.46
     - ingest stage, M6 north of the band
   * - Output, low
     - ``out_data[63:0]``
     - east
     - M4
     - 1.0 to 41.0
     - merge stage east of the lane, M6 south of the band
   * - Output control
     - ``out_valid``, ``out_last``, ``out_grant``, ``out_ready``
     - east
     - M4
     - 42.0 to 64.8
     - merge stage, M6 at the band
   * - Output, high
     - ``out_data[127:64]``
     - east
     - M4
     - 65.8 to 106.46
     - merge stage, M6 north of the band
   * - Supply
     - ``VDD``, ``VSS``
     - area
     - M5
     - full height, a strap every 2.7 in x
     - the top's M6 straps

Fitter (``lme_fitter``, 107.46 um high):

.. list-table::
   :header-rows: 1
   :widths: 14 34 7 6 14 25

   * - Interface
     - Ports
     - Edge
     - Layer
     - Span (um)
     - Top route
   * - Interior, low
     - ``fit_data[63:0]``
     - west
     - M4
     - 1.0 to 35.0
     - interior copy registers in the west region
   * - Control and registers
     - ``fit_valid``, ``fit_start``, ``fit_free``, ``cfg_time_scale``, ``sts_fit_last``, ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[11:0]``, ``scan_out[11:0]``
     - west
     - M4
     - 35.0 to 70.0
     - ingest, register file and reset pipeline in the west region, the west tap and the scan wires
   * - Interior, high
     - ``fit_data[127:64]``
     - west
     - M4
     - 70.0 to 106.46
     - interior copy registers in the west region
   * - Parameters
     - ``par_valid``, ``par_index``, ``par_data``
     - east
     - M4
     - 20.0 to 85.0
     - parameter select and stage in channel 0, then M6 over lane 0 to channel 1
   * - Supply
     - ``VDD``, ``VSS``
     - area
     - M5
     - full height, a strap every 5.4 in x
     - the top's M6 straps

Top (``basenji_lme``, 109.70 um high):

.. list-table::
   :header-rows: 1
   :widths: 16 52 8 8 16

   * - Interface
     - Ports
     - Edge
     - Layer
     - Span (um)
   * - Ingest, low
     - ``s_axis_tdata[127:0]``
     - west
     - M4
     - 1.0 to 30.0
   * - Ingest control, register port, clocks
     - ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tlast``, ``s_axis_tuser``, ``clk``, ``rst_n``, ``reg_*``, ``scan_en``, ``test_mode``
     - west
     - M4
     - 30.0 to 54.0
   * - Ingest, high
     - ``s_axis_tdata[255:128]``
     - west
     - M4
     - 54.0 to 83.0
   * - Scan
     - ``scan_in[53:0]``, ``scan_out[53:0]``
     - west
     - M4
     - 83.0 to 108.70
   * - Output, low
     - ``m_axis_tdata[63:0]``
     - east
     - M4
     - 10.0 to 45.0
   * - Output control
     - ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tlast``, ``m_axis_tuser``
     - east
     - M4
     - 45.0 to 62.0
   * - Output, high
     - ``m_axis_tdata[127:64]``
     - east
     - M4
     - 62.0 to 97.0

The top's buses follow these pins. Before global placement the flow places
each bus stage's flops in its own channel, in the order of the heights of the
partition pins that they drive or sample, and spreads them over the channel's
height. Each bus then crosses the partitions on M6 tracks at the height of
its pins and drops to M4 at the partition's edge. The low half of the ingest
beat stays in the south half of the strip from the west port to every lane,
and the high half in the north half. The lane's output halves meet the
output port's halves on the east edge in the same way. The parameter bus
leaves the fitter's east edge between 20 and 85 um and reaches each lane in
its band. Between the bus rows the extracted capacitance of an M6 wire
reaches 0.24 fF/um, where the estimate uses 0.18 fF/um, so the top repairs
slew and capacitance on its global routes with a 35% margin.

The picture shows the routed top of route-top-19 with its signal wires on M6
(blue) and M7 (orange), the partitions' outlines (black) and every pin on M4
(green), partition pins and top ports alike. scripts/bus_picture.py draws it
from the routed DEF and the partitions' abstracts.

.. image:: images/basenji_lme_buses.png
   :width: 800
   :alt: Top level with its M6 buses over the partitions, M7 wires in the channels and the M4 pins on the partitions' west and east edges

Clocks
------

The partitions run on ``clk`` only. The top also has ``reg_clk`` for the
register port, asynchronous to ``clk``.

The top builds its own ``clk`` tree. ``clk`` runs through two trunk buffers
(west region and channel 0) to the split in channel 1, the row space nearest
the middle of the strip. Every tap (west region, channels 0 to 3, east region)
is three buffers below the split. The buffers can stand only in the regions,
because the strips over the partitions have no rows, so the branches of the
near taps run out to the next channel and back, and every branch carries two
or three hops of about 110 um:

=========  ==================================
Tap        Branch buffers, split to tap
=========  ==================================
west       channel 0, west, west
channel0   channel 0, channel 1, channel 0
channel1   channel 2, channel 1, channel 1
channel2   channel 2, channel 3, channel 2
channel3   channel 2, channel 3, channel 3
east       channel 2, channel 3, east
=========  ==================================

A tap drives the ``clk`` pin of the partition east of it and, through chains
of delay buffers, two local trees, one for the top's ungated registers and
one for its clock gates. The fitter hangs from the west tap and lane m from
the tap of channel m. The east tap has no partition.

Wire delay is the same at SS and FF while cell delay is not, so the flow
balances the sum of the SS and FF arrivals, measures the taps again on a
first global route and adds delay buffers ahead of the early ones. A
scripted ECO on the routed database then swaps cells of the earliest branch
to their RVT twins until the taps are within 20 ps. The same ECO then swaps
cells on setup misses to their SLVT twins and cells on hold misses to their
RVT twins, which leaves the routing as it is (run record Top port paths and
the timing ECO). The record Clean sign-off of the present flow describes how
the tap balance moved the channel 0 tap in route-top-16. Before it balances
the tree, the flow splits every leaf whose flops span more than twice the
30 um cluster span into groups along y, each on a copy of the leaf buffer.

The top's build folder keeps the tap figures of each step.
build/basenji_lme/4_1_cts.balance.rpt gives each tap with the mean arrival
of the top's registers and the partition's registers under it,
4_2_balance.rpt the taps on the balance stage's global route before its
delay buffers, 5_1_grt.rpt the tap-to-tap skew on the final global routes
and 5_3_eco.rpt the taps before and after the ECO with its list of swaps.

Tap arrivals at the tap outputs, with the sign-off parasitics (make-signoff-6,
own checks port-skew on route-top-19, ps):

============  ========  ========  ========  ========
Tap           SS early  SS late   FF early  FF late
============  ========  ========  ========  ========
west          418.6     472.0     264.1     297.0
channel0      412.2     463.9     267.9     300.8
channel1      412.1     466.0     259.4     292.6
channel2      415.6     468.8     270.1     304.0
channel3      411.9     466.1     257.6     290.7
east          425.6     480.6     272.3     306.8
Skew          13.7      16.7      14.7      16.1
============  ========  ========  ========  ========

The tap-to-tap skew must stay within 30 ps at SS and FF.

A partition's ``clk`` pin expects the tap's edge with no source latency of
its own, because its views carry none. Its timing view gives the insertion
delay from the pin as its shortest and longest clock paths, and the top
balances its own registers under that tap to the middle of that range, so
that the budgets, which count from the mean arrival, line up across the
boundary. Each partition's tree is built from its ``clk`` pin, and each SRAM
is clocked from a buffer of its own beside its clock pins.

==========  =================  =================  ============
Partition   SS, rise (ps)      FF, rise (ps)      ``clk`` pin
==========  =================  =================  ============
lme_lane    145 to 217         89 to 131          10.7 fF
lme_fitter  206 to 265         127 to 167         8.2 fF
==========  =================  =================  ============

These come from the timing views of route-lane-13 and route-fitter-14
(make-signoff-6). The sign-off runs of make-signoff-6 read the following
clock figures, which the sign-off command holds to 50 ps of skew at the port
registers (5% of the period) and 60 ps of clock slew:

===========  ===================  ===================  ====================
Level        Port register skew   Worst clock slew     Run
===========  ===================  ===================  ====================
lme_lane     21.5 ps              39.2 ps              signoff-lane-13
lme_fitter   23.1 ps              53.3 ps              signoff-fitter-12
basenji_lme  30.2 ps (estimate)   32.9 ps              signoff-top-22
===========  ===================  ===================  ====================

The ingest port registers need extra hold delay at FF, because their budget
counts from the mean clock arrival and the 5% derates act on about 600 ps of
insertion. The flow therefore puts delay chains at the data pins of the
registers and partitions that the input ports reach through at most three
gates. Sign-off refers the input delays to the register nearest each corner's
mean arrival, where the flow uses one register for both corners, and the
flow adds that difference to its hold margin. The scan hops between taps are
repaired with 63 ps of hold uncertainty in place of the SDC's 8 ps, and the
``clk`` scan input ports with 55 ps of hold margin, because the taps move by
up to about 53 ps from the global routes to the routed wires.

Power
-----

Each partition brings VDD and VSS up to M5 straps, which are also its supply
pins. The top's M6 straps cross them and carry the current up through M7 and
M8 to the M9 straps, which the bumps feed. The design plan, section Power
grid, gives the reasons for the pitches.

===========  =====  ==========  ==========  ==========================================
Level        Layer  Width (um)  Pitch (um)  Straps
===========  =====  ==========  ==========  ==========================================
lme_lane     M5     0.12        2.7         vertical, the supply pins
lme_fitter   M5     0.12        5.4         vertical, the supply pins
basenji_lme  M5     0.12        5.4         the top's own rows, vertical
basenji_lme  M6     0.288       10.8        the whole strip
basenji_lme  M6     0.544       1.28        three pairs over the partitions' middle row
basenji_lme  M7     0.544       5.4         the whole strip, vertical
basenji_lme  M8     1.6         5.2         the whole strip
basenji_lme  M9     1.6         5.2         the whole strip, vertical
===========  =====  ==========  ==========  ==========================================

Every level has rails on M1 and M2 in its rows. M8 and M9 carry power only.

The bumps sit on a 40 um grid for each rail, with VSS offset 20 um from VDD in
both directions. Each bump's 16 um pad feeds every M9 strap of its rail
within 8 um of its centre, at five points 4 um apart along each strap. The
grid stage writes the sites, and the sign-off configuration keeps a copy in
signoff/basenji_lme.bumps.toml, which the grid stage checks on every run.

====  =====  ========================  ===================  ===========
Rail  Sites  Columns, x (um)           Rows, y (um)         Feed points
====  =====  ========================  ===================  ===========
VDD   39     13, from 40.0 every 40    13.5, 53.5, 93.5     615
VSS   28     14, from 19.2 every 40    33.5, 73.5           440
====  =====  ========================  ===================  ===========

The 3% static drop is shared as 2% for the top and 1% for each partition,
because a partition's rails hang from the top's grid and the drops add. The
IR analysis takes each partition's current at the middle row of its M5
supply pins. The sign-off runs of make-signoff-6 read these drops, and the
own check ir-share adds the top's to the worst partition's:

====  ===========  ========  ==========  =======================  =====
Rail  basenji_lme  lme_lane  lme_fitter  Top and worst partition  Limit
====  ===========  ========  ==========  =======================  =====
VDD   1.051%       0.402%    0.440%      1.492%                   3%
VSS   1.348%       0.273%    0.268%      1.621%                   3%
====  ===========  ========  ==========  =======================  =====

All of these are estimates, because the SRAM powers are the specification's
estimates and the top draws the partitions' current at their abstracts' pins.
The sign-off configurations assume:

==================  ==================  ==========  ==========  =======
Macro               Wrapper             Power (mW)  Instances   Level
==================  ==================  ==========  ==========  =======
fakeram_256x64      lme_sram_256x64     2.0         4 per lane  lane
fakeregfile_128x64  lme_rf_128x64       2.5         4 per lane  lane
fakeram7_128x64     lme_sram_128x64     1.5         2           fitter
==================  ==================  ==========  ==========  =======

That gives 18.0 mW of SRAM in each lane, 3.0 mW in the fitter and 75.0 mW in
the block.

Scan
----

The flow swaps every flop for SDFHx1 after the floorplan and stitches the
chains by location after global placement. Each chain holds at most 500
flops and stays inside one level and one clock domain. SDFHx1 has an
inverting output only, so a chain with an odd number of flops gives the
inverse of the bit shifted in at its ``scan_out``. The flow writes the chains
of each level to build/LEVEL/scan_chains.rpt. The lengths below are those of
route-top-19, route-fitter-14 and route-lane-13 (make-signoff-6).

.. list-table::
   :header-rows: 1
   :widths: 18 14 10 10 36 12

   * - Chains
     - Level
     - Clock
     - Flops
     - Top ports (``scan_in`` and ``scan_out``)
     - Inverted
   * - 0 to 7
     - basenji_lme
     - clk
     - 499
     - bits 0 to 7
     - yes
   * - 8
     - basenji_lme
     - clk
     - 494
     - bit 8
     - no
   * - 9
     - basenji_lme
     - reg_clk
     - 71
     - bit 9
     - yes
   * - 10 to 20
     - lme_fitter
     - clk
     - 432
     - bits 10 to 20
     - no
   * - 21
     - lme_fitter
     - clk
     - 430
     - bit 21
     - no
   * - 22 + 8 m to 28 + 8 m
     - lane m
     - clk
     - 263
     - bits 22 + 8 m to 28 + 8 m
     - yes
   * - 29 + 8 m
     - lane m
     - clk
     - 260
     - bit 29 + 8 m
     - no

A partition's local chain k is top chain 10 + k in the fitter and 22 + 8 m + k
in lane m. The six flops of the three reset synchronizers have an
asynchronous reset and are left out of the chains. In ``shift`` mode
``test_mode`` holds every clock gate open and takes both resets from the
pins.

Shift runs at 100 MHz on every clock, with the budgets given under Port
budgets. The scan shift simulation shifted every chain on the routed
netlists of all three levels (make-signoff-6, own checks scan-shift). Worst
slack in ``shift`` mode:

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 14 34

   * - Level
     - Setup, SS (ps)
     - Hold, SS (ps)
     - Hold, FF (ps)
     - Run
   * - lme_lane
     - +6,520.1
     - +22.6
     - +5.3
     - signoff-lane-13, estimate
   * - lme_fitter
     - +6,707.4
     - +19.1
     - +5.7
     - signoff-fitter-12, estimate
   * - basenji_lme
     - +541.1
     - +22.1
     - +7.4
     - signoff-top-22, estimate
   * - Flat, through both levels
     - +541.1
     - +24.1
     - +5.3
     - make-signoff-6, flat-timing on route-top-19

Resets
------

``rst_n`` and ``reg_rst_n`` are asserted asynchronously and released
synchronously in their own clock domains inside the block. They may be
asserted in any order. The interface specification, section Resets, gives
what each does at the ports, and you must hold each for at least its minimum:

=========  ===================  ==================================================
Reset      Minimum low time     Alone, at the ports
=========  ===================  ==================================================
rst_n      16 cycles of clk     discards every region and tile in flight, resets
                                the registers and holds ``s_axis_tready`` and
                                ``m_axis_tvalid`` low from the fall of ``rst_n``
reg_rst_n  4 cycles of reg_clk  abandons a register access with ``reg_ack`` low
                                and keeps the registers
=========  ===================  ==================================================

At power-up both must overlap, each held for its minimum. Note that a tile
cut by ``rst_n`` ends without its ``m_axis_tlast``, so the compositor must be
reset with the core.

``s_axis_tready`` and ``m_axis_tvalid`` are gated by the synchronizers'
outputs, which clear at the fall of ``rst_n``. From the ``rst_n`` pin,
``s_axis_tready`` falls 297 ps later and ``m_axis_tvalid`` 533 ps later at
SS (route-top-19 with the sign-off parasitics, in a timing session of its
own). That session enables the flops' clear arcs, which sign-off leaves
disabled, so sign-off does not time these two paths.

The partitions see only the core reset. The top synchronizes ``rst_n`` and
sends it to the fitter and to each lane through two pipeline registers of
its own (``u_fitter_reset_pipe``, ``u_lane0_reset_pipe`` to
``u_lane3_reset_pipe``), so a partition's ``rst_n`` is synchronous to ``clk``
and is budgeted with its west inputs.

Outline and open misses
-----------------------

The outline was set from the frozen RTL (commit 61c0fdb) and is never grown.
The strip was made taller to reach 5:1, because a taller partition widens the
band between the lane's macro rows:

==================  ==================  ==================================
Level               Outline (um)        Sizing
==================  ==================  ==================================
lme_fitter          116.208 x 107.46    54% of the core less the macros
lme_lane            83.268 x 107.46     routes in the 5:1 strip
basenji_lme         548.232 x 109.70    60,140 um2, 5:1
==================  ==================  ==================================

At 54% the lane would be 71.010 um wide, but every arrangement at that width
overflowed. The misses stand in signoff/pending, and each names what limits
it.

.. list-table::
   :header-rows: 1
   :widths: 20 26 18 36

   * - Miss
     - Figure
     - Run
     - What limits it
   * - Lane utilization
     - 37.5% of the core less the macros, against 54%
     - route-lane-13, own check utilization
     - The lane's horizontal wires can cross it only in the band between its
       macro rows, and every arrangement at 71.010 um overflowed (run record
       Outline at RTL freeze).
   * - Die area
     - 60,140 um2 against the goal of 53,400 um2
     - route-top-19, signoff-top-22
     - This follows from the lane's width and the taller strip (run record
       Repeatable partitions and a taller 5:1 strip).

Testbench
---------

The self-checking testbench (tb/basenji_lme_tb.sv) drives the top's ports
from the reference model's cases in tests/cases and checks every output beat
against them by tile tag. Its runs are those of the design description's
bench list:

================================  =================================================================
Run                               What it exercises
================================  =================================================================
``test=workload``                 24 tiles back to back, throughput figure, power
``test=stalls +seed=1``           long and short output stalls at every tile phase
``test=mixed +seed=2``            gaps and stalls together
``test=gaps +seed=3``             ``s_axis_tvalid`` gaps, long gaps in the apron rows
``test=framing +seed=4``          missing, early and late tlast, start inside a region, stray beats
``test=core_reset +seed=5``       core reset alone at its minimum length: in mid-region, mid-tile,
                                  with the output stalled and from random ingest and output inputs,
                                  then a start beat and a register read or write in the first cycle
                                  after it ends, and writes raised in each cycle of the reset
``test=reg_reset +seed=6``        register-port reset alone at its minimum length: in each
                                  ``reg_clk`` cycle of a write and of a read with traffic, and from
                                  random register inputs with traffic, then a read in the first cycle
                                  after it ends
``test=reset_handshake +seed=7``  core reset in each ``clk`` cycle of a register read and write
``test=both_resets +seed=8``      both resets from a random start state, both at their minimum
                                  lengths at offsets across their overlap and in each ``clk`` cycle
                                  of a register read and write, then a start beat and a read in the
                                  first cycle after they end
``test=registers +seed=9``        register map, collisions, ``CTRL.enable`` mid-stream
``test=disocclusion``             moving near objects over a static background
``test=cases``                    degenerate, stress, edge and time-scale cases
================================  =================================================================

``make bench`` builds the same runs with the RTL's assertions on (the
5-cycle ingest and output bounds, the 240-cycle fitter bound, bank hazards),
which the sign-off command's bench build leaves off.

The reset tests that the requirements ask for are placed in these runs:

=============================================================  ===========================================
Reset test                                                     Runs
=============================================================  ===========================================
each reset alone in mid-traffic                                ``core_reset``, ``reg_reset``
an access in the first cycle after each reset ends             ``core_reset``, ``reg_reset``,
                                                               ``both_resets``
the resets at their minimum lengths, alone and together        ``core_reset``, ``reg_reset``,
                                                               ``both_resets``
from a random start state                                      ``both_resets`` (together), ``core_reset``
                                                               and ``reg_reset`` (each alone)
in each cycle of a transfer between ``reg_clk`` and ``clk``    ``reset_handshake`` (core), ``reg_reset``
                                                               (register port), ``both_resets`` (both)
=============================================================  ===========================================

After power-up, every reset in these runs is held for exactly its minimum
time, except the random lengths of the first four resets in ``both_resets``. The random
register inputs in ``reg_reset`` use unmapped addresses (bit 12 set), so the
registers must keep their values through that reset.

``test=core_reset`` checks the exact edge at which a start beat held through
a core reset is taken. Its first run failed on that check: the beat was taken
at the 10th rising ``clk`` edge after ``rst_n`` rose, so ``s_axis_tready``
stayed low for 9 cycles after the release, against the 10 that the interface
specification then gave for the present design::

   [52002.2 ns] bench: 10 start beats held through a core reset, 10 taken before clk edge 11
   [52002.2 ns] ERROR s_axis_tready rose 9 cycles after the core reset released, at clk edge 10, expected 10 cycles

The specified minimum of 4 cycles holds, and the tile behind the beat leaves
correct, so the figure of the present design was wrong by one cycle. The
interface specification now gives 9 cycles, and ``RELEASE_READY_EDGES`` in
the testbench follows it. The design review table lists the finding.
