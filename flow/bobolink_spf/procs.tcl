# ============================================================================
# procs.tcl   Grid, pin and scan chain helpers of the top
# ============================================================================

# ----------------------------------------------------------------------------
# Grids and instances
# ----------------------------------------------------------------------------

proc find_site {name} {
    foreach lib [[ord::get_db] getLibs] {
        set site [$lib findSite $name]
        if {$site ne "NULL" && $site ne ""} {
            return $site
        }
    }
    error "site $name not found"
}

proc instance_box {name side} {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    switch $side {
        xmin { return [microns [$box xMin]] }
        ymin { return [microns [$box yMin]] }
        xmax { return [microns [$box xMax]] }
        ymax { return [microns [$box yMax]] }
    }
}

# Nearest routing track of a layer across its preferred direction.
proc snap_to_track {layer_name value} {
    set block [ord::get_db_block]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid  [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "VERTICAL"} {
        lassign [$grid getGridPatternX 0] origin count step
    } else {
        lassign [$grid getGridPatternY 0] origin count step
    }
    set index [expr {round(([dbu $value] - $origin) / double($step))}]
    return [microns [expr {$origin + $index * $step}]]
}

proc layer_pitch {layer_name} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    return [microns [$layer getPitch]]
}

# ----------------------------------------------------------------------------
# Port pins
# ----------------------------------------------------------------------------

proc port_names {pattern} {
    set names {}
    foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
    }
    return [lsort -dictionary $names]
}

proc pin_size {layer_name edge} {
    global pin_length
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set width [microns [$layer getWidth]]
    if {$edge eq "horizontal"} {
        return [list $width $pin_length]
    }
    return [list $pin_length $width]
}

# Spreads ports evenly between two points of an edge, round robin over the
# layers. The edge lies at coordinate 'at'; 'inward' (+1 or -1) is the side
# that the pin shapes go to.
proc place_pin_span {ports edge at inward from to layers} {
    global pin_length
    set layer_count [llength $layers]
    set port_count  [llength $ports]
    set centre [expr {$at + $inward * $pin_length / 2.0}]

    for {set slot 0} {$slot < $layer_count} {incr slot} {
        set layer [lindex $layers $slot]
        set picked {}
        for {set index $slot} {$index < $port_count} {incr index $layer_count} {
            lappend picked [lindex $ports $index]
        }
        if {[llength $picked] == 0} {
            continue
        }
        set step [expr {($to - $from) / double([llength $picked])}]
        if {$step < [layer_pitch $layer]} {
            error "[llength $picked] pins do not fit on $layer between $from and $to"
        }
        set position [expr {$from + $step / 2.0}]
        foreach port $picked {
            set along [snap_to_track $layer $position]
            if {$edge eq "horizontal"} {
                set location [list $along $centre]
            } else {
                set location [list $centre $along]
            }
            place_pin -pin_name $port -layer $layer -location $location \
                -pin_size [pin_size $layer $edge]
            set position [expr {$position + $step}]
        }
    }
}

