# Top clock trunk, taps and balance

# clk runs unbranched from the west pin to channel 1, the row space nearest the
# middle of the strip, and splits there. Every tap is three buffers below the
# split: the west region, each channel and the east region. Each tap drives the
# partition pins in its region and, through chains of delay buffers, a local
# tree for the top's ungated registers and one for its clock gates. The chains
# are sized so that the top's registers, gated or not, and the partitions'
# registers are clocked together.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_box [$block getCoreArea]
set middle_y [expr {([$core_box yMin] + [$core_box yMax]) / 2}]

# Regions from the partitions' outlines, west to east
set partition_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $level_partitions} {
    set box [$inst getBBox]
    lappend partition_boxes [list [$box xMin] [$box xMax]]
  }
}
set partition_boxes [lsort -integer -index 0 $partition_boxes]
set region_spans [list west [list [$core_box xMin] [lindex $partition_boxes 0 0]]]
for {set index 1} {$index < [llength $partition_boxes]} {incr index} {
  lappend region_spans channel[expr {$index - 1}] \
    [list [lindex $partition_boxes [expr {$index - 1}] 1] [lindex $partition_boxes $index 0]]
}
lappend region_spans east [list [lindex $partition_boxes end 1] [$core_box xMax]]

proc region_x {region} {
  lassign [dict get $::region_spans $region] low high
  return [expr {($low + $high) / 2}]
}

proc region_of {x} {
  set best ""
  set best_distance 0
  dict for {region span} $::region_spans {
    set distance [expr {abs($x - ([lindex $span 0] + [lindex $span 1]) / 2)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $region
      set best_distance $distance
    }
  }
  return $best
}

# Add a buffer at x y in dbu, between an existing net and a new net of its own name
proc add_buffer {name master_name x y input_net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  return $net
}

# Insert a chain of delay buffers ahead of one load, next to it
proc add_chain {iterm count prefix} {
  if {$count <= 0} {
    return
  }
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  set x [expr {min(max($x, [$::core_box xMin] + 2000), [$::core_box xMax] - 2000)}]
  $iterm disconnect
  set current $net
  for {set stage 0} {$stage < $count} {incr stage} {
    incr ::chain_count
    set current [add_buffer ${prefix}_$::chain_count $::delay_buffer $x $y $current]
  }
  $iterm connect $current
}

# Clock arrival at a pin at the loaded corner, midway between early and late
proc arrival {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise 1]
  return [dict get $times clk $corner]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Collect the sinks of clk by region
set clock_net [[$block findBTerm clk] getNet]
set region_sinks [dict create]
set sink_region [dict create]
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set region [region_of $x]
  dict lappend region_sinks $region $iterm
  dict set sink_region [[$iterm getInst] getName] $region
  $iterm disconnect
}

# Trunk from the west pin to the split in channel 1
set net [add_buffer clk_trunk_0 $trunk_buffer [region_x west] $middle_y $clock_net]
set net [add_buffer clk_trunk_1 $trunk_buffer [region_x channel0] $middle_y $net]
set split_net [add_buffer clk_split $trunk_buffer [region_x channel1] $middle_y $net]

# Three buffers from the split to each tap, each branch in a row of its own
set tap_nets [dict create]
set branch_index 0
foreach {tap stages} $clock_branches {
  set y [expr {round($middle_y + (($branch_index % 2) ? 1 : -1) * (1 + $branch_index / 2) * 1.08 * $dbu)}]
  incr branch_index
  set net $split_net
  set stage_index 0
  foreach region [lrange $stages 0 end-1] {
    set net [add_buffer clk_branch_${tap}_$stage_index $trunk_buffer [region_x $region] $y $net]
    incr stage_index
  }
  dict set tap_nets $tap [add_buffer clk_tap_$tap $trunk_buffer [region_x [lindex $stages end]] $y $net]
}

