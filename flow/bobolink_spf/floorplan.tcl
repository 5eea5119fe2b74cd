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
set notch_left   [snap_up [expr {max([instance_box u_slice5 xmin], $band_left + $band_width)}] $site_width]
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

# On the signal layers the obstruction stands back from the inner edges,
# because the host and corner pins end on them and the router counts a pin
# end that touches an obstruction as an end-of-line spacing fault. On the
# supply layers it meets the edge, where the straps end.
set notch_keepout [list [expr {$notch_left + $notch_clearance}] [expr {$notch_bottom + $notch_clearance}] \
                       $die_width $die_height]
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    set box [expr {[$layer getName] in $supply_layers ? $notch : $notch_keepout}]
    odb::dbObstruction_create $block $layer {*}[lmap value $box {dbu $value}]
}

# ----------------------------------------------------------------------------
# Turn-ins in front of the pin fields
# ----------------------------------------------------------------------------

# Some 600 wires of each slice's links leave its pin field on M4 and turn
# along the band or channel in front of it. Cells placed there took the
# tracks of those turns, and global routing overflowed on some 3,000 edges,
# so a soft blockage keeps global placement out of a strip in front of
# every pin field; repair may still put buffers there. The strip reaches
# out by turn_in_width, and stops at the notch, at a slice across the
# channel, or halfway across a channel that two pin fields share.
foreach {name column row orient} $slice_cells {
    lassign [link_pin_field $name] edge low high side
    set low   [expr {$low - $turn_in_margin}]
    set high  [expr {$high + $turn_in_margin}]
    set reach [expr {$edge + $side * $turn_in_width}]
    foreach {other other_column other_row other_orient} $slice_cells {
        if {$other eq $name || [instance_box $other ymax] <= $low || [instance_box $other ymin] >= $high} {
            continue
        }
        set facing [instance_box $other [expr {$side > 0 ? "xmin" : "xmax"}]]
        if {($facing - $edge) * $side <= 0} {
            continue
        }
        if {[lindex [link_pin_field $other] 0] == $facing} {
            set facing [expr {($edge + $facing) / 2.0}]
        }
        if {($facing - $reach) * $side < 0} {
            set reach $facing
        }
    }
    if {$side > 0 && $high > $notch_bottom && $notch_left > $edge && $notch_left < $reach} {
        set reach $notch_left
    }
    set box [list [expr {min($edge, $reach)}] $low [expr {max($edge, $reach)}] $high]
    create_blockage -region $box -soft
    puts [format "turn-ins of %s: (%.1f %.1f) (%.1f %.1f)" $name {*}$box]
}

# ----------------------------------------------------------------------------
# Return unit above the channel head
# ----------------------------------------------------------------------------

if {$return_max_density > 0} {
    create_blockage -region $return_area -max_density $return_max_density
    puts [format "return area: (%.1f %.1f) (%.1f %.1f) at most %d%%" {*}$return_area $return_max_density]
}

# ----------------------------------------------------------------------------
# Row channels of the left column
# ----------------------------------------------------------------------------

# These channels carry the back-end wires from the left edge to the slices'
# bottom pins. Top logic that global placement spread into them took the
# horizontal tracks where they open into the band and the column channel,
# and global routing overflowed there, so a soft blockage keeps it out.
# It starts past the fill stage below the slice's fill pins.
foreach {lower upper} {u_slice4 u_slice0 u_slice0 u_slice1 u_slice1 u_slice2 u_slice2 u_slice3} {
    set start [lindex [fill_stage_box $upper $fill_margin] 2]
    set box [list $start [instance_box $lower ymax] [instance_box $upper xmax] [instance_box $upper ymin]]
    create_blockage -region $box -soft
    puts [format "row channel above %s: (%.1f %.1f) (%.1f %.1f)" $lower {*}$box]
}

# ----------------------------------------------------------------------------
# Back-end pins
# ----------------------------------------------------------------------------

# Bottom edge: each pin right below its slice pin, so the route is one
# straight M5 wire across the bottom margin.
foreach slice {u_slice4 u_slice5 u_slice6} {
    foreach {port layer x y} [slice_port_pins $slice be* 1] {
        place_pin -pin_name $port -layer $layer -location [list $x [expr {$pin_length / 2.0}]] \
            -pin_size [pin_size $layer horizontal]
    }
}

