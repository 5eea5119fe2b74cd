# ============================================================================
# pnr_top_final_repair.tcl   Router's repair on the routed top
# ============================================================================

# Setup, hold and limits on extracted wires, each round routed and
# extracted again; rounds that lose are taken back.
repair_routed_timing -setup_margin $::setup_margin -hold_margin $::hold_margin \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
