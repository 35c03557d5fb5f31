# Lane partition, functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold the test pins off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drive and load every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAM and register file have a typical view only, so they get twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay -cell_check [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# Budgets count from the mean clock arrival at the registers
set outside [at_mean_arrival clk]

# Ingest and parameters on the west edge, driven from channel 1 across lane 1 at worst
set west_inputs [get_ports {rst_n ing_valid ing_start ing_data* par_valid par_index* par_data*}]
set_input_delay {*}$outside -max 220 $west_inputs
set_input_delay {*}$outside -min 25 $west_inputs
set_output_delay {*}$outside -max 150 [get_ports ing_free]
set_output_delay {*}$outside -min 0 [get_ports ing_free]

# Output chain on the east edge, through the unregistered channel 2 stage at worst
set east_inputs [get_ports {out_grant out_ready}]
set_input_delay {*}$outside -max 160 $east_inputs
set_input_delay {*}$outside -min 25 $east_inputs
set east_outputs [get_ports {out_valid out_last out_data*}]
set_output_delay {*}$outside -max 250 $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# Scan chain ends, wired across the top to its west edge
set_input_delay {*}$outside -max 500 [get_ports scan_in*]
set_input_delay {*}$outside -min 25 [get_ports scan_in*]
set_output_delay {*}$outside -max 500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
