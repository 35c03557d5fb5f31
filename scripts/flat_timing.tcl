# Flat timing through both levels

proc stop {message} {
  puts "flat-timing: $message"
  puts FAIL
  exit 1
}

proc setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

sta::set_thread_count 4
set corner [string toupper [setting CORNER SS]]
set mode [setting MODE func]
set signoff_out [setting SIGNOFF_OUT build/signoff]
puts "flat-timing: mode $mode, corner $corner, one corner in this session"
if {$corner ni {SS FF}} {
  stop "corner $corner is neither SS nor FF"
}
if {![info exists ::env(FLOW_HOME)]} {
  stop "FLOW_HOME is not set, so the ASAP7 platform cannot be found"
}

# Collect the inputs and stop on any that is missing
set top basenji_lme
set partitions {lme_fitter {u_fitter} lme_lane {u_lane0 u_lane1 u_lane2 u_lane3}}
set sdc constraints/$top.$mode.sdc
set netlists {}
set parasitics {}
foreach level [concat $top [dict keys $partitions]] {
  dict set netlists $level $signoff_out/$level/layout/final.v
  dict set parasitics $level $signoff_out/$level/parasitics/$corner.spef
}
set missing {}
foreach file [concat [dict values $netlists] [dict values $parasitics] $sdc] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing] > 0} {
  stop "missing [join $missing {, }]; run 'signoff run signoff/LEVEL.toml' on every level first"
}

# Find the threshold flavours in use, since a cell of an unread flavour stops the link
set flavours {LVT RVT}
foreach file [dict values $netlists] {
  set stream [open $file]
  set text [read $stream]
  close $stream
  if {[regexp {_ASAP7_75t_SL\M} $text] && "SLVT" ni $flavours} {
    lappend flavours SLVT
  }
}
puts "flat-timing: cell flavours [join $flavours {, }]"

# Read Liberty of this corner
# The clock gate's falling arc carries a condition that disables its rising
# arc once ENA or SE is held at 1, which leaves the gated registers untimed in
# shift mode. A copy of the sequential library without that condition is read.
suppress_msg 1212
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set work [setting WORK build/checks/flat_timing]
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
set macros {fakeram_256x64 fakeregfile_128x64 fakeram7_128x64}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}
puts "flat-timing: Liberty read"

# Link the top over both partitions' netlists
foreach level [dict keys $netlists] {
  puts "flat-timing: reading [dict get $netlists $level]"
  read_verilog [dict get $netlists $level]
}
if {[catch {link_design $top} message]} {
  stop "link of $top failed: $message"
}
dict for {level instances} $partitions {
  foreach instance $instances {
    set cell [get_cells -quiet $instance]
    if {[llength $cell] != 1 || [get_property $cell ref_name] ne $level || ![get_property $cell is_hierarchical]} {
      stop "$instance is not a linked $level netlist"
    }
  }
}

# Stop on a black box, which would leave its paths untimed. Physical cells
# without pins are the only ones allowed.
set leaf_count 0
set black_boxes {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  incr leaf_count
  if {[get_property $cell liberty_cell] in {"" NULL} && ![regexp {^(TAPCELL|FILLER|DECAP)} [get_property $cell ref_name]]} {
    lappend black_boxes "[get_full_name $cell] ([get_property $cell ref_name])"
  }
}
if {[llength $black_boxes] > 0} {
  stop "[llength $black_boxes] instances have no Liberty cell, such as [join [lrange $black_boxes 0 4] {, }]"
}
puts "flat-timing: linked $top with $leaf_count leaf instances"

# Read parasitics, each partition's once for every instance
proc read_parasitics {file {path ""}} {
  set stream [open $file]
  set divider /
  while {[gets $stream line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider] || [string match {\*D_NET*} $line]} {
      break
    }
  }
  close $stream

  # Names in a flat layout may hold a slash, which the extraction then writes under another divider
  sta::set_path_divider $divider
  set options [expr {$path eq "" ? {} : [list -path $path]}]
  if {[catch {read_spef {*}$options $file} message]} {
    stop "reading $file: $message"
  }
  sta::set_path_divider /
}

