# ============================================================================
# setup.tcl   Top-level paths and settings by flow stage
# ============================================================================

source [file join [file dirname [file normalize [info script]]] .. lib lib.tcl]
source [file join [file dirname [file normalize [info script]]] procs.tcl]

set project_root [file normalize [file join [file dirname [info script]] .. ..]]

# Fixed so that runs repeat exactly.
set_thread_count 4

# The router's own settings for a stage are kept with the tools, apart from
# these scripts, and are optional.
proc tool_settings {stage} {
    set file [file join $::project_root tools pnr_top_$stage.tcl]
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

set design      bobolink_spf
set netlist     [env_or TOP_NETLIST build/bobolink_spf/synth/bobolink_spf.v]
set sdc_file    [env_or TOP_SDC     constraints/bobolink_spf_func.sdc]
set pnr_dir     [env_or TOP_PNR_DIR build/bobolink_spf/pnr]
set slice_lef   [env_or SLICE_LEF   build/spf_slice/views/spf_slice.lef]
set slice_lib   [env_or SLICE_LIB   build/spf_slice/views/spf_slice_ss.lib]
set reports_dir [file join $pnr_dir reports]
set limits_file signoff/bobolink_spf.limits.toml

# Timing-driven steps run at the slow corner; from global route on, repair
# sees the fast corner too.
set corner  slow
set corners {slow fast}

# Repair uses RVT and LVT; SLVT is left to synthesis, which keeps its share.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *_ASAP7_75t_SL}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set site_name       asap7sc7p5t
set channel_max     12.0
# The band is twice its minimum, because the links of u_slice1 to u_slice3
# need some 870 vertical tracks at its foot, where 12 um holds about 700.
set band_min        12.0
set band_width      24.0
set turn_in_width   24.0
set turn_in_margin  5.0
set bottom_margin   4.32
set macro_halo      1.0
set notch_clearance 0.2
set tap_master      TAPCELL_ASAP7_75t_R
set tap_distance    25
set pin_length      0.5

# (column, row) of each cell of the grid and the slice orientation
set slice_cells {
    u_slice4 0 0 R0
    u_slice0 0 1 R0
    u_slice1 0 2 R0
    u_slice2 0 3 R0
    u_slice3 0 4 R0
    u_slice5 1 0 R0
    u_slice6 2 0 MY
    u_slice7 2 1 MY
}

# Edge that takes each slice's scan ports, the one nearest its scan pins:
# the notch's vertical edge across the band, its horizontal edge, the die's
# bottom edge in a column channel, or the inner corner with the top's chains
set scan_port_edges {
    u_slice0 corner
    u_slice1 band
    u_slice2 band
    u_slice3 band
    u_slice4 bottom
    u_slice5 bottom
    u_slice6 bottom
    u_slice7 notch
}

# ----------------------------------------------------------------------------
# Routing layers and power grid
# ----------------------------------------------------------------------------

set min_layer        M2
set min_clock_layer  M4
set max_layer        M7
set supply_layers    {M8 M9}
set slice_power_mw   60.0
set bump_pitch       50.0
set bump_size        16.0

# ----------------------------------------------------------------------------
# Scan and placement
# ----------------------------------------------------------------------------

# The SDC runs in this global scope, so these names keep clear of its own.

# Chains 56 to 78 of the top are on clk, chain 79 on hclk; chains 0 to 55
# are the slices' own, seven each.
set clk_chain_bits {}
for {set bit 56} {$bit <= 78} {incr bit} {
    lappend clk_chain_bits $bit
}
set clk_chain_in     [lmap bit $clk_chain_bits {format "scan_in\[%d\]" $bit}]
set clk_chain_out    [lmap bit $clk_chain_bits {format "scan_out\[%d\]" $bit}]
set hclk_chain_in    {scan_in[79]}
set hclk_chain_out   {scan_out[79]}
set scan_last_avoid  {*stage1*}
set scan_by_leaf     [env_or TOP_SCAN_BY_LEAF 1]
set scan_buffer      BUFx4_ASAP7_75t_R
set scan_fanout      24

set place_density     [env_or TOP_PLACE_DENSITY 0.55]

# The return unit's buffers and merges gathered above the channel head at
# up to 4,700 cells a 40 um square (run top_closure2), where global route
# then detoured the clock by up to 377 ps; the area is held to a density.
set return_area        [env_or TOP_RETURN_AREA {360.0 110.0 470.0 250.0}]
set return_max_density [env_or TOP_RETURN_DENSITY 45]
set fill_margin       15.0
set mf_chain_step     90.0

# Link outputs of a slice whose load stands over link_chain_reach um away
# get repeaters at most link_chain_step um apart.
set link_chain_pins   {rs_* dt_* ev_*}
set link_chain_buffer BUFx6f_ASAP7_75t_L
set link_chain_reach  100.0
set link_chain_step   90.0
set reset_chain_buffer    BUFx12f_ASAP7_75t_L
set reset_chain_step      90.0
set reset_chain_clearance 3.0
set be_buffer         BUFx12f_ASAP7_75t_L
set port_buffer       BUFx4f_ASAP7_75t_R
set be_buffer_reach   20.0
set port_buffer_inset 3.0
set be_crossing       100.0
set setup_margin      0.0

# Repair on routed wires aims 20 ps over: sign-off read the miss runs'
# clock-gate enables 14 ps below the router (run top_rate2), and the hd_
# merge 3.1 ps short where the router read it as met (run top_closure17).
set routed_setup_margin 20.0

# A little hold margin covers the difference between the router's
# extraction and sign-off's; from global route on the fast corner is
# repaired directly, where the scan paths alone miss on some 10,000 ends.
set hold_margin       2.0
set hold_uncertainty  8.0
set slice_hold_margin 27.0
set hold_pad_cell     BUFx2_ASAP7_75t_R
set hold_pad_room     60.0
set fill_hold_cells   {HB3xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R}
set fill_hold_margin  10.0

# Sign-off's hold misses on the layout before the pads, with the delay of
# each cell at FF and SS on the routed fill paths (ps, run top_closure6)
set hold_eco_file  [env_or TOP_HOLD_ECO flow/bobolink_spf/hold_eco.tsv]
set hold_eco_cells {HB1xp67_ASAP7_75t_R 12 37 HB2xp67_ASAP7_75t_R 21 60 HB3xp67_ASAP7_75t_R 27 81 HB4xp67_ASAP7_75t_R 36 117}
set hold_eco_room  10.0

# The list's ends came from earlier layouts. The router reads hold on them
# up to 25 ps more kindly than sign-off, so an end that it reads 30 ps clear
# after its own repair needs no pad. Stale pads on the back-end fill inputs
# of slice 5 cost up to 19 ps of setup at SS with 60 to 68 ps of hold left
# at FF (run top_rate9). Output ports are padded as listed, because the
# router takes their reference clock 44 ps late at FF (run top_rate7).
set hold_eco_clear 30.0

# Sign-off's setup misses with hold to spare, where the trim's margins for
# the router's kinder hold reading leave the buffers in place (scan_in
# paths 8.6 ps short of setup at SS with 38 ps of hold at FF, run
# top_rate9)
set setup_eco_file [env_or TOP_SETUP_ECO flow/bobolink_spf/setup_eco.tsv]

# Sign-off read the back-end fill inputs 5 ps short of setup with 55 to
# 71 ps of hold slack at FF behind four delay cells (release 1.1), while the
# router read them as met. Hold buffers come off paths that the router
# gives less than the target, while hold keeps the margin. A delay cell's
# delay at SS is 2.85 to 3.26 times its delay at FF on the fill paths (HB2
# to HB4, run top_closure6), against some 2 for a buffer, so the trim
# takes each cell's share at FF by its kind. From a port or a slice the
# router read hold at FF up to 25 ps more kindly than sign-off (hc_lba[6]:
# +13.2 against -12.0 ps, run top_closure19), in part because sign-off's
# port budgets count from a register that is clocked 15 ps earlier at FF
# (311.4 against 326.7 ps). A margin of 20 ps there left 30 ends up to
# 11.9 ps short (run top_closure17), so those paths keep 42 ps, the others
# 20 ps.
set trim_delay_ratios     {HB* 2.8 * 2.0}
set trim_setup_target     25.0
set trim_hold_margin      20.0
set trim_port_hold_margin 42.0

# Hold repair may also use the kit's delay cells, which the general bar on
# the weakest cells excludes. The port paths need some 60 ps each behind a
# clock of about 680 ps with 5% derates, and one delay cell does what takes
# four or more buffers.
set hold_cells       {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# ----------------------------------------------------------------------------
# Fillers and layout
# ----------------------------------------------------------------------------

# Rows take fillers of the threshold voltage of their neighbours, so every
# flavour is offered. Decap cells are left out, because placed after
# routing they can break the spacing to the wires above them.
set filler_cells {}
foreach vt {R L SL} {
    foreach filler {FILLER FILLERxp5} {
        lappend filler_cells ${filler}_ASAP7_75t_$vt
    }
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# Every clock cell is LVT, as in the slice, so that the flat insertion delay
# stays within 650 ps at SS and all branches scale alike between corners.
# Pads in another flavour than the tree put the slices and the top's
# registers apart at FF, and hold repair then filled the back-end outputs
# with delay cells.
set clock_buffers     {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew    40

# The trunk to the slice clock pins is built by hand, one repeater chain a
# slice, because the tree builder spent some 350 ps on it.
set trunk_root_buffer BUFx24_ASAP7_75t_L
set trunk_buffer      BUFx12f_ASAP7_75t_L
set trunk_pad_buffer  BUFx4f_ASAP7_75t_L
set trunk_step        150.0
set trunk_tolerance   8.0
set trunk_pad_delay   17.0

# Clock gates of the stream entries' positions took their enables 0.7 ps
# late at SS, and the final repair gave up at 4.7 ps short by its own
# reading (run top_rate9). Such gates are delayed by pads on the routed
# layout, at most two a gate, while the paths behind them keep the target.
set gate_setup_target 15.0
set gate_pads_most    2

# Mean late arrival at the slice's registers behind its clock pin, from the
# slice's final stage (ps, slow corner). The top registers are delayed
# by this much against the slice pins.
set slice_clock_mean  [env_or SLICE_CLOCK_MEAN 266.0]

# ----------------------------------------------------------------------------
# Session set-up
# ----------------------------------------------------------------------------

proc read_top_views {} {
    global corner slice_lef slice_lib
    read_platform $corner
    read_lef $slice_lef
    read_slice_timing
}

# The slice is a black box for timing until its own views exist.
proc read_slice_timing {} {
    global slice_lib
    if {[file exists $slice_lib]} {
        read_liberty $slice_lib
    } else {
        puts "note: no slice timing view at $slice_lib, paths at the slice pins are not timed"
    }
}

proc read_top_constraints {} {
    global sdc_file dont_use_cells
    read_sdc $sdc_file
    set_platform_rc

    # The platform gives M8 and M9 no resistance, which stops the grid
    # analysis; these are the extraction rules' values.
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

    set_dont_use $dont_use_cells
}

proc set_top_layers {} {
    global min_layer min_clock_layer max_layer
    set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
}

proc open_stage {stage} {
    global pnr_dir corner
    load_stage $pnr_dir $stage $corner
    read_slice_timing
    read_top_constraints
    set_top_layers
}

# Both corners in one session, each with the slice's own view of it
proc open_stage_corners {stage} {
    global pnr_dir corners slice_lib
    load_stage_corners $pnr_dir $stage $corners
    foreach view $corners {
        set tag [string tolower $::corner_tag($view)]
        read_liberty -corner $view [file join [file dirname $slice_lib] spf_slice_$tag.lib]
    }
    read_top_constraints
    set_top_layers
}
