# Floorplan and scan check

set passed 0
set failed 0

proc result {ok name figure} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $figure"
  } else {
    incr failed
    puts "FAIL $name: $figure"
  }
}

proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

# Targets of the specification
set utilization_limit 54.0
set channel_limit 12.0
set chain_length_limit 500
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}
array set signal_layer_limit {lme_lane M5 lme_fitter M5 basenji_lme M7}
array set supply_layer_limit {lme_lane M5 lme_fitter M5 basenji_lme M9}
array set west_ports {
  lme_lane    {ing_* par_*}
  lme_fitter  {fit_* cfg_* sts_*}
  basenji_lme {s_axis_* reg_* clk rst_n scan_* test_mode}
}
array set east_ports {
  lme_lane    {out_*}
  lme_fitter  {par_*}
  basenji_lme {m_axis_*}
}

# Read the database and the flow settings
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : ""}]
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : ""}]
set flow_dir [file normalize [file join [file dirname [info script]] .. flow openroad]]
set settings [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "$flow_dir/$level/settings.tcl"}]
set sizes [expr {[info exists ::env(SIZES)] ? $::env(SIZES) : "$flow_dir/sizes.tcl"}]
if {![info exists signal_layer_limit($level)]} {
  result 0 read "unknown level '$level'"
  finish
}
if {[catch {source $sizes; source $settings} message]} {
  result 0 read "settings $sizes, $settings: $message"
  finish
}
if {$odb eq "" || [catch {read_db $odb} message]} {
  result 0 read "database '$odb': $message"
  finish
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  result 0 read "$odb does not hold $level"
  finish
}
result 1 read "$odb with $settings"
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Routing layers of the settings
set signal_limit [lsearch $layer_order $signal_layer_limit($level)]
set supply_limit [lsearch $layer_order $supply_layer_limit($level)]
result [expr {[lsearch $layer_order $max_routing_layer] >= 0 && [lsearch $layer_order $max_routing_layer] <= $signal_limit}] \
  "settings routing layer" "$max_routing_layer, limit $signal_layer_limit($level)"
result [expr {[lsearch $layer_order $pin_layer] >= 0 && [lsearch $layer_order $pin_layer] <= $signal_limit}] \
  "settings pin layer" "$pin_layer, limit $signal_layer_limit($level)"

# Layers of the pins and of the supply wires
set highest_pin -1
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set index [lsearch $layer_order [[$box getTechLayer] getName]]
      if {[$bterm getSigType] ni {POWER GROUND} && $index > $highest_pin} {
        set highest_pin $index
      }
    }
  }
}
result [expr {$highest_pin >= 0 && $highest_pin <= $signal_limit}] "pin layers" \
  "highest [lindex $layer_order $highest_pin], limit $signal_layer_limit($level)"
set highest_supply -1
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        set layer [$box getTechLayer]
      } elseif {[$box getBlockVia] ne "NULL"} {
        set layer [[$box getBlockVia] getTopLayer]
      } else {
        set layer [[$box getTechVia] getTopLayer]
      }
      set index [lsearch $layer_order [$layer getName]]
      if {$index > $highest_supply} {
        set highest_supply $index
      }
    }
  }
}
result [expr {$highest_supply >= 0 && $highest_supply <= $supply_limit}] "supply layers" \
  "highest [lindex $layer_order $highest_supply], limit $supply_layer_limit($level)"
set highest_wire -1
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      set layer [expr {[$shape isVia] ? [[$shape getTechVia] getTopLayer] : [$shape getTechLayer]}]
      set index [lsearch $layer_order [$layer getName]]
      if {$index > $highest_wire} {
        set highest_wire $index
      }
    }
  }
}
result [expr {$highest_wire <= $signal_limit}] "signal wire layers" \
  [expr {$highest_wire < 0 ? "no wires yet" : "highest [lindex $layer_order $highest_wire]"}]

# Pin sides: none on the north or south edge, interfaces on their own edge
set misplaced {}
set sides {west 0 east 0 north 0 south 0}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
  } elseif {[$box yMax] >= [$die yMax]} {
    set side north
  } else {
    lappend misplaced "$name inside the die"
    continue
  }
  dict incr sides $side
  if {$side in {north south}} {
    lappend misplaced "$name on the $side edge"
  }
  foreach {want patterns} [list west $west_ports($level) east $east_ports($level)] {
    foreach pattern $patterns {
      if {[string match $pattern $name] && $side ne $want} {
        lappend misplaced "$name on the $side edge, not $want"
      }
    }
  }
}
result [expr {[llength $misplaced] == 0}] "pin sides" \
  "west [dict get $sides west], east [dict get $sides east], north [dict get $sides north], south [dict get $sides south][expr {[llength $misplaced] ? "; [lrange $misplaced 0 4]" : ""}]"

