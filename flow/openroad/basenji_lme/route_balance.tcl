# Top clock taps, balanced on the global routes

# The tree stage balances the taps on placement estimates. The branch hops are
# about 100 um long, and their global routes read up to 55 ps apart at SS
# where the estimates read 20. The global route stage therefore measures the
# taps again once repair is done and lengthens the early ones behind the tap
# buffer, so that no branch net changes. The last buffer of a chain drives the
# tap's net and takes the tap's name, and the old tap is renamed.
set block [ord::get_db_block]
set taps {}
foreach inst [$block getInsts] {
  if {[regexp {^clk_tap_([a-z]+[0-9]*)$} [$inst getName] -> tap]} {
    lappend taps $tap
  }
}

proc tap_arrivals {taps corner} {
  sta::worst_slack_cmd max
  set times [dict create]
  foreach tap $taps {
    set vertex [lindex [[sta::find_pin clk_tap_$tap/Y] vertices] 0]
    dict set times $tap [dict get [::clock_arrival::at_vertex $vertex rise 1] clk $corner]
  }
  return $times
}

proc write_tap_report {channel label taps} {
  foreach corner $::corners {
    set times [tap_arrivals $taps $corner]
    set line [format "%-8s %-3s" $label $corner]
    dict for {tap time} $times {
      append line [format " %s %.1f" $tap [expr {$time * 1e12}]]
    }
    set values [dict values $times]
    append line [format ", tap to tap skew %.1f ps" \
      [expr {([tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]) * 1e12}]]
    puts $channel $line
  }
}

# Sum of both corners' arrivals by tap
proc arrival_sums {taps} {
  set slow [tap_arrivals $taps [lindex $::corners 0]]
  set fast [tap_arrivals $taps [lindex $::corners 1]]
  set sums [dict create]
  foreach tap $taps {
    dict set sums $tap [expr {[dict get $slow $tap] + [dict get $fast $tap]}]
  }
  return $sums
}

# Put count buffers behind a tap, the last one driving the tap's net
proc lengthen_tap {tap count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::trunk_buffer]
  set tap_inst [$block findInst clk_tap_$tap]
  lassign [$tap_inst getLocation] x y
  incr ::renamed_taps
  $tap_inst rename clk_tap_${tap}_$::renamed_taps
  set output [$tap_inst findITerm Y]
  set tap_net [$output getNet]
  $output disconnect
  set current $output
  for {set stage 0} {$stage < $count} {incr stage} {
    incr ::route_chain_count
    set name [expr {$stage == $count - 1 ? "clk_tap_$tap" : "clk_route_delay_$::route_chain_count"}]
    set net [odb::dbNet_create $block clk_route_delay_net_$::route_chain_count]
    $net setSigType CLOCK
    $current connect $net
    set inst [odb::dbInst_create $block $master $name]
    [$inst findITerm A] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set current [$inst findITerm Y]
  }
  $current connect $tap_net
}

estimate_parasitics -global_routing
set balance_report [open $build/5_1_grt.balance.rpt w]
write_tap_report $balance_report before $taps

# Two rounds, each rerouting only the new nets and the taps' own nets. The
# first rounds down with the stage delay from the settings, the second to
# the nearest buffer with the delay that the first measured.
set route_chain_count 0
set renamed_taps 0
set step [expr {$trunk_step + $trunk_step_fast}]
for {set round 0} {$round < 2} {incr round} {
  set sums [arrival_sums $taps]
  set latest [tcl::mathfunc::max {*}[dict values $sums]]
  set counts [dict create]
  foreach tap $taps {
    set count [expr {($latest - [dict get $sums $tap]) / $step}]
    set count [expr {$round == 0 ? int($count) : round($count)}]
    if {$count > 0} {
      dict set counts $tap $count
    }
  }
  if {[dict size $counts] == 0} {
    break
  }
  global_route -start_incremental
  dict for {tap count} $counts {
    lengthen_tap $tap $count
  }
  detailed_placement -max_displacement $legalize_reach
  global_route -end_incremental {*}$incremental_route_args -congestion_report_file $build/5_1_grt.congestion.rpt
  estimate_parasitics -global_routing

  # Stage delay that this round's buffers gave
  set after [arrival_sums $taps]
  set gained 0.0
  set added 0
  dict for {tap count} $counts {
    set gained [expr {$gained + [dict get $after $tap] - [dict get $sums $tap]}]
    incr added $count
  }
  set step [expr {$gained / $added}]
  utl::info FLW 110 [format "Round %d added %d buffers behind %d taps, %.1f ps a buffer at SS and FF together." \
    [expr {$round + 1}] $added [dict size $counts] [expr {$step * 1e12}]]
}
write_tap_report $balance_report after $taps
close $balance_report
