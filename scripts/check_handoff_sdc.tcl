# ============================================================================
# check_handoff_sdc.tcl   Hand-off views timed against sign-off slack
# ============================================================================

source [file join [file dirname [file normalize [info script]]] .. flow lib lib.tcl]

set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "FAIL  $message"
}

proc finish {} {
    if {[llength $::failures]} {
        puts "check_handoff_sdc: [llength $::failures] failed"
        exit 1
    }
    puts "check_handoff_sdc: passed"
    exit 0
}

set design     $::env(CHECK_DESIGN)
set corner     $::env(CHECK_CORNER)
set netlist    $::env(CHECK_NETLIST)
set spef       $::env(CHECK_SPEF)
set sdc        $::env(CHECK_SDC)
set slack_file $::env(CHECK_SIGNOFF_SLACK)
set report     $::env(CHECK_REPORT)
set slice_lib  [expr {[info exists ::env(CHECK_SLICE_LIB)] ? $::env(CHECK_SLICE_LIB) : ""}]

# Largest difference from sign-off slack (ps)
set tolerance 2.0

foreach path [concat $netlist $spef $sdc $slack_file $slice_lib] {
    if {![file exists $path]} {
        fail "missing input $path"
    }
}
if {[llength $failures]} {
    finish
}

# ----------------------------------------------------------------------------
# Hand-off views alone
# ----------------------------------------------------------------------------

# The constraints must stand without the sign-off command's procedures.
set channel [open $sdc r]
set sdc_text [read $channel]
close $channel
foreach pattern {{(^|\n)\s*source\s} {at_mean_arrival} {-reference_pin} {/opt/}} {
    if {[regexp -- $pattern $sdc_text]} {
        fail "$sdc still holds '$pattern'"
    }
}

# A run-time copy of a kit library, where one is given, is read in its place.
set library_dir [expr {[info exists ::env(CHECK_LIBERTY_DIR)] ? $::env(CHECK_LIBERTY_DIR) : ""}]
foreach lib [concat [platform_libs $corner] [lindex [macro_views fakeram_256x128] 1]] {
    set copy [file join $library_dir [file tail $lib]]
    if {$library_dir ne "" && [file exists $copy]} {
        set lib $copy
    }
    read_liberty $lib
}
if {$slice_lib ne ""} {
    read_liberty $slice_lib
}
read_verilog $netlist
link_design $design
read_spef $spef
read_sdc $sdc
read_spef $spef

if {[info commands at_mean_arrival] ne "" || [namespace exists ::clock_arrival]} {
    fail "the session holds the sign-off command's procedures"
}

# A driver whose net has no load has no parasitics either.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    fail "parasitic annotation could not be read: [string trim $annotation]"
} else {
    set loaded {}
    foreach line [split $annotation \n] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} {
            continue
        }
        if {[get_ports -quiet $name] ne ""} {
            set net [get_nets -quiet $name]
        } elseif {[get_pins -quiet $name] ne ""} {
            set net [get_nets -quiet -of_objects [get_pins $name]]
        } else {
            fail "unannotated driver $name is not in $netlist"
            continue
        }
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            lappend loaded $name
        }
    }
    if {[llength $loaded]} {
        fail "[llength $loaded] loaded nets without parasitics from $spef, such as [lindex $loaded 0]"
    }
    puts "check_handoff_sdc: $unannotated drivers without parasitics, [llength $loaded] of them loaded"
}

# ----------------------------------------------------------------------------
# Port paths against the sign-off run
# ----------------------------------------------------------------------------

# Each sign-off row names the worst path into one endpoint of one path
# group and where it starts. The worst path of every endpoint is found here
# the same way, and a row whose start differs is timed from that start.
# Rows of other checks than setup and hold, and rows without a port, are
# left aside.
set channel [open $slack_file r]
set rows {}
foreach line [split [read $channel] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack"} {
        continue
    }
    if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 4]]} {
        fail "unread line of $slack_file: $line"
        continue
    }
    lassign $fields - side role flag value endpoint startpoint
    if {$role ni {setup hold {output setup} {output hold}}} {
        continue
    }
    if {[get_ports -quiet $endpoint] eq "" && [get_ports -quiet $startpoint] eq ""} {
        continue
    }
    lappend rows [list $side [expr {$value * 1000.0}] $endpoint $startpoint]
}
close $channel
if {![llength $rows]} {
    fail "no port row in $slack_file"
}

set worst [dict create]
foreach side {max min} {
    foreach end [find_timing_paths -path_delay $side -group_path_count 100000000] {
        set key [list $side [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]]]
        dict set worst $key [get_property $end slack]
    }
}

