# ============================================================================
# platform.tcl   ASAP7 views, corners and stage databases
# ============================================================================

# ----------------------------------------------------------------------------
# Kit locations
# ----------------------------------------------------------------------------

if {![info exists ::env(PLATFORM_DIR)]} {
    set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
}

# corner name -> Liberty corner tag
array set ::corner_tag {
    slow    SS
    typical TT
    fast    FF
}

# threshold flavours read into every session, primary first
if {![info exists ::vt_list]} {
    set ::vt_list {R L SL}
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

proc platform_lefs {} {
    set dir $::env(PLATFORM_DIR)/lef
    set lefs [list $dir/asap7_tech_1x_201209.lef]
    foreach vt $::vt_list {
        lappend lefs $dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    return $lefs
}

proc platform_libs {corner} {
    set tag $::corner_tag($corner)
    set libs {}
    foreach vt $::vt_list {
        # The kit has a second, later SIMPLE_RVT_FF file; sign-off reads
        # the first of each group, and so do the flows.
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            lappend libs [lindex [lsort [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_*.lib*]] 0]
        }
    }
    return $libs
}

# The kit's memories have one typical view, used at every corner.
proc macro_views {name} {
    return [list $::env(PLATFORM_DIR)/lef/$name.lef $::env(PLATFORM_DIR)/lib/NLDM/$name.lib]
}

proc read_platform {corner {macros {}}} {
    foreach lef [platform_lefs] {
        read_lef $lef
    }
    foreach name $macros {
        read_lef [lindex [macro_views $name] 0]
    }
    foreach lib [platform_libs $corner] {
        read_liberty $lib
    }
    foreach name $macros {
        read_liberty [lindex [macro_views $name] 1]
    }
}

proc read_platform_libs {corner {macros {}}} {
    foreach lib [platform_libs $corner] {
        read_liberty $lib
    }
    foreach name $macros {
        read_liberty [lindex [macro_views $name] 1]
    }
}

# Each corner's libraries under the corner's own name, for repair and
# reports at several corners in one session.
proc read_platform_corners {corners {macros {}}} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [platform_libs $corner] {
            read_liberty -corner $corner $lib
        }
        foreach name $macros {
            read_liberty -corner $corner [lindex [macro_views $name] 1]
        }
    }
}

proc set_platform_rc {} {
    source $::env(PLATFORM_DIR)/setRC.tcl
}

# ----------------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------------

proc stage_path {dir stage {suffix odb}} {
    return [file join $dir $stage.$suffix]
}

proc save_stage {dir stage} {
    file mkdir $dir
    write_db [stage_path $dir $stage]
    puts "saved [stage_path $dir $stage]"
}

# Liberty is not kept in the database, so it is read again first.
proc load_stage {dir stage corner {macros {}}} {
    read_platform_libs $corner $macros
    read_db [stage_path $dir $stage]
}

proc load_stage_corners {dir stage corners {macros {}}} {
    read_platform_corners $corners $macros
    read_db [stage_path $dir $stage]
}

# ----------------------------------------------------------------------------
# Grid arithmetic
# ----------------------------------------------------------------------------

proc snap_down {value pitch} {
    return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

proc snap_up {value pitch} {
    return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
