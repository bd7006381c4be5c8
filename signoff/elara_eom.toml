# elara_eom sign-off configuration
include = ["signoff/elara_eom.limits.toml", "signoff/elara_eom.power.toml", "signoff/elara_eom.coverage.toml"]
design = "design.json"

[files]
synth = "build/top_flow/synth.v"
def = "build/top_flow/placed.def"

[[mode]]
name = "func"
sdc = ["constraints/elara_eom.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/elara_eom.sdc"]

# The interrupt is an apb_clk output like apb_prdata
[[timing.port]]
name = "irq"
output_ns = [0.0, 2.75]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# In shift mode the functional ports keep the budgets of func mode, timed
# against scan_clk, so that no port is left unconstrained
[[timing.port]]
name = "apb_p*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.75]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "mon*"
modes = ["shift"]
input_ns = [0.0, 0.48]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "phase*"
modes = ["shift"]
output_ns = [0.0, 0.54]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "*rst*n*"
modes = ["shift"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name = "eom_lane"
lef = "build/top_flow/lane/eom_lane.lef"
lib = { slow = "build/top_flow/lane/eom_lane_slow.lib", typical = "build/top_flow/lane/eom_lane_typical.lib", fast = "build/top_flow/lane/eom_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after placement"
