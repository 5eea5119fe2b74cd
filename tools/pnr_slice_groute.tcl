# ============================================================================
# pnr_slice_groute.tcl   Place-and-route tool settings for global route
# ============================================================================

# As in placement, repair closes the ends within reach.
set_opt_config -close_reachable 1
