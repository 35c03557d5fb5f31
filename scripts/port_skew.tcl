# Clock tap skew of the top

proc stop {message} {
  puts "port-skew: $message"
  puts FAIL
  exit 1
}

proc setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

set_thread_count 4
set corner [string toupper [setting CORNER SS]]
set build_root [setting BUILD_ROOT build]
set signoff_out [setting SIGNOFF_OUT $build_root/signoff]
set odb [setting ODB $signoff_out/basenji_lme/layout/final.odb]
set spef [setting SPEF $signoff_out/basenji_lme/parasitics/$corner.spef]
set tap_pattern [setting TAP_PATTERN {^clk_tap_(west|channel[0-9]|east)$}]
set tap_count [setting TAP_COUNT 6]
set skew_limit [setting SKEW_LIMIT 30.0]
puts "port-skew: corner $corner, taps '$tap_pattern', limit $skew_limit ps"
if {$corner ni {SS FF}} {
  stop "corner $corner is neither SS nor FF"
}
if {![info exists ::env(FLOW_HOME)]} {
  stop "FLOW_HOME is not set, so the ASAP7 platform cannot be found"
}

# Collect the inputs and stop on any that is missing
set sdc constraints/basenji_lme.func.sdc
set partition_libs {}
foreach partition {lme_lane lme_fitter} {
  lappend partition_libs $build_root/$partition/abstract/${partition}_[string tolower $corner].lib
}
set missing {}
foreach file [concat $odb $spef $sdc $partition_libs] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing] > 0} {
  stop "missing [join $missing {, }]"
}

# Read the routed top
read_db $odb
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne "basenji_lme"} {
  stop "$odb does not hold basenji_lme"
}
set flavours {LVT RVT}
foreach inst [$block getInsts] {
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    lappend flavours SLVT
    break
  }
}
puts "port-skew: read $odb, cell flavours [join $flavours {, }]"

# Read Liberty of this corner
# The clock gate's falling arc carries a condition that disables its rising
# arc once ENA or SE is held at 1. A copy of the sequential library without
# that condition is read, so that no gated branch drops out of the tree.
suppress_message STA 1212
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set work [setting WORK $build_root/checks/port_skew]
file mkdir $work
foreach flavour $flavours {
  foreach group {AO INVBUF OA SIMPLE} {
    set candidates [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_2*.lib.gz]]
    if {[llength $candidates] == 0} {
      stop "no $group $flavour Liberty for $corner in $lib_dir"
    }
    read_liberty [lindex $candidates 0]
  }
  set stream [open $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib]
  set text [read $stream]
  close $stream
  regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
  set mended $work/asap7sc7p5t_SEQ_${flavour}_${corner}.lib
  set stream [open $mended w]
  puts -nonewline $stream $text
  close $stream
  read_liberty $mended
}
foreach lib $partition_libs {
  read_liberty $lib
}

# Read parasitics under the divider that the extraction wrote
proc read_parasitics {file} {
  set stream [open $file]
  set divider /
  while {[gets $stream line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider] || [string match {\*D_NET*} $line]} {
      break
    }
  }
  close $stream
  sta::set_path_divider $divider
  if {[catch {read_spef $file} message]} {
    stop "reading $file: $message"
  }
  sta::set_path_divider /
}
read_parasitics $spef

# Constrain with propagated clocks
set ::clock_tree_built 1
if {[catch {source $sdc} message]} {
  stop "$sdc: $message"
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation

# Read the parasitics again, since a load set in the SDC is not seen until then
read_parasitics $spef
puts "port-skew: constrained by $sdc"

# Check annotation of every driver that has a load
proc has_load {name} {
  set pin [lindex [get_pins -quiet $name] 0]
  if {$pin eq ""} {
    set port [lindex [get_ports -quiet $name] 0]
    if {$port eq ""} {
      return 1
    }
    set pin [sta::get_port_pin $port]
  }
  set others [$pin connected_pin_iterator]
  set loaded 0
  while {[$others has_next]} {
    set other [$others next]
    if {$other ne $pin && [$other is_load]} {
      set loaded 1
      break
    }
  }
  $others finish
  return $loaded
}

utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::redirectStringEnd]

