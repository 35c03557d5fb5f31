Design review
=============

The plan was reviewed against the customer's requirements before design work
began, by working concrete cases through it. A second set of cases was later
read against the plan and the requirements. This page keeps each fault that
was found, its fix and the test or run that covers it. Bench runs are named by
their plusargs (for example ``test=stalls``) and are listed in the testbench
section of the integration notes.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Lane 0's output read passed its port register, three channel
       registers, an east merge register and the port register behind the
       FIFO, 6 cycles against the bound of 5.
     - high
     - Merge registers only in channels 1 and 3, and the last merge stage
       loads the east port register directly while the FIFO is empty.
     - RTL assertion of at most 5 cycles from each lane's output read to the
       east port register, in every bench run; ``test=stalls``.
   * - 2
     - An interior row brings 8 fitter words in 4 beats into a
       single-port SRAM that takes one word a cycle.
     - medium
     - A four-word write buffer spreads the words over the row's 8 beats.
     - ``test=workload`` (back-to-back regions, parameters compared with the
       model through the output pixels).
   * - 3
     - At a moment width of 1 the pass took 260 cycles per 256-cycle tile,
       so tiles slipped and the 240-cycle fitter bound failed at the 7th
       tile; the threshold register was overwritten while in use.
     - high
     - The next pass starts the cycle after the last read, and the threshold
       and sums are copied to a second register set for the solve.
     - ``test=workload`` over 24 tiles with the 240-cycle RTL assertion on
       every tile.
   * - 4
     - The near sample was depth-tested against tile T-8 left in the same
       output half, so an old near pixel could win.
     - medium
     - The near sample is written without a test, as depth 0xFFFF with
       coverage clear where it does not cover.
     - ``test=workload`` and ``test=disocclusion`` (tiles of different depth
       reusing each half), compared with the model.
   * - 5
     - After a core reset in mid-region the rest of the region became the
       start of a new one, and every later region stayed offset.
     - high
     - A start flag marks a region's first beat. Beats outside a region are
       dropped, every region completes by count and framing errors set
       STATUS bits.
     - ``test=core_reset`` (reset at its minimum length in mid-region and
       from random ingest inputs, start beat held into the first cycle after
       the reset), ``test=both_resets`` (both resets at their minimum
       lengths with a start beat held through them), ``test=framing``
       (missing, early and late tlast, start inside a region, stray beats).
   * - 6
     - With a long output stall, tile T+8 was admitted and composited into
       the half still holding tile T, and output and far-sample reads met on
       one read port.
     - high
     - A lane reports free only when the new tile's half has been read out.
       Output reads take the read port first and the warp stalls.
     - ``test=stalls`` (long and short stalls at every phase of a tile).
   * - 7
     - With ``tvalid`` low for 220 cycles after beat 127, the warp read apron
       rows before they were written.
     - medium
     - A lane starts its warp only when it has its parameters and beat 255.
     - ``test=gaps`` (long gaps in the apron rows, motion toward the gap) and
       the lane's RTL assertion on reads of unwritten rows.
   * - 8
     - A read of ``TILES_IN`` while it stepped could return a mixed value, and
       a core reset could change read data while ``reg_clk`` sampled it.
     - medium
     - Read data are captured in a ``clk`` register with no reset at the
       access and held to the next access.
     - ``test=registers`` (counter reads at random phases),
       ``test=reset_handshake`` (core reset in each ``clk`` cycle of a read)
       and ``test=both_resets`` (both resets in each ``clk`` cycle of a
       read).
   * - 9
     - A register group behind a clock gate closed in reset kept its old
       state.
     - medium
     - Every clock gate opens while its domain is in reset.
     - The four-state reset simulation (``make four-state``, passes),
       ``test=both_resets`` from a random start, and ``test=core_reset`` and
       ``test=reg_reset`` with each reset alone from random inputs.
   * - 10
     - A clock trunk fed from the west put the east port registers 124 ps
       from the port registers' mean against a window of 50 ps.
     - high
     - ``clk`` runs to the middle of the strip and splits there into a
       balanced tree with at most 30 ps from tap to tap.
     - The top's ECO stage balances the taps on the routed wires, and the
       tap skew check on the routed top reads 15.0 ps at SS and 19.9 ps at
       FF (route-top-8-eco2). The port registers are within 18.5 ps of
       their mean in the sign-off clocks check (signoff-top-9).
   * - 11
     - Two macro rows with halos and a 17 um band needed 101 um in a 100 um
       lane, and the band had fewer M4 tracks than the 260 nets crossing it.
     - medium
     - The lane is 96 by 104 um with a 20 um band.
     - Lane placements at 71, 80 and 86 um (runs record Outline at RTL
       freeze): at 54% (71 um) the band and the pin channels overflow, also
       with the ingest pins moved over the band (route-lane-71h, 6,409 in
       global routing), so the lane is 86.022 um and its utilization stays
       open in signoff/pending.
   * - 12
     - The region widths summed to 527 um in a 525 um strip, and the
       fitter's free area left 0.117 um2 a cell at 54%.
     - medium
     - The fitter is 61 um wide and the outline about 535 by 107 um, fixed
       at RTL freeze.
     - Outline at RTL freeze (runs record of that name): the fitter is
       119.124 um at 54% and the strip 562.194 by 107 um, checked by the
       floorplan check script and the utilization check. Three trials of a
       5:1 strip at 534.978 um did not route (runs record Strip at 5:1),
       so the ratio stays open in signoff/pending.
   * - 13
     - Lane 2's ingest ports are driven across lane 1, so a budget taken
       from an adjacent lane fails lane 2 in flat timing.
     - medium
     - The lane budget takes its maximum input delay from lane 2 and its
       minimum from the adjacent lanes.
     - The port budget table of the integration notes; flat timing at SS and
       FF with all four lanes on route-top-8-eco2, which is clean at both
       corners (worst hold +3.0 ps at FF), with lane 2's worst crossing at
       +31.8 ps of hold at FF.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 14
     - A near object moving right by 4 pixels over a static background left
       its old image in the disocclusion, because the far sample at the
       uncovered pixel read the object and was taken unconditionally.
     - high
     - A far sample is valid only when its depth is in the far layer. A
       pixel that neither layer fills takes the colour of the last valid far
       sample to its left in the same row, or 0 when the row has none.
     - ``test=disocclusion`` (the case as stated, with object widths of 4, 8
       and 12 columns and both directions), compared with the model.
   * - 15
     - A core reset while the master held ``reg_req`` after ``reg_ack``
       cleared the ``clk``-side handshake state, so the access ran again
       after the reset, overwrote the held read data and acknowledged twice.
     - high
     - The ``clk``-side access-done flag is not cleared by the core reset. It
       clears only while the synchronized request is low, and an access
       starts only when it is clear and the core is out of reset.
     - ``test=reset_handshake`` (core reset in each ``clk`` cycle of a read
       and a write handshake), ``test=core_reset`` (writes raised in each
       cycle of a core reset and in the first cycle after it) and
       ``test=both_resets`` (both resets in each ``clk`` cycle of a read and
       a write).
   * - 16
     - With ``m_axis_tready`` arriving 400 ps into the cycle, the port's ready
       drove the FIFO and tag queue pointers through five gate levels in the
       same cycle, and the top missed setup at SS by 227 ps on global routes
       (place-top-3).
     - high
     - A skid register behind the east port register. Beats enter the output
       stage only while the skid register is empty, so the ready loads only
       the port and skid registers. The FIFO keeps 16 entries and the lanes'
       stall limit of 6, since the skid register holds beats that have
       already left the FIFO, and at most 14 entries fill.
     - ``make bench`` with the assertions on (12 runs, output stalls in every
       phase, skid and FIFO overflow assertions, the 5-cycle bounds), and
       the top's timing at SS.

