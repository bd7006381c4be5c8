# eom_lane clock tree

# This stage follows placement and is not written yet. It will build the
# core_clk and rx_clk trees in LVT, within 320 ps and 380 ps of insertion and
# 60 ps of skew, stitch the scan chains by location, source the constraints
# again with clock_tree_built set, and repair hold at the fast corner.
