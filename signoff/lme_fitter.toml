# Fitter partition sign-off
include = "signoff/lme_fitter.limits.toml"
design = "designs/lme_fitter.json"

[files]
synth = "build/lme_fitter/1_synth.v"
odb = "build/lme_fitter/6_final.odb"
gds = "build/lme_fitter/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lme_fitter.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lme_fitter.shift.sdc"]

# Fitter banks
[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib" }
model = ["tb/macros/fakeram7_128x64.v"]

# Lane banks, which the top's bench simulates around the fitter
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

# Port budgets from the top floorplan, derived in the integration notes
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["rst_n", "fit_valid", "fit_start", "fit_data", "cfg_time_scale"]
modes = ["func"]
input_ns = [0.025, 0.15]

[[timing.port]]
name = ["fit_free", "sts_fit_last"]
modes = ["func"]
output_ns = [0.0, 0.15]

[[timing.port]]
name = ["par_valid", "par_index", "par_data"]
modes = ["func"]
output_ns = [0.0, 0.2]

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

# Outputs that the fitter holds at zero
[[allow]]
what = "constant_output"
names = ["par_data[56]", "par_data[57]", "par_data[58]", "par_data[59]", "par_data[60]", "par_data[61]", "par_data[62]", "par_data[63]"]
reason = "bits 63:56 of a parameter word are always zero, since its fields end at bit 55"

[[allow]]
what = "constant_output"
names = ["sts_fit_last[6]", "sts_fit_last[7]", "sts_fit_last[14]", "sts_fit_last[15]"]
reason = "FIT_LAST bits 7:6 and 15:14 are unused and read as zero"
