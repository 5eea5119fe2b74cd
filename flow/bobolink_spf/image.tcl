# ============================================================================
# image.tcl   Layout picture of the placed top
# ============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]

foreach lef [platform_lefs] {
    read_lef $lef
}
read_lef $slice_lef
read_def [stage_path $pnr_dir 3_place def]

# The supply mesh covers half of the die, so it is removed from this copy
# of the design to keep the cells, channels and band readable.
foreach net_name {VDD VSS} {
    set net [[ord::get_db_block] findNet $net_name]
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
    }
}

# At this scale a cell is smaller than a pixel, so the cells are shown as
# their placement density.
gui::set_heatmap Placement GridX 4
gui::set_heatmap Placement GridY 4

set picture [stage_path $pnr_dir bobolink_spf_place png]
save_image -resolution 0.5 -display_option {{Heat Maps/Placement Density} true} $picture
puts "wrote $picture"
