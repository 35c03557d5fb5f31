# Lane partition sign-off
include = "signoff/lme_lane.limits.toml"
design = "designs/lme_lane.json"

[files]
synth = "build/lme_lane/1_synth.v"
odb = "build/lme_lane/6_final.odb"
gds = "build/lme_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lme_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lme_lane.shift.sdc"]

# Source banks
[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["tb/macros/fakeram_256x64.v"]

# Output banks
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["tb/macros/fakeregfile_128x64.v"]

# Fitter banks, which the top's bench simulates around the lane
[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.v"]

# Port budgets from the top floorplan, derived in the integration notes
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["rst_n", "ing_valid", "ing_start", "ing_data", "par_valid", "par_index", "par_data"]
modes = ["func"]
input_ns = [0.025, 0.22]

[[timing.port]]
name = ["ing_free"]
modes = ["func"]
output_ns = [0.0, 0.15]

[[timing.port]]
name = ["out_grant", "out_ready"]
modes = ["func"]
input_ns = [0.025, 0.16]

[[timing.port]]
name = ["out_valid", "out_last", "out_data"]
modes = ["func"]
output_ns = [0.0, 0.25]

[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [0.025, 0.5]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.025, 3.0]
output_ns = [0.0, 3.0]

# Scan flops and chains come from the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops and stitches the chains after placement"

# Inputs that the lane never reads
[[allow]]
what = "unread_input"
names = ["ing_data[48]", "ing_data[49]", "ing_data[50]", "ing_data[51]", "ing_data[52]", "ing_data[53]", "ing_data[54]", "ing_data[55]", "ing_data[56]", "ing_data[57]", "ing_data[58]", "ing_data[59]", "ing_data[60]", "ing_data[61]", "ing_data[62]", "ing_data[63]", "ing_data[112]", "ing_data[113]", "ing_data[114]", "ing_data[115]", "ing_data[116]", "ing_data[117]", "ing_data[118]", "ing_data[119]", "ing_data[120]", "ing_data[121]", "ing_data[122]", "ing_data[123]", "ing_data[124]", "ing_data[125]", "ing_data[126]", "ing_data[127]", "ing_data[176]", "ing_data[177]", "ing_data[178]", "ing_data[179]", "ing_data[180]", "ing_data[181]", "ing_data[182]", "ing_data[183]", "ing_data[184]", "ing_data[185]", "ing_data[186]", "ing_data[187]", "ing_data[188]", "ing_data[189]", "ing_data[190]", "ing_data[191]", "ing_data[240]", "ing_data[241]", "ing_data[242]", "ing_data[243]", "ing_data[244]", "ing_data[245]", "ing_data[246]", "ing_data[247]", "ing_data[248]", "ing_data[249]", "ing_data[250]", "ing_data[251]", "ing_data[252]", "ing_data[253]", "ing_data[254]", "ing_data[255]"]
reason = "bits 63:48 of each pixel carry its motion, which only the fitter uses; the lane warps colour and depth"

[[allow]]
what = "unread_input"
names = ["par_data[56]", "par_data[57]", "par_data[58]", "par_data[59]", "par_data[60]", "par_data[61]", "par_data[62]", "par_data[63]"]
reason = "bits 63:56 of a parameter word are always zero, and the parameter bus carries them as zeros"