# Macros: R0 with pins west and MY with pins east, back to back in pairs,
# each facing a free pin channel
set macros {}
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[string match lme_* [$master getName]]} {
    lappend partitions $inst
  } else {
    lappend macros $inst
  }
}
proc overlaps_in_y {a b} {
  expr {[$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}
set faults {}
foreach inst $macros {
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  if {$orientation ni {R0 MY}} {
    lappend faults "[$inst getName] in $orientation"
    continue
  }
  set partner ""
  set facing_gap [expr {$orientation eq "R0" ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {![overlaps_in_y $box $other_box]} {
      continue
    }
    if {$orientation eq "R0" && [$other_box xMin] >= [$box xMax] && [um [expr {[$other_box xMin] - [$box xMax]}]] < 0.1} {
      set partner $other
    }
    if {$orientation eq "MY" && [$other_box xMax] <= [$box xMin] && [um [expr {[$box xMin] - [$other_box xMax]}]] < 0.1} {
      set partner $other
    }
    if {$orientation eq "R0" && [$other_box xMax] <= [$box xMin]} {
      set facing_gap [expr {min($facing_gap, [$box xMin] - [$other_box xMax])}]
    }
    if {$orientation eq "MY" && [$other_box xMin] >= [$box xMax]} {
      set facing_gap [expr {min($facing_gap, [$other_box xMin] - [$box xMax])}]
    }
  }
  set expected [expr {$orientation eq "R0" ? "MY" : "R0"}]
  if {$partner eq "" || [$partner getOrient] ne $expected} {
    lappend faults "[$inst getName] has no $expected partner back to back"
  }
  if {[um $facing_gap] < 5.0} {
    lappend faults "[$inst getName] faces a channel of [format %.2f [um $facing_gap]] um"
  }
}
set orientation_count [dict create]
foreach inst $macros {
  dict incr orientation_count [$inst getOrient]
}
result [expr {[llength $faults] == 0}] "macro orientation" \
  "[llength $macros] macros, $orientation_count[expr {[llength $faults] ? "; [lrange $faults 0 3]" : ""}]"

# Keep-outs: no row inside a macro's halo and no cell on a macro
set halo_x [expr {round([lindex $macro_halo 0] * $dbu) - 1}]
set halo_y [expr {round([lindex $macro_halo 1] * $dbu) - 1}]
set rows_inside 0
set cells_on_blocks 0
set blocks [concat $macros $partitions]
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach inst $blocks {
    set keepout [$inst getBBox]
    if {[$box xMin] < [$keepout xMax] + $halo_x && [$keepout xMin] - $halo_x < [$box xMax] &&
        [$box yMin] < [$keepout yMax] + $halo_y && [$keepout yMin] - $halo_y < [$box yMax]} {
      incr rows_inside
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach other $blocks {
    set keepout [$other getBBox]
    if {[$box xMin] < [$keepout xMax] && [$keepout xMin] < [$box xMax] &&
        [$box yMin] < [$keepout yMax] && [$keepout yMin] < [$box yMax]} {
      incr cells_on_blocks
    }
  }
}

# Cells sit on blocks only before legalization, so they count once every cell is on a site
set legal 1
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
    lassign [$inst getOrigin] x y
    if {($x - [$core xMin]) % round(0.054 * $dbu) != 0 || ($y - [$core yMin]) % round(0.27 * $dbu) != 0} {
      set legal 0
      break
    }
  }
}
set blockages [llength [$block getBlockages]]
result [expr {[llength $blocks] > 0 && [lindex $macro_halo 0] > 0 && [lindex $macro_halo 1] > 0 &&
    $rows_inside == 0 && (!$legal || $cells_on_blocks == 0)}] keep-outs \
  "halo [join $macro_halo { x }] um around [llength $blocks] blocks, $rows_inside rows in a halo, [expr {$legal ? "$cells_on_blocks cells on a block" : "cells not yet legalized"}], $blockages placement blockages"

# Utilization of a partition: standard cells, taps included, over the core
# area less the macros and their halos, each clipped to the core
if {$level ne "basenji_lme"} {
  set cell_area 0.0
  set blocked_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set box [$inst getBBox]
      set width [expr {min([$box xMax] + $halo_x + 1, [$core xMax]) - max([$box xMin] - $halo_x - 1, [$core xMin])}]
      set height [expr {min([$box yMax] + $halo_y + 1, [$core yMax]) - max([$box yMin] - $halo_y - 1, [$core yMin])}]
      set blocked_area [expr {$blocked_area + double($width) * $height}]
    } else {
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set free_area [expr {double([$core dx]) * [$core dy] - $blocked_area}]
  set utilization [expr {100.0 * $cell_area / $free_area}]
  result [expr {$utilization <= $utilization_limit}] utilization \
    "[format %.1f $utilization]% of [format %.0f [expr {$free_area / $dbu / $dbu}]] um2, limit $utilization_limit%"
}

# Channels between the partitions of the top
if {$level eq "basenji_lme"} {
  set spans [lsort -integer -index 0 [lmap inst $partitions {
    list [[$inst getBBox] xMin] [[$inst getBBox] xMax]
  }]]
  set widest 0
  for {set index 1} {$index < [llength $spans]} {incr index} {
    set gap [expr {[lindex $spans $index 0] - [lindex $spans $index-1 1]}]
    set widest [expr {max($widest, $gap)}]
  }
  result [expr {[llength $spans] == 5 && [um $widest] <= $channel_limit && $top_channel_limit <= $channel_limit}] channels \
    "[llength $spans] partitions, widest channel [format %.2f [um $widest]] um, setting $top_channel_limit um, limit $channel_limit um"
}

# Scan chains, traced from each scan_in port through the SI pins
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set inst [$candidate getInst]
        set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set driver_input [$inst findITerm $input]
        if {$driver_input ne "NULL"} {
          set next [$driver_input getNet]
        }
      }
    }
    set net $next
  }
  return ""
}
proc next_scan_flop {net {depth 0}} {
  if {$net eq "NULL" || $depth > 16} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          set flop [next_scan_flop [$output getNet] [expr {$depth + 1}]]
          if {$flop ne ""} {
            return $flop
          }
        }
      }
    }
  }
  return ""
}
proc reaches_port {net chain {depth 0}} {
  if {$net eq "NULL" || $depth > 16} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[regexp "^scan_out\\\\?\\\[$chain\\\\?\\\]$" [$bterm getName]]} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [reaches_port [$output getNet] $chain [expr {$depth + 1}]]} {
          return 1
        }
      }
    }
  }
  return 0
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chained 0
set longest 0
set chain_faults {}
set chain_count 0
dict for {domain chains} $scan_chains {
  foreach chain $chains {
    incr chain_count
    set start ""
    foreach bterm [$block getBTerms] {
      if {[regexp "^scan_in\\\\?\\\[$chain\\\\?\\\]$" [$bterm getName]]} {
        set start $bterm
      }
    }
    if {$start eq "" || [$start getNet] eq "NULL"} {
      lappend chain_faults "scan_in\[$chain\] missing"
      continue
    }
    set length 0
    set last_flop ""
    set flop [next_scan_flop [$start getNet]]
    while {$flop ne "" && $length <= $scan_flops} {
      incr length
      set last_flop $flop
      set flop_domain [clock_port [$flop findITerm CLK]]
      if {$flop_domain ne $domain} {
        lappend chain_faults "chain $chain holds [$flop getName] on '$flop_domain'"
      }
      set flop [next_scan_flop [[$flop findITerm QN] getNet]]
    }
    if {$last_flop ne "" && ![reaches_port [[$last_flop findITerm QN] getNet] $chain]} {
      lappend chain_faults "chain $chain does not end on scan_out\[$chain\]"
    }
    incr chained $length
    set longest [expr {max($longest, $length)}]
    if {$length == 0} {
      lappend chain_faults "chain $chain is empty"
    }
  }
}
result [expr {$chain_limit <= $chain_length_limit && $longest <= $chain_length_limit && [llength $chain_faults] == 0 && $chained == $scan_flops}] "scan chains" \
  "$chain_count chains, $chained of $scan_flops scan flops, longest $longest, setting $chain_limit, limit $chain_length_limit[expr {[llength $chain_faults] ? "; [lrange $chain_faults 0 3]" : ""}]"

finish
