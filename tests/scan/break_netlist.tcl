# ============================================================================
# break_netlist.tcl   Copy of a netlist with a chain or data pin broken
# ============================================================================

# tclsh break_netlist.tcl swap|cut|data NETLIST ORDER COPY
lassign $argv mode netlist order_file copy
if {$mode ni {swap cut data} || $copy eq ""} {
    puts stderr "usage: tclsh break_netlist.tcl swap|cut|data NETLIST ORDER COPY"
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
    puts stderr "break_netlist: chains 0 and 1 are not in $order_file"
    exit 1
}

set channel [open $netlist]
set text [read $channel]
close $channel

# Range of the net on one pin of a flop
proc pin_net {text name pin} {
    set start [string first " $name " $text]
    if {$start < 0} {
        set start [string first " $name (" $text]
    }
    set end [string first ";" $text $start]
    if {$start < 0 || ![regexp -indices -start $start "\\.$pin\\(\\s*(\[^()\\s\]+)\\s*\\)" $text -> range] ||
        [lindex $range 0] > $end} {
        puts stderr "break_netlist: no $pin pin of $name"
        exit 1
    }
    return $range
}

set pin [expr {$mode eq "data" ? "D" : "SI"}]
set first_name  [dict get $picked 0]
set second_name [dict get $picked 1]
set first_range  [pin_net $text $first_name $pin]
set second_range [pin_net $text $second_name $pin]
set first_net  [string range $text {*}$first_range]
set second_net [string range $text {*}$second_range]

if {$mode eq "cut"} {
    set edits [list [list $first_range scan_cut_open]]
    puts "break_netlist: $pin of $first_name ($first_net) left open"
} else {
    set edits [list [list $first_range $second_net] [list $second_range $first_net]]
    puts "break_netlist: $pin of $first_name ($first_net) and $second_name ($second_net) swapped"
}

# Later ranges are edited first, so that earlier ones keep their place.
foreach edit [lsort -integer -decreasing -index {0 0} $edits] {
    lassign $edit range value
    set text [string replace $text {*}$range $value]
}

set channel [open $copy w]
puts -nonewline $channel $text
close $channel
