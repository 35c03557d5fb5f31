Cell counts and moment width
============================

The first synthesis of every level (run synth-1, flow/yosys/synth.tcl at SS
with LVT cells) counted the cells that the table shows against the plan. The
fitter came out at twice its estimate, and the lane at a little over half.

===============  =======  =======  =========================
Level            Planned  Counted  Note
===============  =======  =======  =========================
basenji_lme      12,000   9,743    partitions as black boxes
lme_lane         21,000   11,359   8 macros included
lme_fitter, w 2  22,000   45,924   before the divider change
lme_fitter, w 1  22,000   44,619   before the divider change
===============  =======  =======  =========================

Cause. About 70% of the fitter is the exact cofactor solve: twelve dividers of
about 1,000 cells and three multiply-accumulate units of about 3,700 cells.
They are there because the solve must end within 64 cycles of the last sum so
that, at a moment width of 1, the parameters reach the lane within 240 cycles
of the region's beat 255. The moment width itself changes little, because the
accumulators are a small part of the fitter.

Fix. No function was cut and nothing was padded. ``MOMENT_PIXELS`` was set to
1, the value nearer the planned size, after the divider timing change:

==============  =======  ======
Moment width    1        2
==============  =======  ======
Cells           44,413   45,617
Flops           5,182    5,242
Slack unplaced  +126 ps  +79 ps
==============  =======  ======

At width 1 all 12 bench runs pass with the RTL's assertions on, including the
240-cycle fitter bound on every tile, and the workload still measures 256.00
cycles per tile. The fitter's 5,182 flops need 12 scan chains of at most 500,
so the fitter got 12 chains and the top 54 scan ports.

Open. The fitter stays off its estimate and 413 cells over the locked ceiling
of 44,000 (the size check allows 1.5 times the planned count, so it passes
there). A smaller solve, such as reusing the multiply-accumulate units for the
time-scale products, was not tried.
