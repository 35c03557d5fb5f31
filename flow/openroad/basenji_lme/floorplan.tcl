# Top floorplan

# Partitions sit on the 2.16 um grid in y, a whole number of rows and of M4
# tracks, so that their M4 pins land on the top's tracks.
set fitter [macros_of lme_fitter]
set lanes [macros_of lme_lane]
if {[llength $fitter] != 1 || [llength $lanes] != 4} {
  utl::error FLW 32 "The top needs one fitter and four lanes."
}
set order [concat $fitter [lindex $lanes 0] [lindex $lanes 1] [lindex $lanes 2] [lindex $lanes 3]]

# Share the strip between the regions, the partitions and four equal channels
set partition_width 0.0
foreach name $order {
  set partition_width [expr {$partition_width + [[[$block findInst $name] getMaster] getWidth] / double($dbu)}]
}
set channel [expr {floor(($die_width - $top_west_region - $top_east_region - $partition_width) / 4 / 0.054) * 0.054}]
if {$channel > $top_channel_limit} {
  utl::error FLW 33 "Channels of [format %.2f $channel] um exceed $top_channel_limit um."
}

# Place west to east: fitter, channel 0, lane 0, channel 1 and so on
set x [on_site $top_west_region]
foreach name $order {
  set width [expr {[[[$block findInst $name] getMaster] getWidth] / double($dbu)}]
  place_block $name $x 0.0 R0

  # Keep top cells off the partition and the strip above it
  create_blockage -region [list $x 0 [expr {$x + $width}] $die_height]

  # Close the strip above the partition to the partition layers. The router
  # laid 120 um nets from the west region to channel 0 on M2 and M4 in this
  # 2 um strip, where their slew failed. They cross on M6 and M7 instead.
  set strip_low [expr {round([[[$block findInst $name] getMaster] getHeight])}]
  foreach layer_name {M2 M3 M4 M5} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] \
      [expr {round($x * $dbu)}] $strip_low [expr {round(($x + $width) * $dbu)}] [expr {round($die_height * $dbu)}]
  }
  set x [expr {$x + $width + $channel}]
}

# Ingest, register port, clocks and scan on the west edge, output on the east edge
set ingest_bits [ports_matching s_axis_tdata*]
set west_control [concat s_axis_tvalid s_axis_tready s_axis_tlast [ports_matching s_axis_tuser*] \
  clk rst_n reg_clk reg_rst_n reg_req reg_we reg_ack [ports_matching reg_addr*] \
  [ports_matching reg_wdata*] [ports_matching reg_rdata*] scan_en test_mode]
set west_scan [concat [ports_matching scan_in*] [ports_matching scan_out*]]
spread_pins [lrange $ingest_bits 0 127] west $pin_layer 1.0 30.0
spread_pins $west_control west $pin_layer 30.0 54.0
spread_pins [lrange $ingest_bits 128 255] west $pin_layer 54.0 83.0
spread_pins $west_scan west $pin_layer 83.0 [expr {$die_height - 1.0}]

set output_bits [ports_matching m_axis_tdata*]
set east_control [concat m_axis_tvalid m_axis_tready m_axis_tlast [ports_matching m_axis_tuser*]]
spread_pins [lrange $output_bits 0 63] east $pin_layer 10.0 45.0
spread_pins $east_control east $pin_layer 45.0 62.0
spread_pins [lrange $output_bits 64 127] east $pin_layer 62.0 97.0
