# elara_eom sign-off configuration
include = ["signoff/elara_eom.limits.toml", "signoff/elara_eom.power.toml", "signoff/elara_eom.coverage.toml"]
design = "design.json"

[files]
synth = "build/top_flow/synth.v"
def = "build/top_flow/final.def"
gds = "build/top_flow/final.gds"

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

# In func mode a gate holds every scan output at 0, so no path reaches
# them; they take the budget of an output of their chain's clock
[[timing.port]]
name = "scan_out[44]"
modes = ["func"]
output_ns = [0.0, 2.75]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.3545]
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

# The lane's hand-off views, as the top's flow copies them, and its layout
[[macro]]
name = "eom_lane"
lef = "build/top_flow/lane/eom_lane.lef"
gds = "build/eom_lane/final.gds"
lib = { slow = "build/top_flow/lane/eom_lane_slow.lib", typical = "build/top_flow/lane/eom_lane_typical.lib", fast = "build/top_flow/lane/eom_lane_fast.lib" }

# Crossings of the APB half and the raw resets
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_toggle", "u_apb_core.acknowledge_toggle", "u_regs.irq"]
reason = "request and acknowledge toggles of the APB crossing and the interrupt, each into a three-stage eom_sync on the other clock"

[[crossing]]
scheme = "reset"
from = ["apb_presetn", "core_rst_n"]
to = ["u_apb_reset.u_sync.stage", "u_core_reset.u_sync.stage"]
modes = ["func"]
reason = "raw asynchronous resets, each sampled by an eom_reset_sync on its own clock"

[[crossing]]
scheme = "reset"
from = ["u_apb_core.half_rst", "u_apb_reset.tree"]
reason = "each half of the APB crossing holds the other in reset through a three-stage eom_sync"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx_rst_n*"]
to = ["u_lane[*].core_rst_n", "u_lane[*].rx_rst_n"]
modes = ["func"]
reason = "the raw resets go straight to each lane, which samples them in its own eom_reset_sync on both of its clocks and whose run judges those crossings"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_write", "u_apb.request_addr", "u_apb.request_wdata", "u_regs.response_data"]
reason = "request fields held from the request toggle to the acknowledge, and the response held until the next request, each read only after the synchronized toggle shows it"

# APB bits that the RTL never reads
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word-addressed, so the completer decodes apb_paddr[15:2] only, and the widest register, DWELL_WORDS, takes 29 bits, so no register is written from apb_pwdata[31:29]"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after placement"

# Power is judged on the sustained workload: the accept run with every lane
# counting at its full word rate, over the dwell that the run reports. The APB
# clock keeps the 5 ns of func mode through the whole run (+apb_ns=5), where
# the bench's own runs read the histograms with a faster APB clock.
[power]
workload = "+test=accept +workload +seed=1 +apb_ns=5"
from_ns = "dwell_start_ns"
to_ns = "dwell_end_ns"

# Own checks' planted faults
[[fault]]
name = "accept_lost_word"
build = "patch -p1 < tests/faults/accept_lost_word.patch"
command = "make check-accept"
says = "32 hits lost"

# The sign-off's copy of the project holds no sign-off outputs, so the
# measurement faults read the flow's final stage, whose parasitics make
# extracts in the copy. -o keeps every layout stage and stamp as it stands.
[[fault]]
name = "gray_bit_long"
build = "python3 tests/faults/gray_bit_long.py"
command = "make -o build/eom_lane/final.odb -o FORCE MEASURE_FROM=final measure-eom_lane"
says = "FAIL eom_lane.measure.write_gray_skew"
needs = ["build/eom_lane/final.odb", "build/eom_lane/final.def", "build/eom_lane/final.v"]

[[fault]]
name = "lane_clock_late"
build = "python3 tests/faults/lane_clock_late.py"
command = "make -o build/eom_lane/final.odb -o build/top_flow/final.odb -o FORCE MEASURE_FROM=final MEASURE_MODES=func MEASURE_CORNERS=FF flat-timing"
says = "FAIL elara_eom.measure.boundary_hold"
needs = ["build/eom_lane/final.odb", "build/eom_lane/final.v", "build/top_flow/final.odb", "build/top_flow/final.v"]
