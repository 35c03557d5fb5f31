# Tap balance and hold ECO on the routed database

source [file join [file dirname [info script]] load.tcl]

read_db $build/5_2_route.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
free_test_pins
set_propagated_clock [all_clocks]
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
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_3_eco.spef
foreach corner $corners {
  read_spef -corner $corner $build/5_3_eco.spef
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

set report [open $build/5_3_eco.rpt w]
puts $report "Before the ECO"
puts $report [join [slack_lines] \n]
report_checks -path_delay min -group_path_count 10 -digits 1 > $build/5_3_eco.before.rpt

# Rising clk edge at a pin, in ps, at one corner, early (min) or late (max)
proc clock_arrival {pin corner side} {
  set vertex [lindex [$pin vertices] 0]
  set found ""
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp "^\\S+ $corner \\^$side clk \\^ \\(clock prop" [$path tag]]} {
      continue
    }
    set time [sta::time_sta_ui [$path arrival]]
    if {$found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found)} {
      set found $time
    }
  }
  $paths finish
  return $found
}

# List the cells between the split and a tap, tap first
proc branch_cells {tap} {
  set cells {}
  set inst [$::block findInst $tap]
  while {$inst ne "NULL" && [$inst getName] ne "clk_split"} {
    lappend cells $inst
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      utl::error FLW 114 "The branch of $tap has no driver above [$inst getName]."
    }
    set inst [$driver getInst]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 115 "The branch of $tap does not reach clk_split."
  }
  return $cells
}

# Time the taps and return the widest spread over corners and sides, with
# the earliest tap of that spread
proc tap_spread {} {
  sta::delays_invalid
  sta::worst_slack_cmd max
  set widest -1
  set earliest ""
  set lines {}
  foreach corner $::corners {
    foreach side {min max} {
      set times [dict create]
      foreach tap $::taps {
        set pin [lindex [get_pins $tap/Y] 0]
        set time [clock_arrival $pin $corner $side]
        if {$time eq ""} {
          utl::error FLW 116 "$tap has no propagated clk edge at $corner."
        }
        dict set times $tap $time
      }
      set values [dict values $times]
      set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
      if {$spread > $widest} {
        set widest $spread
        set earliest [lindex [lsort -real -stride 2 -index 1 $times] 0]
      }
      lappend lines [format "  %s %s: %s, spread %.1f ps" $corner $side \
        [join [dict values [dict map {tap time} $times {format %.1f $time}]] " "] $spread]
    }
  }
  return [list $widest $earliest $lines]
}

# Balance the taps on the routed wires. The tree was balanced on global
# routes, and detailed routing moves the delays of the long branch hops.
# Each step swaps one LVT cell of the earliest tap's branch to its RVT twin,
# which slows that tap and leaves the routing as it is, and a swap that does
# not narrow the spread is undone. Delay cells go first, because each drives
# one load.
set skew_target 20.0
set taps {}
foreach inst [$block getInsts] {
  if {[regexp {^clk_tap_(west|channel[0-9]|east)$} [$inst getName]]} {
    lappend taps [$inst getName]
  }
}
set taps [lsort -dictionary $taps]
if {[llength $taps] != 6} {
  utl::error FLW 117 "Found [llength $taps] clock taps instead of 6."
}
lassign [tap_spread] spread earliest lines
puts $report "Tap arrivals before the balance ([join $taps {, }])"
puts $report [join $lines \n]
set balance_swaps {}
set tried {}
while {$spread > $skew_target} {
  set candidates {}
  foreach inst [lreverse [branch_cells $earliest]] {
    set name [$inst getName]
    if {[regexp {_ASAP7_75t_L$} [[$inst getMaster] getName]] && $name ni $tried} {
      lappend candidates $name
    }
  }
  set candidates [concat [lsearch -all -inline -regexp $candidates {_delay_}] \
    [lsearch -all -inline -not -regexp $candidates {_delay_}]]
  if {[llength $candidates] == 0} {
    utl::warn FLW 118 "No cell is left to swap on the branch of $earliest."
    break
  }
  set name [lindex $candidates 0]
  lappend tried $name
  set master [[[$block findInst $name] getMaster] getName]
  replace_cell $name [regsub {_L$} $master _R]
  lassign [tap_spread] new_spread new_earliest new_lines
  if {$new_spread < $spread} {
    lappend balance_swaps "$name [regsub {_L$} $master _R]"
    set spread $new_spread
    set earliest $new_earliest
    set lines $new_lines
  } else {
    replace_cell $name $master
  }
}
lassign [tap_spread] spread earliest lines
utl::info FLW 119 "The tap balance swapped [llength $balance_swaps] cells, for a spread of [format %.1f $spread] ps."
puts $report "Tap arrivals after [llength $balance_swaps] swaps"
puts $report [join $lines \n]

