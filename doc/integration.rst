Basenji-LME integration notes
=============================

Port budgets
------------

Every partition port is registered inside the partition, so a budget covers
the top's side of one register-to-register path: the top register or the
top register's setup, a buffer next to the partition pin, and one wire. The
budgets below are the input and output delays of the partition constraints
(constraints/lme_lane.func.sdc and constraints/lme_fitter.func.sdc). They
count from the mean clock arrival at the partition's registers, and the
sign-off configurations hold the constraints to them.

One lane budget must hold at all four lane instances. Each row therefore takes
its maximum delay from the lane whose route in the top is longest, and its
minimum delay from the lanes that sit next to the channel that serves them.
Three routes are longer than the others:

- Lane 2's ingest and parameter ports are driven from the channel 1 stage,
  across lane 1, which is 114 um from the middle of channel 1 to the west edge
  of lane 2. Lane 2's ``ing_free`` returns over the same route.
- Lane 1's output joins the chain in the unregistered channel 2 stage, so its
  beat crosses lane 2 to the channel 3 register (about 102 um) after the merge
  gates.
- Lane 1's ``out_ready`` comes from the channel 3 register over the same
  102 um.

The estimates use the kit's LVT Liberty through OpenSTA and the platform's M6
resistance and capacitance (11.9 ohm/um and 0.176 fF/um). Late figures are at
SS and early ones at FF.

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
derate, plus half the 30 ps tap-to-tap skew, rounded up. Each minimum is the
clock to output and a buffer at FF, times the 5% early derate, less half the
skew, rounded down. Output minimums are 0, which the partition meets with its
own clock to output.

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

The wire to lane 2 also carries the branch on to the channel 3 stage, which
is why its Elmore delay is 38 ps and not 14. The minimum of 25 ps comes from
lanes 0, 1 and 3, whose channel register sits next to their west edge: 28 + 20
at FF, times 0.95, less 15, is 31 ps.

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
     - to channel 1 across lane 0 (108 um)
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

The fitter's ``par_valid`` is decoded into a per-lane valid in channel 0 before
it crosses lane 0, so that decode is part of the fitter's output budget.

A lane takes the rest of the 1000 ps period, less the 30 ps setup
uncertainty, for its own side. That leaves 750 ps from an ingest pin to the
lane's port register, and 720 ps from the lane's output register to an output
pin. ``rst_n`` is budgeted with the west inputs, so its fan-out inside the
partition must fit in those 750 ps.

The scan chain ends are wired straight from the top's ``scan_in`` and
``scan_out`` pins to the partitions, with no register in the top. They are
timed in functional mode too, because the scan flops' data input keeps its
timing check when ``scan_en`` is low. The top gives its own scan pins 100 ps,
and the rest of the die crossing is the partitions' 500 ps.

In shift mode every clock runs at 10 ns. The top's ports get 2.5 ns and the
partitions' 3.0 ns, which covers the top's 2.5 ns and a crossing of the die.
The minimums are the functional ones.

The top's own ports follow the specification: 500 ps on the ingest port and
its ``s_axis_tready``, 400 ps on the output port and its ``m_axis_tready``,
and 4.0 ns on the register port against ``reg_clk``, each with a minimum of 0.
Every port of every level is driven by a BUFx4_ASAP7_75t_R and loaded with
4 fF. You can check the sums against flat timing, which reads all four lane
instances. Until that runs, the figures in this section are estimates from
unplaced cells and an ideal clock.

Scan chains
-----------

The flow swaps every flop for SDFHx1 after the floorplan and stitches the
chains by location after global placement (flow/openroad/scan_stitch.tcl).
SDFHx1 has an inverting output only, so a chain's ``scan_out`` is the
inverse of the bit shifted in when the chain holds an odd number of flops.
The flow writes the table below to build/LEVEL/scan_chains.rpt on every run.
The figures here are from the placement runs of the trial netlist, and they
change with the netlist.

===========  ===========  =======  =======  =======================
Level        Top chains   Clock    Flops    Inverted
===========  ===========  =======  =======  =======================
basenji_lme  0 to 8       clk      483-485  yes
basenji_lme  9            reg_clk  71       yes
lme_fitter   10 to 21     clk      430-432  no
lme_lane m   22 + 8 m to  clk      260-263  yes, except the
             29 + 8 m                       last chain of each lane
===========  ===========  =======  =======  =======================

The six flops of the three reset synchronizers have an asynchronous reset and
are left out of the chains. In shift mode ``test_mode`` takes both resets from
the pins.

Partition views
---------------

``make abstract LEVEL=lme_lane`` (and ``lme_fitter``) writes the routed
partition's LEF and one Liberty view per corner (ss, tt, ff) under
build/LEVEL/abstract/, timed with the partition's own extracted parasitics.
Each corner is written in an OpenROAD session of its own from the partition's
constraints without ``set_driving_cell``, because with several corners loaded
the fast view takes the slow clock-to-output and hides hold misses at the top,
and a driving cell on the clock port is counted into every arc.

Clock insertion
---------------

