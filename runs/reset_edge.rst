Core reset at the ports and in the register file
================================================

This record covers two faults in how the top met the asynchronous assertion
of ``rst_n``, their mend in the top's RTL, and the new layout of the top that
carries it.

Cause
-----

``u_core_reset_sync`` and ``u_east_reset_sync`` clear ``core_rst_n`` and
``east_rst_n`` at the fall of ``rst_n``, so the ingest and the output are in
reset from that instant. ``s_axis_tready`` and ``m_axis_tvalid`` were flops
with a synchronous reset, which fall only at the next ``clk`` edge, after
they have been sampled high there. A start beat offered at that edge was
taken into an ingest already in reset and lost. The rest of its region then
arrived outside a region, was dropped with ``STATUS.drop`` set, and never
left as a tile. An output beat could also leave at the reset's first edge.

In the register file, ``access`` was ``request & !done & core_rst_n`` and
was high at exactly one ``clk`` edge, at which ``done`` sets and the 32
``read_data`` flops load. A fall of ``core_rst_n`` a few tens of ps before
that edge reaches ``done`` and the load enables along different paths, so
one group could capture and the other not. The read was then either
acknowledged with the previous access's data, or performed again after the
reset. A zero-delay simulation gives every flop the reset at one instant and
cannot show either outcome.

Fix
---

``s_axis_tready`` is now ``ready_q & core_rst_n`` in ``lme_ingest``, and
``m_axis_tvalid`` is ``valid_q & east_rst_n`` in ``lme_output``, so both are
low at every ``clk`` edge at which ``rst_n`` is low. The register file
registers ``core_rst_n`` once (``reset_n_q``), and ``access`` and every
register of the file use that clocked copy, so ``done`` and ``read_data``
see one value of the reset and a read never sees a register half reset. No
other register that keeps its value through a core reset has a D or enable
input on the reset's asynchronous edge: the other no-reset registers of the
top hold data that a reset flag marks as invalid, and the partitions and the
channel stages take the core reset through pipeline registers.

Tests
-----

Each new test was run on a copy of the RTL before the mend and on the mended
RTL, as scratch builds outside the sign-off command. The bench's port check
runs in every run, and the core reset run (``test=core_reset,seed=5``)
gained two phases. ``make reset-split`` runs a unit bench of
``lme_regfile`` in Icarus that delivers the reset's fall to ``done`` or to
``read_data`` after the capture edge, by forcing the late group to the value
its input had before the fall.

Before the mend::

   ERROR 12 of 12 regions whose start beat met the first clk edge of a core reset did not leave whole
   bench: 64 core resets at output beats, 64 beats transferred at their first clk edge
   bench: 20 ingest and 65 output beats were transferred at clk edges with rst_n low
   reset-split: TILES_IN read with done late acknowledged 4c4d4501, the register held 00000006 before the reset
   reset-split: FAIL, 18 failures

The ``both_resets`` run also failed on the new port check (one output beat
at a reset's first edge), and the other ten runs passed.

After the mend::

   bench: 12 start beats offered at the first clk edge of a core reset, 0 taken there, 0 regions lost
   bench: 64 core resets at output beats, 0 beats transferred at their first clk edge
   bench: 12 passed, 0 failed
   reset-split: PASS

=======================================  ==================  ==================
Test                                     Before the mend     After
=======================================  ==================  ==================
Regions lost to a reset at a start beat  12 of 12            0 of 12
Output beats at a reset's first edge     64 of 64            0 of 64
Split reads (``done`` or ``read_data``)  18 failures         0
Bench runs passing                       10 of 12            12 of 12
=======================================  ==================  ==================

The bench samples the outputs again 1 ps after ``rst_n`` falls, because it
otherwise judges the rising edge from a sample taken at the falling edge
before the reset. This holds in zero-delay simulation, of RTL and of
netlists, and not in a simulation with delays.

Layout and sign-off
-------------------

The top was laid out anew from the mended RTL in make-signoff-6, on a new
machine with an empty build folder, from the content of commit 76c402e. The
partitions were rebuilt from unchanged files (route-lane-13,
route-fitter-14), and their sign-off runs gave exactly the figures that
runs/signoff.csv held. The top's global route had no overflow and read
+9.7 ps of setup at SS and +10.0 ps of hold at FF, with the taps 51.0 ps apart
at SS. Detailed routing ended with no marker. The ECO then swapped 11 tree
cells to balance the taps (16.7 ps), 2 cells on setup misses to SLVT and 2 on
hold misses to RVT::

   [INFO FLW-0119] The tap balance swapped 11 cells, for a spread of 16.7 ps.
   [INFO FLW-0110] Setup round 0 found 57 misses and swapped 2 cells.
   [INFO FLW-0110] Hold round 0 found 2 misses and swapped 1 cells.
   [INFO FLW-0110] Hold round 1 found 2 misses and swapped 1 cells.
   SIGNOFF OPEN basenji_lme (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

``signoff run --release`` on the same build then passed both partitions
(release-lane-2, release-fitter-2, 28 passed each) and failed the top on the
die area goal alone (release-top-2, 29 passed).

The flow's final report reads -3.8 ps of hold at FF on ``s_axis_tvalid`` to
``u_ingest.count[1]_reg``, where sign-off reads +7.4 ps on the same path.
The flow refers the input delays to one register for both corners and
sign-off to the register nearest each corner's mean arrival.

===================================  ==============  ==============
Figure                               signoff-top-21  signoff-top-22
===================================  ==============  ==============
Setup, worst at SS                   +25.4 ps        +20.9 ps
Setup, worst at FF                   +226.2 ps       +228.5 ps
Hold, worst at SS                    +24.7 ps        +22.1 ps
Hold, worst at FF                    +7.5 ps         +7.4 ps
Port register skew                   21.9 ps         30.2 ps
Clock slew, worst at TT              35.7 ps         32.9 ps
Static IR drop, worst rail           1.35%           1.35%
Logic cells                          9,812           9,797
Excepted endpoints                   960             1,002
Flat setup at SS, func               +13.2 ps        +11.7 ps
Flat hold at FF, func                +5.3 ps         +5.3 ps
Flat setup at SS, shift              +527.0 ps       +541.1 ps
===================================  ==============  ==============

The flat figures come from the own checks on route-top-18 and route-top-19,
and the flat ``shift`` figure at SS from the same script run after them.
The exceptions now cover 1,002 endpoints, against 960 before. The ``shift``
bound on the reset pins covers 319 of them, in its maximum delay and again
in its hold false path. The previous run's split was not kept, so which
endpoints joined was not identified. The worst setup path at SS to ``s_axis_tready`` now starts at
``u_core_reset_sync.held_reg`` and has +226.1 ps of slack, and the one to
``m_axis_tvalid`` starts at ``u_east_reset_sync.held_reg`` with +289.6 ps.

Not checked
-----------

- ``reset_n_q`` samples an asynchronous fall and can go metastable at the
  edge where the fall meets its capture window. It then has the rest of the
  cycle to settle before ``done``, ``read_data`` and the file's registers
  sample it. reset-split models a late arrival at the capture edge only and
  cannot show this.
- The ports fall after the synchronizer's clear-to-output delay, the gate
  and the output wiring, so a ``clk`` edge that ``rst_n`` leads by less than
  that path sees them still high. Sign-off leaves the flops' clear arcs
  disabled and does not time the path from ``rst_n`` through them. A session
  of its own, with those arcs enabled, read 297 ps to ``s_axis_tready`` and
  533 ps to ``m_axis_tvalid`` at SS, which the integration notes give.
