# eom_lane sign-off configuration
include = "signoff/eom_lane.limits.toml"
design = "designs/eom_lane.json"

[files]
synth = "build/eom_lane/synth.v"
def = "build/eom_lane/final.def"
gds = "build/eom_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/eom_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eom_lane.sdc"]

# Lane port budgets, which the limits leave to the project
[[timing.port]]
name = "mon*"
input_ns = [0.0, 0.48]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0
against = "pin"

[[timing.port]]
name = "phase*"
output_ns = [0.0, 0.54]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0
against = "pin"

[[timing.port]]
name = "ctl_*"
input_ns = [0.0, 0.3545]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "sts_*"
output_ns = [0.0, 0.3545]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "spill_*"
output_ns = [0.0, 0.3545]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# In func mode each chain's last flip-flop drives its scan output, with the
# budget of the other outputs of that chain's clock
[[timing.port]]
name = "scan_out[4]"
modes = ["func"]
output_ns = [0.0, 0.54]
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

[routing]
top_supply_layer = "M5"

# Power is judged on the top's sustained workload, over its dwell, with every
# lane counting at its full word rate and APB at the 5 ns of func mode
[power]
workload = "+test=accept +workload +seed=1 +apb_ns=5"
from_ns = "dwell_start_ns"
to_ns = "dwell_end_ns"

# The lane's bench is the top's, so its memories need their models here too
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

# Bits that the RTL never reads
[[allow]]
what = "unread_input"
names = ["mon_sample[0]", "mon_sample[1]", "mon_sample[2]", "mon_sample[8]", "mon_sample[9]", "mon_sample[10]",
    "mon_sample[16]", "mon_sample[17]", "mon_sample[18]", "mon_sample[24]", "mon_sample[25]", "mon_sample[26]"]
reason = "a sample selects one of the N_BINS = 32 bins by ((sample ^ 0x80) * 32) >> 8, its five upper bits, so bits 2:0 of each of the four samples are never read"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n"]
modes = ["func"]
reason = "raw asynchronous resets, each sampled by an eom_reset_sync on both clocks"

[[crossing]]
scheme = "synchroniser"
from = ["u_buffer_write.write_gray", "u_buffer_read.read_gray"]
reason = "Gray pointers of the elastic buffer, each into a three-stage eom_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ports_core.enable", "u_phase_request.request", "u_phase_apply.done", "u_reset_core.link_rst", "u_reset_rx.rx_half_reset"]
reason = "lane enable, phase request and done toggles, and the two reset halves of the crossing"

[[crossing]]
scheme = "qualified"
from = ["u_buffer_write.storage", "u_phase_request.code_hold", "u_phase_apply.applied_tag"]
reason = "buffer entries and the held phase code and tag, read only after the synchronized pointer or toggle shows them"

# Own checks' planted faults
[[fault]]
name = "scan_links_swapped"
build = "python3 tests/faults/scan_links_swapped.py"
command = "make SIM_STAGE=final scan-eom_lane"
says = "scan shift: FAIL"
needs = ["build/eom_lane/final.v"]

[[fault]]
name = "reset_dropped"
build = "python3 tests/faults/reset_dropped.py"
command = "make SIM_STAGE=final reset-eom_lane"
says = "reset check: FAIL"
needs = ["build/eom_lane/final.v"]

[[fault]]
name = "chain_ungated"
build = "python3 tests/faults/chain_ungated.py"
command = "make layout-final-eom_lane"
says = "check scan_chains: FAIL"
needs = ["build/eom_lane/final.def"]

[[fault]]
name = "unclocked_register"
build = "python3 tests/faults/unclocked_register.py"
command = "make flow-eom_lane"
says = "FAIL eom_lane unclocked register/latch pin"
needs = ["build/eom_lane/placed.def", "build/eom_lane/floorplan.def"]
