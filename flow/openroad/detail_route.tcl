# Detailed routing

source [file join [file dirname [info script]] load.tcl]

read_db $build/5_1_grt.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock [join $clock_route_layers -]
read_guides $build/5_1_grt.guide
set start [clock seconds]

# Route
detailed_route -output_drc $build/5_2_route.drc.rpt \
  -droute_end_iter 64 -verbose 1

# Stop on an open net
if {![design_is_routed]} {
  utl::error FLW 80 "The level has unrouted nets."
}

set report [open $build/5_2_route.rpt w]
puts $report "Runtime [expr {[clock seconds] - $start}] s"
close $report
write_db $build/5_2_route.odb
