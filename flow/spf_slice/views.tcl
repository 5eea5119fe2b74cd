# ============================================================================
# views.tcl   Slice abstract or one corner's timing view
# ============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]

set stage [env_or SLICE_VIEW_STAGE 6_final]
set view  [env_or SLICE_VIEW lef]

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

if {$view eq "lef"} {
    foreach lef [platform_lefs] {
        read_lef $lef
    }
    read_lef [lindex [macro_views $ram_master] 0]
    read_db [stage_path $pnr_dir $stage]
    write_block_abstract [file join $views_dir $design.lef]
    exit 0
}

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------

# One corner is loaded in this session, so the view carries that corner's
# clock-to-output alone.
load_stage $pnr_dir $stage $view $macros
set tag [string tolower $::corner_tag($view)]

set tree_built [expr {![string match {[123]_*} $stage]}]
set ::clock_tree_built $tree_built
set_platform_rc
if {[string match 6_* $stage]} {
    extract_parasitics -ext_model_file $rc_rules -for_timing
} else {
    if {$tree_built} {
        set_wire_rc -clock -layer M5
    }
    estimate_parasitics -placement
}

# Read after the parasitics, because the port budgets take their reference
# register from the clock arrivals of that moment.
set view_sdc [file join $views_dir ${design}_views.sdc]
copy_sdc_without_driving_cells $sdc_file $view_sdc
read_sdc $view_sdc
if {$tree_built} {
    set_propagated_clock [all_clocks]
}
write_block_timing [file join $views_dir ${design}_$tag.lib] $view
