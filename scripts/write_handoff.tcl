# ============================================================================
# write_handoff.tcl   Hand-off SDC, netlist and clock notes
# ============================================================================

source [file join [file dirname [file normalize [info script]]] .. flow lib lib.tcl]

set_thread_count 1

proc require_file {path} {
    if {![file exists $path]} {
        puts "FAIL  missing input $path"
        exit 1
    }
    return $path
}

set design        $::env(HANDOFF_DESIGN)
set mode          $::env(HANDOFF_MODE)
set corner        $::env(HANDOFF_CORNER)
set odb           [require_file $::env(HANDOFF_ODB)]
set spef          [require_file $::env(HANDOFF_SPEF)]
set sdc           [require_file $::env(HANDOFF_SDC)]
set reference_sdc [require_file $::env(HANDOFF_REFERENCE_SDC)]
set out_sdc       $::env(HANDOFF_OUT)
set tag           $::corner_tag($corner)

# ----------------------------------------------------------------------------
# Design at one corner, sign-off extraction
# ----------------------------------------------------------------------------

read_platform_libs $corner fakeram_256x128
if {[info exists ::env(HANDOFF_SLICE_LIB)] && $::env(HANDOFF_SLICE_LIB) ne ""} {
    read_liberty [require_file $::env(HANDOFF_SLICE_LIB)]
}
read_db $odb
read_spef $spef

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# A port load set after the first arrival query is timed wrongly until the
# parasitics are read again.
read_spef $spef

# ----------------------------------------------------------------------------
# Reference registers of the sign-off run
# ----------------------------------------------------------------------------

# The router's session picks its own register nearest the mean arrival,
# which lay 1 to 2 ps off the sign-off run's. The sign-off run's register
# is taken from the constraints as its timer held them, so that the budgets
# handed on are the ones that were signed off.
set channel [open $reference_sdc r]
set reference_text [read $channel]
close $channel
set reference_pins [dict create]
foreach {match clock pin} [regexp -all -inline -- \
        {-clock \[get_clocks \{([^\}]+)\}\][^\n]*?-reference_pin \[get_pins \{([^\}]+)\}\]} $reference_text] {
    if {[dict exists $reference_pins $clock] && [dict get $reference_pins $clock] ne $pin} {
        puts "FAIL  $reference_sdc names two reference registers for $clock"
        exit 1
    }
    dict set reference_pins $clock $pin
}

set arrivals [dict create]
dict for {clock pin_name} $reference_pins {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
        puts "FAIL  reference register $pin_name of $clock is not in $odb"
        exit 1
    }
    dict set arrivals $clock min [get_property $pin arrival_min_rise]
    dict set arrivals $clock max [get_property $pin arrival_max_rise]
}

# ----------------------------------------------------------------------------
# Constraints with the clock arrival resolved
# ----------------------------------------------------------------------------

# Port delays move to virtual clocks whose latency is the reference
# register's arrival. A standard STA tool reads that, where a pin inside the
# block means nothing once the block is a macro, and a -ignore_clock_latency
# bound still leaves the latency out, as it did for the pin. A delay with
# the arrival added in would have kept it.
#
# The sign-off timer takes a reference pin's late arrival for setup and its
# early one for hold, whether the port launches or captures, and gives no
# reconvergence credit against it. The input clock carries both arrivals as
# its min and max latency. An ideal capture clock takes its min latency for
# setup, so the output clock carries the late arrival alone, and each
# output's -min delay grows by the spread to give the early one for hold.
set written [file rootname $out_sdc].written
file mkdir [file dirname $out_sdc]
write_sdc -digits 6 $written
set channel [open $written r]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
file delete $written

