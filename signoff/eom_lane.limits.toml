# eom_lane: one lane partition of elara-EOM, hardened once and placed eight times
kind = "block"
kit = "asap7"
cells = 72000                      # twice the planned 36,000 instances

[limits]
ir_drop_pct = 0.5                  # the lane's share of the 3% per rail

[routing]
top_layer = "M5"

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
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[goal]]
figure = "die_area_um2"            # the partition outline at 62% utilization: 93.906 x 118.26 um
max = 11110
