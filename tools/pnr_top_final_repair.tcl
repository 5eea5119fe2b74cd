# ============================================================================
# pnr_top_final_repair.tcl   Router's repair on the routed top
# ============================================================================

# Setup, hold and limits on extracted wires, each round routed and
# extracted again; rounds that lose are taken back. Ends within reach are
# closed where the worst one is not.
set_opt_config -close_reachable 1

# With the top's core some 27% full, a period share is worth far more than
# its area: at the default price the repair left the miss runs' clock-gate
# enables 7 ps under the 20 ps it aims at and stopped (run top_rate3).
set_opt_config -area_per_period 20
repair_routed_timing -setup_margin $::routed_setup_margin -hold_margin $::hold_margin \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]

# markers the rounds left
finish_route
