# Top power grid

# Rails and M5 straps in the top's own rows, M6 and M7 straps over the whole
# strip, and the M8 and M9 mesh that the bumps feed. M8 and M9 carry power
# only, so their straps are as dense as their 1 um spacing allows.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.588
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 1.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 1.0 -extend_to_boundary

# Band of M6 straps over the partitions' middle row. The IR analysis draws
# each partition's current from its M5 supply pins at that row, so three pairs
# of wide straps there take it into the top's grid through many vias.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $level_partitions} {
    set box [$inst getBBox]
    set middle_row [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
}
set band_offset [expr {$middle_row - [$core yMin] / double($dbu) - 0.272 - 2 * 1.28}]
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.096 -pitch 1.28 \
  -offset [format %.3f $band_offset] -number_of_straps 3

# Vias above M5 at cut pitches that keep the deck's spacing
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions, whose M5 supply pins meet the M6 straps above them
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $level_partitions \
  -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M5 M6}

pdngen

# Bump sites on a 40 um grid for each rail, VSS offset by 20 um from VDD.
# Each bump's 16 um pad feeds every M9 strap of its rail under it, at five
# points along each.
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set sources [open $build/power_sources.toml w]
puts $sources "# Bump sites of the top level, on its M9 straps, written by flow/openroad/top_grid.tcl"
puts $sources "\[power\]"
foreach net {VDD VSS} first_column {39.2 19.2} first_row {13.5 33.5} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
          [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
  set points {}
  set sites 0
  for {set column $first_column} {$column < $width} {set column [expr {$column + 40.0}]} {
    for {set row $first_row} {$row < $height} {set row [expr {$row + 40.0}]} {
      incr sites
      foreach strap [lsort -real -index 0 $straps] {
        lassign $strap x low high
        if {abs($x - $column) > 8.0} {
          continue
        }
        foreach offset {-8 -4 0 4 8} {
          set point [expr {$row + $offset}]
          if {$point > $low + 0.5 && $point < $high - 0.5} {
            lappend points [format {["M9", %.3f, %.3f]} $x $point]
          }
        }
      }
    }
  }
  puts $sources "sources.$net = \[\n  [join $points ",\n  "],\n\]"
  utl::info FLW 41 "$net has $sites bump sites and [llength $points] feed points on [llength $straps] M9 straps."
}
close $sources

# Stop when the sign-off configuration's copy of the sites differs, because
# the IR check would then feed the grid at the wrong points
set committed [file join [file dirname [file dirname $flow_dir]] signoff basenji_lme.bumps.toml]
set written [open $build/power_sources.toml]
set copy [expr {[file readable $committed] ? [read [open $committed]] : ""}]
if {[read $written] ne $copy} {
  utl::error FLW 42 "$committed differs from $build/power_sources.toml: copy the new sites into it."
}
close $written