# Partition pins on the tap, the top's registers on a local net below it and
# its clock gates on a net of their own, because a gated branch adds the gate
# and a tree below it
set local_nets {}
set gate_taps {}
dict for {tap tap_net} $tap_nets {
  set tap_inst [$block findInst clk_tap_$tap]
  lassign [$tap_inst getLocation] x y
  set local_net [add_buffer clk_local_$tap $trunk_buffer [expr {$x + round(2.0 * $dbu)}] $y $tap_net]
  lappend local_nets [$local_net getName]
  if {![dict exists $region_sinks $tap]} {
    continue
  }
  set gate_net ""
  foreach iterm [dict get $region_sinks $tap] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      $iterm connect $tap_net
    } elseif {[string match ICG* [$master getName]]} {
      if {$gate_net eq ""} {
        set gate_net [add_buffer clk_gate_$tap $trunk_buffer [expr {$x + round(4.0 * $dbu)}] $y $tap_net]
        lappend local_nets [$gate_net getName]
        lappend gate_taps $tap
      }
      $iterm connect $gate_net
    } else {
      $iterm connect $local_net
    }
  }
}
utl::info FLW 100 "Built the trunk, the split and [dict size $tap_nets] taps."

# Gated nets get their own trees
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      # The tree builder looks up -clk_nets by name and loses escaped brackets
      if {[string first "\\" [$net getName]] >= 0} {
        $net rename [regsub -all {\\?[][]} [$net getName] _]
      }
      lappend gated_nets [$net getName]
    }
  }
}
set reg_clock_net [[[$block findBTerm reg_clk] getNet] getName]

# Legalize the new buffers, then build the local trees
detailed_placement -max_displacement $legalize_reach
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [concat $local_nets $gated_nets $reg_clock_net] \
  -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -repair_clock_nets

# Split every leaf whose flops spread beyond twice the cluster span into
# groups along y, each on a copy of the leaf buffer. The tree builder left one
# leaf of 13 to 17 flops along the whole height of a channel in three ingest
# stages, and their far flops broke the clock slew limit.
proc split_leaf {driver span} {
  set block [ord::get_db_block]
  set sinks {}
  foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $y $x $iterm]
    }
  }
  set sinks [lsort -integer -index 0 $sinks]
  set groups {}
  set group {}
  foreach sink $sinks {
    if {[llength $group] > 0 && [lindex $sink 0] - [lindex $group 0 0] > $span} {
      lappend groups $group
      set group {}
    }
    lappend group $sink
  }
  lappend groups $group
  set input_net [[$driver findITerm A] getNet]
  set master [[$driver getMaster] getName]
  set index 0
  foreach group $groups {
    set xs [lmap sink $group {lindex $sink 1}]
    set ys [lmap sink $group {lindex $sink 0}]
    set x [expr {round([mean $xs])}]
    set y [expr {round([mean $ys])}]
    if {$index == 0} {
      $driver setLocation [expr {$x - [[$driver getMaster] getWidth] / 2}] $y
    } else {
      set net [add_buffer [$driver getName]_split_$index $master $x $y $input_net]
      foreach sink $group {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $net
      }
    }
    incr index
  }
  return [expr {$index - 1}]
}

set split_span [expr {round($cts_cluster_diameter * $dbu)}]
set split_count 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} {
    continue
  }
  set box [[[$inst findITerm Y] getNet] getTermBBox]
  if {[$box dx] + [$box dy] > 2 * $split_span} {
    incr split_count [split_leaf $inst $split_span]
  }
}
utl::info FLW 104 "Added $split_count leaf buffers to split long leaves."

# Give flops far from their clock buffer a buffer of their own beside them.
# The tree builder hangs a few flops straight on upper buffers. A buffer input
# at the end of the long wire is not a register clock pin, so only the short
# wire from the new buffer reaches the flop.
proc split_far_sinks {driver reach} {
  set block [ord::get_db_block]
  lassign [[$driver findITerm Y] getAvgXY] found driver_x driver_y
  set far {}
  foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal] || [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
      lappend far [list $y $x $iterm]
    }
  }
  set far [lsort -integer -index 0 $far]
  set groups {}
  set group {}
  foreach sink $far {
    if {[llength $group] > 0 && [lindex $sink 0] - [lindex $group 0 0] > $reach / 2} {
      lappend groups $group
      set group {}
    }
    lappend group $sink
  }
  if {[llength $group] > 0} {
    lappend groups $group
  }
  set input_net [[$driver findITerm Y] getNet]
  set index 0
  foreach group $groups {
    incr index
    set x [expr {round([mean [lmap sink $group {lindex $sink 1}]])}]
    set y [expr {round([mean [lmap sink $group {lindex $sink 0}]])}]
    set net [add_buffer [$driver getName]_far_$index $::far_sink_buffer $x $y $input_net]
    foreach sink $group {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $net
    }
  }
  return $index
}

