# Top power grid

# Rails and M5 straps in the top's own rows, M6 and M7 straps over the whole
# strip, and the M8 and M9 mesh that the bumps feed
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.588
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 4.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 18.4 -pitch 40.0 -offset 19.2 -extend_to_boundary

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
# Each bump is fed at five points along its M9 strap under a 16 um pad.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set height [expr {[$die yMax] / double($dbu)}]
set sources [open $build/power_sources.toml w]
puts $sources "# Bump sites of the top level, on its M9 straps, written by flow/openroad/top_grid.tcl"
puts $sources "\[power\]"
foreach net {VDD VSS} first_row {13.5 33.5} {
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
  foreach strap [lsort -real -index 0 $straps] {
    lassign $strap x low high
    for {set y $first_row} {$y < $height} {set y [expr {$y + 40.0}]} {
      incr sites
      foreach offset {-8 -4 0 4 8} {
        set point [expr {$y + $offset}]
        if {$point > $low + 0.5 && $point < $high - 0.5} {
          lappend points [format {["M9", %.3f, %.3f]} $x $point]
        }
      }
    }
  }
  puts $sources "sources.$net = \[\n  [join $points ",\n  "],\n\]"
  utl::info FLW 41 "$net has $sites bump sites on [llength $straps] M9 straps."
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
