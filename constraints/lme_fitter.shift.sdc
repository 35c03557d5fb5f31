# Fitter partition, scan shift mode

source /opt/signoff/sdc.tcl

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Shift with the clock gates held open
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# Every port at 30% of the shift period, with the functional hold floor
set inputs [get_ports {rst_n fit_valid fit_start fit_data* cfg_time_scale* scan_in*}]
set_input_delay {*}$outside -max 3000 $inputs
set_input_delay {*}$outside -min 25 $inputs
set outputs [all_outputs]
set_output_delay {*}$outside -max 3000 $outputs
set_output_delay {*}$outside -min 0 $outputs
