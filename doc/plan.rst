Basenji-LME design plan
=======================

Basenji-LME predicts a display frame from the last rendered one. Each 16x16
tile arrives with an 8-pixel apron as a 32x32 region of colour, depth and
motion. The fitter splits the tile's depth into a near and a far layer and fits
an affine motion to each layer. A lane then warps both layers to display time
and composites them, near layer first, and fills disocclusions from the far
layer. Four lanes take tiles in turn, so each lane has 1024 cycles for a tile
while the block accepts one tile every 256 cycles. At 1.0 GHz that is
1.0 Gpixel/s, enough for two 2,160 x 2,160 eyes at 90 Hz.

What is seen at the ports and registers is specified in the interface
specification. This page gives the arithmetic, the
schedule, the memories, the clocks and the floorplan.

Levels
------

================  ===========  ==========  =============
Level             Module       Instances   Cell estimate
================  ===========  ==========  =============
Top               basenji_lme  1           12,000
Lane partition    lme_lane     u_lane0..3  21,000
Fitter partition  lme_fitter   u_fitter    22,000
================  ===========  ==========  =============

The partitions run on ``clk`` only. The top also has ``reg_clk`` for the
register port.

Coordinates
-----------

A region pixel has coordinates (x, y), 0 to 31, x to the right and y down. The
tile interior is x and y from 8 to 23. Tile coordinates (i, j), 0 to 15, are
i = x - 8 and j = y - 8. The fitter works in centred coordinates
X = 2i - 15 and Y = 2j - 15, which are odd numbers from -15 to 15 in units of
half a pixel.

Depth is unsigned, smaller is nearer. Motion (u, v) is signed, in quarter
pixels per frame interval.

Fitter arithmetic
-----------------

Every step below is exact integer arithmetic. ``floor`` rounds toward minus
infinity, and ``>>`` is an arithmetic shift, which is the same thing. The
reference model in model/ implements exactly these steps.

Histogram
~~~~~~~~~

The histogram has 32 bins over the 256 interior pixels. Pixel depth d goes to
bin b = d >> 11. Let h[b] be the bin counts, and Stot the sum of b * h[b].

Split
~~~~~

The split produces a threshold t from 1 to 32. A depth d is in the near layer
when (d >> 11) < t, that is when d < t * 2048, and in the far layer otherwise.

1. Let bmin and bmax be the lowest and highest bins with a nonzero count. The
   start value is t = floor((bmin + bmax) / 2) + 1.
2. Repeat exactly four times:

   - N0 = sum of h[b] for b < t, N1 = 256 - N0,
   - S0 = sum of b * h[b] for b < t, S1 = Stot - S0,
   - when N0 or N1 is zero, t is kept,
   - otherwise K = N0 * N1, R = S0 * N1 + S1 * N0 and t = floor(R / (2 K)) + 1.

The new t puts bin b in the near layer exactly when 2 b K <= R, which is the
cross-multiplied form of b <= (S0 / N0 + S1 / N1) / 2.

Moments
~~~~~~~

For each layer the moment pass accumulates twelve sums over the interior
pixels of that layer: n (count), SX, SY, SXX, SXY, SYY, Su, Sv, SXu, SYu, SXv
and SYv, where for example SXu is the sum of X * u. The sums are exact. Their
ranges are in the table.

========  ===================  ===========
Sum       Range                Bits
========  ===================  ===========
n         0 to 256             9
SX, SY    -3840 to 3840        13 (signed)
SXX, SYY  0 to 57,600          16
SXY       -57,600 to 57,600    17 (signed)
Su, Sv    -32,768 to 32,512    16 (signed)
SXu ...   -491,520 to 491,520  20 (signed)
========  ===================  ===========

Solve
~~~~~

The solve fits u = a0 + a1 X + a2 Y (and v alike) to each layer by least
squares. With the moment matrix
M = [[n, SX, SY], [SX, SXX, SXY], [SY, SXY, SYY]] its adjugate is::

  A00 = SXX*SYY - SXY*SXY    A01 = SXY*SY - SX*SYY    A02 = SX*SXY - SXX*SY
  A11 = n*SYY - SY*SY        A12 = SX*SY - n*SXY      A22 = n*SXX - SX*SX
  D   = n*A00 + SX*A01 + SY*A02

and the numerators for u are::

  Nu0 = A00*Su + A01*SXu + A02*SYu
  Nu1 = A01*Su + A11*SXu + A12*SYu
  Nu2 = A02*Su + A12*SXu + A22*SYu

