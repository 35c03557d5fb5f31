# Top clock taps, balanced on a first global route

# The tree stage balances the taps on placement estimates. The branch hops are
# about 100 um long, and their global routes read up to 45 ps apart at SS
# where the estimates read 20, so this stage routes the design once, measures
# the taps on those wires and puts delay buffers ahead of the early ones. The
# global route stage then routes the result from the start.
source [file join [file dirname [file dirname [file normalize [info script]]]] load.tcl]

read_db $build/4_1_cts.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
free_test_pins
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock [join $clock_route_layers -]
set_route_adjustments $route_adjustment

# Route
pin_access
global_route -congestion_iterations $route_iterations -allow_congestion
estimate_parasitics -global_routing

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
    set line [format "%-6s %-3s" $label $corner]
    dict for {tap time} $times {
      append line [format " %s %.1f" $tap [expr {$time * 1e12}]]
    }
    set values [dict values $times]
    append line [format ", tap to tap skew %.1f ps" \
      [expr {([tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]) * 1e12}]]
    puts $channel $line
  }
}

set balance_report [open $build/4_2_balance.rpt w]
write_tap_report $balance_report before $taps

# Size the chains on the sum of both corners, which splits what is left
# between them, to the nearest whole buffer
set slow_times [tap_arrivals $taps [lindex $corners 0]]
set fast_times [tap_arrivals $taps [lindex $corners 1]]
set sums [dict create]
foreach tap $taps {
  dict set sums $tap [expr {[dict get $slow_times $tap] + [dict get $fast_times $tap]}]
}
set latest [tcl::mathfunc::max {*}[dict values $sums]]
set step [expr {$delay_step + $delay_step_fast}]
set master [[ord::get_db] findMaster $delay_buffer]
set added 0
foreach tap $taps {
  set count [expr {round(([dict get $sums $tap] - $latest) / -$step)}]
  if {$count <= 0} {
    continue
  }

  # Insert the chain ahead of the tap buffer, at its place
  set iterm [[$block findInst clk_tap_$tap] findITerm A]
  lassign [[$iterm getInst] getLocation] x y
  set current [$iterm getNet]
  $iterm disconnect
  for {set stage 0} {$stage < $count} {incr stage} {
    incr added
    set name clk_route_delay_$added
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$inst findITerm A] connect $current
    [$inst findITerm Y] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set current $net
  }
  $iterm connect $current
}
utl::info FLW 110 "Added $added delay buffers to balance the taps on the global routes."
detailed_placement -max_displacement $legalize_reach
close $balance_report

write_db $build/4_2_balance.odb
