# ============================================================================
# picture.tcl   Layout picture of the placed slice
# ============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]

set def_file   [env_or SLICE_PICTURE_DEF [stage_path $pnr_dir placed def]]
set image_file [env_or SLICE_PICTURE [file join $pnr_dir spf_slice_placed.png]]

foreach lef [platform_lefs] {
    read_lef $lef
}
read_lef [lindex [macro_views $ram_master] 0]
read_def $def_file

# supply straps hide the cells, so only their pins are drawn
save_image -resolution 0.1 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $image_file
puts "picture: wrote $image_file"
