Partition routing
=================

Both partitions were taken from placement to GDS with the committed flow
(route-lane-1 and route-fitter-1), and the lane was then signed off once
(signoff-lane-1). Timing is from the flow's own extraction with the SRAMs'
typical-only views, so it is an estimate until sign-off reads it.

The first tree placed each macro's clock pin on the nearest leaf net of the
register tree. One source bank then hung on a leaf behind the warp's clock
gate, which the flow showed in its log::

   [INFO FLW-0072] Clocked g_source\[3\].u_bank.u_macro from clknet_leaf_6_u_warp.gated_clk.

The cause was that the search ignored which clock a leaf belongs to. The
search now follows each leaf through buffers to its root and takes only leaves
of the macro's own clock. The register files' ``rclk`` and ``wclk`` pins were
also missed at first, because the search looked for ``clk`` alone.

The scan enable drove 2,101 scan flops of the lane unbuffered, since the
functional constraints hold it at 0 and repair skips a constant net. The flow
now frees ``scan_en`` and ``test_mode`` before repair, so they are buffered and
the shift paths get hold repair, and keeps them held where it checks the
constraints (``check_setup`` in global placement found 2,104 unconstrained
endpoints with them free).

.. list-table::
   :header-rows: 1

   * - Figure
     - route-lane-1
     - route-fitter-1
   * - Cells, no fill or taps
     - 14,768
     - 45,650
   * - Cell area
     - 1,945.1 um2
     - 6,338.8 um2
   * - Hold buffers at the tree
     - 2,699
     - not counted
   * - Setup WNS SS, flow extraction
     - +26.1 ps
     - +4.5 ps
   * - Hold WNS SS / FF
     - +7.3 / +6.4 ps
     - +13.2 / +5.6 ps
   * - Router violations
     - 0
     - 0
   * - Detailed route time
     - 51 min on 4 threads
     - 58 min on 8 threads

Most of the lane's hold buffers sit on the SRAM inputs, whose typical-only
views need about 50 ps of hold with the 10% derate.

Sign-off of the lane (signoff-lane-1) passed the timing, routing, LVS,
power, IR, coverage and bench checks that the pending list had still called
unbuilt, and found these open items:

- ``clocks``: port skew 85 ps at SS against 50 ps, and clock slew 212 ps at
  TT against 60 ps, both on ``out_data[13]_reg``. Its leaf also clocks two
  register files (four clock pins), so the leaf is slow. A macro must get a
  buffer of its own beside the leaf instead of sharing it.
- ``gatesim``: the top's bench stops at 1 ns in every gate-level run, because
  RTL assertions in the fitter fire on the random start state before the
  reset pipeline has flushed. The assertions need a flag that is set by the
  first reset.
- ``drc``: 28 markers of M4.S.2 where pins meet the lane's west edge.
- ``structure``: 72 inputs that the lane never reads (the pixels' motion bits
  and the parameter word's top byte), now listed with their reason.
- ``mutants``: control 55% against 70%. Adding the top's ``stalls`` and
  ``gaps`` runs to the lane's bench caught four survivors (27, 99, 105, 109)
  and reached 70% in a run of the mutant check alone.

The second runs (signoff-lane-2 and signoff-fitter-2, both recorded in
runs/signoff.csv) list the unread inputs and constant outputs with their
reasons, and the fitter's bench adds the top's ``cases`` run, which lifted its
mutants from 83.3% to the bar. Both runs end::

   SIGNOFF OPEN lme_lane (not signed off): 24 passed; open: gatesim, drc, clocks
   SIGNOFF OPEN lme_fitter (not signed off): 24 passed; open: gatesim, drc, clocks

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-lane-2
     - signoff-fitter-2
   * - Setup slack, SS and FF
     - +26.1 ps
     - +4.5 ps
   * - Hold slack, SS and FF
     - +6.4 ps
     - +3.7 ps
   * - Port register skew, SS
     - 85.1 ps (limit 50)
     - 35.9 ps
   * - Clock slew at TT
     - 212 ps (limit 60)
     - 100.6 ps (limit 60)
   * - Static IR drop VDD / VSS
     - 0.55% / 0.51%
     - 0.98% / 0.33%
   * - Power (workload)
     - 55.9 mW
     - 14.1 mW
   * - DRC markers beyond a stock block's
     - 28 (M4.S.2)
     - 2 (M4.S.2)

The fitter's slew has the same cause as the lane's: its two SRAMs share a leaf
with the moment registers. The gate-level runs of the fitter stop on an
assertion in ``lme_output``, which fires on the random start state in the same
way. The assertions cannot be switched by a synthesis define, because sign-off
fails RTL that one tool reads differently from another (``rtl/tool_switches``),
so their arming flag is plain RTL and changes the netlists.

The fixes for the clock and gate-level items change the RTL or the tree, so
they need a rebuild of the partitions and were not made in this pass.
