# Tap balance and timing ECO on the routed database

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

# Margins in ps. A setup miss is repaired to the setup margin and a hold miss
# to the hold margin, and a cell is swapped only where the other check keeps
# its room. A twin moves a cell's delay by under 10 ps at SS, so the rooms
# leave more than twice that. Port paths also get the reference offset, which
# sign-off reads on them and this session does not: the lead for input port
# hold and output port setup, the lag for input port setup.
set eco_setup_margin 3.0
set eco_hold_margin 3.0
set eco_setup_room 25.0
set eco_hold_room 10.0
set port_lead [port_reference_offset lead]
set port_lag [port_reference_offset lag]

# Flat timing refers the ports to the mean clk arrival over the registers of
# both levels, where a partition's registers count at its clock pin plus the
# mean arrival that its abstract stage wrote. The top's gated output registers
# arrive early and pull the top's own mean ahead of that, so the input ports'
# setup target also covers the reference register's lag behind the flat mean.
proc partition_mean {partition corner} {
  set stream [open $::env(BUILD_ROOT)/$partition/abstract/${partition}_$corner.clock]
  set mean [string trim [read $stream]]
  close $stream
  return [expr {$mean * 1e-12}]
}

proc register_count {partition} {
  set netlist [open $::env(BUILD_ROOT)/$partition/6_final.v]
  set count [regexp -all -line {^\s*(SDF|DFF)\S*_ASAP7_75t_\S+\s} [read $netlist]]
  close $netlist
  return $count
}

proc flat_reference_lag {} {
  lassign [::clock_arrival::measure clk] name pins means
  set reference ""
  foreach key [array names ::clock_arrival::chosen clk,*] {
    set reference $::clock_arrival::chosen($key)
  }
  if {$reference eq "" || [dict size $pins] == 0} {
    utl::error FLW 120 "No clk reference register or registers to take the flat mean over."
  }
  set counts [dict create]
  foreach partition $::level_partitions {
    dict set counts $partition [register_count $partition]
  }
  set lag 0.0
  foreach corner $::corners {
    set total [expr {[dict get $means $corner] * [dict size $pins]}]
    set count [dict size $pins]
    foreach inst [$::block getInsts] {
      set master [[$inst getMaster] getName]
      if {$master ni $::level_partitions} {
        continue
      }
      set vertex [lindex [[sta::find_pin [$inst getName]/clk] vertices] 0]
      set time [expr {[dict get [::clock_arrival::at_vertex $vertex rise] clk $corner] + [partition_mean $master $corner]}]
      set total [expr {$total + [dict get $counts $master] * $time}]
      incr count [dict get $counts $master]
    }
    set arrival [dict get [::clock_arrival::at_vertex [lindex [$reference vertices] 0] rise 1] clk $corner]
    set lag [expr {max($lag, ($total / $count - $arrival) * 1e12)}]
  }
  return $lag
}
# The estimate read the flat mean 11.4 ps early on route-top-17, so the lag
# gets that error and a few ps more
set flat_lag_error 15.0
set flat_lag [flat_reference_lag]
puts $report [format "Reference offsets on port paths: lead %.1f ps, lag %.1f ps, lag behind the flat mean %.1f ps" \
  $port_lead $port_lag $flat_lag]
set port_lag [expr {max($port_lag, $flat_lag + $flat_lag_error)}]

# Twin of a logic cell in one flavour, or nothing. The kit's fast RVT view of
# the XOR, XNOR and half adder cells lacks arcs that its slow view has, so
# those cells keep their flavour.
proc twin_of {inst suffix} {
  set master [[$inst getMaster] getName]
  if {![regexp {_ASAP7_75t_L$} $master] || [regexp {^(SDF|DFF|DHL|DLL|ICG|HA|XNOR2|XOR2)} $master]} {
    return ""
  }
  set twin [regsub {_L$} $master _$suffix]
  if {[[ord::get_db] findMaster $twin] eq "NULL" || [sta::find_liberty_cell $twin] in {"" NULL}} {
    return ""
  }
  return $twin
}

# Cell on a path to swap: the one with the most room on the other check
proc swap_candidate {pins suffix room_property room} {
  set best ""
  set best_room $room
  foreach pin $pins {
    if {[sta::pin_direction $pin] ne "output" || [$pin is_top_level_port]} {
      continue
    }
    set db_inst [sta::sta_to_db_inst [$pin instance]]
    if {[string match clk* [$db_inst getName]] || [twin_of $db_inst $suffix] eq ""} {
      continue
    }
    set pin_room [get_property $pin $room_property]
    if {$pin_room > $best_room} {
      set best $db_inst
      set best_room $pin_room
    }
  }
  return $best
}

# Paths that miss a check, each as its pins. Port paths are searched apart,
# because a thousand scan paths can read less hold slack than the port target.
# Every path is copied out before any other timing query, which can
# invalidate it.
proc timing_misses {delay margin} {
  set input_margin [expr {$margin + ($delay eq "max" ? $::port_lag : $::port_lead)}]
  set output_margin [expr {$margin + ($delay eq "max" ? $::port_lead : 0.0)}]
  set searches [list {} $margin [list -from [all_inputs -no_clocks]] $input_margin \
    [list -to [all_outputs]] $output_margin]
  set misses {}
  sta::delays_invalid
  foreach corner $::corners {
    foreach {ends limit} $searches {
      foreach path_end [find_timing_paths {*}$ends -path_delay $delay -corner $corner -group_path_count 1000 \
          -endpoint_path_count 1 -slack_max $limit] {
        lappend misses [lmap point [get_property $path_end points] {get_property $point pin}]
      }
    }
  }
  return $misses
}

# Swap cells on every miss of one check, a cell a path in each round, and
# choose every swap of a round before making any
proc repair_misses {delay margin suffix room_property room label} {
  set swaps {}
  for {set round 0} {$round < 16} {incr round} {
    set misses [timing_misses $delay $margin]
    set chosen [dict create]
    foreach pins $misses {
      set inst [swap_candidate $pins $suffix $room_property $room]
      if {$inst ne ""} {
        dict set chosen [$inst getName] [twin_of $inst $suffix]
      }
    }
    dict for {name twin} $chosen {
      replace_cell $name $twin
      lappend swaps "$name $twin"
    }
    utl::info FLW 110 "$label round $round found [llength $misses] misses and swapped [dict size $chosen] cells."
    if {[dict size $chosen] == 0} {
      break
    }
  }
  return $swaps
}

# Speed up cells on setup misses with their SLVT twins, where hold keeps room
# for the change, then slow cells on hold misses with their RVT twins, where
# setup keeps room. Hold room counts the input ports' lead too.
set setup_swaps {}
if {"SLVT" in $eco_twin_flavours} {
  set setup_swaps [repair_misses max $eco_setup_margin SL slack_min \
    [expr {$eco_hold_margin + $eco_hold_room + $port_lead}] Setup]
}
set hold_swaps [repair_misses min $eco_hold_margin R slack_max $eco_setup_room Hold]
set swapped [concat $balance_swaps $setup_swaps $hold_swaps]

# Time the whole design again, because the incremental update after the
# swaps left stale setup slack at both corners
sta::delays_invalid
puts $report "After the ECO, [llength $swapped] cells swapped: [llength $balance_swaps] in the tree and [llength $hold_swaps] on hold misses to RVT, [llength $setup_swaps] on setup misses to SLVT"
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
