# Lane floorplan

# Macro rows sit on a 2.16 um grid, which is both a whole number of rows and of
# M4 tracks, so that the banks' M4 pins land on tracks.
set macro_grid 2.16

set source_banks [macros_of fakeram_256x64]
set output_banks [macros_of fakeregfile_128x64]
if {[llength $source_banks] != 4 || [llength $output_banks] != 4} {
  utl::error FLW 30 "The lane needs four source banks and four output banks."
}
set source_master [[$block findInst [lindex $source_banks 0]] getMaster]
set output_master [[$block findInst [lindex $output_banks 0]] getMaster]
set source_width [expr {[$source_master getWidth] / double($dbu)}]
set source_height [expr {[$source_master getHeight] / double($dbu)}]
set output_width [expr {[$output_master getWidth] / double($dbu)}]
set output_height [expr {[$output_master getHeight] / double($dbu)}]

# Pin channels share the width that the banks leave. The shared channel
# serves two banks' pins, and the west and east channels one each.
set free_width [expr {$die_width - 2 * $source_width - 2 * $output_width}]
set west_channel [expr {0.3 * $free_width}]
set shared_channel [expr {0.4 * $free_width}]

# Columns, west to east: source R0, source MY, output R0, output MY
set columns [list [on_site $west_channel]]
lappend columns [on_site [expr {[lindex $columns 0] + $source_width}]]
lappend columns [on_site [expr {[lindex $columns 1] + $source_width + $shared_channel}]]
lappend columns [on_site [expr {[lindex $columns 2] + $output_width}]]
set orientations {R0 MY R0 MY}

# Rows flush with the south and north die edges, reaching into the core margin
set south_y 0.0
set north_source_y [expr {floor(($die_height - $source_height) / $macro_grid + 1e-6) * $macro_grid}]
set north_output_y [expr {floor(($die_height - $output_height) / $macro_grid + 1e-6) * $macro_grid}]

# Place the south row from banks 0 and 1 of each kind, the north row from 2 and 3
foreach row {south north} first {0 2} {
  set source_y [expr {$row eq "south" ? $south_y : $north_source_y}]
  set output_y [expr {$row eq "south" ? $south_y : $north_output_y}]
  set banks [list [lindex $source_banks $first] [lindex $source_banks $first+1] \
                  [lindex $output_banks $first] [lindex $output_banks $first+1]]
  foreach bank $banks x $columns orientation $orientations y [list $source_y $source_y $output_y $output_y] {
    place_block $bank $x $y $orientation
  }
}

# Keep global placement out of the pin channels except near the band. Logic
# placed beside the far end of a bank draws wires straight across the banks,
# which block M1 to M4, and the soft blockages also leave room beside the bank
# pins for hold buffers.
set band_low [expr {$south_y + $source_height}]
set band_high $north_source_y
set channel_reach 14.0
foreach {channel_low channel_high} [list 0 [lindex $columns 0] \
    [expr {[lindex $columns 1] + $source_width}] [lindex $columns 2] \
    [expr {[lindex $columns 3] + $output_width}] $die_width] {
  foreach {low high} [list 0 [expr {$band_low - $channel_reach}] [expr {$band_high + $channel_reach}] $die_height] {
    set blockage [odb::dbBlockage_create $block [expr {round($channel_low * $dbu)}] [expr {round($low * $dbu)}] \
      [expr {round($channel_high * $dbu)}] [expr {round($high * $dbu)}]]
    $blockage setSoft
  }
}

# Ingest and parameters on the west edge, the lower half of the beat south of the band
set west_middle [concat [ports_matching par_*] [ports_matching ing_valid] [ports_matching ing_start] \
  [ports_matching ing_free] clk rst_n scan_en test_mode [ports_matching scan_in*] [ports_matching scan_out*]]
set ingest_bits [ports_matching ing_data*]
spread_pins [lrange $ingest_bits 0 127] west $pin_layer 1.0 [expr {$band_low - 1.0}]
spread_pins $west_middle west $pin_layer $band_low $band_high
spread_pins [lrange $ingest_bits 128 255] west $pin_layer [expr {$band_high + 1.0}] [expr {$die_height - 1.0}]

# Output chain on the east edge
set output_bits [ports_matching out_data*]
set east_middle [concat out_valid out_last out_grant out_ready]
spread_pins [lrange $output_bits 0 63] east $pin_layer 1.0 [expr {$band_low - 1.0}]
spread_pins $east_middle east $pin_layer $band_low $band_high
spread_pins [lrange $output_bits 64 127] east $pin_layer [expr {$band_high + 1.0}] [expr {$die_height - 1.0}]
