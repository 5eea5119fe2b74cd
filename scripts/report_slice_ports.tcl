# ============================================================================
# report_slice_ports.tcl   Top-side slack at each slice's pins
# ============================================================================

# Times the routed top with the slice's timing view and prints, for every
# slice placement and pin group, the worst setup and hold slack of the top's
# paths into and out of the slice. Every placement shares one slice budget,
# so a negative figure is a placement that the budget does not cover.

source [file join [file dirname [file normalize [info script]]] .. flow lib lib.tcl]

set_thread_count 2

proc require_file {path} {
    if {![file exists $path]} {
        puts "FAIL  missing input $path"
        exit 1
    }
    return $path
}

set odb      [require_file $::env(PORTS_ODB)]
set spef     [require_file $::env(PORTS_SPEF)]
set sdc      [require_file $::env(PORTS_SDC)]
set lib      [require_file $::env(PORTS_SLICE_LIB)]
set corner   $::env(PORTS_CORNER)
set out_file $::env(PORTS_REPORT)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_platform_libs $corner fakeram_256x128
read_liberty $lib
read_db $odb
read_spef $spef

# The port budgets take their reference from the clock arrivals at the time
# the constraints are read, so the wires come first.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Worst slack by placement and pin group
# ----------------------------------------------------------------------------

set groups {lk_ rs_ dt_ ev_ ra_ fl_ link_up}

proc worst_slack {direction delay pins} {
    if {$direction eq "in"} {
        set paths [find_timing_paths -to $pins -path_delay $delay -group_path_count 1]
    } else {
        set paths [find_timing_paths -from $pins -path_delay $delay -group_path_count 1]
    }
    if {[llength $paths] == 0} {
        return ""
    }
    return [expr {[get_property [lindex $paths 0] slack]}]
}

set report [open $out_file w]
puts $report [format "%-9s %-8s %-4s %6s %10s %10s" instance group dir pins setup_ps hold_ps]
set status 0
foreach inst [lsort [lmap cell [get_cells u_slice*] {get_full_name $cell}]] {
    foreach group $groups {
        foreach direction {in out} {
            set filter [expr {$direction eq "in" ? "direction == input" : "direction == output"}]
            set pins [get_pins -quiet -filter $filter $inst/${group}*]
            if {[llength $pins] == 0} {
                continue
            }
            set setup [worst_slack $direction max $pins]
            set hold  [worst_slack $direction min $pins]
            if {$setup eq "" || $hold eq ""} {
                puts $report [format "%-9s %-8s %-4s %6d %10s %10s" $inst $group $direction [llength $pins] untimed untimed]
                set status 1
                continue
            }
            puts $report [format "%-9s %-8s %-4s %6d %10.1f %10.1f" $inst $group $direction [llength $pins] $setup $hold]
            if {$setup < 0 || $hold < 0} {
                set status 1
            }
        }
    }
}
close $report

set text [open $out_file r]
puts [read $text]
close $text
if {$status} {
    puts "FAIL  some placement misses the slice budget or is untimed"
    exit 1
}
puts "ok    every placement meets the slice budget at $corner"
