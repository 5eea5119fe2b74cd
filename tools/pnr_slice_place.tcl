# ============================================================================
# pnr_slice_place.tcl   Place-and-route tool settings for slice placement
# ============================================================================

# Repair also closes the ends that are within reach when the worst one is
# not, for about 0.1% of area.
set_opt_config -close_reachable 1
