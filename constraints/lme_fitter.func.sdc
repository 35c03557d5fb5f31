# Fitter partition, functional mode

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

# The SRAMs have a typical view only, so they get twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay -cell_check [get_lib_cells */fakeram7_128x64]

# Budgets count from the mean clock arrival at the registers
set outside [at_mean_arrival clk]

# Interior copy, configuration and status on the west edge, next to the west region
set west_inputs [get_ports {rst_n fit_valid fit_start fit_data* cfg_time_scale*}]
set_input_delay {*}$outside -max 150 $west_inputs
set_input_delay {*}$outside -min 25 $west_inputs
set west_outputs [get_ports {fit_free sts_fit_last*}]
set_output_delay {*}$outside -max 150 $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs

# Parameter bus on the east edge, reaching channel 1 across lane 0 at worst
set east_outputs [get_ports {par_valid par_index* par_data*}]
set_output_delay {*}$outside -max 200 $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# Scan chain ends, wired to the top's west edge
set_input_delay {*}$outside -max 500 [get_ports scan_in*]
set_input_delay {*}$outside -min 25 [get_ports scan_in*]
set_output_delay {*}$outside -max 500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
