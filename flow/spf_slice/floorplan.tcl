# ============================================================================
# floorplan.tcl   Slice outline, memory row, rows, taps and pins
# ============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]

read_platform $corner $macros
read_verilog $netlist
link_design $design

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set rams [find_macros $ram_master]
set ram_count [llength $rams]
if {$ram_count == 0} {
    error "floorplan: no $ram_master in $netlist"
}
set ram_master_obj [$db findMaster $ram_master]
set ram_width  [microns [$ram_master_obj getWidth]]
set ram_height [microns [$ram_master_obj getHeight]]

# One row along the top edge, as the floorplan section of the specification
# places them; the logic below it is one rectangle.
set ram_rows    1
set ram_per_row [expr {int(ceil(double($ram_count) / $ram_rows))}]
set ram_pitch   [snap_up [expr {$ram_width + $ram_channel}] $grid_x]

# Cell area as it will stand after the scan swap.
set cell_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set twin [scan_twin [$master getName]]
    if {$twin ne {}} {
        set twin_master [$db findMaster [lindex $twin 0]]
        set area [expr {[microns [$twin_master getWidth]] * [microns [$twin_master getHeight]]}]
        incr flop_count
    }
    set cell_area [expr {$cell_area + $area}]
}
set macro_area [expr {$ram_count * $ram_width * $ram_height}]

# Core area = (memories + cells * (1 + growth)) / utilization.  The growth
# covers taps, repair buffers and the scan enable tree, so that the placed
# slice comes out near the target.  With one memory row the row sets the
# width, with a strip on its right for the output registers and the clock
# pin, and the height follows from the area.  With two rows the height is
# the memory band and a logic band below it, and the width follows from the
# area, so the strip grows and the outline stays near square.
set core_area  [expr {($macro_area + $cell_area * (1.0 + $cell_growth)) / $utilization}]
set row_width  [expr {$ram_per_row * $ram_pitch + $ram_gap_right + $right_strip}]
set ram_band   [expr {$ram_rows * $ram_height + ($ram_rows - 1) * $ram_row_gap + $ram_gap_below}]
if {$ram_rows == 1} {
    set core_width  [snap_up $row_width $grid_x]
    set core_height [snap_up [expr {$core_area / $core_width}] $grid_y]
} else {
    set core_height [snap_up [expr {$ram_band + $logic_band}] $grid_y]
    set core_width  [snap_up [expr {max($row_width, $core_area / $core_height)}] $grid_x]
}
if {$core_height < $ram_band + $logic_band} {
    set core_height [snap_up [expr {$ram_band + $logic_band}] $grid_y]
}

# The memory row hangs from the top edge, and MX turns the pins upside
# down, so a row on the grid can leave every memory pin half an M4 track
# off its tracks, where the router finds no access to it.  The core then
# grows by one grid step, which moves the row by the odd half track.
set orient [orient_pins_left_pin_down $ram_master_obj clk]
lassign $pin_tracks track_offset track_pitch
for {set step 0} {$step < 4} {incr step} {
    set ram_y [snap_down [expr {$core_margin + $core_height - $ram_height}] $grid_y]
    set pin_y [pin_center_y $ram_master_obj clk $orient $ram_y]
    set off_track [expr {fmod(abs($pin_y - $track_offset), $track_pitch)}]
    if {min($off_track, $track_pitch - $off_track) < 1e-4} {
        break
    }
    set core_height [expr {$core_height + $grid_y}]
}
if {$step == 4} {
    error "floorplan: no row position puts the memory pins on the M4 tracks"
}
set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

puts [format "floorplan: %d memories in %d row(s), SLOTS %d" $ram_count $ram_rows [expr {8 * $ram_count}]]
puts [format "floorplan: cells %.1f um2 (%d flops after swap), memories %.1f um2" $cell_area $flop_count $macro_area]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
    -site $site_name
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Pin regions
# ----------------------------------------------------------------------------

