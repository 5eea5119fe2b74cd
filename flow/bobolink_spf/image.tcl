# ============================================================================
# image.tcl   Layout picture of the placed or routed top
# ============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]

foreach lef [platform_lefs] {
    read_lef $lef
}
read_lef $slice_lef
set stage [env_or TOP_IMAGE_STAGE 3_place]
read_def [stage_path $pnr_dir $stage def]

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

set picture [stage_path $pnr_dir bobolink_spf_$stage png]
save_image -resolution [env_or TOP_IMAGE_RESOLUTION 0.5] -display_option {{Heat Maps/Placement Density} true} $picture
puts "wrote $picture"
