# Basenji-LME top, scan shift mode

source /opt/signoff/sdc.tcl

# Shift clocks, both at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Shift with the clock gates held open and the resets taken from the pins
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# Tester ports on clk at a quarter of the shift period
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 54} {incr chain} {
  if {$chain != 9} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
  }
}
set core_inputs [get_ports [concat {s_axis_tvalid s_axis_tdata* s_axis_tlast s_axis_tuser* m_axis_tready} $core_scan_in]]
set_input_delay {*}$core -max 2500 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set core_outputs [get_ports [concat {s_axis_tready m_axis_tvalid m_axis_tdata* m_axis_tlast m_axis_tuser*} $core_scan_out]]
set_output_delay {*}$core -max 2500 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Tester ports on reg_clk, chain 9 among them
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata* scan_in[9]}]
set_input_delay {*}$register_port -max 2500 $register_inputs
set_input_delay {*}$register_port -min 0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata* scan_out[9]}]
set_output_delay {*}$register_port -max 2500 $register_outputs
set_output_delay {*}$register_port -min 0 $register_outputs

# Resets are asynchronous inputs. In test mode they bypass the synchronizers and
# reach every register, and the tester moves them only between shift cycles, so
# one shift cycle bounds them.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]

# Drop removal and hold on the resets, which the tester keeps apart from the shift edges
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