# List the drivers, which stand one space in, and leave out the loads that a
# partly annotated one misses, which stand two spaces in
set sections [regexp -all -inline {Found (\d+) (unannotated|partially unannotated) drivers\.\n((?: +\S+\n?)*)} $annotation]
if {[llength $sections] != 8} {
  stop "cannot read the annotation report: [string range $annotation 0 300]"
}
set bare {}
foreach {all count kind names} $sections {
  set drivers [regexp -all -inline -line {^ \S+$} $names]
  if {[llength $drivers] != $count} {
    stop "the annotation report lists [llength $drivers] of $count $kind drivers"
  }
  foreach name $drivers {
    if {[has_load [string trim $name]]} {
      lappend bare [string trim $name]
    }
  }
}
if {[llength $bare] > 0} {
  stop "[llength $bare] drivers with a load have no or partial parasitics in $spef, such as [join [lrange $bare 0 4] {, }]"
}

# Find the taps by name, which the delay buffers ahead of them share in part
set taps {}
foreach inst [$block getInsts] {
  if {[regexp -- $tap_pattern [$inst getName]]} {
    lappend taps [$inst getName]
  }
}
set taps [lsort -dictionary $taps]
if {[llength $taps] == 0} {
  stop "no instance matches '$tap_pattern'; the top has no tap buffers yet"
}
if {[llength $taps] != $tap_count} {
  stop "[llength $taps] instances match '$tap_pattern', and the tree has $tap_count taps: [join $taps {, }]"
}
puts "port-skew: [llength $taps] taps found"

# Take the rising clk edge at a pin, early (min) or late (max), in ps
proc clock_arrival {pin side} {
  set vertex [lindex [$pin vertices] 0]
  set found ""
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ clk \^ \(clock prop} [$path tag]]} {
      continue
    }
    set time [sta::time_sta_ui [$path arrival]]
    if {$found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found)} {
      set found $time
    }
  }
  $paths finish
  return $found
}

# Measure each tap at its output, once a search has filled in the arrivals
sta::worst_slack_cmd max
set rows {}
foreach tap $taps {
  set pins [get_pins -of_objects [get_cells $tap] -filter "direction == output"]
  if {[llength $pins] != 1} {
    stop "$tap has [llength $pins] outputs"
  }
  set pin [lindex $pins 0]
  set early [clock_arrival $pin min]
  set late [clock_arrival $pin max]
  if {$early eq "" || $late eq ""} {
    stop "$tap has no propagated rising edge of clk at [get_full_name $pin]"
  }
  lappend rows [list $tap [get_full_name $pin] $early $late]
}

# Compare the taps, early and late apart
set skew 0.0
set spreads {}
foreach {side column} {early 2 late 3} {
  set times [lmap row $rows {lindex $row $column}]
  set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
  dict set spreads $side $spread
  set skew [expr {max($skew, $spread)}]
}

# Report
puts ""
puts "Arrival of the rising clk edge at the tap outputs of basenji_lme at $corner"
puts "Layout $odb, parasitics $spef"
puts ""
puts [format "%-32s %12s %12s" "Tap output" "Early (ps)" "Late (ps)"]
foreach row $rows {
  lassign $row tap pin early late
  puts [format "%-32s %12.1f %12.1f" $pin $early $late]
}
puts ""
puts [format "Tap-to-tap skew %.1f ps early, %.1f ps late, limit %.1f ps" [dict get $spreads early] [dict get $spreads late] $skew_limit]
puts ""
if {$skew > $skew_limit} {
  puts FAIL
  exit 1
}
puts PASS
exit 0
