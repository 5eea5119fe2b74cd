# ============================================================================
# pnr_top_clock_trunk.tcl   Router settings for the top's clock trunk
# ============================================================================

# The trunk chains keep to M6 and M7, whose resistance is about 60% of
# M5's, so that the far slices are reached in fewer and faster stages.
set_net_routing -layers M6-M7 [get_nets clk_trunk_*]