with Nv0, Nv1 and Nv2 from Sv, SXv and SYv. D is never negative. A00 and D
need 35 and 45 bits, and the numerators 52 bits, all signed. The combined
numerator Nu0 - 15 Nu1 - 15 Nu2 fits 56 signed bits, and the dividend
N * 4096 fits 68.

The fit is then expressed as a displacement at tile pixel (i, j) in units of
1/4096 pixel, d(i, j) = p0 + p1 * i + p2 * j. For each of u and v:

1. Choose the divisor and the numerators:

   - when n = 0 (empty layer), p0 = p1 = p2 = 0 and steps 2 and 3 are skipped,
   - when n < 3 or D = 0 (fallback), den = n, N0 = Su, N1 = N2 = 0,
   - otherwise den = D, N0 = Nu0 - 15 Nu1 - 15 Nu2, N1 = 2 Nu1, N2 = 2 Nu2.

2. q_k = floor(N_k * 4096 / den), saturated to -2^23 .. 2^23 - 1, for k = 0, 1, 2.
   This is the quarter-pixel motion times 4096.
3. p_k = floor(q_k * TS / 2^17), where TS is ``TIME_SCALE.scale`` sampled once
   for the tile. TS = 32768 is one frame interval.

Clamp
~~~~~

The displacement at every pixel of the tile is held within 8 pixels
(32,768 units). Because the field is affine, its extremes lie at the four
corners, where d is p0, p0 + 15 p1, p0 + 15 p2 and p0 + 15 p1 + 15 p2. When
any corner of u or v has a magnitude over 32,768, both components of that
layer are replaced by the translation at the tile centre:
p0 = floor((2 p0 + 15 p1 + 15 p2) / 2), limited to -32,768 .. 32,768, and
p1 = p2 = 0. The layer's clamp flag is then set.

After the clamp, p0 fits 18 signed bits and p1 and p2 fit 16.

Lane arithmetic
---------------

Warp
~~~~

The lane processes the 256 output pixels of its tile in raster order
(p = 16 j + i). For each pixel it takes a near-layer sample and then a
far-layer sample. For a layer with parameters (p0x, p1x, p2x, p0y, p1y, p2y)
the source position in 1/16 pixel is::

  dx = p0x + p1x*i + p2x*j             (evaluated incrementally)
  sx = clamp(16*(i + 8) - (dx >> 8), 0, 495)
  sy = clamp(16*(j + 8) - (dy >> 8), 0, 495)

The clamp keeps the 2x2 neighbourhood inside the region. The four source
pixels are (x0, y0), (x0 + 1, y0), (x0, y0 + 1) and (x0 + 1, y0 + 1) with
x0 = sx >> 4 and y0 = sy >> 4, and the fractions are fx = sx & 15 and
fy = sy & 15.

Filter
~~~~~~

The weights are w00 = (16 - fx)(16 - fy), w10 = fx (16 - fy),
w01 = (16 - fx) fy and w11 = fx fy, which sum to 256. Each of R, G, B, A
(8 bits) and depth (16 bits) is filtered as::

  c = (w00*c00 + w10*c10 + w01*c01 + w11*c11 + 128) >> 8

A near sample covers the pixel when its filtered depth is below t * 2048. A
far sample is valid when its filtered depth is at least t * 2048.

Composite
~~~~~~~~~

Each output pixel is a 64-bit word in the output bank: RGBA in bits 31:0,
depth in bits 47:32 and the coverage bit in bit 48. Bits 63:49 are zero.

1. The near sample is written without a depth test. A covering sample writes
   its colour and depth with coverage set. Otherwise the word is colour 0,
   depth 0xFFFF, coverage clear.
2. The far sample is a read-modify-write of that word. It wins when it is
   valid and either the stored coverage is clear or its depth is below the
   stored depth. A winning far sample writes its colour and depth with
   coverage clear.
3. A pixel that no near sample covers and no valid far sample fills
   (disocclusion with nothing behind it) takes the fill colour with depth
   0xFFFF. The fill colour is the colour of the last valid far sample in the
   same output row, to the left of the pixel, whether or not that sample won
   its own pixel, or 0 when the row has none yet.

The colour of each output pixel is bits 31:0 of its word.

Note that the near sample of a pixel is always the write just ahead of its
far sample, so the forwarding path of the read-modify-write always selects it
and the bank read data never reach the result. The read port, the forwarding
path and the output-read priority are kept because they keep the composite
correct for any order of samples.

Schedule
--------

Cycles count from the first beat of tile T at the west port with no stalls.
The table gives the budget of each step at a moment width of 2, and of 1
where they differ. The block is built with a width of 1.
Rows 8 to 23 of a region, which hold the interior, arrive first (beats 0 to
127), so the interior copy ends at beat 127.

