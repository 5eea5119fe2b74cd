# ============================================================================
# pnr_top_place.tcl   Router settings for the top's placement and after
# ============================================================================

# Repair keeps every reset gate in front of a register as synthesis wrote
# it, because one rebuilt gate left u_regs.count_error[21] with a next state
# that the equivalence check of the routed netlist could not match.
set_opt_config -keep_reset_gates 1
