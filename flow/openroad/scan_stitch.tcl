# Scan chain stitching

set block [ord::get_db_block]

# Find the clock port behind a clock pin, through buffers, inverters and gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Group the scan flops by clock domain
set domain_flops [dict create]
set domain_of [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_port [$inst findITerm CLK]]
  if {![dict exists $scan_chains $domain]} {
    utl::error FLW 50 "Flop [$inst getName] is clocked from '$domain', which has no scan chains."
  }
  dict lappend domain_flops $domain $inst
  dict set domain_of [$inst getName] $domain
}

# A flop that samples a flop of another domain, directly or through buffers
# and inverters, is a synchronizer's first stage. It must not end a chain, or
# its output would reach a port.
proc first_stage {inst} {
  set domain [dict get $::domain_of [$inst getName]]
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 4} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {[dict exists $::domain_of [$driver getName]]} {
      return [expr {[dict get $::domain_of [$driver getName]] ne $domain}]
    }
    if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Find a port bit, whether the netlist kept the bus or split it into escaped names
proc port_bit {name index} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm "$name\[$index\]"]
  if {$bterm eq "NULL"} {
    set bterm [$block findBTerm "$name\\\[$index\\\]"]
  }
  if {$bterm eq "NULL"} {
    utl::error FLW 52 "Port $name\[$index\] is missing."
  }
  return $bterm
}

# Make sure an iterm or bterm has a net, and return it
proc net_of {term name} {
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $term connect $net
  }
  return $net
}

# Remove tie cells and buffers left driving nothing
proc remove_dead_drivers {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength $drivers] != 1} {
    return
  }
  set inst [lindex $drivers 0]
  set master_name [[$inst getMaster] getName]
  if {![string match TIE* $master_name] && ![string match BUF* $master_name]} {
    return
  }
  set upstream {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend upstream [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach upstream_net $upstream {
    remove_dead_drivers $upstream_net
  }
}

# Order a band of flops as a loop that starts and ends on the west edge
proc loop_order {flops} {
  set by_y [lsort -real -index 1 [lmap inst $flops {
    set box [$inst getBBox]
    list $inst [expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}]
  }]]
  set half [expr {[llength $by_y] / 2}]
  set outward [lsort -real -increasing -index 2 [lrange $by_y 0 [expr {$half - 1}]]]
  set back [lsort -real -decreasing -index 2 [lrange $by_y $half end]]
  return [lmap entry [concat $outward $back] {lindex $entry 0}]
}

set chain_report [open $build/scan_chains.rpt w]
set chain_order [open $build/scan_chains.order w]
puts $chain_report [format "%-6s %-8s %6s %-9s %s" chain clock flops inverted "first and last flop"]

dict for {domain chains} $scan_chains {
  set flops [dict get $domain_flops $domain]
  set chain_count [llength $chains]
  set length [expr {([llength $flops] + $chain_count - 1) / $chain_count}]
  if {$length > $chain_limit} {
    utl::error FLW 51 "$domain has [llength $flops] flops, more than $chain_count chains of $chain_limit."
  }

  # Cut the domain into bands from south to north, one chain each
  set by_y [lsort -real -index 1 [lmap inst $flops {
    set box [$inst getBBox]
    list $inst [expr {[$box yMin] + [$box yMax]}]
  }]]
  set start 0
  foreach chain $chains {
    set band [lmap entry [lrange $by_y $start [expr {$start + $length - 1}]] {lindex $entry 0}]
    incr start $length
    set order [loop_order $band]

    # Keep a synchronizer's first stage off the end
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [first_stage [lindex $order $last]]} {
      incr last -1
    }
    if {$last < [llength $order] - 1} {
      set ending [lindex $order $last]
      set order [concat [lreplace $order $last $last] [list $ending]]
    }

    # Connect scan_in, each flop's QN to the next SI, and the last QN to scan_out
    set previous [net_of [port_bit scan_in $chain] "scan_in_$chain"]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [net_of [$inst findITerm QN] "[$inst getName]_scan_q"]
    }
    set output [port_bit scan_out $chain]
    set tie_net [$output getNet]
    $output disconnect
    $output connect $previous
    if {$tie_net ne "NULL"} {
      if {[$tie_net getName] eq [$output getName]} {
        $tie_net rename "[$output getName]_tie"
      }
      remove_dead_drivers $tie_net
    }

    # SDFHx1 shifts through QN, so a chain of odd length inverts
    set inverted [expr {[llength $order] % 2 ? "yes" : "no"}]
    puts $chain_report [format "%-6s %-8s %6d %-9s %s %s" $chain $domain [llength $order] $inverted \
      [[lindex $order 0] getName] [[lindex $order end] getName]]
    puts $chain_order "chain $chain $domain [llength $order] inverted=$inverted"
    foreach inst $order {
      puts $chain_order "  [$inst getName]"
    }
  }
}
close $chain_report
close $chain_order