# Port, layer and centre of each pin of one slice that a top-level port
# matching the pattern drives or reads.
proc slice_port_pins {instance_name {pattern be*}} {
    set result {}
    set instance [[ord::get_db_block] findInst $instance_name]
    foreach iterm [$instance getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || $net eq ""} {
            continue
        }
        foreach bterm [$net getBTerms] {
            set port [$bterm getName]
            if {![string match $pattern $port]} {
                continue
            }
            set box [$iterm getBBox]
            set mpin [lindex [[$iterm getMTerm] getMPins] 0]
            set layer [[[lindex [$mpin getGeometry] 0] getTechLayer] getName]
            lappend result $port $layer \
                [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return $result
}

# Edge and span of the pins of a slice that face the top logic: x of the
# edge, lowest and highest y, and +1 or -1 for the side that they face.
proc link_pin_field {instance_name} {
    set instance [[ord::get_db_block] findInst $instance_name]
    set low  ""
    set high ""
    set edge_x ""
    foreach iterm [$instance getITerms] {
        if {![regexp {^(lk|rs|dt|ev)_} [[$iterm getMTerm] getName]]} {
            continue
        }
        set box [$iterm getBBox]
        set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        set edge_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        if {$low eq "" || $y < $low} {
            set low $y
        }
        if {$high eq "" || $y > $high} {
            set high $y
        }
    }
    set left  [instance_box $instance_name xmin]
    set right [instance_box $instance_name xmax]
    set side  [expr {abs($edge_x - $right) < abs($edge_x - $left) ? 1 : -1}]
    return [list [expr {$side > 0 ? $right : $left}] $low $high $side]
}

# ----------------------------------------------------------------------------
# Scan chains by clock domain
# ----------------------------------------------------------------------------

# Clock port that reaches a clock pin, traced back through buffers,
# inverters and clock gates.
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL" && $net ne ""} {
        set bterms [$net getBTerms]
        if {[llength $bterms] > 0} {
            return [[lindex $bterms 0] getName]
        }
        set next ""
        foreach candidate [$net getITerms] {
            if {![$candidate isOutputSignal]} {
                continue
            }
            foreach pin {CLK A} {
                set input [[$candidate getInst] findITerm $pin]
                if {$input ne "NULL" && $input ne ""} {
                    set next $input
                    break
                }
            }
            break
        }
        if {$next eq ""} {
            return ""
        }
        set net [$next getNet]
    }
    return ""
}

proc domain_flops {clock_port} {
    set flops {}
    foreach inst [scan_flops] {
        if {[clock_root [$inst findITerm CLK]] eq $clock_port} {
            lappend flops $inst
        }
    }
    return $flops
}

# Stitches the given flops into one chain a port pair. The chains are wedges
# of equal count around the point where the scan ports lie, and each runs
# out along one half of its wedge and back along the other, so that both of
# its ends are the flops nearest the ports. Angles start in the notch, where
# no flop lies, so no wedge is cut in two. A chain never ends on a name that
# matches avoid_last, so no capture into scan_out is a crossing.
proc stitch_domain_chains {flops in_ports out_ports avoid_last} {
    set block  [ord::get_db_block]
    set chains [llength $in_ports]
    set pi     [expr {acos(-1.0)}]

    set sum_x 0.0
    set sum_y 0.0
    set ports [concat $in_ports $out_ports]
    foreach port $ports {
        set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set centre_x [expr {$sum_x / [llength $ports]}]
    set centre_y [expr {$sum_y / [llength $ports]}]

    set placed {}
    foreach inst $flops {
        lassign [inst_center $inst] x y
        set angle [expr {atan2($y - $centre_y, $x - $centre_x)}]
        if {$angle < $pi / 4.0} {
            set angle [expr {$angle + 2.0 * $pi}]
        }
        lappend placed [list $inst $angle [expr {hypot($x - $centre_x, $y - $centre_y)}]]
    }
    set placed [lsort -real -index 1 $placed]
    set total  [llength $placed]

    set lengths {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first  [expr {$chain * $total / $chains}]
        set last   [expr {($chain + 1) * $total / $chains - 1}]
        set middle [expr {($first + $last + 1) / 2}]
        set out    [lsort -real -increasing -index 2 [lrange $placed $first [expr {$middle - 1}]]]
        set back   [lsort -real -decreasing -index 2 [lrange $placed $middle $last]]
        set order  [lmap entry [concat $out $back] {lindex $entry 0}]

        set end [expr {[llength $order] - 1}]
        while {$end > 0 && [string match $avoid_last [[lindex $order $end] getName]]} {
            set order [linsert [lreplace $order $end $end] 0 [lindex $order $end]]
        }

        set previous [[$block findBTerm [lindex $in_ports $chain]] getNet]
        foreach flop $order {
            set scan_input [$flop findITerm SI]
            if {[$scan_input getNet] ne "NULL"} {
                $scan_input disconnect
            }
            $scan_input connect $previous
            set output [$flop findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block [$flop getName]_scan]
                $output connect $previous
            }
        }
        connect_output_port [lindex $out_ports $chain] $previous
        lappend lengths [llength $order]
    }
    return $lengths
}
