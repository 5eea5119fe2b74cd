# ============================================================================
# floorplan.tcl   L outline, slice placements, notch and pins
# ============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]

read_top_views
read_verilog $netlist
link_design $design
read_top_constraints

set block          [ord::get_db_block]
set dbu_per_micron [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Grid of slice-sized cells
# ----------------------------------------------------------------------------

set site        [find_site $site_name]
set site_width  [expr {double([$site getWidth]) / $dbu_per_micron}]
set row_height  [expr {double([$site getHeight]) / $dbu_per_micron}]

set slice_master [[ord::get_db] findMaster spf_slice]
set slice_width  [expr {double([$slice_master getWidth]) / $dbu_per_micron}]
set slice_height [expr {double([$slice_master getHeight]) / $dbu_per_micron}]

# Channels are cut down to the site and row grid, so they never exceed the
# limit; the band beside the notch is then widened back to its minimum.
set column_x [list 0.0]
for {set column 1} {$column < 3} {incr column} {
    set previous [lindex $column_x end]
    lappend column_x [snap_down [expr {$previous + $slice_width + $channel_max}] $site_width]
}
set row_y [list [snap_down $bottom_margin $row_height]]
for {set row 1} {$row < 5} {incr row} {
    set previous [lindex $row_y end]
    lappend row_y [snap_down [expr {$previous + $slice_height + $channel_max}] $row_height]
}

# place_macro moves each slice onto the routing tracks by up to a pitch, so
# the die gets that much spare at its top and right edges.
set die_width  [snap_up [expr {[lindex $column_x 2] + $slice_width + 0.2}] $site_width]
set die_height [snap_up [expr {[lindex $row_y 4] + $slice_height + 0.3}] $row_height]

# ----------------------------------------------------------------------------
# Die, rows and tracks
# ----------------------------------------------------------------------------

# The core keeps one row from the bottom and top edges, so that no rail
# reaches past the die.
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
                     -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]] \
                     -site $site_name
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_top_layers

# ----------------------------------------------------------------------------
# Slice placements
# ----------------------------------------------------------------------------

# The right column is mirrored so that its top-facing pins look back at the
# top logic.
foreach {name column row orient} $slice_cells {
    set x [lindex $column_x $column]
    set y [lindex $row_y $row]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    [$block findInst $name] setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Notch of the host-interface block
# ----------------------------------------------------------------------------

set band_left    [instance_box u_slice1 xmax]
set notch_left   [snap_up [expr {max([instance_box u_slice5 xmin], $band_left + $band_min)}] $site_width]
set notch_bottom [snap_down [instance_box u_slice1 ymin] $row_height]

puts [format "outline: die %.3f x %.3f um, notch from (%.3f, %.3f), band %.3f um" \
    $die_width $die_height $notch_left $notch_bottom [expr {$notch_left - $band_left}]]

# Rows stop at the notch with the same halo as at a slice, so that no rail
# touches the notch blockage.
set row_end    [dbu [snap_down [expr {$notch_left - $macro_halo}] $site_width]]
set row_limit  [dbu [expr {$notch_bottom - $macro_halo}]]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $row_limit || [$box xMax] <= $row_end} {
        continue
    }
    set name     [$row getName]
    set row_site [$row getSite]
    set orient   [$row getOrient]
    lassign [$row getOrigin] origin_x origin_y
    set kept [expr {($row_end - $origin_x) / [$row_site getWidth]}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $row_site $origin_x $origin_y \
        $orient HORIZONTAL $kept [$row_site getWidth]
}

set notch [list $notch_left $notch_bottom $die_width $die_height]
create_blockage -region $notch

foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer {*}[lmap value $notch {dbu $value}]
    }
}

# ----------------------------------------------------------------------------
# Back-end pins
# ----------------------------------------------------------------------------

# Bottom edge: each pin right below its slice pin, so the route is one
# straight M5 wire across the bottom margin.
foreach slice {u_slice4 u_slice5 u_slice6} {
    foreach {port layer x y} [slice_port_pins $slice] {
        place_pin -pin_name $port -layer $layer -location [list $x [expr {$pin_length / 2.0}]] \
            -pin_size [pin_size $layer horizontal]
    }
}

# Left edge: in the row channel below each slice, sorted so that the turn-ins
# to the bottom pins do not cross.
foreach {slice below} {u_slice0 u_slice4 u_slice1 u_slice0 u_slice2 u_slice1 u_slice3 u_slice2} {
    set ports {}
    foreach {port layer x y} [lsort -stride 4 -index 2 -real -decreasing [slice_port_pins $slice]] {
        lappend ports $port
    }
    set top    [expr {[instance_box $slice ymin] - 0.5}]
    set bottom [expr {[instance_box $below ymax] + 0.5}]
    place_pin_span $ports vertical 0.0 1 $bottom $top {M4 M6}
}

# be7 runs over u_slice6 on M7, beside the be6 pins.
set be6_left [lindex [lsort -real [lmap {port layer x y} [slice_port_pins u_slice6] {set x}]] 0]
set be7_ports [lmap {port layer x y} [slice_port_pins u_slice7] {set port}]
set be7_width [expr {[llength $be7_ports] * 0.128}]
place_pin_span $be7_ports horizontal 0.0 1 \
    [expr {$be6_left - 4.0 - $be7_width}] [expr {$be6_left - 4.0}] {M7}

# ----------------------------------------------------------------------------
# Miss forward
# ----------------------------------------------------------------------------

set be5_right [lindex [lsort -real -decreasing [lmap {port layer x y} [slice_port_pins u_slice5] {set x}]] 0]
set mf_start  [expr {$be5_right + 10.0}]
place_pin_span [port_names mf_*] horizontal 0.0 1 $mf_start [expr {$mf_start + 40.0}] {M7}

# ----------------------------------------------------------------------------
# Inner corner: clocks, resets, scan, AHB-Lite and host data
# ----------------------------------------------------------------------------

# These pins lie inside the bounding box, on the notch's inner edges, with
# their shapes on the L side so that the notch blockage leaves them free.
set corner_x $notch_left
set corner_y $notch_bottom

place_pin_span {clk rst_n hclk hresetn scan_en} horizontal $corner_y -1 \
    [expr {$corner_x + 0.5}] [expr {$corner_x + 3.0}] {M5}
place_pin_span [port_names ahb_*] horizontal $corner_y -1 \
    [expr {$corner_x + 4.0}] [expr {$corner_x + 16.0}] {M5 M7}
place_pin_span [concat [port_names scan_in*] [port_names scan_out*]] horizontal $corner_y -1 \
    [expr {$corner_x + 17.0}] [expr {$corner_x + 33.0}] {M5 M7}
place_pin_span [port_names hd_*] horizontal $corner_y -1 \
    [expr {$corner_x + 36.0}] [expr {$corner_x + 66.0}] {M5 M7}

# Host commands on the vertical inner edge, just above the corner.
place_pin_span [port_names hc_*] vertical $corner_x -1 \
    [expr {$corner_y + 1.0}] [expr {$corner_y + 13.0}] {M4 M6}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance \
        -tapcell_master $tap_master \
        -endcap_master $tap_master \
        -halo_width_x $macro_halo \
        -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# The chains are stitched by location once the cells are placed.
swap_scan_flops scan_en

save_stage $pnr_dir 1_floorplan