proc start_objects {name} {
    set port [get_ports -quiet $name]
    if {$port ne ""} {
        return $port
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        return [get_cells -of_objects $pin]
    }
    return {}
}

proc end_objects {name} {
    set port [get_ports -quiet $name]
    if {$port ne ""} {
        return $port
    }
    return [get_pins -quiet $name]
}

set compared {}
set retimed 0
foreach row $rows {
    lassign $row side signoff endpoint startpoint
    set direction [expr {[get_ports -quiet $startpoint] ne "" ? "in" : "out"}]
    if {[dict exists $worst [list $side $endpoint $startpoint]]} {
        set slack [dict get $worst [list $side $endpoint $startpoint]]
    } else {
        set from [start_objects $startpoint]
        set to   [end_objects $endpoint]
        if {$from eq {} || $to eq {}} {
            fail "$startpoint -> $endpoint of the sign-off run is not in $netlist"
            continue
        }
        set paths [find_timing_paths -from $from -to $to -path_delay $side -group_path_count 1]
        if {![llength $paths]} {
            fail "$startpoint -> $endpoint ($side) is untimed here"
            continue
        }
        set slack [get_property [lindex $paths 0] slack]
        incr retimed
    }
    lappend compared [list [expr {$slack - $signoff}] $direction $side $signoff $slack $startpoint $endpoint]
}

set channel [open $report w]
puts $channel "$design hand-off constraints against sign-off slack, [file tail $sdc] (ps)"
puts $channel "Timed from the hand-off netlist, Liberty, SPEF and SDC with the kit's libraries alone."
if {$library_dir ne ""} {
    puts $channel "Copies of kit libraries read from $library_dir."
}
puts $channel "Sign-off rows from $slack_file."
puts $channel ""
puts $channel [format "%-4s %-5s %6s %10s %10s %10s" dir check rows worst_diff min_diff max_diff]
foreach direction {in out} {
    foreach side {max min} {
        set diffs [lmap entry $compared {
            if {[lindex $entry 1] ne $direction || [lindex $entry 2] ne $side} continue
            lindex $entry 0
        }]
        if {![llength $diffs]} {
            continue
        }
        set largest [tcl::mathfunc::max {*}[lmap diff $diffs {expr {abs($diff)}}]]
        puts $channel [format "%-4s %-5s %6d %10.3f %10.3f %10.3f" $direction $side [llength $diffs] $largest \
            [tcl::mathfunc::min {*}$diffs] [tcl::mathfunc::max {*}$diffs]]
    }
}
puts $channel ""
puts $channel "Least slack at sign-off"
puts $channel [format "%8s %4s %-4s %10s %10s  %s" diff dir side signoff handoff path]
foreach direction {in out} {
    foreach side {max min} {
        set group [lmap entry $compared {
            if {[lindex $entry 1] ne $direction || [lindex $entry 2] ne $side} continue
            set entry
        }]
        foreach entry [lrange [lsort -real -index 3 $group] 0 2] {
            lassign $entry diff - - signoff slack startpoint endpoint
            puts $channel [format "%8.3f %4s %-4s %10.3f %10.3f  %s -> %s" $diff $direction $side $signoff $slack \
                $startpoint $endpoint]
        }
    }
}
puts $channel ""
puts $channel "Largest differences"
puts $channel [format "%8s %4s %-4s %10s %10s  %s" diff dir side signoff handoff path]
set ranked [lsort -real -decreasing -index 0 [lmap entry $compared {linsert $entry 0 [expr {abs([lindex $entry 0])}]}]]
foreach entry [lrange $ranked 0 9] {
    lassign $entry - diff direction side signoff slack startpoint endpoint
    puts $channel [format "%8.3f %4s %-4s %10.3f %10.3f  %s -> %s" $diff $direction $side $signoff $slack $startpoint $endpoint]
}
close $channel

# The first misses are named, the rest counted.
set missed 0
foreach entry $compared {
    lassign $entry diff direction side signoff slack startpoint endpoint
    if {abs($diff) <= $tolerance} {
        continue
    }
    if {[incr missed] <= 20} {
        fail [format "%s -> %s (%s): %.3f ps here, %.3f ps at sign-off" $startpoint $endpoint $side $slack $signoff]
    }
}
if {$missed > 20} {
    fail "[expr {$missed - 20}] more port paths differ from sign-off by over $tolerance ps"
}
puts "check_handoff_sdc: [llength $compared] port paths compared, $retimed of them timed apart, report $report"
finish