set far_reach [expr {round($far_sink_reach * $dbu)}]
set far_count 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    incr far_count [split_far_sinks $inst $far_reach]
  }
}
utl::info FLW 105 "Added $far_count buffers beside flops far from their clock buffer."
detailed_placement -max_displacement $legalize_reach
set ::clock_tree_built 1
read_constraints $::env(SDC)
free_test_pins
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Measure each tap, the top's ungated and gated flops under it and each
# partition's registers at one corner, as four lists by tap. A gated flop
# belongs to the region that it is placed in.
proc measure {corner} {
  sta::worst_slack_cmd max
  set tap_times [dict create]
  set flop_times [dict create]
  set gated_times [dict create]
  set partition_times [dict create]
  dict for {tap tap_net} $::tap_nets {
    dict set tap_times $tap [arrival [sta::find_pin clk_tap_$tap/Y] $corner]
    dict set flop_times $tap {}
    dict set gated_times $tap {}
    dict set partition_times $tap {}
  }
  foreach pin [sta::all_registers -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {[dict exists $::sink_region [$inst getName]]} {
      dict lappend flop_times [dict get $::sink_region [$inst getName]] [arrival $pin $corner]
    } else {
      set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      set region [region_of [lindex [$inst getLocation] 0]]
      if {[dict exists $times clk $corner] && $region in $::gate_taps} {
        dict lappend gated_times $region [dict get $times clk $corner]
      }
    }
  }
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $::level_partitions} {
      set time [expr {[arrival [sta::find_pin [$inst getName]/clk] $corner] + [insertion $master $corner]}]
      dict lappend partition_times [dict get $::sink_region [$inst getName]] [list [$inst getName] $time]
    }
  }
  return [list $tap_times $flop_times $partition_times $gated_times]
}

# Balance the taps, then the local trees against the partitions. Wire delay
# is the same at SS and FF while cell delay is not, so each round balances the
# sum of both corners' arrivals, which splits the remaining skew between them.
# Each round adds whole delay buffers below the target only, so it converges
# from below.
proc corner_sum {found_ss found_ff} {
  set sum [dict create]
  dict for {tap time} $found_ss {
    dict set sum $tap [expr {$time + [dict get $found_ff $tap]}]
  }
  return $sum
}

proc mean_sum {times_ss times_ff} {
  return [expr {[mean $times_ss] + [mean $times_ff]}]
}

set slow_corner [lindex $corners 0]
set fast_corner [lindex $corners 1]
set sum_step [expr {$delay_step + $delay_step_fast}]
set chain_count 0
for {set round 0} {$round < 3} {incr round} {
  lassign [measure $slow_corner] taps_ss
  lassign [measure $fast_corner] taps_ff
  set sums [corner_sum $taps_ss $taps_ff]
  set latest [tcl::mathfunc::max {*}[dict values $sums]]
  dict for {tap time} $sums {
    set count [expr {int(($latest - $time) / $sum_step)}]
    add_chain [[$block findInst clk_tap_$tap] findITerm A] $count clk_tap_delay
  }
  detailed_placement -max_displacement $legalize_reach
  estimate_parasitics -placement
}
for {set round 0} {$round < 3} {incr round} {
  lassign [measure $slow_corner] taps_ss flops_ss partitions_ss gated_ss
  lassign [measure $fast_corner] taps_ff flops_ff partitions_ff gated_ff
  set latest 0
  dict for {tap times} $flops_ss {
    if {[llength $times] > 0} {
      set latest [expr {max($latest, [mean_sum $times [dict get $flops_ff $tap]])}]
    }
  }
  dict for {tap times} $gated_ss {
    if {[llength $times] > 0} {
      set latest [expr {max($latest, [mean_sum $times [dict get $gated_ff $tap]])}]
    }
  }
  dict for {tap entries} $partitions_ss {
    foreach entry $entries other [dict get $partitions_ff $tap] {
      set latest [expr {max($latest, [lindex $entry 1] + [lindex $other 1])}]
    }
  }
  dict for {tap times} $flops_ss {
    if {[llength $times] > 0} {
      set count [expr {int(($latest - [mean_sum $times [dict get $flops_ff $tap]]) / $sum_step)}]
      add_chain [[$block findInst clk_local_$tap] findITerm A] $count clk_local_delay
    }
  }
  dict for {tap times} $gated_ss {
    if {[llength $times] > 0} {
      set count [expr {int(($latest - [mean_sum $times [dict get $gated_ff $tap]]) / $sum_step)}]
      add_chain [[$block findInst clk_gate_$tap] findITerm A] $count clk_gate_delay
    }
  }
  dict for {tap entries} $partitions_ss {
    foreach entry $entries other [dict get $partitions_ff $tap] {
      set count [expr {int(($latest - [lindex $entry 1] - [lindex $other 1]) / $sum_step)}]
      add_chain [[$block findInst [lindex $entry 0]] findITerm clk] $count clk_partition_delay
    }
  }
  detailed_placement -max_displacement $legalize_reach
  estimate_parasitics -placement
}
utl::info FLW 102 "Added $chain_count delay buffers to balance the tree."

