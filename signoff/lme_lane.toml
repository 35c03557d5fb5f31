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
