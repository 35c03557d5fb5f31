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

Survivors left. None of these is killed by any test so far. Each is listed
here as a known weakness of the bench.

- rtl/lme_fit_ctrl.sv:75, bank-used flag with the read bank inverted, and
  rtl/lme_fit_ctrl.sv:105, the fitter's pending flag stuck at 0. Both need a
  region admitted in the cycle when a moment pass ends, which the admission
  margins of the schedule never produce.
- rtl/lme_reset_sync.sv:14, the east synchronizer's first stage not reset. It
  shows only when ``rst_n`` is released within a setup window of ``clk``.
- rtl/lme_sram_256x64.sv:12, a source bank enable stuck at 1. The bank then
  reads while idle, which no output uses.
- rtl/lme_clock_gate.sv:10, a test enable stuck at 1. It shows only with
  ``test_mode`` high, which the bench holds low.
- rtl/lme_lane_composite.sv:103, the far-read capture stuck at 0, and
  rtl/lme_lane_warp.sv:69, the warp busy term stuck at 1. The composite's
  forwarding always hits (see the design plan, Composite), and the lane's free
  flag has margin in every tested schedule.