Review of the 5:1 floorplan
---------------------------

These cases come from the review of the 5:1 floorplan at 548.232 by
109.70 um. The region widths, which sum to the die width, the ratio of
4.998 to 1, the 11.988 um channels, the 22.8 um band and both 5-cycle bounds
(5 and 4 edges) passed that review without a fault.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 17
     - The lane is 83.268 um wide at 37.5% utilization, against 54% in
       the partitions in the requirements. At 54% it would be 71.0 um, so
       the four lanes take 49.07 um of the 548.232 um strip (9%) beyond the
       utilization sizing.
     - high
     - None in this floorplan, because the lane does not route at 71.0 um
       with its macros in two rows. The lane needs a macro arrangement that
       routes at 71.0 um, or the requirement must change. Until then the
       lane's utilization stays a listed miss.
     - The release run (utilization of the placed lane).
   * - 18
     - The schedule copies the interior in cycles 0 to 127, but a region
       arrives at 8 beats a row (word 8y + x/4), so interior rows 8 to 23
       come in beats 64 to 191 and the last fitter word is written at cycle
       193. Every later step moves by 66 cycles. With the plan's own step
       budgets at a moment width of 1, the parameters reach the lane at
       about cycle 561 against 495, the warp ends at 1073 instead of before
       1024, and the block takes a tile every 268 cycles instead of 256.
     - high
     - None in the design. The interface specification sends rows 8 to 23
       first, in beats 0 to 127, which is what the schedule counts. The
       plan's schedule now says so.
     - ``test=workload``, which measures one tile per 256 cycles at the
       default moment width.
   * - 19
     - The fitter's 116.208 um cannot be derived again, because the plan
       gives neither cell areas nor the size of fakeram7_128x64. With the
       lane's 54% width of 71.0 um and cells of equal size, the fitter's
       22,000 cells need 3,577 to 5,050 um2 of free area. At 116.208 by
       107.46 um that leaves 3,719 to 4,455 um2 for each fakeram7_128x64,
       over five times a fakeram_256x64 (702 um2). With macros no larger
       than that, the fitter is at 17 to 25%.
     - medium
     - The fitter's netlist has about 45,000 cells, twice the estimate, with
       about 6,300 um2 placed. It is sized from that area at 54% of its core
       less its two macros (fakeram7_128x64, 16.72 by 21.6 um).
     - The own check ``utilization`` on the routed fitter.
   * - 20
     - The 2.24 um strip above the partitions is closed only to routing on
       M2 to M5. It keeps 8 rows of top sites over 449.28 um of partitions
       (970 um2). Repeaters for the 211 um hop from the west port register
       to channel 1 can be placed there, and a cell there cannot reach M2.
     - medium
     - None needed. The top's placement halo around each partition reaches
       past the die edge, so no top cell is placed in the strip. The plan's
       floorplan now says so.
     - The top's placement check (``check_placement``) in every top build.
   * - 21
     - Lane 3 takes 257 ingest pins (256 data bits and a valid) and 207
       parameter pins (six threshold bits, four 50-bit sets and a valid)
       from channel 3 on its west edge, and its wires enter only through
       the 22.8 um band. That edge of the band has 475 M4 tracks, or 237
       pin sites at one pin every second track, for 464 pins.
     - medium
     - The lane's pins use the whole west edge on M4, not only the band:
       ingest bits 0 to 127 beside the south macro row, bits 128 to 255
       beside the north row, and the valid, parameter, control and scan pins
       in the band. The lane's floorplan script places them.
     - route-lane-11, routed with no overflow and no router marker.
   * - 22
     - The plan gives no clock tree, tap positions or partition insertion
       delay. ``clk`` enters on the west edge and reaches the east port
       registers about 520 um away and lane clock pins from 149 to 518 um,
       and one lane budget must hold at all four lanes, so the budgets have
       no clock term and the skew at the port registers has no limit. The
       middle of the strip (274.116 um) lies over lane 1, so a split there
       is placed in channel 1 or 2, 35.7 or 59.6 um off centre.
     - medium
     - The plan's clocks section now gives the trunk, the split in channel
       1, the six taps, the skew limits and the partitions' own insertion
       delays.
     - The own checks ``tap_skew`` and ``port_skew`` and flat timing at SS
       and FF in the sign-off run.
   * - 23
     - With 16 um pads in a 109.70 um die, bump centres lie between y = 8 and
       101.70 um. One rail gets three rows 40 um apart and the other, offset
       by 20 um, only two, which gives 42 bumps against 26 (or 39 against
       28). The two-row rail's nearest row is 12.0 to 20.0 um from the
       partitions' middle row at 53.73 um, where their current enters,
       against at most 8.0 um for the other rail.
     - low
     - None. The grid stage writes the sites, and the sign-off IR check
       judges each rail on its own, so the rail with two rows governs.
     - The static IR drop per rail in the top's sign-off run.