# Back-end pins run along the bottom edge from the left corner, top-facing
# pins up the right edge.  The clock sits at the middle of the right edge.
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
            }
        }
    }
    return [lsort -dictionary -unique $names]
}

set backend_pins  [port_names {fl_* ra_* link_up}]
set lower_right   [port_names {dt_* rs_* ev_*}]
set upper_right   [port_names {lk_* scan_* rst_n}]

set track_side    [expr {0.048 * $pin_step_tracks}]
set track_bottom  [expr {0.048 * $pin_step_tracks}]
set middle        [expr {$die_height / 2.0}]

set bottom_end    [expr {$core_margin + [llength $backend_pins] * $track_bottom + 2.0}]
set lower_start   [expr {$middle - 1.0 - [llength $lower_right] * $track_side}]
set upper_end     [expr {$middle + 1.0 + [llength $upper_right] * $track_side}]
if {$lower_start < $core_margin || $upper_end > $die_height - $core_margin} {
    error "floorplan: the right edge is too short for its pins"
}

# ----------------------------------------------------------------------------
# Memory row
# ----------------------------------------------------------------------------

# Each memory has its pin channel on its left, with the clock, address and
# enable pins at the lower end, next to the rows.  The row hangs from the top
# edge.  A second row hangs below the first, with a band of cell rows
# between them for the first row's clock buffers and address registers.
set core_top [expr {$core_margin + $core_height}]
set keepouts {}
set index 0
foreach inst $rams {
    set row    [expr {$index / $ram_per_row}]
    set column [expr {$index % $ram_per_row}]
    set x [expr {$core_margin + $ram_channel + $column * $ram_pitch}]
    set x [snap_up $x $grid_x]
    set y [expr {$core_top - ($row + 1) * $ram_height - $row * $ram_row_gap}]
    set y [snap_down $y $grid_y]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    set gap_above [expr {$row == 0 ? $core_top - $y - $ram_height : $ram_gap_right}]
    lappend keepouts [keepout_box $inst [list $ram_channel $ram_gap_below $ram_gap_right $gap_above]]
    puts [format "floorplan: %s at %.3f %.3f %s" [$inst getName] $x $y $orient]
    incr index
}

# The strip holds no cells above the top-facing pins. Left open, it took
# the read data select of all eight banks into the corner beside the last
# memory, which drew the far banks' buffered read data up the strip and the
# select's outputs back down to the dt_ pins, and overflowed there.
set core_box     [$block getCoreArea]
set strip_bottom [snap_up [expr {$upper_end + $strip_clearance}] $grid_y]
lappend keepouts [list [lindex $keepouts end 2] [dbu $strip_bottom] [$core_box xMax] [$core_box yMax]]
puts [format "floorplan: strip closed above %.3f um" $strip_bottom]

add_placement_blockages $keepouts
cut_rows_by_boxes $keepouts $min_row_width

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell \
    -distance $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master $tap_master \
    -halo_width_x 0 \
    -halo_width_y 0 \
    -row_min_width $min_row_width

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set_io_pin_constraint -pin_names $backend_pins -region bottom:$core_margin-$bottom_end
set_io_pin_constraint -pin_names $lower_right  -region right:$lower_start-[expr {$middle - 1.0}]
set_io_pin_constraint -pin_names $upper_right  -region right:[expr {$middle + 1.0}]-$upper_end

# same shape as the pins that place_pins makes on this edge
set clock_pin_size {0.084 0.024}
place_pin -pin_name clk -layer $pin_layer_side \
    -location [list [expr {$die_width - [lindex $clock_pin_size 0] / 2}] [expr {[snap_down $middle 0.048] + 0.012}]] \
    -pin_size $clock_pin_size

place_pins \
    -hor_layers $pin_layer_side \
    -ver_layers $pin_layer_bottom \
    -min_distance $pin_step_tracks \
    -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

swap_scan_flops scan_en

save_stage $pnr_dir 1_floorplan
report_design_area
