# Stage registers in the channels

# The placer spreads the bus stages over neighbouring channels, which sends
# the buses back and forth over the lanes on M6. Each stage's flops are
# therefore placed in their own channel before global placement, in rows
# next to the partition pins that they drive or sample, and held there until
# global placement ends.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Channels are the gaps between neighbouring partitions, west to east
set partition_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $level_partitions} {
    set box [$inst getBBox]
    lappend partition_boxes [list [$box xMin] [$box xMax]]
  }
}
set partition_boxes [lsort -integer -index 0 $partition_boxes]
set channel_spans {}
for {set index 1} {$index < [llength $partition_boxes]} {incr index} {
  lappend channel_spans [list [lindex $partition_boxes [expr {$index - 1}] 1] [lindex $partition_boxes $index 0]]
}

# Mark the sites that taps already hold, row by row
set rows {}
foreach row [$block getRows] {
  set origin [$row getOrigin]
  lappend rows [list [lindex $origin 1] [$row getOrient] [[$row getSite] getWidth]]
}
set rows [lsort -integer -index 0 $rows]
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED PLACED} && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# Find the mean height of the partition pins and ports within two nets of a flop
proc anchor_y {inst} {
  set heights {}
  set frontier [list $inst]
  set seen [dict create [$inst getName] 1]
  for {set depth 0} {$depth < 2 && [llength $heights] == 0} {incr depth} {
    set next {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
          continue
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          lappend heights [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {[[$other_inst getMaster] isBlock]} {
            lappend heights [lindex [$other getAvgXY] 2]
          } elseif {![dict exists $seen [$other_inst getName]]} {
            dict set seen [$other_inst getName] 1
            lappend next $other_inst
          }
        }
      }
    }
    set frontier $next
  }
  if {[llength $heights] == 0} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$heights] / double([llength $heights])}]
}

# Find the free x nearest the channel's middle in one row, or nothing
proc free_x {row_y low high width site} {
  set middle [expr {($low + $high) / 2}]
  set spans [expr {[dict exists $::taken $row_y] ? [dict get $::taken $row_y] : {}}]
  set candidates {}
  for {set x [expr {$low + ($site - $low % $site) % $site}]} {$x + $width <= $high} {incr x $site} {
    lappend candidates [list $x [expr {abs($x + $width / 2 - $middle)}]]
  }
  foreach candidate [lsort -integer -index 1 $candidates] {
    set x [lindex $candidate 0]
    set clear 1
    foreach span $spans {
      if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      return $x
    }
  }
  return ""
}

# A stage's flops, and the gates that read its nets, such as the OR of an
# unregistered merge stage
proc stage_cells {prefix} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] in {PLACED FIRM LOCKED COVER}} {
      continue
    }
    if {[string match "${prefix}.*" [$inst getName]] && [string match SDFH* [$master getName]]} {
      lappend cells $inst
      continue
    }
    if {[string match SDFH* [$master getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && [string match "${prefix}.*" [$net getName]]} {
        lappend cells $inst
        break
      }
    }
  }
  return $cells
}

# Place each stage's cells
set margin [expr {round(1.0 * $dbu)}]
set placed 0
foreach {prefix channel} $stage_channels {
  lassign [lindex $channel_spans $channel] channel_low channel_high
  set low [expr {$channel_low + $margin}]
  set high [expr {$channel_high - $margin}]
  set core [$block getCoreArea]
  set flops {}
  foreach inst [stage_cells $prefix] {
    set y [anchor_y $inst]
    if {$y eq ""} {
      set y [expr {([$core yMin] + [$core yMax]) / 2}]
    }
    lappend flops [list $inst $y]
  }

  # Spread the cells over the channel's height in the order of their anchors,
  # so that the bus crosses the partitions on M6 tracks of the whole height
  set count [llength $flops]
  set index 0
  foreach entry [lsort -real -index 1 $flops] {
    set inst [lindex $entry 0]
    set target [expr {[$core yMin] + ($index + 0.5) * [$core dy] / $count}]
    incr index
    set width [[$inst getMaster] getWidth]
    set best_row ""
    set best_x ""
    set nearest {}
    foreach row $rows {
      lappend nearest [list $row [expr {abs([lindex $row 0] - $target)}]]
    }
    foreach candidate [lsort -real -index 1 $nearest] {
      lassign [lindex $candidate 0] row_y orient site
      set x [free_x $row_y $low $high $width $site]
      if {$x ne ""} {
        set best_row [lindex $candidate 0]
        set best_x $x
        break
      }
    }
    if {$best_row eq ""} {
      utl::error FLW 90 "No room in channel $channel for [$inst getName]."
    }
    lassign $best_row row_y orient
    $inst setOrient $orient
    $inst setLocation $best_x $row_y
    $inst setPlacementStatus FIRM
    dict lappend taken $row_y [list $best_x [expr {$best_x + $width}]]
    incr placed
  }
  utl::info FLW 91 "Placed [llength $flops] cells of $prefix in channel $channel."
}
utl::info FLW 92 "Held $placed stage cells in the channels."
