# ============================================================================
# flat_design.tcl   Both levels linked flat, one corner loaded
# ============================================================================

source [file join [file dirname [file normalize [info script]]] .. flow lib lib.tcl]

set_thread_count 2

set top_dir      $::env(CHECK_TOP_DIR)
set slice_dir    $::env(CHECK_SLICE_DIR)
set check_corner $::env(CHECK_CORNER)
set reports_dir  $::env(CHECK_REPORTS)
set top_design   bobolink_spf
set slice_design spf_slice
set slice_count  8
set ram_master   fakeram_256x128

array set corner_of_tag {SS slow FF fast TT typical}

set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "FAIL  $message"
}

proc finish {name} {
    if {[llength $::failures]} {
        puts "$name: [llength $::failures] failed"
        exit 1
    }
    puts "$name: passed"
    exit 0
}

proc need_file {path} {
    if {![file exists $path]} {
        fail "missing input $path"
        return 0
    }
    return 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set top_netlist   $top_dir/layout/final.v
set slice_netlist $slice_dir/layout/final.v
set top_spef      $top_dir/parasitics/$check_corner.spef
set slice_spef    $slice_dir/parasitics/$check_corner.spef

set present 1
foreach path [list $top_netlist $slice_netlist $top_spef $slice_spef] {
    set present [expr {[need_file $path] && $present}]
}
if {![info exists corner_of_tag($check_corner)]} {
    fail "corner $check_corner is none of [array names corner_of_tag]"
    set present 0
}
if {!$present} {
    finish [file rootname [file tail [info script]]]
}

file mkdir $reports_dir

# A folder that is no sign-off output says what it holds in a file SOURCE.
foreach dir [list $top_dir $slice_dir] {
    if {[file exists $dir/SOURCE]} {
        set channel [open $dir/SOURCE r]
        puts "note: $dir holds [string trim [read $channel]]"
        close $channel
    }
}
puts "corner: $check_corner ($corner_of_tag($check_corner))"
puts "top:    $top_netlist, $top_spef"
puts "slice:  $slice_netlist, $slice_spef"

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------

# No LEF is read, so the design is linked for timing alone. The slice's own
# Liberty view is never read, because the slice module must come from its
# netlist.
read_platform_libs $corner_of_tag($check_corner) [list $ram_master]
read_verilog $slice_netlist
read_verilog $top_netlist
link_design -hier $top_design

if {[llength [get_lib_cells -quiet */$slice_design]]} {
    fail "a Liberty cell $slice_design is loaded, so the slice is not timed from its netlist"
}

set slice_instances {}
foreach cell [get_cells -quiet u_slice*] {
    if {[get_property $cell ref_name] eq $slice_design && [get_property $cell is_hierarchical]} {
        lappend slice_instances [get_full_name $cell]
    }
}
set slice_instances [lsort -dictionary $slice_instances]
if {[llength $slice_instances] != $slice_count} {
    fail "[llength $slice_instances] hierarchical instances of $slice_design, not $slice_count"
}

# Physical cells without signal pins are empty boxes for the timer.
set unlinked {}
foreach cell [get_cells -hierarchical * -filter "is_hierarchical == false"] {
    set library_cell [get_property $cell liberty_cell]
    if {$library_cell eq "" || $library_cell eq "NULL"} {
        set name [get_property $cell ref_name]
        if {![regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
            lappend unlinked "[get_full_name $cell] ($name)"
        }
    }
}
if {[llength $unlinked]} {
    fail "[llength $unlinked] cells without a timing view, first [lindex $unlinked 0]"
}

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

proc read_flat_parasitics {} {
    global top_spef slice_spef slice_instances
    read_spef $top_spef
    foreach instance $slice_instances {
        read_spef -path $instance $slice_spef
    }
}

# The SDC picks the reference register of its port budgets from the clock
# latencies, so the parasitics are read before it. Its set_load is timed
# wrongly until the SPEF is read again, so they are read once more after it.
# The slice clock pins are held at 0 while the SDC is read, so that the
# reference is one of the top's own registers, as in the hierarchical run.
# Flat, the register nearest the mean would sit in a slice, and its clock
# shares no path with the top's port registers beyond the clk port.
proc read_flat_constraints {mode} {
    global slice_instances
    read_flat_parasitics
    set ::clock_tree_built 1
    set slice_clocks [get_pins [lmap instance $slice_instances {string cat $instance /clk}]]
    set_case_analysis 0 $slice_clocks
    read_sdc constraints/bobolink_spf_$mode.sdc
    unset_case_analysis $slice_clocks
    set_propagated_clock [all_clocks]
    read_flat_parasitics
    check_port_reference
}

# Every port budget must count from a register of the top. The SDC keeps
# the reference of each clock in its variables core and fabric.
proc check_port_reference {} {
    global slice_instances
    foreach {name clock} {core clk fabric hclk} {
        if {![info exists ::$name] || [set at [lsearch -exact [set ::$name] -reference_pin]] < 0} {
            fail "the port budgets of $clock have no reference register"
            continue
        }
        set pin [get_full_name [lindex [set ::$name] $at+1]]
        puts "reference: $clock $pin"
        foreach instance $slice_instances {
            if {[string match $instance/* $pin]} {
                fail "the port budgets of $clock count from $pin, inside $instance"
            }
        }
    }
}

# Drivers of constant nets and of nets without loads carry no parasitics,
# and are left aside. The load count is taken across the hierarchy.
proc check_annotation {} {
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
            || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        fail "the parasitic annotation report could not be read"
        return
    }
    set missing {}
    foreach line [split $text \n] {
        set name [string trim $line]
        if {$name eq "" || [regexp {^(Found|\[)} $name]} {
            continue
        }
        set object [get_pins -quiet $name]
        if {$object eq ""} {
            set object [get_ports -quiet $name]
        } elseif {[regexp {^TIE} [get_property [get_property $object instance] ref_name]]} {
            continue
        }
        if {$object eq ""} {
            fail "unannotated driver $name is neither a pin nor a port"
            continue
        }
        set net [get_nets -quiet -of_objects $object]
        if {$net eq "" || $net eq "NULL"} {
            continue
        }
        with_output_to_variable net_text [list report_net $net]
        if {![regexp {Number of loads: (\d+)} $net_text -> loads]} {
            fail "the net of $name could not be read"
            continue
        }
        if {$loads > 0} {
            lappend missing $name
        }
    }
    puts [format "parasitics: %d unannotated drivers, %d of them with loads, %d partly annotated" \
        $unannotated [llength $missing] $partial]
    if {[llength $missing] || $partial} {
        fail "[expr {[llength $missing] + $partial}] drivers with loads lack parasitics, first [lindex $missing 0]"
    }
}
