# ============================================================================
# pdn.tcl   Slice power grid, M1 to M6, pins on M6
# ============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]

load_stage $pnr_dir 1_floorplan $corner $macros

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Cell grid
# ----------------------------------------------------------------------------

# The M5 straps stand three times as dense as in the kit's example grid and
# nearly twice as wide, because the slice keeps only 0.75% of IR drop.  Most
# of the drop lay in the M5 straps and the rails between them: the wider
# straps took the estimate from 0.94% to 0.63%, where a pitch of 1.35 um or
# M6 at 2.7 um gained little.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 1.8 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Memory grid
# ----------------------------------------------------------------------------

# The memories' supply pins are M4 bars across the whole macro.  M5 straps
# over each one pick them up and meet the cell grid's M6.
define_pdn_grid -name memory -voltage_domains CORE -macro -cells $ram_master -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid memory -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid memory -layers {M4 M5}
add_pdn_connect -grid memory -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# Memory pin vias
# ----------------------------------------------------------------------------

# pdngen draws each memory via's M4 as tall as the pin, 96 nm, which rule
# M4.W.3 forbids on a shape of its own.  Such vias are swapped for a copy
# 72 nm tall on M4, inside the pin, so that the slice stays clean in a
# layout where the memory's pins are not drawn.
set block       [ord::get_db_block]
set m4          [[ord::get_db_tech] findLayer M4]
set m4_landing  [dbu 0.072]
set landings    {}

foreach via [$block getVias] {
    set boxes [$via getBoxes]
    set tall  0
    foreach box $boxes {
        if {[$box getTechLayer] eq $m4 && [$box getDY] > $m4_landing} {
            set tall 1
        }
    }
    if {!$tall} {
        continue
    }

    set landing [odb::dbVia_create $block [$via getName]_M4_72]
    foreach box $boxes {
        set bottom [$box yMin]
        set top    [$box yMax]
        if {[$box getTechLayer] eq $m4} {
            set middle [expr {($bottom + $top) / 2}]
            set bottom [expr {$middle - $m4_landing / 2}]
            set top    [expr {$middle + $m4_landing / 2}]
        }
        odb::dbBox_create $landing [$box getTechLayer] [$box xMin] $bottom [$box xMax] $top
    }
    dict set landings $via $landing
}

set swapped 0
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] || ![dict exists $landings [$box getBlockVia]]} {
                continue
            }
            set landing [dict get $landings [$box getBlockVia]]
            lassign [$box getViaXY] x y
            set type [$box getWireShapeType]
            odb::dbSBox_destroy $box
            odb::dbSBox_create $swire $landing $x $y $type
            incr swapped
        }
    }
}
puts "memory vias: $swapped swapped to an M4 landing of [microns $m4_landing] um"

check_power_grid -net VDD
check_power_grid -net VSS

save_stage $pnr_dir 2_pdn
