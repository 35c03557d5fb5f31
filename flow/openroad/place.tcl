# Placement and repair

source [file join [file dirname [info script]] load.tcl]

read_db $build/3_1_global_place.odb
read_constraints $::env(SDC)
free_test_pins
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_route_adjustments 0.25
set block [ord::get_db_block]
set start [clock seconds]

# Drop the soft and partial blockages, which only steer global placement,
# because the detailed placer stalls on partial ones
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || ([$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100)} {
    odb::dbBlockage_destroy $blockage
  }
}

# Buffer the ports, then repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
detailed_placement -max_displacement $legalize_reach
check_placement

# Repair setup at SS with the placed wires
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
detailed_placement -max_displacement $legalize_reach
if {$mirror_cells} {
  optimize_mirroring
}
check_placement
estimate_parasitics -placement

# Utilization of the free core: standard cells, taps included, over the core
# less the macros and their halos
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set blocked_area 0.0
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    set halo_x [expr {round([lindex $macro_halo 0] * $dbu)}]
    set halo_y [expr {round([lindex $macro_halo 1] * $dbu)}]
    set width [expr {min([$box xMax] + $halo_x, [$core xMax]) - max([$box xMin] - $halo_x, [$core xMin])}]
    set height [expr {min([$box yMax] + $halo_y, [$core yMax]) - max([$box yMin] - $halo_y, [$core yMin])}]
    set blocked_area [expr {$blocked_area + double($width) * $height}]
  } else {
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
    if {[$master getType] ne "CORE_WELLTAP"} {
      incr cell_count
    }
  }
}
set utilization [expr {100.0 * $cell_area / ([$core dx] * double([$core dy]) - $blocked_area)}]

# Note the slack with placement parasitics
set slack_lines {}
foreach corner $corners {
  lappend slack_lines [format "Corner %s: worst slack %.1f ps, total negative slack %.1f ps (placement wires)" $corner \
    [expr {[sta::worst_slack_scene [sta::find_scene $corner] max] * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max] * 1e12}]]
}
report_checks -path_delay max -group_path_count 5 -digits 1 > $build/3_2_place.timing.rpt

# Estimate congestion by global routing, with few rip-up rounds to bound the run time
utl::teeStringBegin
global_route -allow_congestion -congestion_iterations 10 -verbose -congestion_report_file $build/3_2_place.congestion.rpt
set route_log [utl::teeStringEnd]
set route_usage unknown
set route_overflow unknown
regexp -line {^Total\s+\d+\s+\d+\s+(\S+)\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log -> route_usage route_overflow

# Report, with the slack again on the global routes
estimate_parasitics -global_routing
set report [open $build/3_2_place.rpt w]
puts $report "Cells [format %d $cell_count] and taps, area [format %.1f [expr {$cell_area / $dbu / $dbu}]] um2"
puts $report "Utilization [format %.1f $utilization]% of the free core"
puts $report [join $slack_lines "\n"]
foreach corner $corners {
  puts $report [format "Corner %s: worst slack %.1f ps, total negative slack %.1f ps (global routes)" $corner \
    [expr {[sta::worst_slack_scene [sta::find_scene $corner] max] * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max] * 1e12}]]
}
puts $report "Global route usage $route_usage, overflow $route_overflow"
puts $report "Runtime [expr {[clock seconds] - $start}] s"
close $report

report_cell_usage -file $build/3_2_place.cells.rpt

# Draw the placed level
write_def $build/3_2_place.def
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec $python $flow_dir/picture.py $build/3_2_place.png $build/3_2_place.def {*}$lef_files >@ stdout

write_db $build/3_2_place.odb
