# Clock tree and repair

source [file join [file dirname [info script]] load.tcl]

read_db $build/3_2_place.odb
read_constraints $::env(SDC)
free_test_pins
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock [join $clock_route_layers -]
set block [ord::get_db_block]
set start [clock seconds]

# Estimate clock wires on the layers that they route on, which have a third to
# a quarter of the resistance that the platform assumes for clock nets
set_wire_rc -clock -layers $clock_wire_layers

if {[file exists $flow_dir/$level/clock_tree.tcl]} {
  source $flow_dir/$level/clock_tree.tcl
} else {
  # Take the macros' clock pins off the tree. The tree builder would put them on
  # a macro tree of their own, clocked well ahead of the flops.
  set macro_clock_pins {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] in $level_partitions} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] ne "NULL"} {
        lappend macro_clock_pins [list $iterm [[$iterm getNet] getName]]
        $iterm disconnect
      }
    }
  }
  utl::info FLW 70 "Took [llength $macro_clock_pins] macro clock pins off the tree."

  # Build the tree
  clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter -repair_clock_nets

  # Clock each macro from a buffer of its own beside its clock pins, fed from
  # the input of the nearest leaf buffer of its clock. That leaf drives flops
  # through buffers only, so no gated branch clocks a macro, and the macro's
  # pin load and wire stay off the flops' leaf.
  proc tree_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        return [$net getName]
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
  }

  proc leaf_nets {} {
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
      set driver ""
      set flops 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        } elseif {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
          incr flops
        }
      }
      if {$driver ne "" && $flops > 0 && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        lappend leaves [list $net [$driver getInst] [tree_root $net]]
      }
    }
    return $leaves
  }

  set leaves [leaf_nets]
  set macro_pins [dict create]
  foreach entry $macro_clock_pins {
    lassign $entry iterm root_name
    dict lappend macro_pins [list [[$iterm getInst] getName] $root_name] $iterm
  }

  set halo_x [expr {round([lindex $macro_halo 0] * [$block getDbUnitsPerMicron])}]
  dict for {key iterms} $macro_pins {
    lassign $key macro_name root_name
    set macro [$block findInst $macro_name]
    set pin_box [[lindex $iterms 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign $leaf net driver root
      if {$root ne $root_name} {
        continue
      }
      lassign [$driver getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $driver
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      utl::error FLW 71 "No leaf net of $root_name for $macro_name."
    }

    # Place the buffer just outside the halo on the pins' side
    set master [$best getMaster]
    set buffer [odb::dbInst_create $block $master clkbuf_macro_[string map {. _ / _} $macro_name]]
    set net [odb::dbNet_create $block [$buffer getName]_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
      $iterm connect $net
    }
    set macro_box [$macro getBBox]
    if {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
      set x [expr {[$macro_box xMin] - $halo_x - [$master getWidth]}]
    } else {
      set x [expr {[$macro_box xMax] + $halo_x}]
    }
    $buffer setLocation $x [expr {$pin_y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    utl::info FLW 72 "Clocked $macro_name from [$buffer getName], beside leaf buffer [$best getName]."
  }
  global_connect

  # Time with the built tree, so that port budgets count from the mean arrival
  set ::clock_tree_built 1
  read_constraints $::env(SDC)
  free_test_pins
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  report_clock_skew -digits 1 > $build/4_1_cts.skew.rpt
}

# Repair the tree's new loads, then setup and hold at SS and FF
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
detailed_placement -max_displacement $legalize_reach
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
# Stop hold repair at the level's buffer limit and keep the database, so that
# a first pass reaches routing and reports what is left
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose} message]} {
  utl::warn FLW 73 "Hold repair stopped: $message"
}
detailed_placement -max_displacement $legalize_reach
if {$mirror_cells} {
  optimize_mirroring
}
check_placement

# Report
estimate_parasitics -placement
set report [open $build/4_1_cts.rpt w]
foreach corner $corners {
  set scene [sta::find_scene $corner]
  puts $report [format "Corner %s: setup worst slack %.1f ps, total %.1f ps; hold worst slack %.1f ps, total %.1f ps" $corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
}
puts $report "Instances [llength [$block getInsts]]"
puts $report "Runtime [expr {[clock seconds] - $start}] s"
close $report
report_checks -path_delay max -group_path_count 5 -digits 1 > $build/4_1_cts.timing.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $build/4_1_cts.timing.rpt

write_db $build/4_1_cts.odb
