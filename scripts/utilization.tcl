# Partition utilization and top channels

proc stop {message} {
  puts "utilization: $message"
  puts FAIL
  exit 1
}

proc setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

set_thread_count 4
set level [setting LEVEL ""]
set build_root [setting BUILD_ROOT build]
set odb [setting ODB $build_root/$level/6_final.odb]
set target [setting UTILIZATION_TARGET 54.0]
set tolerance [setting UTILIZATION_TOLERANCE 3.0]
set channel_limit [setting CHANNEL_LIMIT 12.0]
if {$level ni {basenji_lme lme_lane lme_fitter}} {
  stop "LEVEL '$level' is none of basenji_lme, lme_lane and lme_fitter"
}
if {![file readable $odb]} {
  stop "missing $odb"
}

# Read the database, which holds its own technology and masters
puts "utilization: reading $odb"
if {[catch {read_db $odb} message]} {
  stop "reading $odb: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  stop "$odb does not hold $level"
}
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um {value} {
  expr {$value / double($::dbu)}
}

# Sort the instances into counted cells, physical cells and blocks
set cell_area 0.0
set counted 0
set physical [dict create fill 0 tap 0 decap 0 endcap 0]
set blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if {[$master isBlock]} {
    lappend blocks $inst
  } elseif {[string match DECAP* $name]} {
    dict incr physical decap
  } elseif {$type eq "CORE_SPACER" || [string match FILLER* $name]} {
    dict incr physical fill
  } elseif {$type eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
    dict incr physical tap
  } elseif {[string match ENDCAP* $type]} {
    dict incr physical endcap
  } else {
    incr counted
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
puts "utilization: $counted cells, [llength $blocks] blocks"

set failed 0
puts ""
if {$level ne "basenji_lme"} {

  # Take the macros out of the core, each clipped to it
  set macro_area 0.0
  foreach inst $blocks {
    set box [$inst getBBox]
    set width [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
    set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
    if {$width > 0 && $height > 0} {
      set macro_area [expr {$macro_area + double($width) * $height}]
    }
  }
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set free_area [expr {$core_area - $macro_area}]
  if {$free_area <= 0} {
    stop "the macros cover the core"
  }
  set utilization [expr {100.0 * $cell_area / $free_area}]
  set low [expr {$target - $tolerance}]
  set high [expr {$target + $tolerance}]
  set failed [expr {$utilization < $low || $utilization > $high}]

  puts "Utilization of $level in $odb"
  puts ""
  puts [format "%-34s %12s" Quantity Value]
  puts [format "%-34s %12.1f" "Core area (um2)" [expr {$core_area / $dbu / $dbu}]]
  puts [format "%-34s %12.1f" "Macro area in the core (um2)" [expr {$macro_area / $dbu / $dbu}]]
  puts [format "%-34s %12d" "Macros" [llength $blocks]]
  puts [format "%-34s %12.1f" "Free area (um2)" [expr {$free_area / $dbu / $dbu}]]
  puts [format "%-34s %12d" "Counted cells" $counted]
  puts [format "%-34s %12.1f" "Counted cell area (um2)" [expr {$cell_area / $dbu / $dbu}]]
  puts [format "%-34s %12.1f" "Utilization (%)" $utilization]
  puts ""
  puts "Every standard cell is counted, tie, clock and repair cells included. Left out are"
  puts "[dict get $physical fill] fill, [dict get $physical tap] tap, [dict get $physical decap] decap and [dict get $physical endcap] end cap cells. Macro halos count as free area."
  puts "The target of [format %g $target]% is one to approach, so the check fails only outside [format %g $low]% to [format %g $high]%."
} else {

  # Measure the channels between neighbouring partitions along the strip
  set outlines [lsort -integer -index 0 [lmap inst $blocks {
    set box [$inst getBBox]
    list [$box xMin] [$box xMax] [$inst getName]
  }]]
  if {[llength $outlines] != 5} {
    stop "[llength $outlines] partition instances, where the strip holds one fitter and four lanes"
  }
  puts "Channels of basenji_lme in $odb"
  puts ""
  puts [format "%-12s %-24s %10s  %s" Region Between "Width (um)" Result]
  puts [format "%-12s %-24s %10.3f  %s" West "die edge, [lindex $outlines 0 2]" [um [expr {[lindex $outlines 0 0] - [$die xMin]}]] "not a channel"]
  for {set index 1} {$index < [llength $outlines]} {incr index} {
    set west [lindex $outlines $index-1]
    set east [lindex $outlines $index]
    set width [um [expr {[lindex $east 0] - [lindex $west 1]}]]
    set ok [expr {$width >= 0 && $width <= $channel_limit}]
    set failed [expr {$failed || !$ok}]
    puts [format "%-12s %-24s %10.3f  %s" "Channel [expr {$index - 1}]" "[lindex $west 2], [lindex $east 2]" $width \
      [expr {$width < 0 ? "overlap" : ($ok ? "met" : "over")}]]
  }
  puts [format "%-12s %-24s %10.3f  %s" East "[lindex $outlines end 2], die edge" [um [expr {[$die xMax] - [lindex $outlines end 1]}]] "not a channel"]
  puts ""
  puts "A plain channel may be at most [format %g $channel_limit] um wide."
}

puts ""
if {$failed} {
  puts FAIL
  exit 1
}
puts PASS
exit 0
