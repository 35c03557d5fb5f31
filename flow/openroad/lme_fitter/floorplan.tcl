# Fitter floorplan

# The bank row sits on a 2.16 um grid, a whole number of rows and of M4
# tracks, so that the banks' M4 pins land on tracks.
set macro_grid 2.16

set banks [macros_of fakeram7_128x64]
if {[llength $banks] != 2} {
  utl::error FLW 31 "The fitter needs two banks."
}
set bank_master [[$block findInst [lindex $banks 0]] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]

# Both banks back to back in the middle of the north edge, pins facing out
set bank_y [expr {floor(($die_height - $bank_height) / $macro_grid + 1e-6) * $macro_grid}]
set west_x [on_site [expr {($die_width - 2 * $bank_width) / 2}]]
set east_x [on_site [expr {$west_x + $bank_width}]]
place_block [lindex $banks 0] $west_x $bank_y R0
place_block [lindex $banks 1] $east_x $bank_y MY

# Keep room beside the bank pins for hold buffers by filling the pin channels to at most 70%
create_blockage -region [list 0 $bank_y $west_x $die_height] -max_density 70
create_blockage -region [list [expr {$east_x + $bank_width}] $bank_y $die_width $die_height] -max_density 70

# Interior copy, register fields and test pins on the west edge, parameters on the east edge
set west_low [lrange [ports_matching fit_data*] 0 63]
set west_middle [concat fit_valid fit_start fit_free clk rst_n scan_en test_mode \
  [ports_matching scan_in*] [ports_matching scan_out*] [ports_matching cfg_*] [ports_matching sts_*]]
set west_high [lrange [ports_matching fit_data*] 64 127]
spread_pins $west_low west $pin_layer 1.0 35.0
spread_pins $west_middle west $pin_layer 35.0 70.0
spread_pins $west_high west $pin_layer 70.0 [expr {$die_height - 1.0}]
spread_pins [concat par_valid [ports_matching par_index*] [ports_matching par_data*]] east $pin_layer 20.0 85.0
