# ============================================================================
# break_chain.tcl   Copy of a netlist with one scan chain broken
# ============================================================================

# tclsh break_chain.tcl swap|cut NETLIST ORDER COPY
lassign $argv mode netlist order_file copy
if {$mode ni {swap cut} || $copy eq ""} {
    puts stderr "usage: tclsh break_chain.tcl swap|cut NETLIST ORDER COPY"
    exit 2
}

# The tenth flop of chains 0 and 1, as the chain tracer listed them
set position 9
set picked [dict create]
set channel [open $order_file]
while {[gets $channel line] >= 0} {
    regexp {^(\S+) (\S+) (.*)$} $line -> chain index name
    if {$index == $position && $chain in {0 1}} {
        dict set picked $chain $name
    }
}
close $channel
if {[dict size $picked] != 2} {
    puts stderr "break_chain: chains 0 and 1 are not in $order_file"
    exit 1
}

set channel [open $netlist]
set text [read $channel]
close $channel

# Range of the net on a flop's SI pin
proc scan_input {text name} {
    set start [string first " $name " $text]
    if {$start < 0} {
        set start [string first " $name (" $text]
    }
    set end [string first ";" $text $start]
    if {$start < 0 || ![regexp -indices -start $start {\.SI\(\s*([^()\s]+)\s*\)} $text -> range] ||
        [lindex $range 0] > $end} {
        puts stderr "break_chain: no SI pin of $name"
        exit 1
    }
    return $range
}

set first_name  [dict get $picked 0]
set second_name [dict get $picked 1]
set first_range  [scan_input $text $first_name]
set second_range [scan_input $text $second_name]
set first_net  [string range $text {*}$first_range]
set second_net [string range $text {*}$second_range]

if {$mode eq "swap"} {
    set edits [list [list $first_range $second_net] [list $second_range $first_net]]
    puts "break_chain: SI of $first_name ($first_net) and $second_name ($second_net) swapped"
} else {
    set edits [list [list $first_range scan_cut_open]]
    puts "break_chain: SI of $first_name ($first_net) left open"
}

# Later ranges are edited first, so that earlier ones keep their place.
foreach edit [lsort -integer -decreasing -index {0 0} $edits] {
    lassign $edit range value
    set text [string replace $text {*}$range $value]
}

set channel [open $copy w]
puts -nonewline $channel $text
close $channel