# Left edge: in the row channel below each slice, sorted so that the turn-ins
# to the bottom pins do not cross.
foreach {slice below} {u_slice0 u_slice4 u_slice1 u_slice0 u_slice2 u_slice1 u_slice3 u_slice2} {
    set ports {}
    foreach {port layer x y} [lsort -stride 4 -index 2 -real -decreasing [slice_port_pins $slice be* 1]] {
        lappend ports $port
    }
    set top    [expr {[instance_box $slice ymin] - 0.5}]
    set bottom [expr {[instance_box $below ymax] + 0.5}]
    place_pin_span $ports vertical 0.0 1 $bottom $top {M4 M6}
}

# be7 runs over u_slice6 on M7, beside the be6 pins.
set be6_left [lindex [lsort -real [lmap {port layer x y} [slice_port_pins u_slice6 be* 1] {set x}]] 0]
set be7_ports [lmap {port layer x y} [slice_port_pins u_slice7 be* 1] {set port}]
set be7_width [expr {[llength $be7_ports] * 0.128}]
place_pin_span $be7_ports horizontal 0.0 1 \
    [expr {$be6_left - 4.0 - $be7_width}] [expr {$be6_left - 4.0}] {M7}

# ----------------------------------------------------------------------------
# Miss forward
# ----------------------------------------------------------------------------

# The pins stand at the mouth of the column channel between u_slice5 and
# u_slice6, so that their wires are buffered up the channel to the return
# unit. Beneath u_slice5 they crossed the slice unbuffered, and mf_ready
# to the miss registers and the miss registers to mf_ missed by up to 72 ps.
# The scan pins of u_slice5 and u_slice6 take M5 and M7 there, so these
# take M3.
set mf_left  [expr {[instance_box u_slice5 xmax] + $macro_halo}]
set mf_right [expr {[instance_box u_slice6 xmin] - $macro_halo}]
place_pin_span [port_names mf_*] horizontal 0.0 1 $mf_left $mf_right {M3}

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
set corner_scan [concat $clk_chain_in $hclk_chain_in $clk_chain_out $hclk_chain_out]
foreach {slice edge} $scan_port_edges {
    if {$edge eq "corner"} {
        lappend corner_scan {*}[lmap {port layer x y} [slice_port_pins $slice {scan_[io]*}] {set port}]
    }
}
place_pin_span [lsort -dictionary $corner_scan] horizontal $corner_y -1 \
    [expr {$corner_x + 17.0}] [expr {$corner_x + 33.0}] {M5 M7}
place_pin_span [port_names hd_*] horizontal $corner_y -1 \
    [expr {$corner_x + 36.0}] [expr {$corner_x + 66.0}] {M5 M7}

# Host commands on the vertical inner edge, just above the corner.
place_pin_span [port_names hc_*] vertical $corner_x -1 \
    [expr {$corner_y + 1.0}] [expr {$corner_y + 13.0}] {M4 M6}

# ----------------------------------------------------------------------------
# Scan ports of the slice chains
# ----------------------------------------------------------------------------

# Each slice's chains leave the die right beside its scan pins, which face
# the top logic. A port at the far corner would cost more than the half
# period that the port budget leaves. A column channel shared by two slices
# is split between them, half beside each.
foreach {slice edge} $scan_port_edges {
    set pins  [slice_port_pins $slice {scan_[io]*}]
    set ports [lsort -dictionary [lmap {port layer x y} $pins {set port}]]
    set pin_x [expr {[tcl::mathop::+ {*}[lmap {port layer x y} $pins {set x}]] / [llength $ports]}]
    set pin_y [expr {[tcl::mathop::+ {*}[lmap {port layer x y} $pins {set y}]] / [llength $ports]}]
    if {abs($pin_x - [instance_box $slice xmax]) < abs($pin_x - [instance_box $slice xmin])} {
        set beside [list [expr {$pin_x + 0.5}] [expr {$pin_x + $channel_max / 2.0 - 0.5}]]
    } else {
        set beside [list [expr {$pin_x - $channel_max / 2.0 + 0.5}] [expr {$pin_x - 0.5}]]
    }
    switch $edge {
        band {
            place_pin_span $ports vertical $notch_left -1 \
                [expr {$pin_y - 5.0}] [expr {$pin_y + 5.0}] {M4 M6}
        }
        notch {
            place_pin_span $ports horizontal $notch_bottom -1 {*}$beside {M5 M7}
        }
        bottom {
            place_pin_span $ports horizontal 0.0 1 {*}$beside {M5 M7}
        }
    }
}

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
