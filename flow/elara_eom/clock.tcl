# elara_eom clock tree

# The core clock trunk is built here once the lanes' routed views give their
# clock pin latency: an H-tree from the core_clk port along the channel above
# the lanes to every lane's core_clk pin and up the memories' pin channels,
# on double-width M7 with LVT BUFx24 repeaters about every 250 um, budgeted at
# 300 ps with the scan clock mux. No step of the flow runs this file yet.
