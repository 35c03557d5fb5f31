Runs
====

Each row is one run of the flow or of the sign-off command, in the order they
were made. Timing at placement uses ideal clocks, the SDC's 5% derates and
30 ps setup uncertainty, and the SRAMs' typical-only views, so it is an
estimate. The figure in brackets is the same database timed on its global
routes. Hold is not repaired or judged before the clock tree. Routed figures
come from the flow's own extraction, and sign-off rows from the sign-off
command's report (setup_slack and hold_slack over both corners). The
DRC column counts the router's own markers at the end of detailed routing,
and a dash means that the run did not route or that the table did not keep
the count. The sign-off runs' deck markers are in their records.

.. list-table::
   :header-rows: 1
   :widths: 14 12 16 14 12 8 8 6 10 10

   * - Run
     - Level
     - Stage reached
     - WNS SS (ps)
     - TNS SS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - synth-1
     - all three
     - synthesis
     -
     -
     -
     -
     - -
     - lane 5,365, top 1,780
     - sizing
   * - place-lane-1
     - lme_lane
     - detailed placement
     - +170.7
     - 0
     - not run
     - 0
     - -
     - 1,696
     -
   * - place-fitter-1
     - lme_fitter
     - detailed placement
     - +29.6
     - 0
     - not run
     - 0
     - -
     - 6,430
     - fitter_outline
   * - place-top-1
     - basenji_lme
     - detailed placement
     - -213.1
     - -584.2
     - not run
     - 25,095
     - -
     - 2,428
     - top_placement
   * - function-1
     - basenji_lme
     - sign-off function checks
     -
     -
     -
     -
     - -
     -
     - mutants
   * - ci-1
     - all three
     - CI, 7 passed, 2 failed
     -
     -
     -
     -
     - -
     -
     - mutants
   * - function-3
     - basenji_lme
     - sign-off function checks
     -
     -
     -
     -
     - -
     -
     - mutants
   * - place-lane-2
     - lme_lane
     - placement, global route
     - +107.9 (+80.0 routed)
     - 0
     - not run
     - 0
     - -
     - 1,756
     -
   * - place-fitter-2
     - lme_fitter
     - placement, global route
     - +32.2 (-14.5 routed)
     - 0 (-21.2 routed)
     - not run
     - 0
     - -
     - 6,128
     - fitter_outline
   * - place-top-2
     - basenji_lme
     - placement, global route
     - +5.6 (-5.7 routed)
     - 0 (-5.7 routed)
     - not run
     - 15,352
     - -
     - 2,429
     - top_placement
   * - place-top-3
     - basenji_lme
     - placement, global route
     - -41.3 (-227.1 routed)
     - -219.4 (-11,128.7 routed)
     - not run
     - 10,914
     - -
     - 2,411
     - top_placement
   * - place-top-4
     - basenji_lme
     - placement, global route
     - +123.4 (-2.1 routed)
     - 0 (-2.1 routed)
     - not run
     - 13,297
     - -
     - 2,599
     - top_channels
   * - place-top-5
     - basenji_lme
     - placement, global route
     - +9.1 (-42.0 routed)
     - 0 (-42.0 routed)
     - not run
     - 12,851
     - -
     - 2,608
     - top_channels
   * - place-top-6
     - basenji_lme
     - placement, global route
     - -77.5 (+78.9 routed)
     - -3,732.6 (0 routed)
     - not run
     - 3,401
     - -
     - 2,618
     - top_channels
   * - route-lane-1
     - lme_lane
     - GDS
     - +26.1
     - 0
     - +7.3 SS, +6.4 FF
     - 0
     - -
     - 1,945
     - partition_routing
   * - route-fitter-1
     - lme_fitter
     - GDS
     - +4.5
     - 0
     - +13.2 SS, +5.6 FF
     - 0
     - -
     - 6,339
     - partition_routing
   * - signoff-lane-1
     - lme_lane
     - sign-off, whole
     - +26.1 (setup_slack)
     - 0
     - +6.4
     - -
     - -
     - 1,945
     - partition_routing
   * - signoff-fitter-1
     - lme_fitter
     - sign-off, whole
     - +4.5 (setup_slack)
     - 0
     - +3.7
     - -
     - -
     - 6,339
     - partition_routing
   * - signoff-lane-2
     - lme_lane
     - sign-off, whole, recorded
     - +26.1 (setup_slack)
     - 0
     - +6.4
     - -
     - -
     - 1,945
     - partition_routing
   * - place-top-7
     - basenji_lme
     - placement, global route
     - -72.1 (+132.1 routed)
     - -5,559.9 (0 routed)
     - not run
     - 2,879
     - -
     - 2,599
     - top_channels
   * - signoff-fitter-2
     - lme_fitter
     - sign-off, whole, recorded
     - +4.5 (setup_slack)
     - 0
     - +3.7
     - -
     - -
     - 6,339
     - partition_routing
   * - route-top-1
     - basenji_lme
     - clock tree; global route, repair stopped
     - -55.5 at the tree (test-mode path)
     - -3,952.1 at the tree
     - +7.5 FF at the tree
     - 521 (M6)
     - -
     - not measured
     - top_clock_tree
   * - route-lane-2
     - lme_lane
     - GDS and views
     - +63.9 (flow extraction)
     - 0
     - +4.4 FF
     - 0
     - -
     - 1,881
     - partition_rebuild
   * - route-fitter-2
     - lme_fitter
     - GDS and views
     - +26.4 (flow extraction)
     - 0
     - +5.4 FF
     - 0
     - -
     - 6,311
     - partition_rebuild
   * - signoff-lane-3
     - lme_lane
     - sign-off, whole, recorded, PASS
     - +63.9 (setup_slack)
     - 0
     - +4.4
     - -
     - -
     - 1,881
     - partition_rebuild
   * - signoff-fitter-3
     - lme_fitter
     - sign-off, whole, recorded, PASS
     - +26.4 (setup_slack)
     - 0
     - +5.4
     - -
     - -
     - 6,311
     - partition_rebuild
   * - route-top-2
     - basenji_lme
     - GDS, no repair on global routes
     - -110.8 (flow extraction)
     - -372.5
     - -113.2 FF
     - 3,568 (GR)
     - -
     - 2,883
     - top_route
   * - signoff-top-1
     - basenji_lme
     - sign-off, whole, recorded, FAIL
     - -110.8 (setup_slack)
     - -412.6 (flat)
     - -113.2
     - -
     - -
     - 2,883
     - top_route
   * - place-lane-71a
     - lme_lane
     - placement, scratch (71.010 um, channels open)
     - +65.3
     - 0
     - -
     - 8,949 (placement GR)
     - -
     - 1,784
     - outline_freeze
   * - place-lane-71b
     - lme_lane
     - placement, scratch (71.010 um, channel ends held free)
     - +96.7
     - 0
     - -
     - 1,441 (placement GR)
     - -
     - 1,778
     - outline_freeze
   * - place-lane-80
     - lme_lane
     - placement, scratch (80.028 um)
     - +82.9
     - 0
     - -
     - 111 (placement GR)
     - -
     - 1,781
     - outline_freeze
   * - route-lane-3
     - lme_lane
     - GDS and views (86.022 um)
     - +55.2 (flow extraction)
     - 0
     - +7.5 FF
     - 0
     - -
     - 1,857
     - outline_freeze
   * - route-fitter-4
     - lme_fitter
     - GDS and views (119.124 um)
     - -5.8 (flow extraction)
     - -12.9
     - +4.4 FF
     - 0
     - -
     - 6,315
     - outline_freeze
   * - route-fitter-5
     - lme_fitter
     - GDS and views, from global route with a 15 ps setup margin
     - +14.0 (flow extraction)
     - 0
     - +4.6 FF
     - 0
     - -
     - 6,315
     - outline_freeze
   * - signoff-lane-4
     - lme_lane
     - sign-off, whole, recorded, FAIL (ir, clocks)
     - +55.2 (setup_slack)
     - 0
     - +7.5
     - -
     - -
     - 1,857
     - outline_freeze
   * - signoff-fitter-4
     - lme_fitter
     - sign-off, whole, recorded, PASS
     - +14.0 (setup_slack)
     - 0
     - +4.6
     - -
     - -
     - 6,315
     - outline_freeze
   * - route-lane-4
     - lme_lane
     - GDS and views, 2.7 um straps, 30 um leaf clusters
     - +51.1 (flow extraction)
     - 0
     - +5.7 FF
     - 0
     - 0
     - 1,888
     - frozen_rebuild
   * - signoff-lane-5
     - lme_lane
     - sign-off, whole, recorded, FAIL (electrical, and two pending rows to remove)
     - +51.1 (setup_slack)
     - 0
     - +5.7
     - -
     - -
     - 1,888
     - frozen_rebuild
   * - route-fitter-6
     - lme_fitter
     - GDS and views, same inputs as route-fitter-5
     - +14.0 (flow extraction)
     - 0
     - +4.6 FF
     - 0
     - 0
     - 6,315
     - frozen_rebuild
   * - signoff-fitter-5
     - lme_fitter
     - sign-off, whole, recorded, PASS
     - +14.0 (setup_slack)
     - 0
     - +4.6
     - -
     - -
     - 6,315
     - frozen_rebuild
   * - route-top-3
     - basenji_lme
     - GDS, no repair on global routes
     - +10.2 (flow extraction)
     - 0
     - -70.6 FF
     - 2,827 (GR)
     - 0
     - 2,863
     - frozen_rebuild
   * - signoff-top-2
     - basenji_lme
     - sign-off, whole, not recorded, FAIL
     - +0.7 (setup_slack)
     - 0
     - -70.6
     - -
     - -
     - 2,863
     - frozen_rebuild
   * - route-top-4
     - basenji_lme
     - GDS, repair on global routes with bounded reroutes
     - -3.1 (flow extraction)
     - -3.1
     - -16.4 SS, -13.3 FF
     - 2,827 (GR)
     - 0
     - 2,923
     - frozen_rebuild
   * - signoff-lane-6
     - lme_lane
     - sign-off, whole, recorded, OPEN (electrical)
     - +51.1 (setup_slack)
     - 0
     - +5.7
     - -
     - -
     - 1,888
     - frozen_rebuild
   * - signoff-top-3
     - basenji_lme
     - sign-off, whole, recorded, OPEN (ir, slack, clocks, electrical)
     - -15.7 (setup_slack)
     - -22.9
     - -13.3
     - -
     - 0
     - 2,923
     - frozen_rebuild
   * - route-top-5
     - basenji_lme
     - global routing, scratch, 30 ps setup and 25 ps hold margins, stopped in hold repair
     - -
     - -
     - 4,922 endpoints under the margin
     - 2,827 (GR)
     - -
     - -
     - frozen_rebuild
   * - route-lane-5
     - lme_lane
     - GDS, 10% slew margin in design repair, replaced by route-lane-6
     - +38.9
     - 0
     - +6.6
     - 0 (GR)
     - 0
     - 1,890.8
     - top_grid_taps
   * - route-lane-6
     - lme_lane
     - GDS, the same inputs rebuilt
     - +38.6
     - 0
     - +6.5
     - 0 (GR)
     - 0
     - 1,889.5
     - top_grid_taps
   * - signoff-lane-7, first attempt
     - lme_lane
     - sign-off, whole, FAIL (drc and lvs on a GDS left from route-lane-5, a stale pending row)
     - +38.6 (setup_slack)
     - 0
     - +6.5
     - -
     - -
     - 1,889.5
     - top_grid_taps
   * - signoff-lane-7
     - lme_lane
     - sign-off, whole, recorded, PASS
     - +38.6 (setup_slack)
     - 0
     - +6.5
     - -
     - 0
     - 1,889.5
     - top_grid_taps
   * - route-top-6
     - basenji_lme
     - GDS, dense upper grid, M6 unadjusted, taps balanced in a stage ahead of global routing
     - +31.4
     - 0
     - +4.5
     - 0 (GR)
     - 0
     - 2,856.6
     - top_grid_taps
   * - signoff-top-4
     - basenji_lme
     - sign-off, whole, FAIL (ir and record on a stale pending row and stale recorded figures; slack, clocks, electrical open)
     - +46.8 (setup_slack)
     - 0
     - -8.4
     - -
     - 0
     - 2,856.6
     - top_grid_taps
   * - signoff-top-5
     - basenji_lme
     - sign-off, whole, recorded, OPEN (slack, clocks, electrical), route-top-6 again
     - +46.8 (setup_slack)
     - 0
     - -8.4
     - -
     - 0
     - 2,856.6
     - top_grid_taps
   * - route-top-7
     - basenji_lme
     - routed, scratch, taps balanced at the end of global routing, not signed off
     - +11.0
     - 0
     - -33.3
     - 0 (GR)
     - 0
     - 2,856.1
     - top_grid_taps
   * - function-4
     - basenji_lme
     - sign-off function checks, 27 of 30 and 17 of 20 mutants
     -
     -
     -
     -
     - -
     -
     - mutants
   * - route-top-8
     - basenji_lme
     - GDS, strip obstruction, leaf split, port chains with the reference offset; first attempt stopped in the tree stage
     - +10.3
     - 0
     - -1.0
     - 0 (GR)
     - 0
     - 2,913.3
     - top_closure
   * - signoff-top-6
     - basenji_lme
     - sign-off, whole, FAIL (clocks and electrical pass under pending rows to remove, record; slack open), route-top-8
     - +21.0 (setup_slack)
     - 0
     - -1.0
     - -
     - 0
     - 2,913.3
     - top_closure
   * - eco-top-1
     - basenji_lme
     - scratch, former ECO stage on route-top-7, detailed route crashed
     - -
     - -
     - -
     - -
     - 646,539
     - -
     - top_closure
   * - route-top-8-eco
     - basenji_lme
     - GDS, RVT hold ECO on route-top-8 (six cells)
     - +10.3
     - 0
     - +3.8
     - -
     - -
     - 2,913.3
     - top_closure
   * - signoff-top-7
     - basenji_lme
     - sign-off, FAIL (routing and lvs) on the first ECO form, whose database was written after extraction; stopped during drc
     - +21.0 (setup_slack)
     - 0
     - +3.8
     - -
     - -
     - 2,913.3
     - top_closure
   * - signoff-top-8
     - basenji_lme
     - sign-off, whole, recorded, PASS, route-top-8-eco
     - +21.0 (setup_slack)
     - 0
     - +3.8
     - -
     - 0
     - 2,913.3
     - top_closure
   * - place-lane-71c
     - lme_lane
     - placement, scratch (71.010 um, banks facing across their own channels)
     - +83.9 (-21.6)
     - 0 (-42.8)
     - -
     - 7,693 (placement GR)
     - -
     - 1,798
     - outline_freeze
   * - route-lane-71b
     - lme_lane
     - global routing, scratch (71.010 um, far ends held free), stopped
     - +95.7 (+67.8)
     - 0
     - -
     - 10,766
     - -
     - 1,780
     - outline_freeze
   * - make-signoff-1
     - all three
     - clean checkout of 3b1b16b to GDS, sign-off of every level, own checks (14 passed, 3 failed)
     - +18.7 (top setup_slack)
     - 0
     - +4.0
     - 0 (GR)
     - 0
     - 2,913.3
     - top_tap_balance
   * - signoff-top-9
     - basenji_lme
     - sign-off, whole, recorded, PASS, route-top-8-eco2 (tap balance, 14 RVT swaps)
     - +51.5 (setup_slack)
     - 0
     - +4.2
     - -
     - 0
     - 2,913.3
     - top_tap_balance
   * - signoff-top-10
     - basenji_lme
     - sign-off, FAIL (record only, against a stale csv), route-top-9-eco2 from make-signoff-1
     - +49.7 (setup_slack)
     - 0
     - +5.8
     - -
     - 0
     - 2,913.3
     - top_tap_balance
   * - place-lane-71d
     - lme_lane
     - placement, scratch (71.010 um, banks facing, ingest and parameter pins on M5 over the source channel)
     - +99.1 (-15.7)
     - 0 (-117.7)
     - -
     - 3,864 (placement GR)
     - -
     - 1,765.5
     - outline_freeze
   * - place-lane-71e
     - lme_lane
     - placement, scratch (71.010 um, pairs back to back, 326 ingest and parameter pins on M5 over the band)
     - +82.6 (+53.6)
     - 0 (0)
     - -
     - 173 (placement GR)
     - -
     - 1,776.9
     - outline_freeze
   * - place-lane-71f
     - lme_lane
     - placement, scratch (71.010 um, the same pins spread over the source banks)
     - +83.2 (+49.7)
     - 0 (0)
     - -
     - 5,074 (placement GR)
     - -
     - 1,775.6
     - outline_freeze
   * - place-lane-71g
     - lme_lane
     - placement, scratch (71.010 um, the same pins within 20 um of the band)
     - -
     - -
     - -
     - 2,392 (placement GR)
     - -
     - -
     - outline_freeze
   * - route-lane-71h
     - lme_lane
     - global routing, scratch (71.010 um, 192 ingest pins on M5 over the band), stopped
     - +109.0 (+79.7)
     - 0 (0)
     - -
     - 312 (placement GR), 6,409
     - -
     - 1,779.2
     - outline_freeze
   * - place-top-11
     - basenji_lme
     - placement, scratch (534.978 x 107 um at 5:1, channels of 7.020 to 8.046 um)
     - +108.3 (+98.4)
     - 0 (0)
     - -
     - 225 (placement GR)
     - -
     - 2,599.6
     - strip_ratio
   * - balance-top-11
     - basenji_lme
     - tap balance stage, scratch, stopped after 44 minutes in global routing (a five-round route of its tree: 1,970)
     - +17.0 (after the tree)
     - 0
     - +4.3 (FF)
     - 1,970 (5 rounds)
     - -
     - -
     - strip_ratio
   * - balance-top-11b
     - basenji_lme
     - tap balance and global routing, scratch, resumed from balance-top-11's tree: balance stage 77 minutes, taps 81.5 ps apart before it, global routing stopped
     - -
     - -
     - -
     - -
     - -
     - -
     - strip_ratio
   * - route-lane-79a
     - lme_lane
     - detailed routing, scratch (79.218 um, 192 ingest pins on M5 over the band), stopped at 81 markers after 13 iterations
     - +51.4 (GR)
     - 0
     - +8.1 (GR)
     - 59 (placement GR), 64
     - 81
     - 1,781.6 (placement)
     - strip_ratio
   * - route-lane-79b
     - lme_lane
     - detailed routing, scratch, route-lane-79a again in the flow's folder, stopped at 43 markers after 35 iterations
     - +51.4 (GR)
     - 0
     - +8.1 (GR)
     - 64
     - 43
     - -
     - strip_ratio
   * - place-top-12
     - basenji_lme
     - global routing, scratch (534.978 x 107 um, route-lane-79b's abstract), detailed routing cut off by a machine restart
     - +105.5 (+95.7)
     - 0
     - +10.0 (FF, GR)
     - 1,286 (placement GR), 451
     - -
     - -
     - strip_ratio
   * - place-lane-79c
     - lme_lane
     - detailed routing, scratch (79.218 um, 96 ingest pins over the band), cut off by a machine restart at 37 markers after 22 iterations
     - +95.9 (+63.3)
     - 0
     - +10.0 (FF, GR)
     - 59 (placement GR), 60
     - 37
     - 1,781.0
     - strip_ratio
   * - place-top-12b
     - basenji_lme
     - placement, scratch (place-lane-79c's abstract from its placement)
     - -
     - -
     - -
     - 186 (placement GR)
     - -
     - -
     - strip_ratio
   * - place-top-12c
     - basenji_lme
     - placement, scratch (place-lane-79c's abstract from its global routes), tap balance cut off by a machine restart
     - +104.2 (+95.3)
     - 0
     - -
     - 334 (placement GR)
     - -
     - -
     - strip_ratio
   * - route-lane-79d
     - lme_lane
     - detailed routing, scratch, place-lane-79c rebuilt on the replacement machine, stopped at 13 markers after 50 iterations (10 to 17 from iteration 35)
     - +95.9 (+63.3)
     - 0
     - +10.0 (FF, GR)
     - 59 (placement GR), 60
     - 13
     - 1,781.0
     - strip_ratio
   * - route-lane-7
     - lme_lane
     - GDS, clean rebuild on a replacement machine, repeats route-lane-6
     - +38.6 (routed)
     - 0
     - +6.5 (FF)
     - 0
     - 0
     - 1,889.5
     - machine_rebuild
   * - route-fitter-7
     - lme_fitter
     - GDS, clean rebuild on a replacement machine, repeats route-fitter-6
     - +14.0 (routed)
     - 0
     - +4.6 (FF)
     - 0
     - 0
     - 6,315.3
     - machine_rebuild
   * - signoff-lane-8
     - lme_lane
     - sign-off, PASS, route-lane-7
     - +38.6 (setup_slack)
     - 0
     - +6.5
     - -
     - 0
     - 1,889.5
     - machine_rebuild
   * - signoff-fitter-6
     - lme_fitter
     - sign-off, PASS, route-fitter-7
     - +14.0 (setup_slack)
     - 0
     - +4.6
     - -
     - 0
     - 6,315.3
     - machine_rebuild
   * - route-top-10
     - basenji_lme
     - GDS, clean rebuild on a replacement machine, with the tap balance and hold ECO
     - +40.9 (routed)
     - 0
     - -12.1 (FF)
     - 0 (GR)
     - 0
     - 2,910.2
     - machine_rebuild
   * - signoff-top-11
     - basenji_lme
     - sign-off, FAIL (slack: hold at FF on one scan hop; electrical: slew on 4 pins), route-top-10
     - +42.5 (setup_slack)
     - 0
     - -12.1
     - -
     - 0
     - 2,910.2
     - machine_rebuild
   * - route-top-10b
     - basenji_lme
     - global routing, scratch, route-top-10's balance database with 30% slew and 25 ps hold margins, stopped in hold repair
     - -
     - -
     - -
     - -
     - -
     - -
     - machine_rebuild
   * - make-signoff-2
     - all three
     - clean checkout of 39b8a70 on a replacement machine to GDS, sign-off of every level (top FAIL), own checks (14 passed, 3 failed)
     - +42.5 (top setup_slack)
     - 0
     - -12.1 (top, FF)
     - 0 (GR)
     - 0
     - 2,910.2
     - machine_rebuild
   * - route-top-11
     - basenji_lme
     - GDS, from route-top-10's balance database, with 33 ps of hold uncertainty on the scan hops between taps and a 35% slew margin on the global routes, then the tap balance and hold ECO
     - +43.6 (routed)
     - 0
     - +3.9 (FF)
     - 0 (GR)
     - 0
     - 2,920.2
     - top_route_margins
   * - signoff-top-12
     - basenji_lme
     - sign-off, PASS, route-top-11
     - +43.2 (setup_slack)
     - 0
     - +3.9
     - -
     - 0
     - 2,920.2
     - top_route_margins
   * - route-top-12
     - basenji_lme
     - GDS, repeat of route-top-11's flow in a build folder of its own, from placement on
     - +31.6 (routed)
     - 0
     - +5.8 (FF)
     - 0 (GR)
     - 0
     - 2,924.0
     - top_route_margins
   * - signoff-top-13
     - basenji_lme
     - sign-off, FAIL (levels and record, because the partitions' runs were in another build folder), route-top-12
     - +48.5 (setup_slack)
     - 0
     - +5.8
     - -
     - 0
     - 2,924.0
     - top_route_margins
   * - route-lane-8
     - lme_lane
     - GDS, make-signoff-3, repeats route-lane-7 exactly
     - +38.6 (routed)
     - 0
     - +6.5 (FF)
     - 0
     - 0
     - 1,889.5
     - clean_signoff
   * - route-fitter-8
     - lme_fitter
     - GDS, make-signoff-3, repeats route-fitter-7 exactly
     - +14.0 (routed)
     - 0
     - +4.6 (FF)
     - 0
     - 0
     - 6,315.3
     - clean_signoff
   * - signoff-lane-9
     - lme_lane
     - sign-off, PASS, route-lane-8
     - +38.6 (setup_slack)
     - 0
     - +6.5
     - -
     - 0
     - 1,889.5
     - clean_signoff
   * - signoff-fitter-7
     - lme_fitter
     - sign-off, PASS, route-fitter-8
     - +14.0 (setup_slack)
     - 0
     - +4.6
     - -
     - 0
     - 6,315.3
     - clean_signoff
   * - route-top-13
     - basenji_lme
     - GDS, make-signoff-3, with the tap balance and hold ECO
     - +40.8 (routed)
     - 0
     - +3.5 (FF)
     - 0 (GR)
     - 0
     - 2,920.2
     - clean_signoff
   * - signoff-top-14
     - basenji_lme
     - sign-off, PASS, route-top-13
     - +37.7 (setup_slack)
     - 0
     - +3.5
     - -
     - 0
     - 2,920.2
     - clean_signoff
   * - make-signoff-3
     - all three
     - clean checkout of dbf138f to GDS, sign-off of every level (all PASS), own checks (16 passed, 1 failed)
     - +37.7 (top setup_slack)
     - 0
     - +3.5 (top, FF)
     - 0 (GR)
     - 0
     - 2,920.2
     - clean_signoff
   * - route-top-14
     - basenji_lme
     - GDS, top without mirroring, from placement on, with make-signoff-3's partitions
     - +24.9 (routed)
     - 0
     - -8.7 (SS)
     - 0 (GR)
     - 0
     - 2,922.7
     - clean_signoff
   * - signoff-top-15
     - basenji_lme
     - sign-off, FAIL (slack, one scan input path), route-top-14, stopped
     - -
     - -
     - -9.4 (TT)
     - -
     - -
     - 2,922.7
     - clean_signoff
   * - route-top-15
     - basenji_lme
     - GDS, route-top-14's balance database with the scan input ports' flops held to the hop uncertainty
     - +27.0 (routed)
     - 0
     - +4.9 (FF)
     - 0 (GR)
     - 0
     - 2,923.4
     - clean_signoff
   * - signoff-top-16
     - basenji_lme
     - sign-off, FAIL (record only, setup slack against signoff-top-9's), route-top-15
     - +25.8 (setup_slack)
     - 0
     - +3.7
     - -
     - 0
     - 2,923.4
     - clean_signoff
   * - signoff-top-17
     - basenji_lme
     - sign-off with --record, PASS, route-top-15
     - +25.8 (setup_slack)
     - 0
     - +3.7
     - -
     - 0
     - 2,923.4
     - clean_signoff
   * - tap-trace-1
     - basenji_lme
     - global route of route-top-15's tree as the balance stage makes it, scratch, 4 threads, hops listed
     - -
     - -
     - -
     - -
     - -
     - -
     - clean_signoff
   * - route-lane-9
     - lme_lane
     - GDS, make-signoff-4, the tree stage mirrors one cell differently from route-lane-8
     - +38.9 (routed)
     - 0
     - +6.6 (FF)
     - 0
     - 0
     - 1,890.8
     - present_flow_signoff
   * - route-fitter-9
     - lme_fitter
     - GDS, make-signoff-4, repeats route-fitter-8 exactly
     - +14.0 (routed)
     - 0
     - +4.6 (FF)
     - 0
     - 0
     - 6,315.3
     - present_flow_signoff
   * - signoff-lane-10
     - lme_lane
     - sign-off, PASS, route-lane-9
     - +38.9 (setup_slack)
     - 0
     - +6.6
     - -
     - 0
     - 1,890.8
     - present_flow_signoff
   * - signoff-fitter-8
     - lme_fitter
     - sign-off, PASS, route-fitter-9
     - +14.0 (setup_slack)
     - 0
     - +4.6
     - -
     - 0
     - 6,315.3
     - present_flow_signoff
   * - route-top-16
     - basenji_lme
     - GDS, make-signoff-4, with the tap balance and hold ECO
     - +17.0 (routed)
     - 0
     - -14.5 (FF, ECO session)
     - 0 (GR)
     - 0
     - 2,914.4
     - present_flow_signoff
   * - signoff-top-18
     - basenji_lme
     - sign-off, FAIL (slack: 2 hold paths at FF; clocks: 1 pin's slew at TT), route-top-16
     - +15.7 (setup_slack)
     - 0
     - -4.1
     - -
     - 0
     - 2,914.4
     - present_flow_signoff
   * - make-signoff-4
     - all three
     - clean checkout of 42d02af to GDS, sign-off of every level (partitions PASS, top FAIL), own checks (14 passed, 3 failed)
     - +15.7 (top setup_slack)
     - 0
     - -4.1 (top, FF)
     - 0 (GR)
     - 0
     - 2,914.4
     - present_flow_signoff
   * - mirror-lane-1
     - lme_lane
     - GDS and sign-off without mirroring, scratch, FAIL (routing: 2 M4 shorts)
     - +50.3 (setup_slack)
     - 0
     - +6.1
     - 0 (GR)
     - 2
     - 1,862.9
     - present_flow_signoff

Records
-------
   * - route-lane-10
     - lme_lane
     - GDS at 86.022 x 104.76 um without mirroring
     - +50.3 (routed)
     - 0
     - +6.1 (FF)
     - 0 (GR)
     - 2
     - 1,862.9
     - tall_strip
   * - repeat-lane-1
     - lme_lane
     - floorplan to tree twice at 86.022 x 104.76 and at 83.268 x 107.46 um, databases equal
     - +80.3 / +79.7 (tree)
     - 0
     - +6.5 / +4.7 (FF)
     - -
     - -
     - -
     - tall_strip
   * - grt-lane-540
     - lme_lane
     - global route at 80.784 x 105.84 um, stopped in the repair's reroute (GRT-0116)
     - -
     - -
     - -
     - 3 (GR)
     - -
     - -
     - tall_strip
   * - route-lane-11
     - lme_lane
     - GDS at 83.268 x 107.46 um
     - +59.6 (routed)
     - 0
     - +5.3 (FF)
     - 0 (GR)
     - 0
     - 1,868.4
     - tall_strip
   * - signoff-lane-11
     - lme_lane
     - sign-off of route-lane-11, PASS, with --record
     - +59.6
     - 0
     - +5.3 (FF)
     - -
     - 0
     - 1,868.4
     - tall_strip
   * - grt-lane-545
     - lme_lane
     - global route at 82.296 x 106.92 um
     - +46.1 (GR)
     - 0
     - +10.0 (FF)
     - 0 (GR)
     - -
     - -
     - tall_strip
   * - route-fitter-10
     - lme_fitter
     - GDS at 119.124 x 104.76 um without mirroring
     - +11.0 (routed)
     - 0
     - +5.1 (FF)
     - 0 (GR)
     - 0
     - 6,305.1
     - tall_strip
   * - route-fitter-11
     - lme_fitter
     - GDS at 116.208 x 107.46 um
     - +11.3 (routed)
     - 0
     - +2.3 (FF)
     - 0 (GR)
     - 0
     - 6,305.3
     - tall_strip
   * - repeat-fitter-1
     - lme_fitter
     - floorplan to tree twice at 116.208 x 107.46 um, databases equal
     - +13.5 (tree)
     - 0
     - +10.0 (FF)
     - -
     - -
     - -
     - tall_strip
   * - signoff-fitter-9
     - lme_fitter
     - sign-off of route-fitter-11, FAIL on clock slew at TT and data slew at FF
     - +11.3
     - 0
     - -
     - -
     - 0
     - 6,305.3
     - tall_strip
   * - tap-trace-2
     - basenji_lme
     - scratch, the balance stage's global route of the top's tree stage database, 4 threads, every tree net's layers
     - -
     - -
     - -
     - -
     - -
     - -
     - tall_strip
   * - route-fitter-12
     - lme_fitter
     - GDS at 116.208 x 107.46 um, scratch, repair margin 10% and leaves within 40 um
     - +27.3 (routed)
     - 0
     - +5.7 (FF)
     - 0 (GR)
     - 0
     - 6,290.4
     - tall_strip
   * - signoff-fitter-10
     - lme_fitter
     - sign-off of route-fitter-12, PASS
     - +27.3
     - 0
     - +5.7 (FF)
     - -
     - 0
     - 6,290.4
     - tall_strip
   * - route-top-17
     - basenji_lme
     - GDS at 548.232 x 109.70 um on route-lane-11 and route-fitter-11, with the tap balance and hold ECO
     - -25.4 (routed)
     - -25.4
     - +8.7 (FF)
     - 0 (GR), 428 (placement GR)
     - 0
     - 2,930.4
     - tall_strip
   * - signoff-top-19
     - basenji_lme
     - sign-off of route-top-17, FAIL on slack (input port paths) and levels (route-fitter-11's sign-off)
     - -7.8
     - -7.8
     - -0.9 (FF)
     - -
     - 0
     - 2,930.4
     - tall_strip
   * - eco-top-1
     - basenji_lme
     - the timing ECO on route-top-17's routed database, 9 SLVT and 115 RVT swaps, then the final stage
     - +19.4 (ECO), -1.1 (final)
     - 0.0
     - +8.7 (FF)
     - -
     - 0
     - 2,930.4
     - port_eco
   * - signoff-top-20
     - basenji_lme
     - sign-off timing groups only (--only timing) on eco-top-1, slack fails only on the two pending rows left with nothing under them
     - +28.3
     - 0.0
     - +3.9 (FF)
     - -
     - -
     - 2,930.4
     - port_eco
   * - route-lane-12
     - lme_lane
     - GDS at 83.268 x 107.46 um in make-signoff-5, every stage database equal to route-lane-11's
     - +59.6 (routed)
     - 0
     - +5.3 (FF)
     - 0 (GR)
     - 0
     - 1,868.4
     - release_signoff
   * - route-fitter-13
     - lme_fitter
     - GDS at 116.208 x 107.46 um in make-signoff-5, every stage database equal to route-fitter-12's
     - +27.3 (routed)
     - 0
     - +5.7 (FF)
     - 0 (GR)
     - 0
     - 6,290.4
     - release_signoff
   * - signoff-lane-12
     - lme_lane
     - sign-off of route-lane-12, PASS, with --record
     - +59.6
     - 0
     - +5.3 (FF)
     - -
     - 0
     - 1,868.4
     - release_signoff
   * - signoff-fitter-11
     - lme_fitter
     - sign-off of route-fitter-13, PASS, with --record
     - +27.3
     - 0
     - +5.7 (FF)
     - -
     - 0
     - 6,290.4
     - release_signoff
   * - route-top-18
     - basenji_lme
     - GDS at 548.232 x 109.70 um in make-signoff-5, on route-lane-12 and route-fitter-13, with the tap balance and the timing ECO (8 tree swaps, no setup or hold miss left for it)
     - +13.9 (routed)
     - 0
     - +7.5 (FF)
     - 0 (GR), 292 (placement GR)
     - 0
     - 2,914.7
     - release_signoff
   * - signoff-top-21
     - basenji_lme
     - sign-off of route-top-18, OPEN on the die area goal alone, with --record
     - +25.4
     - 0
     - +7.5 (FF)
     - -
     - 0
     - 2,914.7
     - release_signoff
   * - release-lane-1
     - lme_lane
     - signoff run --release on route-lane-12, PASS
     - +59.6
     - 0
     - +5.3 (FF)
     - -
     - 0
     - 1,868.4
     - release_signoff
   * - release-fitter-1
     - lme_fitter
     - signoff run --release on route-fitter-13, PASS
     - +27.3
     - 0
     - +5.7 (FF)
     - -
     - 0
     - 6,290.4
     - release_signoff
   * - release-top-1
     - basenji_lme
     - signoff run --release on route-top-18, FAIL on the die area goal alone
     - +25.4
     - 0
     - +7.5 (FF)
     - -
     - 0
     - 2,914.7
     - release_signoff
   * - function-top-1
     - basenji_lme
     - lock, design, bench, coverage and mutants on the RTL with the reset mend, PASS (28 of 30, 16 of 20)
     -
     -
     -
     -
     - -
     -
     - mutants
   * - route-lane-13
     - lme_lane
     - GDS at 83.268 x 107.46 um in make-signoff-6, on a new machine, with the figures of route-lane-12
     - +59.6 (routed)
     - 0
     - +5.3 (FF)
     - 0 (GR)
     - 0
     - 1,868.4
     - reset_edge
   * - route-fitter-14
     - lme_fitter
     - GDS at 116.208 x 107.46 um in make-signoff-6, on a new machine, with the figures of route-fitter-13
     - +27.3 (routed)
     - 0
     - +5.7 (FF)
     - 0 (GR)
     - 0
     - 6,290.4
     - reset_edge
   * - signoff-lane-13
     - lme_lane
     - sign-off of route-lane-13, PASS, with --record (runs/signoff.csv unchanged)
     - +59.6
     - 0
     - +5.3 (FF)
     - -
     - 0
     - 1,868.4
     - reset_edge
   * - signoff-fitter-12
     - lme_fitter
     - sign-off of route-fitter-14, PASS, with --record (runs/signoff.csv unchanged)
     - +27.3
     - 0
     - +5.7 (FF)
     - -
     - 0
     - 6,290.4
     - reset_edge
   * - route-top-19
     - basenji_lme
     - GDS at 548.232 x 109.70 um in make-signoff-6, the RTL with the reset mend, on route-lane-13 and route-fitter-14, with the tap balance and the timing ECO (11 tree swaps, 2 SLVT and 2 RVT swaps)
     - +39.1 (routed)
     - 0
     - -3.8 (FF, flow reference)
     - 0 (GR)
     - 0
     - 2,914.5
     - reset_edge
   * - signoff-top-22
     - basenji_lme
     - sign-off of route-top-19, OPEN on the die area goal alone, with --record
     - +20.9
     - 0
     - +7.4 (FF)
     - -
     - 0
     - 2,914.5
     - reset_edge
   * - release-lane-2
     - lme_lane
     - signoff run --release on route-lane-13, PASS
     - +59.6
     - 0
     - +5.3 (FF)
     - -
     - 0
     - 1,868.4
     - reset_edge
   * - release-fitter-2
     - lme_fitter
     - signoff run --release on route-fitter-14, PASS
     - +27.3
     - 0
     - +5.7 (FF)
     - -
     - 0
     - 6,290.4
     - reset_edge
   * - release-top-2
     - basenji_lme
     - signoff run --release on route-top-19, FAIL on the die area goal alone
     - +20.9
     - 0
     - +7.4 (FF)
     - -
     - 0
     - 2,914.5
     - reset_edge

.. toctree::

   sizing
   fitter_outline
   top_placement
   top_channels
   partition_routing
   top_clock_tree
   partition_rebuild
   top_route
   outline_freeze
   frozen_rebuild
   top_grid_taps
   top_closure
   top_tap_balance
   strip_ratio
   machine_rebuild
   top_route_margins
   clean_signoff
   present_flow_signoff
   tall_strip
   port_eco
   release_signoff
   mutants
   reset_edge
