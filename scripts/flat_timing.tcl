# ============================================================================
# flat_timing.tcl   Setup and hold of both levels flat, one corner
# ============================================================================

source [file join [file dirname [file normalize [info script]]] flat_design.tcl]

set check_mode $::env(CHECK_MODE)
set path_count 5
set hold_table_margin 5.0

read_flat_constraints $check_mode
check_annotation

set tag ${check_corner}_$check_mode

# ----------------------------------------------------------------------------
# Summary figures
# ----------------------------------------------------------------------------

proc slack_figures {side} {
    with_output_to_variable worst [list report_worst_slack -$side -digits 2]
    with_output_to_variable total [list report_tns -$side -digits 2]
    if {![regexp {worst slack \w+ (\S+)} $worst -> wns] || ![regexp {tns \w+ (\S+)} $total -> tns]
            || ![string is double -strict $wns] || ![string is double -strict $tns]} {
        fail "$side slack of $::tag could not be read ([string trim $worst])"
        return {}
    }
    return [list $wns $tns]
}

proc path_lines {ends} {
    set lines {}
    foreach end $ends {
        lappend lines [format "    %10.2f  %s -> %s" [get_property $end slack] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
    return $lines
}

set boundary_pins {}
foreach instance $slice_instances {
    lappend boundary_pins {*}[get_pins $instance/*]
}

foreach {side delay} {setup max hold min} {
    set figures [slack_figures [expr {$side eq "setup" ? "max" : "min"}]]
    if {$figures eq {}} {
        continue
    }
    lassign $figures wns tns

    set ends [find_timing_paths -path_delay $delay -group_path_count $path_count -sort_by_slack]
    if {[llength $ends] == 0} {
        fail "no constrained $side path in $tag"
        continue
    }
    set crossing [find_timing_paths -path_delay $delay -through $boundary_pins \
        -group_path_count $path_count -sort_by_slack]
    if {[llength $crossing] == 0} {
        fail "no $side path crosses a slice boundary in $tag"
    }

    set verdict [expr {$wns < 0 ? "FAIL" : "ok"}]
    puts [format "%-4s  flat %-5s %-5s %-5s  WNS %9.2f ps  TNS %12.2f ps  limit WNS >= 0" \
        $verdict $check_corner $check_mode $side $wns $tns]
    if {$wns < 0} {
        lappend failures "$side WNS $wns ps in $tag"
    }

    puts "  worst $side paths (slack ps, start -> end)"
    puts [join [path_lines [lrange $ends 0 [expr {$path_count - 1}]]] \n]
    puts "  worst $side paths across a slice boundary"
    puts [join [path_lines [lrange $crossing 0 [expr {$path_count - 1}]]] \n]

    # full paths for the record
    set report $reports_dir/flat_${tag}_$side.rpt
    with_output_to_variable worst_text [list report_checks -path_delay $delay -group_path_count $path_count \
        -format full_clock_expanded -fields {slew capacitance fanout} -digits 2]
    with_output_to_variable crossing_text [list report_checks -path_delay $delay -through $boundary_pins \
        -group_path_count $path_count -format full_clock_expanded -fields {slew capacitance fanout} -digits 2]
    set channel [open $report w]
    puts $channel "# worst $side paths, $tag"
    puts $channel $worst_text
    puts $channel "# worst $side paths across a slice boundary, $tag"
    puts $channel $crossing_text
    close $channel

    # every hold end near or below zero, for the hold ECO list
    if {$side eq "hold"} {
        set near [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max $hold_table_margin -sort_by_slack]
        set channel [open $reports_dir/flat_${tag}_hold.tsv w]
        puts $channel "# hold ends of $tag whose slack lies below $hold_table_margin ps: end, slack in ps, start"
        foreach end $near {
            puts $channel [format "%s\t%.2f\t%s" [get_full_name [get_property $end endpoint]] \
                [get_property $end slack] [get_full_name [get_property $end startpoint]]]
        }
        close $channel
    }
}

finish flat_timing
