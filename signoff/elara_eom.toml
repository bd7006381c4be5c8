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

# In func mode scan_clk reaches only the lanes' scan_clk pins, with the
# period and uncertainty of shift mode
[[timing.clock]]
name = "scan_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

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

# The lanes' boundary pins in func mode
# The lanes' timing views carry both core_clk and scan_clk arcs, so their
# ctl, sts and spill pins look like a domain of core_clk and scan_clk,
# which the constraints keep apart as physically exclusive. In func mode
# scan_mode holds every lane clock mux on core_clk, so each of these is a
# core_clk path, timed in one cycle.
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["u_dwell.ctl_timeout"]
to = ["u_lane[*].ctl_timeout"]
reason = "lane boundary: scan_mode selects core_clk at every clock mux of the lanes in func mode, so this is a core_clk path timed in one cycle; the lane view also carries scan_clk arcs for shift mode"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["u_dwell.ctl_stop"]
to = ["u_lane[*].ctl_stop"]
reason = "lane boundary: scan_mode selects core_clk at every clock mux of the lanes in func mode, so this is a core_clk path timed in one cycle; the lane view also carries scan_clk arcs for shift mode"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["u_dwell.ctl_start_tag"]
to = ["u_lane[*].ctl_start_tag"]
reason = "lane boundary: scan_mode selects core_clk at every clock mux of the lanes in func mode, so this is a core_clk path timed in one cycle; the lane view also carries scan_clk arcs for shift mode"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["g_lane[*].g_far.seq_out", "u_dwell.ctl_phase_seq"]
to = ["u_lane[*].ctl_phase_seq"]
reason = "lane boundary: scan_mode selects core_clk at every clock mux of the lanes in func mode, so this is a core_clk path timed in one cycle; the lane view also carries scan_clk arcs for shift mode"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["u_dwell.ctl_phase_load"]
to = ["u_lane[*].ctl_phase_load"]
reason = "lane boundary: scan_mode selects core_clk at every clock mux of the lanes in func mode, so this is a core_clk path timed in one cycle; the lane view also carries scan_clk arcs for shift mode"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["u_dwell.ctl_phase_code"]
to = ["u_lane[*].ctl_phase_code"]
reason = "lane boundary: scan_mode selects core_clk at every clock mux of the lanes in func mode, so this is a core_clk path timed in one cycle; the lane view also carries scan_clk arcs for shift mode"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["far_enable", "u_dwell.ctl_enable"]
to = ["u_lane[*].ctl_enable"]
reason = "lane boundary: scan_mode selects core_clk at every clock mux of the lanes in func mode, so this is a core_clk path timed in one cycle; the lane view also carries scan_clk arcs for shift mode"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["u_dwell.ctl_dwell_words"]
to = ["u_lane[*].ctl_dwell_words"]
reason = "lane boundary: scan_mode selects core_clk at every clock mux of the lanes in func mode, so this is a core_clk path timed in one cycle; the lane view also carries scan_clk arcs for shift mode"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["far_wide"]
to = ["u_lane[*].ctl_bank", "u_lane[*].ctl_dwell_words", "u_lane[*].ctl_phase_code", "u_lane[*].ctl_start_tag", "u_lane[*].ctl_timeout"]
reason = "lane boundary: scan_mode selects core_clk at every clock mux of the lanes in func mode, so this is a core_clk path timed in one cycle; the lane view also carries scan_clk arcs for shift mode"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["u_dwell.ctl_bank"]
to = ["u_lane[*].ctl_bank"]
reason = "lane boundary: scan_mode selects core_clk at every clock mux of the lanes in func mode, so this is a core_clk path timed in one cycle; the lane view also carries scan_clk arcs for shift mode"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["g_lane[*].g_far.pulse_out"]
to = ["u_lane[*].ctl_arm", "u_lane[*].ctl_phase_load", "u_lane[*].ctl_stop"]
reason = "lane boundary: scan_mode selects core_clk at every clock mux of the lanes in func mode, so this is a core_clk path timed in one cycle; the lane view also carries scan_clk arcs for shift mode"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["u_dwell.ctl_arm"]
to = ["u_lane[*].ctl_arm"]
reason = "lane boundary: scan_mode selects core_clk at every clock mux of the lanes in func mode, so this is a core_clk path timed in one cycle; the lane view also carries scan_clk arcs for shift mode"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["u_lane[*].sts_window_flags"]
to = ["g_lane[*].g_far.status_in", "u_dwell.window_flags_q"]
reason = "lane boundary: scan_mode selects core_clk at every clock mux of the lanes in func mode, so this is a core_clk path timed in one cycle; the lane view also carries scan_clk arcs for shift mode"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["u_lane[*].sts_window_end"]
to = ["g_lane[*].g_far.status_in", "u_dwell.window_end_q"]
reason = "lane boundary: scan_mode selects core_clk at every clock mux of the lanes in func mode, so this is a core_clk path timed in one cycle; the lane view also carries scan_clk arcs for shift mode"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["u_lane[*].sts_rx_reset"]
to = ["g_lane[*].g_far.status_in", "u_dwell.rx_reset_q", "u_regs.response_data"]
reason = "lane boundary: scan_mode selects core_clk at every clock mux of the lanes in func mode, so this is a core_clk path timed in one cycle; the lane view also carries scan_clk arcs for shift mode"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["u_lane[*].sts_phase_tag"]
to = ["g_lane[*].g_far.status_in", "u_dwell.phase_tag_q"]
reason = "lane boundary: scan_mode selects core_clk at every clock mux of the lanes in func mode, so this is a core_clk path timed in one cycle; the lane view also carries scan_clk arcs for shift mode"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["u_lane[*].sts_phase_seq"]
to = ["g_lane[*].g_far.status_in", "u_dwell.phase_seq_q"]
reason = "lane boundary: scan_mode selects core_clk at every clock mux of the lanes in func mode, so this is a core_clk path timed in one cycle; the lane view also carries scan_clk arcs for shift mode"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["u_lane[*].sts_phase_done"]
to = ["g_lane[*].g_far.status_in", "u_dwell.phase_done_q"]
reason = "lane boundary: scan_mode selects core_clk at every clock mux of the lanes in func mode, so this is a core_clk path timed in one cycle; the lane view also carries scan_clk arcs for shift mode"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["u_lane[*].spill_row"]
to = ["g_lane[*].g_far.spill_in", "u_hist_bank[*].u_rmw.request_row"]
reason = "lane boundary: scan_mode selects core_clk at every clock mux of the lanes in func mode, so this is a core_clk path timed in one cycle; the lane view also carries scan_clk arcs for shift mode"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["u_lane[*].spill_last"]
to = ["g_lane[*].g_far.spill_in", "u_hist_bank[*].u_rmw.request_last"]
reason = "lane boundary: scan_mode selects core_clk at every clock mux of the lanes in func mode, so this is a core_clk path timed in one cycle; the lane view also carries scan_clk arcs for shift mode"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["u_lane[*].spill_count"]
to = ["g_lane[*].g_far.spill_in", "u_hist_bank[*].u_rmw.request_count"]
reason = "lane boundary: scan_mode selects core_clk at every clock mux of the lanes in func mode, so this is a core_clk path timed in one cycle; the lane view also carries scan_clk arcs for shift mode"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["u_lane[*].spill_valid"]
to = ["g_lane[*].g_far.spill_in", "u_hist_bank[*].u_rmw.request_bank", "u_hist_bank[*].u_rmw.request_count", "u_hist_bank[*].u_rmw.request_last", "u_hist_bank[*].u_rmw.request_row", "u_hist_bank[*].u_rmw.request_valid"]
reason = "lane boundary: scan_mode selects core_clk at every clock mux of the lanes in func mode, so this is a core_clk path timed in one cycle; the lane view also carries scan_clk arcs for shift mode"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["u_lane[*].spill_bank"]
to = ["g_lane[*].g_far.spill_in", "u_hist_bank[*].u_rmw.request_bank"]
reason = "lane boundary: scan_mode selects core_clk at every clock mux of the lanes in func mode, so this is a core_clk path timed in one cycle; the lane view also carries scan_clk arcs for shift mode"
