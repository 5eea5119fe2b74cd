# ============================================================================
# ir.tcl   Static IR drop estimate of the placed slice
# ============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]

set stage [env_or SLICE_IR_STAGE 3_place]

# Typical corner, as the sign-off drop is judged, with default activity.
load_stage $pnr_dir $stage typical $macros
read_sdc $sdc_file
set_platform_rc
estimate_parasitics -placement

set_pdnsim_net_voltage -net VDD -voltage 0.70
set_pdnsim_net_voltage -net VSS -voltage 0.0

# The top feeds every M6 pin, so each strap is a source.
foreach net {VDD VSS} {
    analyze_power_grid -net $net -source_type STRAPS \
        -voltage_file [file join $reports_dir ${stage}_ir_$net.csv]
}
report_power
