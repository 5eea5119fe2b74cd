# ============================================================================
# pnr_top_route_finish.tcl   Router's marker clean-up after detailed routing
# ============================================================================

# markers the detailed route left, before extraction refuses them
finish_route
