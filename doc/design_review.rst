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
     - ``test=core_reset`` (reset in mid-region), ``test=framing`` (missing,
       early and late tlast, start inside a region, stray beats).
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
     - ``test=registers`` (counter reads at random phases) and
       ``test=reset_handshake``.
   * - 9
     - A register group behind a clock gate closed in reset kept its old
       state.
     - medium
     - Every clock gate opens while its domain is in reset.
     - The four-state reset simulation (``make four-state``, passes) and
       ``test=both_resets`` from a random start.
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
     - ``test=reset_handshake`` (core reset in each phase of a read and a
       write handshake).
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