# Report the balance at every corner
set report [open $build/4_1_cts.balance.rpt w]
foreach corner $corners {
  lassign [measure $corner] tap_times flop_times partition_times gated_times
  dict for {tap time} $tap_times {
    set line [format "%-3s %-9s tap %6.1f ps" $corner $tap [expr {$time * 1e12}]]
    foreach {label times} [list "top flops" [dict get $flop_times $tap] "gated flops" [dict get $gated_times $tap]] {
      if {[llength $times] > 0} {
        append line [format ", %s %6.1f ps mean, %6.1f to %6.1f" $label [expr {[mean $times] * 1e12}] \
          [expr {[tcl::mathfunc::min {*}$times] * 1e12}] [expr {[tcl::mathfunc::max {*}$times] * 1e12}]]
      }
    }
    foreach entry [dict get $partition_times $tap] {
      append line [format ", %s registers %6.1f ps" [lindex $entry 0] [expr {[lindex $entry 1] * 1e12}]]
    }
    puts $report $line
  }
  set times [dict values $tap_times]
  puts $report [format "%-3s tap to tap skew %.1f ps" $corner \
    [expr {([tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]) * 1e12}]]
}
close $report

# Delay the data pins of the registers that the input ports reach through at
# most three gates, for three quarters of each hold miss, within their setup
# slack. The ingest inputs also feed the admission logic, whose setup is
# critical, and hold repair would put its buffers on the shared input nets.
# Repair then finishes the job on each register's own net.
proc add_data_chain {iterm count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::delay_buffer]
  lassign [[$iterm getInst] getLocation] x y
  set current [$iterm getNet]
  $iterm disconnect
  for {set stage 0} {$stage < $count} {incr stage} {
    incr ::port_chain_count
    set name port_hold_$::port_chain_count
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block $name]
    [$inst findITerm A] connect $current
    [$inst findITerm Y] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set current $net
  }
  $iterm connect $current
}

# Walk the fanout of every input port, collecting register data pins
set port_loads [dict create]
foreach port [get_ports -filter "direction == input"] {
  set nets [list [[$block findBTerm [get_full_name $port]] getNet]]
  for {set depth 0} {$depth <= 3 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set master [[$iterm getInst] getMaster]
        if {[string match SDFH* [$master getName]]} {
          if {[[$iterm getMTerm] getName] in {D SI}} {
            dict set port_loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $iterm
          }
        } elseif {[$master isBlock]} {
          dict set port_loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $iterm
        } elseif {![string match ICG* [$master getName]]} {
          foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets [lsort -unique $next]
  }
}

# Size the chains first, then edit. Slack comes in ps. A partition pin gets
# its whole miss up to the margin and the reference offset, because hold
# repair would otherwise stop at the margin that this session reads.
set port_chain_count 0
set port_chains {}
set step_fast [expr {$delay_step_fast * 1e12}]
set step_slow [expr {$delay_step * 1e12}]
set port_offset [port_reference_offset]
dict for {name iterm} $port_loads {
  set pin [get_pins $name]
  set hold [get_property $pin slack_min]
  set setup [get_property $pin slack_max]
  if {$hold > $hold_margin + $port_offset} {
    continue
  }
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set count [expr {ceil(($hold_margin + $port_offset - $hold) / $step_fast)}]
  } else {
    set count [expr {floor(0.75 * ($hold_margin + $port_offset - $hold) / $step_fast)}]
  }
  set count [expr {int(min($count, floor(($setup - $hold_margin) / $step_slow)))}]
  if {$count > 0} {
    lappend port_chains [list $iterm $count]
  }
}
foreach entry $port_chains {
  add_data_chain {*}$entry
}
utl::info FLW 103 [format "Added %d delay buffers at %d pins behind input ports, with a reference offset of %.1f ps." \
  $port_chain_count [llength $port_chains] $port_offset]
detailed_placement -max_displacement $legalize_reach
estimate_parasitics -placement
