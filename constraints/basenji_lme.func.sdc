# Basenji-LME top, functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register port clock, asynchronous to clk
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Hold the test pins off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drive and load every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# Derate for on-chip variation
# The SRAMs sit inside the partitions, which derate them in their own constraints.
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Budgets count from the mean clock arrival at the registers
set core [at_mean_arrival clk]
set register_port [at_mean_arrival reg_clk]

# Ingest from the NoC
set ingest_inputs [get_ports {s_axis_tvalid s_axis_tdata* s_axis_tlast s_axis_tuser*}]
set_input_delay {*}$core -max 500 $ingest_inputs
set_input_delay {*}$core -min 0 $ingest_inputs
set_output_delay {*}$core -max 500 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]

# Output to the compositor
set output_outputs [get_ports {m_axis_tvalid m_axis_tdata* m_axis_tlast m_axis_tuser*}]
set_output_delay {*}$core -max 400 $output_outputs
set_output_delay {*}$core -min 0 $output_outputs
set_input_delay {*}$core -max 400 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_tready]

# Register port
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$register_port -max 4000 $register_inputs
set_input_delay {*}$register_port -min 0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register_port -max 4000 $register_outputs
set_output_delay {*}$register_port -min 0 $register_outputs

# Scan chain ends, chain 9 on reg_clk and the rest on clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 54} {incr chain} {
  if {$chain != 9} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
  }
}
set_input_delay {*}$core -max 100 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 100 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$register_port -max 100 [get_ports {scan_in[9]}]
set_input_delay {*}$register_port -min 0 [get_ports {scan_in[9]}]
set_output_delay {*}$register_port -max 100 [get_ports {scan_out[9]}]
set_output_delay {*}$register_port -min 0 [get_ports {scan_out[9]}]

# Resets are asynchronous inputs. Bound their path to the reset synchronizers
# at one core cycle.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]

# Drop removal on the resets, which the synchronizers' second stage covers
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Register port requests cross to clk. Address and data are last loaded on the
# edge that raises the request, and are used at least two clk edges after the
# request reaches its synchronizer, so one core cycle bounds them.
set request_side [get_cells {u_reg_port.xreq_reg u_reg_port.write_reg u_reg_port.address* u_reg_port.write_data*}]
set_max_delay 1000 -ignore_clock_latency -from $request_side -to [get_clocks clk]

# Drop hold on the request crossing, which has no common clock edge
set_false_path -hold -from $request_side -to [get_clocks clk]

# Acknowledge and read data cross back to reg_clk. The read data are held from
# the acknowledge until the request falls, so one core cycle bounds them too.
set acknowledge_side [get_cells {u_regfile.done_reg u_regfile.read_data*}]
set_max_delay 1000 -ignore_clock_latency -from $acknowledge_side -to [get_clocks reg_clk]

# Drop hold on the acknowledge crossing, which has no common clock edge
set_false_path -hold -from $acknowledge_side -to [get_clocks reg_clk]
