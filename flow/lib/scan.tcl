# ============================================================================
# scan.tcl   Scan flop swap, chain stitching, enable tree
# ============================================================================

# ----------------------------------------------------------------------------
# Flop swap
# ----------------------------------------------------------------------------

# ASAP7 scan flops have QN only.  A plain flop with Q gets the scan twin of
# its strength and an inverter on QN, so every net keeps its polarity.
proc scan_twin {master_name} {
    if {[regexp {^DFF([HL])QNx(\d+)_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} {
        return [list SDF${edge}x${drive}_ASAP7_75t_$vt 0]
    }
    if {[regexp {^DFF([HL])Qx4_ASAP7_75t_(\w+)$} $master_name -> edge vt]} {
        return [list SDF${edge}x4_ASAP7_75t_$vt 1]
    }
    return {}
}

proc swap_scan_flops {scan_enable_port} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $scan_enable_port] getNet]
    set swapped 0
    set inverted 0
    foreach inst [$block getInsts] {
        set twin [scan_twin [[$inst getMaster] getName]]
        if {$twin eq {}} {
            continue
        }
        lassign $twin twin_name needs_inverter
        set master [$db findMaster $twin_name]
        if {$master eq "NULL"} {
            error "scan: no master $twin_name"
        }
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                dict set nets [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $master $name]
        [$flop findITerm D]   connect [dict get $nets D]
        [$flop findITerm CLK] connect [dict get $nets CLK]
        [$flop findITerm SE]  connect $enable_net
        if {$needs_inverter} {
            if {[dict exists $nets Q]} {
                set inverted_net [odb::dbNet_create $block ${name}_qn]
                [$flop findITerm QN] connect $inverted_net
                set inverter [odb::dbInst_create $block [$db findMaster [regsub {SDF[HL]x4} $twin_name INVx2]] ${name}_q_inv]
                [$inverter findITerm A] connect $inverted_net
                [$inverter findITerm Y] connect [dict get $nets Q]
                incr inverted
            }
        } elseif {[dict exists $nets QN]} {
            [$flop findITerm QN] connect [dict get $nets QN]
        }
        incr swapped
    }
    puts "scan: $swapped flops swapped, $inverted with an output inverter"
    return $swapped
}

# ----------------------------------------------------------------------------
# Chain stitching
# ----------------------------------------------------------------------------

proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders one group of flops as a serpentine over `lanes` horizontal lanes,
# starting and ending at the right edge, where the scan ports are.
proc serpentine {flops lanes} {
    set placed {}
    foreach inst $flops {
        lassign [inst_center $inst] x y
        lappend placed [list $inst $x $y]
    }
    set placed [lsort -integer -decreasing -index 2 $placed]
    set count [llength $placed]
    set order {}
    for {set lane 0} {$lane < $lanes} {incr lane} {
        set first [expr {$lane * $count / $lanes}]
        set last  [expr {($lane + 1) * $count / $lanes - 1}]
        set rows [lrange $placed $first $last]
        if {$lane % 2 == 0} {
            set rows [lsort -integer -decreasing -index 1 $rows]
        } else {
            set rows [lsort -integer -increasing -index 1 $rows]
        }
        foreach entry $rows {
            lappend order [lindex $entry 0]
        }
    }
    return $order
}

# Splits the flops into horizontal bands of equal count, one chain each,
# and stitches QN to SI.  A chain never ends on an instance whose name
# matches avoid_last (a synchronizer's first stage), because the capture
# into scan_out would then be a crossing.
proc stitch_scan_chains {in_ports out_ports {lanes 2} {avoid_last {*stage1*}}} {
    set block [ord::get_db_block]
    set chains [llength $in_ports]
    set flops [list]
    foreach inst [scan_flops] {
        lassign [inst_center $inst] x y
        lappend flops [list $inst $y]
    }
    set flops [lsort -integer -decreasing -index 1 $flops]
    set total [llength $flops]
    set lengths {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $total / $chains}]
        set last  [expr {($chain + 1) * $total / $chains - 1}]
        set band {}
        foreach entry [lrange $flops $first $last] {
            lappend band [lindex $entry 0]
        }
        set order [serpentine $band $lanes]

        set end [expr {[llength $order] - 1}]
        while {$end > 0 && [string match $avoid_last [[lindex $order $end] getName]]} {
            set order [linsert [lreplace $order $end $end] 0 [lindex $order $end]]
        }

        set in_net [[$block findBTerm [lindex $in_ports $chain]] getNet]
        set previous $in_net
        foreach flop $order {
            set si [$flop findITerm SI]
            if {[$si getNet] ne "NULL"} {
                $si disconnect
            }
            $si connect $previous
            set qn [$flop findITerm QN]
            set previous [$qn getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block [$flop getName]_scan]
                $qn connect $previous
            }
        }
        connect_output_port [lindex $out_ports $chain] $previous
        lappend lengths [llength $order]
    }
    puts "scan: $chains chains, lengths $lengths"
    return $lengths
}

# The port leaves its own net, whose tie cells are removed, and joins the
# net of the last flop.
proc connect_output_port {port_name net} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port_name]
    set old [$bterm getNet]
    if {$old eq $net} {
        return
    }
    $bterm disconnect
    if {$old ne "NULL"} {
        foreach iterm [$old getITerms] {
            set inst [$iterm getInst]
            if {[string match TIE* [[$inst getMaster] getName]] && [llength [$old getITerms]] > 0} {
                $iterm disconnect
                set used 0
                foreach other [$inst getITerms] {
                    if {[$other getNet] ne "NULL" && [[$other getMTerm] getSigType] eq "SIGNAL"} {
                        set used 1
                    }
                }
                if {!$used} {
                    odb::dbInst_destroy $inst
                }
            }
        }
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
        }
    }
    $bterm connect $net
}

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# Sinks are split in halves by location, across the longer side, until a
# group holds at most `fanout`.  Each group gets a buffer at its centre, and
# the buffers are grouped the same way until one level fits the port.
proc buffer_scan_enable {port_name buffer_master {fanout 24}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_master]
    set root [[$block findBTerm $port_name] getNet]
    set sinks {}
    foreach iterm [$root getITerms] {
        lassign [inst_center [$iterm getInst]] x y
        lappend sinks [list $iterm $x $y]
    }
    set level 0
    while {[llength $sinks] > $fanout} {
        incr level
        set groups [split_by_location $sinks $fanout]
        set drivers {}
        set index 0
        foreach group $groups {
            set name scan_enable_tree_${level}_$index
            set net [odb::dbNet_create $block ${name}_net]
            set buffer [odb::dbInst_create $block $master $name]
            set sum_x 0
            set sum_y 0
            foreach sink $group {
                lassign $sink iterm x y
                $iterm disconnect
                $iterm connect $net
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            set x [expr {$sum_x / [llength $group]}]
            set y [expr {$sum_y / [llength $group]}]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            [$buffer findITerm Y] connect $net
            set input [$buffer findITerm A]
            $input connect $root
            lappend drivers [list $input $x $y]
            incr index
        }
        puts "scan: enable tree level $level, [llength $groups] buffers"
        set sinks $drivers
    }
    return $level
}

proc split_by_location {sinks fanout} {
    if {[llength $sinks] <= $fanout} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$span_x >= $span_y ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat \
        [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
        [split_by_location [lrange $sorted $half end] $fanout]]
}
