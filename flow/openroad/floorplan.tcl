# Floorplan

source [file join [file dirname [info script]] load.tcl]

read_verilog $::env(NETLIST)
link_design $level
read_constraints $::env(SDC)

# Die and rows from the size table. The core stops one row short of the north
# and south edges, so that the outer rails and their vias lie inside the die.
lassign [dict get $level_sizes $level] die_width die_height
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0.27 $die_width [expr {$die_height - 0.27}]]
source $platform/openRoad/make_tracks.tcl

# Route and place within the level's layers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Split tie cells so that each load has its own
repair_tie_fanout -separation 5 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 5 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

# Place each pin of a list in order along the west or east die edge, on the layer's tracks
proc spread_pins {names side layer low high} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set track_grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tracks {}
  foreach coordinate [$track_grid getGridY] {
    set track [expr {$coordinate / double($dbu)}]
    if {$track >= $low && $track <= $high} {
      lappend tracks $track
    }
  }
  set step [expr {double([llength $tracks]) / [llength $names]}]
  if {$step < 2} {
    utl::error FLW 20 "[llength $names] pins do not fit between $low and $high um on the $side edge."
  }
  set x [expr {$side eq "west" ? 0 : [[$block getDieArea] xMax] / double($dbu)}]
  set index 0
  foreach name $names {
    set y [lindex $tracks [expr {int(($index + 0.5) * $step)}]]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {0.240 0.024} \
      -force_to_die_boundary -placed_status
    incr index
  }
}

# Round a length up to whole sites
proc on_site {x} {
  return [expr {ceil($x / 0.054 - 1e-6) * 0.054}]
}

# List the ports that match a pattern, bits in ascending order
proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# List the macro instances of a master, sorted by name
proc macros_of {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# Place a macro or partition with its lower left corner at x y, in um.
# place_macro keeps macros inside the core, which here stops a row short of
# the die edge, so the database is set directly.
proc place_block {name x y orientation} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [$block findInst $name]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  utl::info FLW 3 "Placed $name at [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] in $orientation."
}

# Place macros, partitions, pins and blockages
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $flow_dir/$level/floorplan.tcl

# Insert taps and end caps, cutting rows around the macros
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x [lindex $macro_halo 0] \
  -halo_width_y [lindex $macro_halo 1]

# Stop on a macro that is unplaced, off the grid, outside the die or overlapping another
set core [$block getCoreArea]
set die [$block getDieArea]
set site_width [expr {round(0.054 * $dbu)}]
set row_height [expr {round(0.270 * $dbu)}]
set placed_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    utl::error FLW 10 "Macro $name is not placed."
  }
  if {([$box xMin] - [$core xMin]) % $site_width != 0 || ([$box yMin] - [$core yMin]) % $row_height != 0} {
    utl::error FLW 11 "Macro $name is off the placement grid."
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    utl::error FLW 12 "Macro $name lies outside the die."
  }
  foreach {other other_box} $placed_boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      utl::error FLW 13 "Macro $name overlaps $other."
    }
  }
  lappend placed_boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Stop on an unplaced pin
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 14 "Pin [$bterm getName] is not placed."
  }
}

# Report
set report [open $build/2_1_floorplan.rpt w]
puts $report "Die [format %.3f $die_width] x [format %.3f $die_height] um"
puts $report "Core [format %.3f [expr {[$core dx] / double($dbu)}]] x [format %.3f [expr {[$core dy] / double($dbu)}]] um"
puts $report "Macros placed [expr {[llength $placed_boxes] / 2}]"
puts $report "Instances [llength [$block getInsts]]"
puts $report "Rows [llength [$block getRows]]"
close $report

write_db $build/2_1_floorplan.odb