================================  ==============================================
Step                              Cycles
================================  ==============================================
Region written into lane T mod 4  0 to 255
Interior copied to the fitter     0 to 127
Histogram complete                by 132
Split, four iterations            by 165
Moment pass, 256 pixels           from 166, 128 cycles at width 2, 256 at width 1
Solve of both layers              at most 64 cycles after the last sum
Parameters at the lane            at most 240 cycles after beat 255
Warp and composite, 512 samples   512 cycles plus output stalls
Lane free for tile T + 4          before cycle 1024
================================  ==============================================

A lane starts its warp only when it has its parameters and beat 255 of its
region. When the apron rows arrive slowly the parameters can reach the lane
before beat 255. The moment pass of tile T + 1 starts only after the last read of tile
T, and the threshold and sums are copied into a second register set that the
solve reads, so the moment pass and the solve of consecutive tiles overlap.

Units
-----

Top (``basenji_lme``):

- ``lme_ingest``: AXI4-Stream slave, framing, lane select, interior copy to
  the fitter and tile admission. A region is admitted only when its lane
  reports free, the fitter reports free and ``CTRL.enable`` is set, so an
  admitted region is never stalled by the block.
- ``lme_ingest_stage``, ``lme_param_stage``, ``lme_merge_stage``: bus stages in
  the channels.
- ``lme_output``: AXI4-Stream master at the east edge with a 16-entry FIFO,
  the tag queue and a skid register behind the port register. A beat enters
  the port register or the skid register only while the skid register is
  empty, so ``m_axis_tready`` loads those two registers alone and never
  reaches the FIFO or tag pointers in the same cycle.
- ``lme_reg_port`` (``reg_clk``) and ``lme_regfile`` (``clk``): the register
  port and its crossing.
- Wrappers: ``lme_sync``, ``lme_reset_sync``, ``lme_clock_gate``.

Fitter (``lme_fitter``, parameter ``MOMENT_PIXELS``, 1 or 2):
``lme_fit_hist``, ``lme_fit_split``, ``lme_fit_moments``, ``lme_fit_solve``,
``lme_fit_ctrl``, two ``lme_sram_128x64``.

Lane (``lme_lane``): ``lme_lane_write``, ``lme_lane_warp``,
``lme_lane_filter``, ``lme_lane_composite``, ``lme_lane_output``,
``lme_lane_ctrl``, four ``lme_sram_256x64`` and four ``lme_rf_128x64``.

Memories
--------

===============  ==================  =====  ====  =====================================
Wrapper          Macro               Words  Bits  Use
===============  ==================  =====  ====  =====================================
lme_sram_256x64  fakeram_256x64      256    64    lane source bank, 16 per block
lme_rf_128x64    fakeregfile_128x64  128    64    lane output bank (1R1W), 16 per block
lme_sram_128x64  fakeram7_128x64     128    64    fitter bank, 2 per block
===============  ==================  =====  ====  =====================================

Source banks. Region pixel (x, y) is in bank (x + 2y) mod 4 at word
8y + x/4. The four pixels of a beat go to the four banks at one word, and
any 2x2 neighbourhood reads each bank once.

Output banks. Pixel p of output half h is in bank p mod 4 at word 64h + p/4.
Tile T of a lane uses half (T / 4) mod 2. An output beat reads one word of
each bank.

Fitter banks. Each holds the interior depth and motion of one tile, two pixels
a word: word 8j + i/2, the even pixel in bits 31:0 as {motion, depth}. The
banks alternate between the region being written and the one being read.
An interior row brings 8 words in 4 beats, so a four-word write buffer spreads
them over the row's 8 beats.

Clocks and resets
-----------------

``clk`` runs at 1.0 GHz and ``reg_clk`` at 100 MHz, asynchronous to each
other. In scan shift both run at 100 MHz.

``clk`` enters on the west edge and runs unbranched on M6 and M7 to channel 1,
the channel nearest the middle of the strip, where it splits. Six taps, in the
west region, each channel and the east region, sit three buffers below the
split. Each tap drives the clock pins of the partitions beside it and the
top's own local trees in its region. Taps are at most 30 ps apart at SS and
FF, and the port registers stay within the sign-off window of 30 ps around
their mean. Each partition builds its own tree, whose insertion delay its
timing view carries, and the top balances its local trees against it.

