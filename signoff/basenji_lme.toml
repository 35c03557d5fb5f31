# Basenji-LME top sign-off
include = ["signoff/basenji_lme.limits.toml", "signoff/basenji_lme.bumps.toml"]
design = "design.json"

[files]
synth = "build/basenji_lme/1_synth.v"
odb = "build/basenji_lme/6_final.odb"
gds = "build/basenji_lme/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/basenji_lme.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/basenji_lme.shift.sdc"]

# Hardened partitions, with views that their own builds write
[[macro]]
name = "lme_lane"
lef = "build/lme_lane/abstract/lme_lane.lef"
gds = "build/lme_lane/6_final.gds"
lib = { slow = "build/lme_lane/abstract/lme_lane_ss.lib", typical = "build/lme_lane/abstract/lme_lane_tt.lib", fast = "build/lme_lane/abstract/lme_lane_ff.lib" }

[[macro]]
name = "lme_fitter"
lef = "build/lme_fitter/abstract/lme_fitter.lef"
gds = "build/lme_fitter/6_final.gds"
lib = { slow = "build/lme_fitter/abstract/lme_fitter_ss.lib", typical = "build/lme_fitter/abstract/lme_fitter_tt.lib", fast = "build/lme_fitter/abstract/lme_fitter_ff.lib" }

# Memories inside the partitions
[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib" }
model = ["tb/macros/fakeram7_128x64.v"]

# Scan chain ends in functional mode, and every port in shift mode
[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.1]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Resets are released through lme_reset_sync in their own domains
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "outside resets, asserted asynchronously and released by a two-flop synchronizer in each domain"

# In test mode the resets bypass the synchronizers
[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode takes both resets straight from the pins, and the tester holds them inactive while the chains shift"

# Register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.xreq_reg"]
reason = "four-phase request, taken into clk by lme_sync in the register file"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.write_reg", "u_reg_port.address*", "u_reg_port.write_data*"]
reason = "held from the request edge until the acknowledge returns, and used only while the synchronized request is high"

[[crossing]]
scheme = "synchroniser"
from = ["u_regfile.done_reg"]
reason = "four-phase acknowledge, taken into reg_clk by lme_sync in the register port"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.read_data*"]
reason = "captured with the acknowledge and held until the request falls, and taken into reg_clk only on the synchronized acknowledge"

# Scan flops and chains come from the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops and stitches the chains after placement"

# Register write data above bit 15
[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no writable field lies above bit 15 (CTRL bit 0, TIME_SCALE 15:0, STATUS 3:0), so synthesis drops the upper write data"

# Unused status bits from the fitter
[[crossing]]
scheme = "static"
from = ["u_fitter.sts_fit_last"]
to = ["u_regfile.read_data[*]_reg"]
reason = "FIT_LAST bits 7:6 and 15:14 are tied to zero inside the fitter, so its timing view gives them no arc; the register file reads a constant"
