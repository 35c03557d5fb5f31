# Global placement

source [file join [file dirname [info script]] load.tcl]

read_db $build/2_3_pdn.odb
read_constraints $::env(SDC)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_route_adjustments 0.25

# Hold the top's stage flops in their channels
if {[info exists stage_channels]} {
  source $flow_dir/$level/stages.tcl
}

# Place roughly without the pins to order the scan chains by location
global_placement -skip_io -density $place_density {*}$rough_place_args
source $flow_dir/scan_stitch.tcl

# Stop on an endpoint that no constraint reaches
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints
set setup_log [utl::redirectStringEnd]
puts -nonewline $setup_log
if {[regexp {There are (\d+) unconstrained endpoints} $setup_log -> unconstrained]} {
  utl::error FLW 53 "$unconstrained endpoints are unconstrained."
}

# Place again with the chains in, driven by timing and routing
global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement

# Release the held stage cells, so that repair and legalization treat them as any other cell
if {[info exists stage_channels]} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }
}

# Report
set report [open $build/3_1_global_place.rpt w]
puts $report "Instances [llength [[ord::get_db_block] getInsts]]"
puts $report [format "Worst slack %.1f ps, total negative slack %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
close $report

write_db $build/3_1_global_place.odb