proc read_all_parasitics {} {
  global parasitics partitions top
  read_parasitics [dict get $parasitics $top]
  dict for {level instances} $partitions {
    foreach instance $instances {
      read_parasitics [dict get $parasitics $level] $instance
    }
  }
}

puts "flat-timing: reading parasitics"
read_all_parasitics

# Constrain the top, with the partitions' SRAM derates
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
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The SRAMs have a typical view only. The partitions' own constraints double
# their derate, and the top's SDC leaves that to them.
set sram_cells [get_lib_cells [lmap macro $macros {string cat */ $macro}]]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay -cell_check $sram_cells

# Read the parasitics again, since a load set in the SDC is not seen until then
read_all_parasitics
puts "flat-timing: constrained by $sdc"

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

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]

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
puts "flat-timing: [llength $bare] loaded drivers without parasitics"

# Take worst and total negative slack
set failed 0
set results {}
foreach {check side} {setup max hold min} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  if {![string is double -strict $worst] || ![string is double -strict $total] || $worst > 1e6} {
    stop "no constrained $check path was found"
  }
  set ok [expr {$worst >= 0}]
  set failed [expr {$failed || !$ok}]
  lappend results [list $check $worst $total [expr {$ok ? "met" : "violated"}]]
  puts "flat-timing: $check worst [format %.1f $worst] ps, total [format %.1f $total] ps"
}

# Find the worst path through a set of pins, as slack, start and end
proc worst_through {pins side} {
  set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1]
  if {[llength $ends] == 0} {
    return {{} {no path} {}}
  }
  set end [lindex $ends 0]
  list [get_property $end slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}

proc instance_pins {instance direction pattern} {
  get_pins -quiet $instance/$pattern -filter "direction == $direction"
}

# Paths into and out of each lane, leaving out the clock and the test pins
set crossings {}
foreach instance [dict get $partitions lme_lane] {
  set inputs {}
  foreach pin [instance_pins $instance input *] {
    if {![regexp {/(clk|scan_en|test_mode)$} [get_full_name $pin]]} {
      lappend inputs $pin
    }
  }
  set groups [list into $inputs "out of" [instance_pins $instance output *] ingest [instance_pins $instance input ing_*]]
  foreach {way pins} $groups {
    foreach {check side} {setup max hold min} {
      lassign [worst_through $pins $side] slack start end
      lappend crossings [list $instance $way $check $slack $start $end]
      if {$slack eq "" || $slack < 0} {
        set failed 1
      }
    }
  }
  puts "flat-timing: crossings of $instance traced"
}

# Report
puts ""
puts "Flat timing of $top, mode $mode, corner $corner"
puts "Netlists and parasitics from $signoff_out, lanes u_lane0 to u_lane3, fitter u_fitter"
puts ""
puts [format "%-8s %12s %12s  %s" Check "Worst (ps)" "TNS (ps)" Result]
foreach row $results {
  lassign $row check worst total verdict
  puts [format "%-8s %12.1f %12.1f  %s" $check $worst $total $verdict]
}
puts ""
puts "Annotation: [llength $bare] drivers with a load have no or partial parasitics"
if {[llength $bare] > 0} {
  set failed 1
  puts "  [join [lrange $bare 0 9] "\n  "]"
}
puts ""
puts [format "%-8s %-7s %-6s %10s  %s" Lane Paths Check "Slack (ps)" "Worst path"]
foreach row $crossings {
  lassign $row instance way check slack start end
  set slack_text [expr {$slack eq "" ? "none" : [format %.1f $slack]}]
  puts [format "%-8s %-7s %-6s %10s  %s" $instance $way $check $slack_text "$start to $end"]
}

# Show lane 2's ingest paths in full, which cross lane 1 from the channel 1 stage
puts ""
puts "Lane 2 ingest paths"
report_checks -through [instance_pins u_lane2 input ing_*] -path_delay min_max -fields {capacitance slew fanout} -digits 1
puts "Worst paths of the run"
report_checks -path_delay min_max -group_path_count [setting PATH_COUNT 5] -format end -digits 1

puts ""
if {$failed} {
  puts FAIL
  exit 1
}
puts PASS
exit 0
