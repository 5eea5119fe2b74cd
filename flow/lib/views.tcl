# ============================================================================
# views.tcl   Abstract and timing views of a hardened block
# ============================================================================

# The views are written without the driving cell on the clock port, which
# would otherwise be counted into every arc of the timing model.
proc copy_sdc_without_driving_cells {source target} {
    set in [open $source r]
    set out [open $target w]
    set text [read $in]
    close $in
    # continued lines are joined first, so a command is dropped whole
    set text [string map [list "\\\n" " "] $text]
    foreach line [split $text \n] {
        if {[regexp {^\s*set_driving_cell\M} $line]} {
            puts $out "# removed for the timing views: [string trim $line]"
            continue
        }
        puts $out $line
    }
    close $out
}

proc write_block_abstract {lef_file} {
    file mkdir [file dirname $lef_file]
    write_abstract_lef -bloat_occupied_layers $lef_file
    puts "views: wrote $lef_file"
}

proc write_block_timing {lib_file corner} {
    file mkdir [file dirname $lib_file]
    set design [[ord::get_db_block] getName]
    write_timing_model -library_name ${design}_$corner -cell_name $design $lib_file
    puts "views: wrote $lib_file"
}