Found by the testbench
----------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 24
     - The interface specification gave 10 quiet cycles after a core reset
       for the present design. A start beat held through the reset was taken
       at the 10th rising ``clk`` edge after the release, so ``s_axis_tready``
       stayed low for 9.
     - low
     - The figure of the present design is corrected to 9 in the interface
       specification. The specified minimum of 4 quiet edges is unchanged and
       holds, and the tile behind the beat leaves correct.
     - ``test=core_reset``, which checks the exact edge for a release in each
       ``clk`` cycle of a ``reg_clk`` period.

Found in the reset's assertion
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 25
     - ``rst_n`` fell 300 to 700 ps before a ``clk`` edge at which the NoC
       offered a start beat. ``s_axis_tready``, a flop with a synchronous
       reset, was still high at that edge, so the beat went into an ingest
       already in reset and its whole region was lost. ``m_axis_tvalid`` let
       an output beat leave at the reset's first edge in the same way.
     - high
     - Both outputs are their port registers ANDed with the asynchronously
       asserted core reset of their region.
     - The bench's check of every ``clk`` edge with ``rst_n`` low, in every
       run, and the two reset phases of ``test=core_reset``.
   * - 26
     - A fall of the core reset tens of ps before the edge that captures a
       register read reaches ``done`` and the ``read_data`` enables at
       different instants. The read is then acknowledged with the previous
       data, or performed again after the reset.
     - medium
     - The register file registers the core reset once, and its access and
       every register in it use that clocked copy.
     - ``make reset-split``, a unit bench of the register file that
       delivers the reset to one group after the edge.
