# ============================================================================
# trace_chains.tcl   Scan chains traced through a gate netlist
# ============================================================================

# ----------------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------------

proc cell_class {cell} {
    switch -regexp -- $cell {
        {^(INV|CKINV)}      { return inverter }
        {^(BUF|HB)}         { return buffer }
        {^SDF}              { return scan_flop }
        {^ICG}              { return clock_gate }
        {^(DFF|DHL|DLL)}    { return flop }
        {^TIEHI}            { return tie_high }
        {^TIELO}            { return tie_low }
        {_ASAP7_75t_}       { return logic }
    }
    return instance
}

# Pins kept for each class; an instance keeps all of its pins.
array set kept_pins {
    inverter   {A Y}
    buffer     {A Y}
    scan_flop  {SI QN CLK SE}
    clock_gate {CLK GCLK}
    flop       {}
    tie_high   {H}
    tie_low    {L}
    logic      {}
}

# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------

set failures 0

proc fail {message} {
    puts "FAIL  $message"
    incr ::failures
}

proc bit_range {msb lsb} {
    set bits {}
    set step [expr {$msb >= $lsb ? -1 : 1}]
    for {set index $msb} {$index != $lsb + $step} {incr index $step} {
        lappend bits $index
    }
    return $bits
}

# Bit names of one term: name, name[i], name[m:l], an escaped name, or a
# sized constant. A whole bus expands from its declared range.
proc expand_term {module term} {
    set term [string trim $term]
    if {[regexp {^(\d+)'([bBhHdD])([0-9a-fA-F_xXzZ]+)$} $term -> width base digits]} {
        set digits [string map {_ {}} $digits]
        set value x
        if {![regexp {[xXzZ]} $digits]} {
            set value [scan $digits [dict get {b %b h %x d %d} [string tolower $base]]]
        }
        set bits {}
        for {set index [expr {$width - 1}]} {$index >= 0} {incr index -1} {
            if {$value eq "x"} {
                lappend bits constx
            } else {
                lappend bits const[expr {($value >> $index) & 1}]
            }
        }
        return $bits
    }
    if {[regexp {^(\\\S+)\s*(?:\[(\d+)(?::(\d+))?\])?$} $term -> name msb lsb] ||
        [regexp {^([A-Za-z_][A-Za-z0-9_$]*)\s*(?:\[(\d+)(?::(\d+))?\])?$} $term -> name msb lsb]} {
        set separator [expr {[string index $name 0] eq "\\" ? " " : ""}]
        if {$msb ne "" && $lsb eq ""} {
            return [list "$name$separator\[$msb\]"]
        }
        if {$msb eq ""} {
            if {![info exists ::range($module,$name)]} {
                return [list $name]
            }
            lassign $::range($module,$name) msb lsb
        }
        return [lmap index [bit_range $msb $lsb] {string cat $name $separator "\[$index\]"}]
    }
    error "unreadable term '$term' in module $module"
}

proc expand_expression {module expression} {
    set expression [string trim $expression]
    if {$expression eq ""} {
        return {}
    }
    if {[string index $expression 0] eq "\{"} {
        set inner [string range $expression 1 end-1]
        if {[string first "\{" $inner] >= 0} {
            error "nested concatenation in module $module"
        }
        set bits {}
        foreach term [split $inner ,] {
            lappend bits {*}[expand_term $module $term]
        }
        return $bits
    }
    return [expand_term $module $expression]
}

proc find_net {module net} {
    set root $net
    while {[info exists ::parent($module,$root)]} {
        set root $::parent($module,$root)
    }
    while {$net ne $root} {
        set next $::parent($module,$net)
        set ::parent($module,$net) $root
        set net $next
    }
    return $root
}

proc join_nets {module first second} {
    set first  [find_net $module $first]
    set second [find_net $module $second]
    if {$first ne $second} {
        set ::parent($module,$first) $second
    }
}

# The netlist is read a line at a time, because a routed top with its fill
# cells is too large to split at once. Cells without pins are passed over.
proc read_netlist {file} {
    set channel [open $file]
    set module ""
    set buffer ""
    while {[gets $channel line] >= 0} {
        if {[string is space $buffer] && [string match {*();} $line]} {
            continue
        }
        append buffer $line "\n"
        if {[string first ";" $line] < 0} {
            continue
        }
        set pieces [split $buffer ";"]
        set buffer [lindex $pieces end]
        foreach statement [lrange $pieces 0 end-1] {
            set module [read_piece $module $statement]
        }
    }
    close $channel
    read_piece $module $buffer
}

proc read_piece {module statement} {
    set statement [string trim $statement]
    if {[regexp {^endmodule\M\s*(.*)$} $statement -> statement]} {
        finish_module $module
        set module ""
    }
    if {$statement eq ""} {
        return $module
    }
    if {[regexp {^module\s+([^\s(]+)\s*\(} $statement -> module]} {
        lappend ::modules $module
        set ::instances($module) {}
        set ::assigns($module) {}
        set ::ports($module) {}
        return $module
    }
    if {$module ne ""} {
        read_statement $module $statement
    }
    return $module
}

proc read_statement {module statement} {
    if {[regexp {^(input|output|inout|wire)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.*)$} $statement -> kind msb lsb names]} {
        foreach name [split $names ,] {
            set name [string trim $name]
            if {$msb ne ""} {
                set ::range($module,$name) [list $msb $lsb]
            }
            if {$kind ne "wire"} {
                lappend ::ports($module) $name $kind
            }
        }
        return
    }
    if {[regexp {^assign\s+(.*?)\s*=\s*(.*)$} $statement -> left right]} {
        lappend ::assigns($module) $left $right
        return
    }
    if {![regexp {^(\S+)\s+(\S+)\s*\((.*)\)$} $statement -> cell name pins]} {
        return
    }
    set class [cell_class $cell]
    if {$class eq "logic"} {
        return
    }
    set name [string trim $name]
    set connections {}
    foreach {- pin expression} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $pins] {
        if {$class eq "instance" || [lsearch -exact $::kept_pins($class) $pin] >= 0} {
            lappend connections $pin $expression
        }
    }
    lappend ::instances($module) $name $cell $class $connections
}

# Nets are joined across assigns, and then every kept pin is listed under
# its net as a load or a driver.
proc finish_module {module} {
    foreach {left right} $::assigns($module) {
        set left_bits  [expand_expression $module $left]
        set right_bits [expand_expression $module $right]
        if {[llength $left_bits] != [llength $right_bits]} {
            error "assign of unequal widths in module $module: $left"
        }
        foreach left_bit $left_bits right_bit $right_bits {
            join_nets $module $left_bit $right_bit
        }
    }
    foreach {name kind} $::ports($module) {
        foreach bit [expand_term $module $name] {
            set ::port_kind($module,$bit) $kind
            if {$kind eq "input"} {
                set ::driver($module,[find_net $module $bit]) [list port $bit]
            } else {
                lappend ::port_load($module,[find_net $module $bit]) $bit
            }
        }
    }
}

# Pins are resolved once every module is read, because an instance's bus
# pins expand by the ports of its own module.
proc connect_module {module} {
    foreach {name cell class connections} $::instances($module) {
        set ::cell($module,$name) $cell
        set ::class($module,$name) $class
        if {$class eq "flop"} {
            lappend ::flops($module) $name
            continue
        }
        if {$class eq "scan_flop"} {
            lappend ::scan_flops($module) $name
        }
        foreach {pin expression} $connections {
            set bits [expand_expression $module $expression]
            if {$class eq "instance"} {
                if {![info exists ::instances($cell)]} {
                    break
                }
                set pin_bits [expand_term $cell $pin]
                if {[llength $pin_bits] != [llength $bits]} {
                    error "pin $pin of $name in $module: [llength $bits] bits for [llength $pin_bits]"
                }
                set direction $::port_kind($cell,[lindex $pin_bits 0])
            } else {
                set pin_bits [list $pin]
                set direction [expr {$pin in {Y QN GCLK H L} ? "output" : "input"}]
            }
            foreach bit $bits pin_bit $pin_bits {
                if {[string match const* $bit]} {
                    set net $bit
                } else {
                    set net [find_net $module $bit]
                }
                set ::pin_net($module,$name,$pin_bit) $net
                if {$direction eq "output"} {
                    set ::driver($module,$net) [list $name $pin_bit]
                } else {
                    lappend ::load($module,$net) [list $name $pin_bit]
                }
            }
        }
    }
    foreach {name cell class connections} $::instances($module) {
        if {$class eq "tie_high" || $class eq "tie_low"} {
            set ::driver($module,$::pin_net($module,$name,[expr {$class eq "tie_high" ? "H" : "L"}])) [list $name tie]
        }
    }
}

# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------

# Port that drives a net, through buffers, inverters and clock gates, with
# the parity of the inversions on the way; empty when the net has another root.
proc net_root {module net} {
    if {[info exists ::root_cache($module,$net)]} {
        return $::root_cache($module,$net)
    }
    set result {}
    if {[string match const* $net]} {
        set result [list $net 0]
    } elseif {[info exists ::driver($module,$net)]} {
        lassign $::driver($module,$net) name pin
        if {$name eq "port"} {
            set result [list [regsub {\[\d+\]$} $pin {}] 0]
        } elseif {$pin eq "tie"} {
            set result [list $::class($module,$name) 0]
        } else {
            switch $::class($module,$name) {
                inverter -
                buffer {
                    lassign [net_root $module $::pin_net($module,$name,A)] port inversions
                    if {$port ne ""} {
                        set result [list $port [expr {($inversions + ($::class($module,$name) eq "inverter")) % 2}]]
                    }
                }
                clock_gate {
                    set result [net_root $module $::pin_net($module,$name,CLK)]
                }
            }
        }
    }
    set ::root_cache($module,$net) $result
    return $result
}

# Scan inputs that a net reaches through buffers and inverters, each as
# {kind name pin inversions}, and the scan outputs that it drives.
proc chain_sinks {module net} {
    set sinks {}
    set frontier [list [list $net 0]]
    while {[llength $frontier] > 0} {
        set next {}
        foreach entry $frontier {
            lassign $entry net inversions
            if {[info exists ::port_load($module,$net)]} {
                foreach bit $::port_load($module,$net) {
                    if {[string match scan_out* $bit]} {
                        lappend sinks [list port $bit {} $inversions]
                    }
                }
            }
            if {![info exists ::load($module,$net)]} {
                continue
            }
            foreach load $::load($module,$net) {
                lassign $load name pin
                switch $::class($module,$name) {
                    inverter -
                    buffer {
                        if {$pin eq "A" && [info exists ::pin_net($module,$name,Y)]} {
                            lappend next [list $::pin_net($module,$name,Y) \
                                [expr {$inversions + ($::class($module,$name) eq "inverter")}]]
                        }
                    }
                    scan_flop {
                        if {$pin eq "SI"} {
                            lappend sinks [list flop $name SI $inversions]
                        }
                    }
                    instance {
                        if {[string match scan_in* $pin]} {
                            lappend sinks [list instance $name $pin $inversions]
                        }
                    }
                }
            }
        }
        set frontier $next
    }
    return $sinks
}

proc chain_ports {module kind} {
    set bits {}
    foreach {name port_kind} $::ports($module) {
        if {$name eq $kind} {
            set bits [expand_term $module $name]
        }
    }
    return [lsort -dictionary $bits]
}

proc port_index {bit} {
    regexp {\[(\d+)\]$} $bit -> index
    return $index
}

# Chains of one module, as a dict by scan_in index of
# {length inversions clock enable}. The chains of instances are traced first.
proc trace_module {module} {
    if {[info exists ::chains($module)]} {
        return $::chains($module)
    }
    set table [dict create]
    set visited [dict create]
    set inputs [chain_ports $module scan_in]
    if {[llength $inputs] == 0 || [llength $inputs] != [llength [chain_ports $module scan_out]]} {
        fail "$module: [llength $inputs] scan inputs and [llength [chain_ports $module scan_out]] scan outputs"
    }
    foreach input $inputs {
        set chain [port_index $input]
        set net [find_net $module $input]
        set length 0
        set inversions 0
        set clocks {}
        set enables {}
        set traced 0
        while 1 {
            set sinks [chain_sinks $module $net]
            if {[llength $sinks] == 0} {
                fail "$module chain $chain: net $net after $length flops reaches no scan input"
                break
            }
            if {[llength $sinks] > 1} {
                fail "$module chain $chain: net $net after $length flops forks to [lmap sink $sinks {lrange $sink 1 2}]"
                break
            }
            lassign [lindex $sinks 0] kind name pin path_inversions
            incr inversions $path_inversions
            if {$kind eq "port"} {
                if {[port_index $name] != $chain} {
                    fail "$module chain $chain: ends at $name"
                    break
                }
                set traced 1
                break
            }
            set key [expr {$kind eq "flop" ? $name : "$name.$pin"}]
            if {[dict exists $visited $key]} {
                fail "$module chain $chain: $key is reached twice"
                break
            }
            dict set visited $key $chain
            if {$kind eq "flop"} {
                lappend ::order($module) $chain $length $name
                incr length
                incr inversions
                lappend clocks  [net_root $module $::pin_net($module,$name,CLK)]
                lappend enables [net_root $module $::pin_net($module,$name,SE)]
                if {![info exists ::pin_net($module,$name,QN)]} {
                    fail "$module chain $chain: $name has no QN net"
                    break
                }
                set net $::pin_net($module,$name,QN)
                continue
            }

            # hardened instance: its own chain, then its scan output
            set inner [trace_module $::cell($module,$name)]
            set inner_chain [port_index $pin]
            if {![dict exists $inner $inner_chain]} {
                fail "$module chain $chain: $name has no chain on $pin"
                break
            }
            dict with inner $inner_chain {
                incr length $inner_length
                incr inversions $inner_inversions
                lappend clocks  [net_root $module $::pin_net($module,$name,$inner_clock)]
                lappend enables [net_root $module $::pin_net($module,$name,$inner_enable)]
            }
            set output "scan_out\[$inner_chain\]"
            if {![info exists ::pin_net($module,$name,$output)]} {
                fail "$module chain $chain: $name.$output is not connected"
                break
            }
            set net $::pin_net($module,$name,$output)
        }
        if {!$traced} {
            continue
        }

        set clocks [lsort -unique $clocks]
        set enables [lsort -unique $enables]
        if {[llength $clocks] != 1 || [lindex $clocks 0 1] != 0} {
            fail "$module chain $chain: clock roots {$clocks}"
            continue
        }
        if {[llength $enables] != 1 || [lindex $enables 0 1] != 0 || [lindex $enables 0 0] ne "scan_en"} {
            fail "$module chain $chain: shift enable roots {$enables}"
            continue
        }
        if {$length == 0} {
            fail "$module chain $chain: holds no flop"
            continue
        }
        dict set table $chain [dict create inner_length $length inner_inversions $inversions \
            inner_clock [lindex $clocks 0 0] inner_enable scan_en]
    }

    # coverage of the module's own scan flops
    set missed {}
    if {[info exists ::scan_flops($module)]} {
        foreach name $::scan_flops($module) {
            if {![dict exists $visited $name]} {
                lappend missed $name
            }
        }
    }
    if {[llength $missed] > 0} {
        fail "$module: [llength $missed] scan flops on no chain, such as [lrange $missed 0 2]"
    }
    set ::chains($module) $table
    return $table
}

# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

set top ""
set out ""
set order_file ""
set max_length 0
set netlists {}
while {[llength $argv] > 0} {
    set argv [lassign $argv word]
    switch -- $word {
        -top        { set argv [lassign $argv top] }
        -out        { set argv [lassign $argv out] }
        -max-length { set argv [lassign $argv max_length] }
        -order      { set argv [lassign $argv order_file] }
        default     { lappend netlists $word }
    }
}
if {$top eq "" || $out eq "" || [llength $netlists] == 0} {
    puts stderr "usage: tclsh trace_chains.tcl -top MODULE -out TABLE \[-order FILE\] \[-max-length N\] NETLIST..."
    exit 2
}

set modules {}
foreach netlist $netlists {
    if {![file readable $netlist]} {
        puts "FAIL  netlist $netlist can't be read"
        exit 1
    }
    read_netlist $netlist
}
if {$top ni $modules} {
    puts "FAIL  module $top is in none of the netlists"
    exit 1
}
foreach module $modules {
    connect_module $module
}

set table [trace_module $top]

set channel [open $out w]
puts $channel [format "# %-6s %7s %11s %9s  %s" chain length inversions polarity clock]
puts [format "%-7s %7s %11s %9s  %s" chain length inversions polarity clock]
set longest 0
dict for {chain entry} $table {
    dict with entry {
        set polarity [expr {$inner_inversions % 2 ? "inverted" : "true"}]
        puts $channel [format "  %-6s %7d %11d %9s  %s" $chain $inner_length $inner_inversions $polarity $inner_clock]
        puts [format "%-7s %7d %11d %9s  %s" $chain $inner_length $inner_inversions $polarity $inner_clock]
        if {$max_length > 0 && $inner_length > $max_length} {
            fail "$top chain $chain: $inner_length flops, above $max_length"
        }
        set longest [expr {max($longest, $inner_length)}]
    }
}
close $channel

# flops of the top's own chains, from scan_in on
if {$order_file ne "" && [info exists order($top)]} {
    set channel [open $order_file w]
    foreach {chain position name} $order($top) {
        puts $channel "$chain $position $name"
    }
    close $channel
}

foreach module $modules {
    if {[info exists flops($module)]} {
        puts "$module: [llength $flops($module)] flops without scan, such as [lrange $flops($module) 0 1]"
    }
}
puts "$top: [dict size $table] chains traced, longest $longest"
if {$failures > 0} {
    puts "$top: $failures faults in the chains"
    file delete $out
    if {$order_file ne ""} {
        file delete $order_file
    }
    exit 1
}
