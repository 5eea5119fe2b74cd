# ============================================================================
# flat_clock.tcl   Core clock insertion delay and skew, flat
# ============================================================================

source [file join [file dirname [file normalize [info script]]] flat_design.tcl]

set insertion_max $::env(CHECK_INSERTION_MAX)
set skew_max      $::env(CHECK_SKEW_MAX)
set ram_count     8

read_flat_constraints func
check_annotation

# ----------------------------------------------------------------------------
# Sinks of clk
# ----------------------------------------------------------------------------

# Every sink is timed by the late arrival of the rising edge, derates
# included, so that the skew is taken between like figures.
set sinks [all_registers -clock clk -clock_pins]
if {[llength $sinks] == 0} {
    fail "no register clock pin is reached by clk"
    finish flat_clock
}

set arrivals [dict create]
set untimed {}
foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        lappend untimed [get_full_name $pin]
        continue
    }
    dict set arrivals [get_full_name $pin] $arrival
}
if {[llength $untimed]} {
    fail "[llength $untimed] clock pins without an arrival of clk, first [lindex $untimed 0]"
}

# Each slice must show its SRAMs among the sinks, and none may be missing.
set ram_pins {}
foreach cell [get_cells -hierarchical * -filter "ref_name == $ram_master"] {
    lappend ram_pins [get_full_name $cell]/clk
}
foreach pin $ram_pins {
    if {![dict exists $arrivals $pin]} {
        fail "SRAM clock pin $pin is no sink of clk"
    }
}
if {[llength $ram_pins] != $slice_count * $ram_count} {
    fail "[llength $ram_pins] SRAMs found, not [expr {$slice_count * $ram_count}]"
}

# ----------------------------------------------------------------------------
# Insertion delay and skew
# ----------------------------------------------------------------------------

proc extremes {names} {
    global arrivals
    set low_name  [lindex $names 0]
    set high_name $low_name
    set sum 0.0
    foreach name $names {
        set arrival [dict get $arrivals $name]
        set sum [expr {$sum + $arrival}]
        if {$arrival < [dict get $arrivals $low_name]} {
            set low_name $name
        }
        if {$arrival > [dict get $arrivals $high_name]} {
            set high_name $name
        }
    }
    return [list [dict get $arrivals $low_name] [expr {$sum / [llength $names]}] \
        [dict get $arrivals $high_name] $low_name $high_name]
}

set all_names [dict keys $arrivals]
if {[llength $all_names] == 0} {
    fail "no timed sink of clk"
    finish flat_clock
}
lassign [extremes $all_names] earliest mean latest earliest_name latest_name
set skew [expr {$latest - $earliest}]

set ram_sinks 0
foreach pin $ram_pins {
    incr ram_sinks [dict exists $arrivals $pin]
}
puts [format "sinks: %d clock pins of clk, %d of them SRAMs" [llength $all_names] $ram_sinks]

set verdict [expr {$latest > $insertion_max ? "FAIL" : "ok"}]
puts [format "%-4s  flat %-3s insertion %8.1f ps  limit %6.1f ps  latest %s" \
    $verdict $check_corner $latest $insertion_max $latest_name]
if {$latest > $insertion_max} {
    lappend failures "insertion delay $latest ps"
}

set verdict [expr {$skew > $skew_max ? "FAIL" : "ok"}]
puts [format "%-4s  flat %-3s skew      %8.1f ps  limit %6.1f ps  earliest %s at %.1f ps" \
    $verdict $check_corner $skew $skew_max $earliest_name $earliest]
if {$skew > $skew_max} {
    lappend failures "skew $skew ps"
}

# ----------------------------------------------------------------------------
# Arrivals per slice instance
# ----------------------------------------------------------------------------

# The arrival at a slice's clock pin is that at the loads of its clock net
# inside the slice, the first cells of its own tree.
set table [list [format "%-9s %9s %7s %9s %9s %9s  %s" \
    instance pin_ps flops mean_ps min_ps max_ps "SRAM banks 0 to 7 (ps)"]]

set top_flops {}
foreach name $all_names {
    if {![regexp {^u_slice\d+/} $name] && $name ni $ram_pins} {
        lappend top_flops $name
    }
}
if {[llength $top_flops]} {
    lassign [extremes $top_flops] low average high
    lappend table [format "%-9s %9s %7d %9.1f %9.1f %9.1f" top - [llength $top_flops] $average $low $high]
}

foreach instance $slice_instances {
    set loads [get_pins -quiet -of_objects [get_nets $instance/clk] -filter "direction == input"]
    if {[llength $loads] == 0} {
        fail "no load on the clock net inside $instance"
        continue
    }
    set pin_arrival [tcl::mathfunc::min {*}[lmap pin $loads {get_property $pin arrival_max_rise}]]

    set flops {}
    set rams {}
    foreach name $all_names {
        if {![string match $instance/* $name]} {
            continue
        }
        if {$name in $ram_pins} {
            lappend rams $name
        } else {
            lappend flops $name
        }
    }
    if {[llength $flops] == 0} {
        fail "no flop of clk inside $instance"
        continue
    }
    lassign [extremes $flops] low average high
    set ram_text {}
    foreach name [lsort -dictionary $rams] {
        lappend ram_text [format %.1f [dict get $arrivals $name]]
    }
    lappend table [format "%-9s %9.1f %7d %9.1f %9.1f %9.1f  %s" \
        $instance $pin_arrival [llength $flops] $average $low $high [join $ram_text " "]]
}

puts "clock arrivals per instance, $check_corner, late rising edge"
puts [join $table \n]

set report $reports_dir/flat_clock_$check_corner.rpt
set channel [open $report w]
puts $channel [format "corner %s, insertion %.1f ps (%s), skew %.1f ps (earliest %s)" \
    $check_corner $latest $latest_name $skew $earliest_name]
puts $channel [join $table \n]
puts $channel ""
foreach name [lsort -dictionary $all_names] {
    puts $channel [format "%9.1f  %s" [dict get $arrivals $name] $name]
}
close $channel

finish flat_clock
