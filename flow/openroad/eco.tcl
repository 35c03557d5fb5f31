# Timing ECO on the routed database

source [file join [file dirname [info script]] load.tcl]

read_db $build/5_2_route.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
free_test_pins
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock [join $clock_route_layers -]
set block [ord::get_db_block]
set start [clock seconds]

# Give every net that shares its name with an instance a suffix, because the
# SPEF reader keeps instances and nets in one name space
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}

# Time each corner on the extracted wires
proc extract_and_load {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}

proc slack_lines {} {
  set lines {}
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    lappend lines [format "Corner %s: setup worst slack %.1f ps, total %.1f ps; hold worst slack %.1f ps, total %.1f ps" \
      $corner [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
  }
  return $lines
}

define_process_corner -ext_model_index 0 X
extract_and_load $build/5_3_eco.before.spef
set report [open $build/5_3_eco.rpt w]
puts $report "Before the ECO"
puts $report [join [slack_lines] \n]
report_checks -path_delay max -group_path_count 10 -digits 1 > $build/5_3_eco.before.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 >> $build/5_3_eco.before.rpt

# Record every instance's place and master and every net's pins, so that the
# nets that the repair touches can be found afterwards
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set location [$inst getLocation]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]:[[$inst getMaster] getName]:$location:[$inst getOrient]"
  }
  return [lsort $pins]
}
set signatures [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set signatures [$net getName] [net_signature $net]
  }
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair slew and capacitance, setup and hold on the extracted wires. Cells
# that the repair leaves alone keep their place, so only new and resized
# cells move in legalization.
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100 -verbose
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose} message]} {
  utl::warn FLW 74 "Hold repair stopped: $message"
}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] \
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement $legalize_reach
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Take the wires off every net whose pins were added, removed or moved
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
utl::info FLW 100 "Rerouting $rerouted nets after the ECO."

# Route the changed nets globally with few rip-up rounds, because the
# incremental router starts from the full grid's congestion and its maze
# rounds ran for over ten minutes on the top. Detailed routing clears what
# overflow is left.
global_route -end_incremental -congestion_iterations 3 -allow_congestion

# Route the changed nets
if {$rerouted > 0} {
  detailed_route -output_drc $build/5_3_eco.drc.rpt -droute_end_iter 64 -verbose 1
}
if {![design_is_routed]} {
  utl::error FLW 101 "The ECO left unrouted nets."
}

# Report on the new extraction
extract_and_load $build/5_3_eco.after.spef
puts $report "After the ECO, $rerouted nets rerouted"
puts $report [join [slack_lines] \n]
puts $report "Runtime [expr {[clock seconds] - $start}] s"
close $report
report_checks -path_delay max -group_path_count 10 -digits 1 > $build/5_3_eco.timing.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 >> $build/5_3_eco.timing.rpt
write_db $build/5_3_eco.odb
