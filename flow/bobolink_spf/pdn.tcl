# ============================================================================
# pdn.tcl   Power mesh up to M9, slice connections and bumps
# ============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]

open_stage 1_floorplan
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core mesh
# ----------------------------------------------------------------------------

# Rails and the M5/M6 straps stop at the slices, whose own grid owns those
# layers. M7 crosses the slices and lands on their M6 straps.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40  -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40  -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.160 -pitch 5.408  -offset 2.000
add_pdn_stripe -grid top -layer M8 -width 2.000 -spacing 2.000 -pitch 8.000 -offset 1.000
add_pdn_stripe -grid top -layer M9 -width 2.000 -spacing 2.000 -pitch 8.000 -offset 1.000

# The via cut pitches keep V6 and V8 arrays at the spacing that the DRC deck
# wants; the generator's own arrays are too dense there.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Slice connections
# ----------------------------------------------------------------------------

# The halo is half that of the rows, so the straps still reach the first
# rail beside each slice.
define_pdn_grid -name slices -macro -cells spf_slice -voltage_domains CORE \
    -halo [list [expr {$macro_halo / 2.0}]]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage $pnr_dir 2_pdn

# ----------------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------------

# Bumps of each rail stand 50 um apart, the two rails offset by half a pitch
# in x and y. Each bump feeds the M9 straps of its net under its pad.
set die        [$block getDieArea]
set die_width  [microns [$die xMax]]
set die_height [microns [$die yMax]]
set notch_box  {}
foreach obstruction [$block getObstructions] {
    set notch_box [$obstruction getBBox]
    break
}

proc inside_notch {x y margin} {
    global notch_box
    set left   [expr {[microns [$notch_box xMin]] - $margin}]
    set bottom [expr {[microns [$notch_box yMin]] - $margin}]
    return [expr {$x > $left && $y > $bottom}]
}

proc strap_centres {net_name layer_name} {
    set centres {}
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer_name} {
                continue
            }
            lappend centres [microns [expr {([$wire xMin] + [$wire xMax]) / 2}]] \
                [microns [$wire yMin]] [microns [$wire yMax]]
        }
    }
    return $centres
}

set half [expr {$bump_size / 2.0}]
set source_file [open $pnr_dir/power_sources.toml w]
puts $source_file "\[power\]"

foreach {net offset} {VDD 0.0 VSS 0.5} {
    set points {}
    set straps [strap_centres $net M9]
    for {set y [expr {$bump_pitch * (0.5 + $offset)}]} {$y + $half < $die_height} {set y [expr {$y + $bump_pitch}]} {
        for {set x [expr {$bump_pitch * (0.5 + $offset)}]} {$x + $half < $die_width} {set x [expr {$x + $bump_pitch}]} {
            if {[inside_notch $x $y $half]} {
                continue
            }
            foreach {strap_x strap_bottom strap_top} $straps {
                if {abs($strap_x - $x) <= $half && $y >= $strap_bottom && $y <= $strap_top} {
                    lappend points [format "%.3f %.3f" $strap_x $y]
                }
            }
        }
    }
    set vsrc [open $pnr_dir/$net.vsrc w]
    foreach point $points {
        lassign $point px py
        puts $vsrc [format "%.3f, %.3f, 1.0, %.3f" $px $py [expr {$net eq "VDD" ? 0.63 : 0.0}]]
    }
    close $vsrc
    puts $source_file "sources.$net = \[[join [lmap point $points {lassign $point px py; format {["M9", %s, %s]} $px $py}] {, }]\]"
    puts "bumps: [llength $points] feed points on $net"
}
close $source_file

# ----------------------------------------------------------------------------
# Static IR drop
# ----------------------------------------------------------------------------

# Each slice draws its estimated power until its own run gives one.
foreach slice [get_cells u_slice*] {
    set_pdnsim_inst_power -inst [get_full_name $slice] -power [expr {$slice_power_mw / 1000.0}]
}
foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc $pnr_dir/$net.vsrc \
        -voltage_file $pnr_dir/$net.voltage.csv
}
