Mutants
=======

Run function-1 (``signoff run`` on the top with lock, design, bench, coverage
and mutants) passed with 26 of 30 mutants caught over all modules and 15 of
20 in control logic, coverage 99.6% of lines and 98.6% of branches.

The fitter's divider, clamp and split then changed for timing, which changed
the draw. The first CI run (ci-1) failed on it::

   FAIL  mutants      1 of 2 items passed, 662 s
         fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
         note: survivor 5 (all): rtl/lme_fit_clamp.sv:16: u_fitter.u_solve.u_clamp.edge_y_2[30] stuck at 1 in 'corner > 20'(LIMIT)'
         note: survivor 15 (all): rtl/lme_fit_split.sv:195: u_fitter.u_split.r_q[8] inverted in '{1'b0, r_q} - {1'b0, k_q << 5}'

Cause. Mutant 5 changes a y corner by 1,024 units, which only shows when a
corner lies within 1,024 of the 8-pixel limit with a slope, where clamping
changes the output. Mutant 15 changes R by 256 in the split's first quotient
step, which only shows when the midpoint is exactly on bin 16. No case had
either.

Fix. Two cases were added, a stress case of 24 tiles with random pixels,
extreme motion and bin-edge depths, which caught neither, and an edge case
with one tile whose y corner is exactly 32,768 on a sloped field and one tile
whose midpoint is exactly bin 16 with half-pixel motion. Run function-3
passed:

=================  ===========  ============
Figure             ci-1         function-3
=================  ===========  ============
All modules        24 of 30     passed
Control logic      passed       passed
Coverage           not run      passed
=================  ===========  ============

Survivors at RTL freeze
-----------------------

On the frozen RTL the draw caught 26 of 30 mutants over all modules and 17 of
20 in control logic, and left seven survivors. Each was worked through
against the interface specification and the design plan. One is now killed,
and six stay because no behaviour at the ports separates them from the
design.

Killed. Mutant 2 (rtl/lme_fit_ctrl.sv:86) inverts the read bank in one of
the fitter's two bank-use flags, so that flag is cleared when the other
bank's moment pass ends. A region offered after a pause is then held until
the previous moment pass has ended, although its lane and its fitter bank
are free. The interface specification (Admission) lets only the lane, the
fitter and ``CTRL.enable`` hold a region off, and admits one every 256 cycles
in steady traffic. The gaps run therefore gained a phase that offers eight
regions after pauses of 150 to 157 cycles, each followed by one back to back,
and checks that every start beat is taken in the cycle it is offered. On the
RTL these pauses bring the first interior beat to the fitter from four cycles
before the last read of the previous moment pass to three cycles after it.
Run function-4 caught the mutant in that phase (test=gaps,seed=3), and the
phase passes on the RTL::

   [41472.0 ns] bench: regions offered as the previous moment pass ends, each followed by one back to back
   [47972.0 ns] ERROR region 1 after a pause of 150 cycles was admitted 14 cycles after it was offered
   [47972.0 ns] ERROR region 9 after a pause of 154 cycles was admitted 10 cycles after it was offered
   [47972.0 ns] ERROR region 15 after a pause of 157 cycles was admitted 7 cycles after it was offered
   BENCH FAIL, 8 errors

Left. For each of these, a copy of the RTL with the mutant applied by hand
was simulated with all twelve bench runs, and its port trace (every output,
every ``clk`` cycle) matched the RTL's cycle by cycle. Mutants 29, 30, 98 and
100 were applied together, to every lane, and 21 and 109 each alone. These
were scratch builds outside the sign-off command.

- Mutant 109 (rtl/lme_fit_ctrl.sv:116), the pending flag stuck at 0. The
  flag holds a threshold whose split ends while the previous moment pass is
  still reading. At one pixel a cycle the pass takes 256 cycles, and the next
  region's interior reaches the fitter at least 256 beats after the current
  one's, so the next split ends in the last cycle of the pass at the
  earliest, and the threshold goes straight to the pass. Coverage shows lines
  115 and 116 of the same file unreached for the same reason.
- Mutant 21 (rtl/lme_reset_sync.sv:14), the east synchronizer's first stage
  not reset. The east region then leaves reset one cycle before the rest of
  the core, which the design plan (Clocks and resets) allows, because
  nothing crosses between the regions in the first 10 cycles after a reset.
  ``s_axis_tready`` rises at the same edge after every release, with or
  without the mutant. It would differ only for a ``rst_n`` pulse shorter than
  the specified 16 cycles, which no test uses.
- Mutant 29 (rtl/lme_sram_256x64.sv:12), a source bank enable stuck at 1.
  The bank then reads while idle. Every write raises the enable anyway, and
  the filter uses bank data only after the warp's own read, so only power
  changes.
- Mutant 30 (rtl/lme_clock_gate.sv:10), the test enable of the ingest's
  fitter copy gate stuck at 1. The copy registers then load in every cycle,
  and the fitter takes them only with ``fit_valid``. With ``test_mode`` high
  the design holds the gate open as well, so no setting separates the two.
- Mutant 98 (rtl/lme_lane_composite.sv:103), the far-read capture stuck at
  0. The design plan (Composite) states that the forwarding path always
  selects the near sample, so the bank read data never reach the result.
- Mutant 100 (rtl/lme_lane_warp.sv:69), the warp busy term stuck at 1. It
  only holds the warp's clock gate open while the warp is idle, when the
  pipeline loads cleared valid flags and its data go unused.

The command's own analysis set none of them aside. For mutant 29 it traced
the changed read data beyond the bank's pins, and for the others it did not
finish within its time limit.

=====================  ==============  ==============
Figure                 frozen RTL      function-4
=====================  ==============  ==============
All modules            26 of 30        27 of 30
Control logic          17 of 20        17 of 20
Coverage, lines        99.728 %        99.728 %
Coverage, branches     98.976 %        98.976 %
Bench check            35 s            44 s and 42 s
All runs, simulation   3.44 s          3.50 to 3.67 s
Gaps run, simulated    50 us           56 us
=====================  ==============  ==============

Run function-4 (``signoff run`` with lock, design, bench, coverage and
mutants, 4 jobs) passed with 90 % over all modules and 85 % in control logic.
The bench check times are from runs of lock, design and bench alone, one
before the change and two after it. Most of each is the Verilator build,
which varies from run to run, and the simulation itself grew by less than
0.3 s. Gate-level simulation was not run, and the new phase was not tried on
a netlist.

Draw after the reset mend
-------------------------

The mend of the ports and the register file at a core reset added three
registers to the top's RTL, which moved the draw. Run function-top-1
(``signoff run`` on the top with lock, design, bench, coverage and mutants,
4 jobs, at commit 76c402e) passed:

=====================  ==============  ==============
Figure                 function-4      function-top-1
=====================  ==============  ==============
All modules            27 of 30        28 of 30
Control logic          17 of 20        16 of 20
Coverage, lines        99.728 %        99.728 %
Coverage, branches     98.976 %        98.976 %
All runs, simulation   3.50 to 3.67 s  3.81 s
=====================  ==============  ==============

Five survivors are the ones listed above under new numbers (22, 29, 97, 99
and 108). One is new:

- Mutant 110 (rtl/lme_lane_ctrl.sv:102), the warp busy flag stuck at 0 in
  lane 2. The flag only blocks a second warp start while a warp runs. A
  warp start needs a complete region, which needs a region start, which the
  lane allows only once ``source_busy`` has cleared on ``source_release``.
  That same event clears the warp busy flag, so the flag is low whenever a
  warp start is possible, with or without the mutant. Its other reader,
  ``source_needed``, feeds only assertions, which the draw leaves out. No
  test at the ports can separate it from the design. This was worked out
  from the RTL and was not simulated.