# Hold target in ps, and the setup slack in ps that a cell needs before it
# is swapped. Input port paths also get the reference offset, which sign-off
# reads on them and this session does not.
set eco_hold_margin 3.0
set eco_setup_room 40.0
set port_offset [port_reference_offset]

# Swap LVT buffers and inverters on each hold miss to their RVT twins. The
# twins have the same outline and pins and differ only in the implant layer,
# so the swap moves no pin and the routing stands. Each round swaps, on every
# path that still misses, the cell with the most setup slack.
proc swap_candidate {pins} {
  set best ""
  set best_room $::eco_setup_room
  foreach pin $pins {
    if {[sta::pin_direction $pin] ne "output" || [$pin is_top_level_port]} {
      continue
    }
    set db_inst [sta::sta_to_db_inst [$pin instance]]
    if {![regexp {^(BUF|INV|HB)[^_]*_ASAP7_75t_L$} [[$db_inst getMaster] getName]]} {
      continue
    }
    set room [get_property $pin slack_max]
    if {$room > $best_room} {
      set best $db_inst
      set best_room $room
    }
  }
  return $best
}

set swapped $balance_swaps
set limit [expr {$eco_hold_margin + $port_offset}]
for {set round 0} {$round < 8} {incr round} {
  # Copy out each path before any other timing query, and choose every swap
  # of the round before making any, because both can invalidate the paths
  set misses {}
  sta::delays_invalid
  foreach corner $corners {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max $limit] {
      set target [expr {[[get_property $path_end startpoint] is_top_level_port] ? $limit : $eco_hold_margin}]
      if {[get_property $path_end slack] < $target} {
        lappend misses [lmap point [get_property $path_end points] {get_property $point pin}]
      }
    }
  }
  set chosen [dict create]
  foreach pins $misses {
    set inst [swap_candidate $pins]
    if {$inst ne ""} {
      dict set chosen [$inst getName] [regsub {_L$} [[$inst getMaster] getName] _R]
    }
  }
  dict for {name twin} $chosen {
    replace_cell $name $twin
    lappend swapped "$name $twin"
  }
  utl::info FLW 110 "Round $round found [llength $misses] hold misses and swapped [dict size $chosen] cells."
  if {[dict size $chosen] == 0} {
    break
  }
}

# Time the whole design again, because the incremental update after the
# swaps left stale setup slack at both corners
sta::delays_invalid
puts $report "After the ECO, [llength $swapped] cells swapped to RVT, [llength $balance_swaps] of them in the tree"
puts $report [join [slack_lines] \n]
foreach entry $swapped {
  puts $report "  $entry"
}
puts $report "Runtime [expr {[clock seconds] - $start}] s"
close $report
report_checks -path_delay max -group_path_count 10 -digits 1 > $build/5_3_eco.timing.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 >> $build/5_3_eco.timing.rpt

# Write the swaps for a session of their own. The extraction above reorders
# the routed wires and drops the detailed router's patches, so a database
# written from this session failed minimum area and spacing in sign-off.
set swaps [open $build/5_3_eco.swaps w]
foreach entry $swapped {
  puts $swaps $entry
}
close $swaps
