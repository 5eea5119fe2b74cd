# ============================================================================
# setup.tcl   Slice paths and settings by flow stage
# ============================================================================

source [file join [file dirname [file normalize [info script]]] .. lib lib.tcl]
set project_root [file normalize [file join [file dirname [info script]] .. ..]]

# Fixed so that runs repeat exactly.
set_thread_count 4

# The place-and-route tool's own settings for a stage are kept with the
# tools, apart from these scripts, and are optional.
proc tool_settings {stage} {
    set file [file join $::project_root tools pnr_slice_$stage.tcl]
    if {[file exists $file]} {
        puts "settings: $file"
        source $file
    }
}

# ----------------------------------------------------------------------------
# Design and files
# ----------------------------------------------------------------------------

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set design      spf_slice
set netlist     [env_or SLICE_NETLIST   build/spf_slice/synth/spf_slice.v]
set sdc_file    [env_or SLICE_SDC       constraints/spf_slice_func.sdc]
set pnr_dir     [env_or SLICE_PNR_DIR   build/spf_slice/pnr]
set views_dir   [env_or SLICE_VIEWS_DIR build/spf_slice/views]
set reports_dir [file join $pnr_dir reports]
set ram_master  fakeram_256x128
set macros      [list $ram_master]

# Timing-driven steps run at the slow corner.  From global route on,
# repair also holds the fast corner, where hold into the memories binds.
set corner  slow
set corners {slow fast}

# Repair uses RVT and LVT; SLVT is left to synthesis, which keeps its share.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *_ASAP7_75t_SL}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set site_name       asap7sc7p5t
set utilization     0.62
set cell_growth     0.06
set ram_channel     8.0
set ram_gap_below   2.16
set ram_gap_right   1.08
set ram_row_gap     17.28
set right_strip     16.2
set strip_clearance 4.32
set logic_band      20.0
set core_margin     2.16
set min_row_width   14.0
set tap_master      TAPCELL_ASAP7_75t_R
set tap_distance    25

# x steps keep macros on the site and M5 grids, y steps on the rows.  A
# y step is an odd number of half M4 tracks, so that one of two adjacent
# steps puts the memory pins on the tracks (offset and pitch of the kit's
# track script).
set grid_x          0.432
set grid_y          1.08
set pin_tracks      {0.012 0.048}

set pin_layer_side   M4
set pin_layer_bottom M5
set pin_step_tracks  4

# ----------------------------------------------------------------------------
# Power grid and routing layers
# ----------------------------------------------------------------------------

set min_layer       M2
set max_layer       M6
set supply_layer    M6
# Global-route capacity kept back for the detailed router: a quarter on
# M2, where the cell pins are reached, less above it.  M3 and M4 already
# lose the tracks under the grid's via stacks from the rails to M5.
set route_reserve   {M2 0.25 M3 0.15 M4 0.10 M5 0.10 M6 0.10}
set rc_rules        $::env(PLATFORM_DIR)/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Scan and placement
# ----------------------------------------------------------------------------

set scan_in_ports   [lmap bit {0 1 2 3 4 5 6} {format "scan_in\[%d\]" $bit}]
set scan_out_ports  [lmap bit {0 1 2 3 4 5 6} {format "scan_out\[%d\]" $bit}]
set scan_max_length 1200
set scan_lanes      2
set scan_last_avoid {*stage1*}
set scan_buffer     BUFx4_ASAP7_75t_R
set scan_fanout     24
set port_buffer     BUFx2_ASAP7_75t_R

# Each output is driven by one strong cell at its pin, since the top's
# wires from the pins run some 200 um to the link stages and back-end
# ports (the slice's rs_ outputs had a weak cell 107 um inside the pin,
# 230 ps of slew at the top's load, in run top_clean).
set pin_driver       BUFx6f_ASAP7_75t_L
set pin_driver_inset 3.0

# The placer spreads cells until the route demand of its worst gcells
# falls to this share of their capacity.
set place_density   0.66
set routability     0.9

# Hold inside a block reads a few ps worse in flat timing at the top than
# alone, so repair keeps 5 ps in hand.
set hold_margin     5.0
set setup_margin    0.0

# ----------------------------------------------------------------------------
# Route and final
# ----------------------------------------------------------------------------

# A gap takes fillers of its neighbours' threshold voltage.
set fill_cells      {}
foreach vt {R L SL} {
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
set physical_cells  [concat $fill_cells $tap_master]
