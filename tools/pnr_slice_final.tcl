# ============================================================================
# pnr_slice_final.tcl   Router's own wiring check of the final slice
# ============================================================================

# Opens, dead ends and rings by metal alone; any fault stops the stage.
set wiring_faults [check_wiring]
if {$wiring_faults > 0} {
    error "final: $wiring_faults wiring faults"
}