# The virtual clocks keep their clock's period and waveform.
set virtual_clocks {}
foreach line [split $text \n] {
    if {![regexp {^create_clock -name (\S+) (.*?) ?\[get_ports [^\]]*\]$} $line -> clock timing]
            || ![dict exists $reference_pins $clock]} {
        continue
    }
    set early [dict get $arrivals $clock min]
    set late  [dict get $arrivals $clock max]
    lappend virtual_clocks \
        "create_clock -name ${clock}_inputs $timing" \
        [format "set_clock_latency -min %.4f \[get_clocks {%s_inputs}\]" $early $clock] \
        [format "set_clock_latency -max %.4f \[get_clocks {%s_inputs}\]" $late $clock] \
        "create_clock -name ${clock}_outputs $timing" \
        [format "set_clock_latency %.4f \[get_clocks {%s_outputs}\]" $late $clock]
}
if {[llength $virtual_clocks] != 5 * [dict size $reference_pins]} {
    puts "FAIL  not every reference clock of $reference_sdc is a clock on a port"
    exit 1
}

set lines {}
set moved 0
set started 0
foreach line [split $text \n] {
    if {!$started} {
        if {[string match "#*" $line] || $line eq ""} {
            continue
        }
        set started 1
    }
    if {![string match "#*" $line]} {
        set line [regsub -all { +} $line " "]
    }
    if {[regexp {^set_(input|output)_delay (\S+) (.*)-reference_pin \[get_pins \{[^\}]+\}\] (.*)$} \
            $line -> direction value options ports]} {
        if {![regexp -- {-clock \[get_clocks \{([^\}]+)\}\]} $options -> clock] || ![dict exists $reference_pins $clock]} {
            puts "FAIL  no reference register of the sign-off run for: $line"
            exit 1
        }
        if {[regexp {(^| )-clock_fall( |$)} $options]} {
            puts "FAIL  a port delay on the falling edge is not carried: $line"
            exit 1
        }
        if {$moved == 0} {
            lappend lines {*}$virtual_clocks
        }
        set options [string map [list "\[get_clocks {$clock}\]" "\[get_clocks {${clock}_${direction}s}\]"] $options]
        set sides [expr {[regexp {(^| )-m(in|ax)( |$)} $options] ? [list ""] : [list -min -max]}]
        foreach side $sides {
            set delay $value
            if {$direction eq "output" && [regexp {(^| )-min( |$)} "$options $side"]} {
                set delay [expr {$value + [dict get $arrivals $clock max] - [dict get $arrivals $clock min]}]
            }
            lappend lines [regsub -all { +} "set_${direction}_delay [format %.4f $delay] $options $side $ports" " "]
            incr moved
        }
        continue
    }
    if {[string match "*-reference_pin*" $line]} {
        puts "FAIL  unresolved reference pin: $line"
        exit 1
    }
    if {[regexp {^set_clock_groups } $line]} {
        puts "FAIL  clock groups are not carried to the virtual clocks: $line"
        exit 1
    }

    # Uncertainty and exceptions that name a clock name its virtual clocks too.
    if {[regexp {^set_clock_uncertainty .*-(from|to|rise_from|fall_from|rise_to|fall_to) } $line]} {
        puts "FAIL  uncertainty between clocks is not carried to the virtual clocks: $line"
        exit 1
    }
    if {[regexp {^set_clock_uncertainty (.*) (\S+)$} $line -> options clock] && [dict exists $reference_pins $clock]} {
        if {$moved > 0} {
            puts "FAIL  uncertainty after the first port delay: $line"
            exit 1
        }
        lappend virtual_clocks "set_clock_uncertainty $options ${clock}_inputs" \
            "set_clock_uncertainty $options ${clock}_outputs"
    }
    if {[regexp {^set_(false_path|multicycle_path|max_delay|min_delay) } $line]} {
        dict for {clock pin_name} $reference_pins {
            set line [string map [list "\[get_clocks {$clock}\]" \
                "\[get_clocks {$clock ${clock}_inputs ${clock}_outputs}\]"] $line]
        }
    }
    lappend lines $line
}
if {$moved == 0} {
    puts "FAIL  no port delay counts from a reference register in $sdc"
    exit 1
}