Each reset is asserted asynchronously and released synchronously in its own
domain by ``lme_reset_sync``. The east region has a second synchronizer on
``rst_n`` (``u_east_reset_sync``) beside the west one (``u_core_reset_sync``).
Both clear at the fall of ``rst_n``. ``s_axis_tready`` and ``m_axis_tvalid``
are their port registers ANDed with the west and east synchronized resets,
so both are low from the fall of ``rst_n``. The two synchronizers may release
one cycle apart, which is harmless because nothing crosses between the regions
in the first 10 cycles after a reset. The register file takes one clocked copy
of the core reset for its access and all its registers, because a reset edge
seen by some of them and not others could complete half an access. Logic
behind the synchronizers uses synchronous reset, because no ASAP7 scan flop
has an asynchronous one. The core reset reaches each partition through two
pipeline registers, and every clock gate is open while its domain is in
reset. ``test_mode`` holds clock gates open and takes resets
from the pins. Scan chains hold at most 500 flops, each inside one partition
(the top counts as one) and one clock domain.

Floorplan
---------

The die is a strip between the camera pipeline (north) and the eye-tracking
DSP (south). Its outline was set at RTL freeze and is never grown. It is
548.232 by 109.70 um (5:1). From west to east:

================  ==========  =============================================
Region            Width (um)  Contents
================  ==========  =============================================
West region       21          port registers, ingest, register port, resets
Fitter            116.208     two SRAMs in one row, pins facing out
Channel 0         11.988      ingest and parameter stages
Lane 0 to lane 3  83.268      each, with channels 1 to 3 (11.988) between
East region       30          last merge stage, output FIFO and tag queue,
                              port registers
================  ==========  =============================================

The fitter is sized for 54% utilization of its core less its macros. The
lane is wider than its 54% width of 71.0 um, because at that width its
placement does not route: its horizontal wires can cross it only in the band
between its macro rows. The strip is therefore made taller than the 54%
outline, which widens that band, until the lane routes in a 5:1 strip. At
107.46 um the band is 22.8 um and the lane routes at 83.268 um (37.5%).
A strip 108.08 um tall with 80.784 um lanes overflowed at the lane's global
route.

The ingest bus, output chain and parameter bus run east and west on M6 over
the partitions. Counting clock edges from the one that loads the west port
register, ingest registers sit in channel 1 (edge 1) and channel 3 (edge 2),
lane 3's port register loads at edge 3, its write register at edge 4 and its
banks are written at edge 5. From the edge at which lane 0's output bank takes
the read address, its port register loads at edge 1, channel 1 at edge 2,
channel 3 at edge 3 and the east port register at edge 4. Under an output
stall the bound ends at the skid register or the FIFO behind the east port
register, where the beat waits.

Each lane is 83.268 by 107.46 um, with its eight macros in a north and a south
row and the datapath in a 22.8 um band between them (42.0 to 64.8 um). The fitter is 116.208 by
107.46 um. The partitions route on
M1 to M5, the top on M6 and M7 over them, with its power mesh on M8 and M9.
The top's placement halo around a partition reaches past the die edge, so no
top cell is placed in the 2.24 um strip above a partition. That strip is closed to M2 to M5 at the top, so
the top's long wires cross the partitions on M6 and M7 instead of squeezing
through the strip on the thin layers.
The 3% static drop is shared as 2% for the top and 1% for each partition.

Power grid
----------

Each partition brings VDD and VSS up to M5 straps, which are also its supply
pins. The top's M6 straps cross them and carry the current up through M7 and
M8 to the M9 straps, which the bumps feed. M8 and M9 carry power only, so
their straps are as dense as their 1 um spacing allows.

=====  =============  ==========  ============================================
Layer  Width (um)     Pitch (um)  Straps
=====  =============  ==========  ============================================
M5     0.12           5.4         the top's own rows, vertical
M6     0.288          10.8        the whole strip, one VDD and one VSS a pitch
M6     0.544          1.28        three pairs over the partitions' middle row
M7     0.544          5.4         the whole strip, vertical
M8     1.6            5.2         the whole strip
M9     1.6            5.2         the whole strip, vertical
=====  =============  ==========  ============================================

The bumps sit on a 40 um grid for each rail, with VSS offset 20 um from VDD in
both directions. Each bump's 16 um pad feeds every M9 strap of its rail under
it. The sites are written with the grid and kept in the sign-off
configuration, and the grid stage stops if the two differ.

The sign-off IR analysis takes each partition's current at the middle row of
its M5 supply pins. With the top's M6 straps 10.8 um apart, that current
crossed up to 5 um of M5 strap and a two-cut via on each strap before it
reached the top's grid. The band of wide M6 straps over that row takes it in
where it enters.
