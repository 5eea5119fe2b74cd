# ============================================================================
# pnr_slice_route.tcl   Router's own repair and finish after routing
# ============================================================================

# Repair rounds on extracted wires, each routed and extracted again
set_opt_config -close_reachable 1
repair_routed_timing \
    -setup_margin $::setup_margin \
    -hold_margin $::hold_margin \
    -extract_args [list -ext_model_file $::rc_rules]

# markers the rounds left
finish_route
