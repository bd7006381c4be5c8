# elara_eom: the top level, with eight eom_lane partitions and 17 memories
kind = "block"
kit = "asap7"
cells = 60000                      # twice the planned 30,000 instances of the top's own

[limits]
ir_drop_pct = 2.5                  # the top's share of the 3% per rail

[routing]
top_layer = "M7"

[timing]
max_delay_ns = 0.6                 # each Gray pointer bit within 600 ps

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.709                  # 1.41 GHz
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "rx_clk*"
modes = ["func"]
period_ns = 1.2045                 # 830.08 MHz + 100 ppm
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.port]]
name = "mon*"
modes = ["func"]
input_ns = [0.0, 0.480]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "phase*"
modes = ["func"]
output_ns = [0.0, 0.540]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.75]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[power]
macro_mw.fakeram_256x128 = 3.0     # each active histogram bank
macro_mw.fakeram7_256x256 = 5.0    # the result table

[[goal]]
figure = "bench_hits_per_word"     # FIGURE hits_per_word from the sustained workload run
min = 4.0
max = 4.0

[[goal]]
figure = "die_area_um2"            # bounding box of the L outline: 812.16 x 265.68 um, the PLL notch included
max = 215800
