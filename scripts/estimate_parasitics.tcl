# ============================================================================
# estimate_parasitics.tcl   Placement parasitics and netlist of one level
# ============================================================================

source [file join [file dirname [file normalize [info script]]] .. flow lib lib.tcl]

set_thread_count 2

set level    $::env(CHECK_LEVEL)
set database $::env(CHECK_DB)
set out_dir  $::env(CHECK_OUT)

if {![file exists $database]} {
    puts "estimate: no database at $database"
    exit 1
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# The top's database holds the slice abstract. The slice's timing view is
# read only so that the timer sees its pins, and it never reaches a check.
if {$level eq "spf_slice"} {
    load_stage [file dirname $database] [file rootname [file tail $database]] slow {fakeram_256x128}
} else {
    load_stage [file dirname $database] [file rootname [file tail $database]] slow
    read_liberty $::env(CHECK_SLICE_LIB)
}
set_platform_rc

# The clock tree is priced on M5, as the flow sizes it.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Outputs in the layout of the sign-off folder
# ----------------------------------------------------------------------------

file mkdir $out_dir/layout $out_dir/parasitics
write_verilog $out_dir/layout/final.v
write_def $out_dir/layout/final.def

# ASAP7 has one set of wire values, so both corners get the same estimate.
estimate_parasitics -placement -spef_file $out_dir/parasitics/SS.spef
file copy -force $out_dir/parasitics/SS.spef $out_dir/parasitics/FF.spef

set note [open $out_dir/SOURCE w]
puts $note "$database with parasitics estimated from the placement, not extracted"
close $note
puts "estimate: wrote $out_dir"
