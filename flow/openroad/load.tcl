# Design load

set level $::env(LEVEL)
set build $::env(BUILD)
set flow_dir [file dirname [file normalize [info script]]]
set platform $::env(FLOW_HOME)/platforms/asap7
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {ss ff}}]

source [expr {[info exists ::env(SIZES)] ? $::env(SIZES) : "$flow_dir/sizes.tcl"}]
source [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "$flow_dir/$level/settings.tcl"}]
set_thread_count $threads

# Read technology, cells and macros
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef]
if {![info exists eco_twin_flavours]} {
  set eco_twin_flavours {}
}
if {"SLVT" in $eco_twin_flavours} {
  lappend lef_files $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
foreach macro $level_macros {
  lappend lef_files $platform/lef/$macro.lef
}
foreach partition $level_partitions {
  lappend lef_files $::env(BUILD_ROOT)/$partition/abstract/$partition.lef
}
foreach lef $lef_files {
  read_lef $lef
}

# Read Liberty for each corner, without the kit's warnings on arcs from output pins
suppress_message STA 1212
define_corners {*}$corners
set lib_dir $platform/lib/NLDM
foreach corner $corners {
  set tag [string toupper $corner]
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_LVT_${tag}_nldm_2*.lib.gz]] 0]
  }
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_LVT_${tag}_nldm_220123.lib

  # Read the RVT buffers for the ports' driving cell only
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz

  # Read the ECO's twins of the logic cells
  foreach flavour $eco_twin_flavours {
    foreach group {AO INVBUF OA SIMPLE} {
      if {$flavour ne "RVT" || $group ne "INVBUF"} {
        read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_2*.lib.gz]] 0]
      }
    }
  }

  # The macros have a typical view only, which the SDC derates
  foreach macro $level_macros {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
  foreach partition $level_partitions {
    read_liberty -corner $corner $::env(BUILD_ROOT)/$partition/abstract/${partition}_$corner.lib
  }
}

# Read constraints and stop on a name that matches nothing
proc read_constraints {sdc} {
  # Keep repair away from RVT, from flops without a scan twin and from the
  # platform's narrow cells, which crowd the rows
  set_dont_use {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* ICG* DFFASRHQN*}
  if {"SLVT" in $::eco_twin_flavours} {
    set_dont_use {*_ASAP7_75t_SL}
  }

  utl::redirectStringBegin
  set failed [catch {read_sdc $sdc} message]
  set output [utl::redirectStringEnd]
  puts -nonewline $output
  if {$failed} {
    utl::error FLW 1 "Reading $sdc failed: $message"
  }
  set unmatched [regexp -all -line {^.*(not found|matches nothing|no (ports|pins|cells|nets|clocks) match).*$} $output]
  if {$unmatched > 0} {
    utl::error FLW 2 "$unmatched constraints in $sdc match nothing."
  }

  source $::platform/setRC.tcl

  # M8 and M9 have no resistance in the platform's tables, which stops any grid
  # analysis, so give them the extraction rules' values
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
}


# Repair after global routing unless a level's settings turn it off
if {![info exists route_repair]} {
  set route_repair 1
}

# Slew and capacitance margin in percent for design repair, which a level sets
# where its routed wires read worse than their estimates
if {![info exists repair_margin]} {
  set repair_margin 0
}

# Free the scan enable and test mode, which the constraints hold constant, so
# that repair buffers them and the shift paths get hold repair. The stages that
# check the constraints keep them held.
proc free_test_pins {} {
  foreach port {scan_en test_mode} {
    unset_case_analysis [get_ports $port]
  }

  # With test_mode free, the reset pins also reach every reset register's data
  # pin through the test-mode reset bypass, which is used only in shift at
  # 100 MHz. Time those paths at the shift period so that repair leaves them.
  if {[info exists ::test_reset_ports]} {
    set_max_delay 10000 -ignore_clock_latency -from [get_ports $::test_reset_ports]
  }
}

# The input delays refer to one register for all loaded corners, the one
# nearest every corner's mean clock arrival. Sign-off times one corner at a
# time and takes the register nearest that corner's mean, so its port paths
# launch earlier by this register's lead on the mean. Return the largest lead
# in ps over the clocks and corners, or with lag the largest lag.
proc port_reference_offset {{side lead}} {
  if {![array exists ::clock_arrival::chosen]} {
    utl::error FLW 5 "The constraints name no reference register for the input delays."
  }
  sta::worst_slack_cmd max
  set offset 0.0
  foreach key [array names ::clock_arrival::chosen] {
    set clock [lindex [split $key ,] 0]
    set vertex [lindex [$::clock_arrival::chosen($key) vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise 1]
    foreach corner $::corners {
      set lead [expr {[dict get $times $clock $corner] * 1e12 - [mean_clock_arrival $clock $corner]}]
      set offset [expr {max($offset, $side eq "lag" ? -$lead : $lead)}]
    }
  }
  return $offset
}

# Each partition's own insertion delay, midway between its shortest and
# longest clock path in its timing view
proc insertion {partition corner} {
  set view [open $::env(BUILD_ROOT)/$partition/abstract/${partition}_$corner.lib]
  set text [read $view]
  close $view
  if {![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $text -> shortest]
      || ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $text -> longest]} {
    utl::error FLW 101 "No clock tree path in the $corner view of $partition."
  }
  return [expr {($shortest + $longest) / 2 * 1e-12}]
}

# Leave part of each routing layer's capacity to detailed routing. The top's
# M6 and M7 carry long straight buses over the partitions and keep more.
proc set_route_adjustments {adjustment} {
  set_global_routing_layer_adjustment $::min_routing_layer-$::max_routing_layer $adjustment
  if {[info exists ::upper_route_adjustment]} {
    set_global_routing_layer_adjustment M6-M7 $::upper_route_adjustment
  }
}
