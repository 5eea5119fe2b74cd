# ============================================================================
# lib.tcl   Loads the shared flow procedures
# ============================================================================

set ::flow_lib_dir [file dirname [file normalize [info script]]]

foreach part {platform floorplan scan clock ports views} {
    source [file join $::flow_lib_dir $part.tcl]
}