set banner [string repeat = 76]
set channel [open $out_sdc w]
puts $channel "# $banner"
puts $channel "# [file tail $out_sdc]   Hand-off constraints, $mode mode, $tag corner"
puts $channel "# $banner"
puts $channel "# Generated by scripts/write_handoff.tcl from $sdc"
puts $channel "# on the routed layout with the sign-off extraction; not to be edited."
puts $channel "#"
puts $channel "# Port budgets count from the clock arrival (ps) at the register nearest"
puts $channel "# the mean. Inputs launch at its late arrival for setup and at its early"
puts $channel "# one for hold, which CLOCK_inputs carries as its max and min latency."
puts $channel "# Outputs are captured at the late arrival for setup and at the early one"
puts $channel "# for hold. CLOCK_outputs carries the late arrival, and each output -min"
puts $channel "# delay adds the spread between the two."
dict for {clock pin_name} $reference_pins {
    puts $channel [format "#   %-5s early %8.2f  late %8.2f  spread %6.2f  %s" $clock \
        [dict get $arrivals $clock min] [dict get $arrivals $clock max] \
        [expr {[dict get $arrivals $clock max] - [dict get $arrivals $clock min]}] $pin_name]
}
puts $channel ""
puts $channel "set_units -time ps -capacitance fF"
puts $channel "set_operating_conditions -analysis_type on_chip_variation"
puts $channel [join $lines \n]
close $channel
puts "handoff: wrote $out_sdc, $moved port delays on virtual clocks"

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# Fillers and taps have no timing view and are left out.
if {[info exists ::env(HANDOFF_NETLIST)] && $::env(HANDOFF_NETLIST) ne ""} {
    set physical {}
    foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
        if {[get_lib_cells -quiet */$master] eq ""} {
            lappend physical $master
        }
    }
    write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
    puts "handoff: wrote $::env(HANDOFF_NETLIST) without [join $physical {, }]"
}

# ----------------------------------------------------------------------------
# Clock latency behind the clock pin
# ----------------------------------------------------------------------------

if {[info exists ::env(HANDOFF_CLOCK_REPORT)] && $::env(HANDOFF_CLOCK_REPORT) ne ""} {
    set port [get_ports clk]
    set port_early [get_property $port arrival_min_rise]
    set port_late  [get_property $port arrival_max_rise]
    set registers {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {![get_property [get_cells -of_objects $pin] is_macro]} {
            lappend registers [list [expr {[get_property $pin arrival_min_rise] - $port_early}] \
                [expr {[get_property $pin arrival_max_rise] - $port_late}]]
        }
    }
    set memories {}
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x128" *] -filter "name == clk"] {
        lappend memories [list [get_full_name $pin] [expr {[get_property $pin arrival_min_rise] - $port_early}] \
            [expr {[get_property $pin arrival_max_rise] - $port_late}]]
    }
    if {![llength $registers] || ![llength $memories]} {
        puts "FAIL  no register or memory clock pin behind clk"
        exit 1
    }
    set earlies [lmap entry $registers {lindex $entry 0}]
    set lates   [lmap entry $registers {lindex $entry 1}]
    set count   [llength $registers]

    set channel [open $::env(HANDOFF_CLOCK_REPORT) w]
    puts $channel "$design clock latency from pin clk, $tag corner, $mode mode constraints (ps)"
    puts $channel "Generated by scripts/write_handoff.tcl on the routed layout with the sign-off extraction."
    puts $channel "The pin is driven as the constraints drive it, and the driver's own delay is included."
    puts $channel ""
    puts $channel [format "%-48s %6s %9s %9s %9s %9s" sinks count early_min early_avg late_avg late_max]
    puts $channel [format "%-48s %6d %9.1f %9.1f %9.1f %9.1f" registers $count \
        [tcl::mathfunc::min {*}$earlies] [expr {[tcl::mathop::+ {*}$earlies] / $count}] \
        [expr {[tcl::mathop::+ {*}$lates] / $count}] [tcl::mathfunc::max {*}$lates]]
    foreach entry [lsort -index 0 $memories] {
        lassign $entry name early late
        puts $channel [format "%-48s %6d %9.1f %9.1f %9.1f %9.1f" $name 1 $early $early $late $late]
    }
    close $channel
    puts "handoff: wrote $::env(HANDOFF_CLOCK_REPORT)"
}