Each partition's tree is built by the tree builder from its ``clk`` pin, and
its timing view states the insertion delay as its shortest and longest clock
path. The top balances its own registers to the middle of that range. Each
SRAM and register file is clocked from a buffer of its own beside its clock
pins, fed from the input of the nearest leaf buffer, so a macro's pin load
never slows a flop leaf.

==========  ===============  ===============
Partition   SS (ps)          FF (ps)
==========  ===============  ===============
lme_lane    162 to 216       100 to 134
lme_fitter  207 to 260       127 to 160
==========  ===============  ===============

At the top, ``clk`` runs through two trunk buffers (west region and channel 0)
to the split in channel 1, the row space nearest the middle of the strip.
Every tap (west region, channels 0 to 3, east region) is three buffers below
the split, and the buffers can stand only in the regions, because the strips
over the partitions have no rows. The branches of the near taps run out to
the next channel and back, so that every branch carries two or three hops of
about 110 um:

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

Wire delay is the same at SS and FF, while cell delay is not, so taps with
unequal wire cannot be balanced at both corners by delay buffers alone. A tap
drives its partition's ``clk`` pin and, through chains of delay buffers, two
local trees: one for the top's ungated registers and one for its clock gates.
Most of the top's registers (the bus stages and the output FIFO) sit behind a
clock gate, whose branch is about 100 ps later at FF than an ungated one, so
the flow sizes each chain from the measured arrivals of its own group. Each
round balances the sum of the SS and FF arrivals. build/basenji_lme/4_1_cts.balance.rpt
gives each tap, the mean arrival of the top's ungated and gated registers
under it and each partition's registers.

The branch hops read further apart on their global routes than on the tree
stage's estimates, so a stage of its own routes the design once, measures the
taps again and adds delay buffers ahead of the early ones.
build/basenji_lme/4_2_balance.rpt gives the taps before that step, and
build/basenji_lme/5_1_grt.rpt the tap to tap skew on the final global routes.

The tree builder can leave one leaf of a gated group spread along the whole
height of a channel. The flow splits every leaf whose flops span more than
twice the 30 um cluster span into groups along y, each on a copy of the leaf
buffer, before it balances the tree.

The ingest port registers need extra hold delay at FF, because their budget
counts from the mean clock arrival and the 5% derates act on about 600 ps of
insertion. Their input nets also feed the admission
logic, whose setup is critical, so the flow puts delay chains at the data pins
of the registers and partitions that the input ports reach through at most
three gates before hold repair runs.

The flow times both corners in one session, where the input delays refer to
the one register nearest the mean arrival at SS and FF together. Sign-off
times one corner at a time and refers to the register nearest that corner's
mean, so its input paths launch earlier by the difference. The flow measures
that difference after the tree is built and adds it to the hold margin of
the chains. The scan inputs that feed lane 0 directly missed hold in sign-off
by up to 8.4 ps for this reason while the flow read them clean.

The top's scan chains pass from the registers under one tap to those under
another in 20 places. Such a hop takes the whole skew between its two taps,
and that skew moves by up to about 30 ps from the global routes to the routed
wires. The flow therefore times these hops with 33 ps of hold uncertainty in
place of the SDC's 8 ps while it repairs hold on the global routes.
flow/openroad/basenji_lme/scan_hops.tcl finds them by tracing each scan
input back to its flop and each clock pin back to its tap. It also takes the
nine clk flops that a scan input port feeds, because the ports' delays refer
to the taps' mean, and the ECO's tap balance moves a tap by up to about
50 ps from it.

The top keeps the cell orientations that legalization gives, where the
partitions mirror cells to shorten their nets. In the top the mirroring step
set a few cells differently from run to run on the same database, and every
later stage differed from there on.

Between the bus rows the extracted capacitance of an M6 wire reaches
0.24 fF/um, where the estimate uses 0.18 fF/um, so the top repairs slew and
capacitance on its global routes with a 35% margin. It does this once before
and once after the last incremental reroute, because the reroutes lengthen
some of the long nets.

The taps and the top's last hold misses are closed on the routed database
by a scripted ECO (flow/openroad/eco.tcl and eco_apply.tcl). It times the
extracted wires and swaps LVT cells to their RVT twins, which have the same
outline and pins, so the routing stands. It first slows the earliest tap,
one cell of its branch at a time, until the taps are within 20 ps, and then
swaps a buffer or inverter on each path that still misses hold.
build/basenji_lme/5_3_eco.rpt gives the tap arrivals before and after and
the list of swaps.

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
``test=core_reset +seed=5``       core reset alone mid-traffic, access right after it
``test=reg_reset +seed=6``        register-port reset in each cycle of a transfer
``test=reset_handshake +seed=7``  core reset in each phase of a register handshake
``test=both_resets +seed=8``      both resets from a random start state
``test=registers +seed=9``        register map, collisions, ``CTRL.enable`` mid-stream
``test=disocclusion``             moving near objects over a static background
``test=cases``                    degenerate, stress, edge and time-scale cases
================================  =================================================================

``make bench`` builds the same runs with the RTL's assertions on (the
5-cycle ingest and output bounds, the 240-cycle fitter bound, bank hazards),
which the sign-off command's bench build leaves off.
