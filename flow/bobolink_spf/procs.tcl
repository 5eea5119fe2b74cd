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

proc port_centre {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    set box   [[lindex [$bterm getBPins] 0] getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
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
# matching the pattern drives or reads. With through_fill, the fill inputs,
# which reach their ports through the fill stage, are paired with their
# ports by name (pin fl_data[0] of u_slice3 with port be3_fl_data[0]).
proc slice_port_pins {instance_name {pattern be*} {through_fill 0}} {
    set result {}
    set block [ord::get_db_block]
    set instance [$block findInst $instance_name]
    regexp {(\d+)$} $instance_name -> index
    foreach iterm [$instance getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || $net eq ""} {
            continue
        }
        set ports [lmap bterm [$net getBTerms] {$bterm getName}]
        set pin [[$iterm getMTerm] getName]
        if {$through_fill && [string match fl_* $pin] && [llength $ports] == 0
                && [$block findBTerm be${index}_$pin] ne "NULL"} {
            set ports [list be${index}_$pin]
        }
        foreach port $ports {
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

# A point `distance` um outside a slice, across the edge nearest a pin
proc outside_pin {instance_name x y distance} {
    set left   [instance_box $instance_name xmin]
    set right  [instance_box $instance_name xmax]
    set bottom [instance_box $instance_name ymin]
    set top    [instance_box $instance_name ymax]
    set gaps [list [expr {$x - $left}] [expr {$right - $x}] [expr {$y - $bottom}] [expr {$top - $y}]]
    switch [lsearch $gaps [tcl::mathfunc::min {*}$gaps]] {
        0 { return [list [expr {$left - $distance}] $y] }
        1 { return [list [expr {$right + $distance}] $y] }
        2 { return [list $x [expr {$bottom - $distance}]] }
        3 { return [list $x [expr {$top + $distance}]] }
    }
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

# Span of a slice's fill pins along its bottom edge: lowest and highest x,
# and the edge's y
proc fill_pin_span {slice} {
    set low  ""
    set high ""
    foreach iterm [[[ord::get_db_block] findInst $slice] getITerms] {
        if {![string match fl_* [[$iterm getMTerm] getName]]} {
            continue
        }
        set box [$iterm getBBox]
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        if {$low eq "" || $x < $low} {
            set low $x
        }
        if {$high eq "" || $x > $high} {
            set high $x
        }
    }
    return [list $low $high [instance_box $slice ymin]]
}

# Box for a slice's fill stage, right below its fill pins: in the bottom
# margin, a row channel of the left column or the channel between u_slice6
# and u_slice7, reaching `margin` um past the pins on either side
proc fill_stage_box {slice margin} {
    global macro_halo
    lassign [fill_pin_span $slice] low high edge
    set block  [ord::get_db_block]
    set die    [$block getDieArea]
    set bottom [microns [$die yMin]]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {![[$inst getMaster] isBlock] || [microns [$box xMax]] <= $low || [microns [$box xMin]] >= $high} {
            continue
        }
        if {[microns [$box yMax]] <= $edge} {
            set bottom [expr {max($bottom, [microns [$box yMax]] + $macro_halo)}]
        }
    }
    set left  [expr {max([microns [$die xMin]] + 0.5, $low - $margin)}]
    set right [expr {min([microns [$die xMax]] - 0.5, $high + $margin)}]
    return [list $left $bottom $right [expr {$edge - $macro_halo}]]
}

# Moves every instance whose name, without escapes, starts with the prefix
# and lies outside the box to the box's nearest point; legalization then
# spreads them. Returns the instances moved.
proc clamp_into_box {prefix x0 y0 x1 y1} {
    set left   [dbu [expr {min($x0, $x1)}]]
    set right  [dbu [expr {max($x0, $x1)}]]
    set bottom [dbu [expr {min($y0, $y1)}]]
    set top    [dbu [expr {max($y0, $y1)}]]
    set moved  {}
    set count  0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first $prefix [string map {\\ {}} [$inst getName]]] != 0} {
            continue
        }
        incr count
        set box [$inst getBBox]
        lassign [$inst getLocation] x y
        set x_new [expr {max($left, min($right - [$box getDX], $x))}]
        set y_new [expr {max($bottom, min($top - [$box getDY], $y))}]
        if {$x_new != $x || $y_new != $y} {
            $inst setLocation $x_new $y_new
            lappend moved $inst
        }
    }
    puts [format "%s: %d of %d cells moved into (%.1f, %.1f) to (%.1f, %.1f)" $prefix [llength $moved] $count \
        [microns $left] [microns $bottom] [microns $right] [microns $top]]
    return $moved
}

# Driver of a net, traced back through buffers whose names match the
# pattern; returns the driving instance and the buffers passed
proc driver_behind {net pattern} {
    set passed {}
    while 1 {
        set iterm [$net getFirstOutput]
        if {$iterm eq "NULL" || $iterm eq ""} {
            return [list "" $passed]
        }
        set inst [$iterm getInst]
        if {![string match $pattern [$inst getName]]} {
            return [list $inst $passed]
        }
        lappend passed $inst
        set net [[$inst findITerm A] getNet]
    }
}

# Buffers whose names match the pattern and that sit on the nets of the
# given instances, directly or through other such buffers
proc chained_buffers {instances pattern} {
    set found {}
    set seen  {}
    set queue $instances
    while {[llength $queue]} {
        set queue [lassign $queue inst]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            foreach other [$net getITerms] {
                set buffer [$other getInst]
                if {[string match $pattern [$buffer getName]] && $buffer ni $found} {
                    lappend found $buffer
                    lappend queue $buffer
                }
            }
        }
    }
    return $found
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
            connect_scan_input $scan_input $previous
            set output [$flop findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block [$flop getName]_scan]
                $output connect $previous
            }
        }
        set port [lindex $out_ports $chain]
        set old  [[[ord::get_db_block] findBTerm $port] getNet]
        set old_name [expr {$old eq "NULL" ? "" : [$old getName]}]
        connect_output_port $port $previous
        remove_dead_drivers $old_name
        lappend lengths [llength $order]
    }
    return $lengths
}

# A flop's output net may be kept from repair, as mf_valid's into its
# reset gate is, and still takes the next scan input.
proc connect_scan_input {scan_input net} {
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $scan_input connect $net
    $net setDoNotTouch $kept
}

# The reset gate of a valid output stands at its port, FIRM through global
# placement, and its reset input gets a chain of its own from rst_n along
# the points, kept from repair. Synthesis may give the gate rst_n itself
# or a shared inverter of it, and the chain then ends in an inverter of its
# own. Returns the gate and the name of its data input's net.
proc gate_valid_at_port {port prefix points} {
    global reset_chain_buffer reset_chain_step reset_chain_clearance
    set block [ord::get_db_block]
    set gate [$block findInst [get_full_name [get_property [get_pins -of_objects \
                  [get_nets -of_objects [get_ports $port]] -filter "direction == output"] instance]]]
    set gate_at [lindex $points end]
    $gate setLocation [dbu [lindex $gate_at 0]] [dbu [expr {[lindex $gate_at 1] + $reset_chain_clearance}]]
    $gate setPlacementStatus FIRM
    set reset_net [[$block findBTerm rst_n] getNet]
    set form ""
    set data ""
    foreach iterm [$gate getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} {
            continue
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$form eq "" && $net eq $reset_net} {
            set form direct
        } elseif {$form eq "" && $driver ne "" && [string match INV* [[$driver getMaster] getName]]
                  && [[$driver findITerm A] getNet] eq $reset_net} {
            set form inverted
        } else {
            set data [$net getName]
            continue
        }
        $iterm disconnect
        set last [buffer_path $prefix $reset_chain_buffer $reset_net $points $reset_chain_step]
        if {$form eq "inverted"} {
            set last [[place_buffer ${prefix}_inv INVx3_ASAP7_75t_R $last {*}$gate_at] findITerm Y]
            set last [$last getNet]
        }
        $iterm connect $last
        remove_dead_drivers [$net getName]
    }
    if {$form eq "" || $data eq ""} {
        error "$port: no gate with rst_n and a data input at the port"
    }
    set chain {}
    foreach inst [$block getInsts] {
        if {[string match ${prefix}_* [$inst getName]]} {
            set output [[$inst findITerm Y] getNet]
            $output setSigType SIGNAL
            set_dont_touch [get_nets [$output getName]]
            set_dont_touch [get_cells [$inst getName]]
            $inst setPlacementStatus FIRM
            lappend chain $inst
        }
    }
    puts "$port gate at ([join $gate_at {, }]), rst_n $form, reset chain of [llength $chain] cells"
    return [list $gate $data]
}

# The scan input that a net leads to, directly or through buffers that
# repair put on it.
proc next_scan_input {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            return $iterm
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match {BUF*} [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                set found [next_scan_input $output]
                if {$found ne ""} {
                    return $found
                }
            }
        }
    }
    return ""
}

proc chain_flops {in_port} {
    set net [[[ord::get_db_block] findBTerm $in_port] getNet]
    set order {}
    while {[set scan_input [next_scan_input $net]] ne ""} {
        set flop [$scan_input getInst]
        if {$flop in $order} {
            error "scan: chain from $in_port loops at [$flop getName]"
        }
        lappend order $flop
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            break
        }
    }
    return $order
}

# The pin that takes the last flop's output towards the scan output port:
# the port itself, or the input of the buffer nearest that flop whose net
# carries the scan path alone. Repair buffers a flop's output for its
# logic and the scan output together, and moving such a shared buffer to
# another flop changed the logic (run release_rate).
proc chain_tail {out_port} {
    set kind port
    set sink [[ord::get_db_block] findBTerm $out_port]
    set net [$sink getNet]
    while {$net ne "NULL"} {
        set driver ""
        set sinks [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                incr sinks
            }
        }
        if {$sinks > 1 || $driver eq "" || ![string match {BUF*} [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set kind pin
        set sink [[$driver getInst] findITerm A]
        set net [$sink getNet]
    }
    return [list $kind $sink]
}

# Each chain keeps its flops and ports, and its flops are put in order of
# clock leaf, so that a shift between neighbours sees no on-chip variation
# of the tree. The leaves are visited by nearest neighbour from the port and
# the tour is shortened by reversing stretches of it, and the flops of one
# leaf by nearest neighbour, because leaves in the order of their mean place
# in the stitched chain tripled the chains' wire (73.8 to 204.5 mm).
proc manhattan {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc leaf_tour {port centres} {
    set left [dict keys $centres]
    set tour {}
    set here $port
    while {[llength $left]} {
        set best ""
        foreach leaf $left {
            set distance [manhattan $here [dict get $centres $leaf]]
            if {$best eq "" || $distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
        lappend tour $best
        set here [dict get $centres $best]
        set left [lsearch -all -inline -exact -not $left $best]
    }
    set points [concat [list $port] [lmap leaf $tour {dict get $centres $leaf}] [list $port]]
    set count [llength $tour]
    set improved 1
    while {$improved} {
        set improved 0
        for {set first 1} {$first < $count} {incr first} {
            for {set last [expr {$first + 1}]} {$last <= $count} {incr last} {
                set before [expr {[manhattan [lindex $points [expr {$first - 1}]] [lindex $points $first]]
                                  + [manhattan [lindex $points $last] [lindex $points [expr {$last + 1}]]]}]
                set after  [expr {[manhattan [lindex $points [expr {$first - 1}]] [lindex $points $last]]
                                  + [manhattan [lindex $points $first] [lindex $points [expr {$last + 1}]]]}]
                if {$after < $before - 0.001} {
                    set points [concat [lrange $points 0 [expr {$first - 1}]] \
                                    [lreverse [lrange $points $first $last]] [lrange $points [expr {$last + 1}] end]]
                    set tour [concat [lrange $tour 0 [expr {$first - 2}]] \
                                  [lreverse [lrange $tour [expr {$first - 1}] [expr {$last - 1}]]] [lrange $tour $last end]]
                    set improved 1
                }
            }
        }
    }
    return $tour
}

proc group_chains_by_leaf {in_ports out_ports avoid_last} {
    set block  [ord::get_db_block]
    set moved  0
    set lengths {}
    set wire_before 0.0
    set wire_after  0.0
    foreach in_port $in_ports out_port $out_ports {
        set order [chain_flops $in_port]
        set places [dict create]
        set leaves [dict create]
        foreach flop $order {
            lassign [inst_center $flop] x y
            dict set places $flop [list [microns $x] [microns $y]]
            dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
        }
        set centres [dict create]
        dict for {leaf members} $leaves {
            set sum_x 0.0
            set sum_y 0.0
            foreach flop $members {
                lassign [dict get $places $flop] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            dict set centres $leaf [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
        }
        set port [dict get $places [lindex $order 0]]
        set grouped {}
        set here $port
        foreach leaf [leaf_tour $port $centres] {
            set members [dict get $leaves $leaf]
            while {[llength $members]} {
                set best ""
                foreach flop $members {
                    set distance [manhattan $here [dict get $places $flop]]
                    if {$best eq "" || $distance < $best_distance} {
                        set best $flop
                        set best_distance $distance
                    }
                }
                lappend grouped $best
                set here [dict get $places $best]
                set members [lsearch -all -inline -exact -not $members $best]
            }
        }
        foreach flop [lrange $order 1 end] previous_flop [lrange $order 0 end-1] {
            set wire_before [expr {$wire_before + [manhattan [dict get $places $flop] [dict get $places $previous_flop]]}]
        }
        set end [expr {[llength $grouped] - 1}]
        while {$end > 0 && [string match $avoid_last [[lindex $grouped $end] getName]]} {
            set grouped [linsert [lreplace $grouped $end $end] 0 [lindex $grouped $end]]
        }
        foreach flop [lrange $grouped 1 end] previous_flop [lrange $grouped 0 end-1] {
            set wire_after [expr {$wire_after + [manhattan [dict get $places $flop] [dict get $places $previous_flop]]}]
        }

        set previous [[$block findBTerm $in_port] getNet]
        set head [next_scan_input $previous]
        if {$head ne "" && [$head getNet] ne $previous} {
            set previous [$head getNet]
        }
        set dropped {}
        foreach flop $grouped old $order {
            if {$flop ne $old} {
                incr moved
            }
            set scan_input [$flop findITerm SI]
            set old_net [$scan_input getNet]
            if {$old_net ne $previous} {
                if {$old_net ne "NULL"} {
                    set kept [$old_net isDoNotTouch]
                    $old_net setDoNotTouch 0
                    $scan_input disconnect
                    $old_net setDoNotTouch $kept
                    lappend dropped [$old_net getName]
                }
                connect_scan_input $scan_input $previous
            }
            set previous [[$flop findITerm QN] getNet]
        }
        lassign [chain_tail $out_port] kind tail
        set old [$tail getNet]
        if {$old ne $previous} {
            if {$kind eq "port"} {
                connect_output_port $out_port $previous
            } else {
                set buffer [$tail getInst]
                set kept [$buffer isDoNotTouch]
                $buffer setDoNotTouch 0
                $tail disconnect
                connect_scan_input $tail $previous
                $buffer setDoNotTouch $kept
            }
            lappend dropped [$old getName]
        }
        foreach name [lsort -unique $dropped] {
            remove_dead_drivers $name
        }
        lappend lengths [llength $grouped]
    }
    puts [format "scan: chains grouped by clock leaf, %d flops moved, lengths %s, wire between flops %.0f um before and %.0f um after" \
              $moved $lengths $wire_before $wire_after]
    return $moved
}

# Removes a net that has lost its last load, with its driver where that is
# a buffer or a tie, and so on up the buffers. Synthesis drove the top's
# tied scan outputs through buffers of a shared tie, and the net that the
# port left kept the port's name, so a netlist written from the layout
# joined it to the port as a second driver.
proc remove_dead_drivers {net_name} {
    set block [ord::get_db_block]
    set net [expr {$net_name eq "" ? "NULL" : [$block findNet $net_name]}]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} {
            return
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                return
            }
        }
        if {$driver eq ""} {
            odb::dbNet_destroy $net
            return
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        set next   "NULL"
        if {[string match BUF* $master]} {
            set next [[$inst findITerm A] getNet]
        } elseif {![string match TIE* $master]} {
            return
        }
        foreach other [$inst getITerms] {
            if {$other ne $driver && [$other isOutputSignal] && [$other getNet] ne "NULL"} {
                $driver disconnect
                odb::dbNet_destroy $net
                return
            }
        }
        if {[$inst isDoNotTouch]} {
            return
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $next
    }
}

# ----------------------------------------------------------------------------
# Clock trunk to the slices
# ----------------------------------------------------------------------------

proc place_buffer {name master_name input_net x y} {
    set block  [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [dbu $x] [dbu $y]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Points spread evenly along a path, at most `step` um apart: the first
# point of the path, then one each step, the last at its end
proc path_points {points step} {
    set length 0.0
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    }
    set count  [expr {max(1, int(ceil($length / $step)))}]
    set result [list [lindex $points 0]]
    set walked 0.0
    set next   [expr {$length / $count}]
    set index  1
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        lassign $from x0 y0
        lassign $to x1 y1
        set part [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        while {$index <= $count && $next <= $walked + $part + 1e-6} {
            set share [expr {$part > 0 ? ($next - $walked) / $part : 0.0}]
            lappend result [list [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]]
            incr index
            set next [expr {$length * $index / $count}]
        }
        set walked [expr {$walked + $part}]
    }
    return $result
}

# A head buffer at the first point of a path and repeaters spread evenly
# along it, at most `step` um apart, the last at its end; returns the output
# net of the last one.
proc buffer_path {prefix master_name input_net points step} {
    set index 0
    set net   $input_net
    foreach point [path_points $points $step] {
        set buffer [place_buffer ${prefix}_$index $master_name $net {*}$point]
        set net [[$buffer findITerm Y] getNet]
        incr index
    }
    return $net
}

# Repeaters on a net from its driver along a path to its loads, at most
# `step` um apart, or at the points themselves for a step of 0; every
# buffer and net of the chain is kept from repair.
proc drive_along {net_name master_name points step} {
    set net     $net_name
    set buffers {}
    set nets    {}
    unset_dont_touch [get_nets $net]
    if {$step > 0} {
        set points [path_points $points $step]
    }
    foreach point $points {
        set buffer [insert_buffer -buffer_cell $master_name -net $net -location $point \
                        -buffer_name chain -net_name chain]
        lappend buffers $buffer
        lappend nets {*}[get_nets -of_objects [get_pins -of_objects $buffer]]
        set net [get_full_name [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]]
    }
    foreach buffer $buffers {
        set_dont_touch $buffer
    }
    foreach net $nets {
        set_dont_touch $net
    }
}

# Output nets of the cells, but the one to skip, each with a length of
# 1.2 times its span and 10 um more
proc chain_net_lengths {cells skip} {
    set block   [ord::get_db_block]
    set lengths {}
    foreach net [lsort -unique [lmap pin [get_pins -of_objects $cells -filter "direction == output"] {get_full_name [get_nets -of_objects $pin]}]] {
        if {$net eq $skip} {
            continue
        }
        set db_net [$block findNet $net]
        set xs {}
        set ys {}
        foreach iterm [$db_net getITerms] {
            lassign [iterm_location $iterm] x y
            lappend xs [microns $x]
            lappend ys [microns $y]
        }
        foreach bterm [$db_net getBTerms] {
            lassign [port_centre [$bterm getName]] x y
            lappend xs $x
            lappend ys $y
        }
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        lappend lengths $net [format %.1f [expr {1.2 * $span + 10.0}]]
    }
    return $lengths
}

# Puts a buffer in front of one input pin, beside it; returns the buffer.
proc pad_input {name master_name iterm} {
    lassign [iterm_location $iterm] x y
    set buffer [place_buffer $name $master_name [$iterm getNet] [microns $x] [microns [expr {$y - [dbu 1.0]}]]]
    $iterm disconnect
    $iterm connect [[$buffer findITerm Y] getNet]
    return $buffer
}

# Late arrival of clk at the register clock pins of the top, slices aside
proc top_register_clock_pins {clock} {
    set pins {}
    foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_register_clock"] {
        if {[get_property [get_property $pin instance] ref_name] ne "spf_slice"} {
            lappend pins $pin
        }
    }
    return $pins
}

proc arrival_spread {pins} {
    set count 0
    set sum   0.0
    set low   ""
    set high  ""
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq ""} {
            continue
        }
        incr count
        set sum [expr {$sum + $arrival}]
        if {$low eq "" || $arrival < $low} {
            set low $arrival
        }
        if {$high eq "" || $arrival > $high} {
            set high $arrival
        }
    }
    return [list $count [expr {$count ? $sum / $count : 0.0}] $low $high]
}

# Slice pin arrivals, the top registers' spread and the flat estimate at
# each slice, which adds the slice's own mean insertion delay.
proc write_clock_report {file} {
    global slice_clock_mean
    set out [open $file w]
    puts $out [format "%-12s %10s %8s %12s" pin arrival_ps slew_ps flat_mean_ps]
    foreach pin [lsort -dictionary [lmap item [get_pins u_slice*/clk] {get_full_name $item}]] {
        set arrival [get_property [get_pins $pin] arrival_max_rise]
        puts $out [format "%-12s %10.1f %8.1f %12.1f" $pin $arrival \
            [get_property [get_pins $pin] slew_max_rise] [expr {$arrival + $slice_clock_mean}]]
    }
    foreach clock {clk hclk} {
        lassign [arrival_spread [top_register_clock_pins $clock]] count mean low high
        puts $out [format "%-12s %10s %8s %12s" "$clock regs" count mean spread]
        puts $out [format "%-12s %10d %8.1f %12s" "" $count $mean [format "%.1f-%.1f" $low $high]]
    }
    close $out
    puts [read [set in [open $file]]]
    close $in
}

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

# Hold on the back-end outputs is mended on the short net between the slice
# pin and the drive buffer below it, which setup repair leaves alone. The
# kit's delay cells are offered for this repair only.
proc repair_hold {} {
    global hold_cells hold_margin
    set drive_inputs [get_nets -quiet -of_objects [get_pins -quiet *drive*/A]]
    unset_dont_touch $drive_inputs
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $hold_margin
    set_dont_use $hold_cells
    set_dont_touch $drive_inputs
}

# Slice input pins that still miss hold get one more buffer in front of
# them, just outside the slice, where setup has room for it. Repair leaves
# these pins short: it did not pad a slice pin of some 15 fF behind a port
# buffer even with 116 ps of setup slack, and a delay cell there took
# 172 ps at SS. Returns the pins padded.
proc pad_slice_hold {cell setup_room} {
    set padded {}
    foreach pin [get_pins -filter "direction == input && is_clock == 0" u_slice*/*] {
        set hold  [get_property $pin slack_min]
        set setup [get_property $pin slack_max]
        if {$hold eq "INF" || $hold >= 0 || $setup eq "INF" || $setup < $setup_room} {
            continue
        }
        lappend padded [get_full_name $pin]
    }
    set block [ord::get_db_block]
    foreach name $padded {
        lassign [split $name /] instance_name pin_name
        set iterm [[$block findInst $instance_name] findITerm $pin_name]
        lassign [iterm_location $iterm] pin_x pin_y
        set location [outside_pin $instance_name [microns $pin_x] [microns $pin_y] 1.5]
        set wire [[$iterm getNet] getWire]
        if {$wire ne "NULL" && $wire ne ""} {
            odb::dbWire_destroy $wire
        }
        insert_buffer -buffer_cell $cell -load_pins [get_pins $name] -location $location \
            -buffer_name hold_pad -net_name hold_pad
    }
    puts "hold pads: [llength $padded] slice pins, [join [lrange $padded 0 9] { }]"
    return $padded
}

# ----------------------------------------------------------------------------
# Useful skew
# ----------------------------------------------------------------------------

# Repair's hold buffers on paths that keep less setup slack than the
# target, where hold keeps the margin without them. Rounds of repair on
# estimated wires left up to five delay cells on port paths that hold needed
# one or two for. Each buffer's delay at the fast corner is taken as its
# delay on the setup path divided by the ratio of the first pattern that
# its cell matches, and its full delay at the slow corner, where hold
# binds on some inputs. Only buffers that drive one pin are taken out.
# Paths from a port or a slice keep the larger margin, and paths into a
# slice the slice hold margin on top, where the router reads hold more
# kindly than sign-off.
proc trim_hold_buffers {margin port_margin ratios setup_target} {
    set removed {}
    foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
                      -slack_max $setup_target -sort_by_slack] {
        set endpoint [get_property $path endpoint]
        set hold_paths [find_timing_paths -path_delay min -corner fast -to $endpoint]
        set slow_paths [find_timing_paths -path_delay min -corner slow -to $endpoint]
        if {![llength $hold_paths] || ![llength $slow_paths]} {
            continue
        }
        set hold      [get_property [lindex $hold_paths 0] slack]
        set slow_hold [get_property [lindex $slow_paths 0] slack]
        set keep $margin
        set start [get_property $path startpoint]
        if {[get_property $start is_port] || [get_property [get_property $start instance] ref_name] eq "spf_slice"} {
            set keep $port_margin
        }
        if {[get_property [get_property $endpoint instance] ref_name] eq "spf_slice"} {
            set keep [expr {$keep + $::slice_hold_margin}]
        }
        set previous ""
        foreach point [get_property $path points] {
            set pin     [get_property $point pin]
            set arrival [get_property $point arrival]
            set name    [get_full_name $pin]
            if {[regexp {^(hold\d+)/Y$} $name -> buffer] && $previous ne "" && $buffer ni $removed
                    && [llength [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]] == 1} {
                set master [get_property [get_cells $buffer] ref_name]
                set ratio  2.0
                foreach {pattern value} $ratios {
                    if {[string match $pattern $master]} {
                        set ratio $value
                        break
                    }
                }
                set slow [expr {$arrival - $previous}]
                set fast [expr {$slow / $ratio}]
                if {$hold - $fast >= $keep && $slow_hold - $slow >= $keep} {
                    lappend removed $buffer
                    set hold      [expr {$hold - $fast}]
                    set slow_hold [expr {$slow_hold - $slow}]
                }
            }
            set previous $arrival
        }
    }
    puts "hold buffers taken off paths that miss setup: [llength $removed]"
    if {[llength $removed]} {
        foreach buffer $removed {
            foreach net [get_nets -of_objects [get_pins $buffer/*]] {
                set wire [[[ord::get_db_block] findNet [get_full_name $net]] getWire]
                if {$wire ne "NULL" && $wire ne ""} {
                    odb::dbWire_destroy $wire
                }
            }
        }
        remove_buffers {*}[get_cells $removed]
    }
    return [llength $removed]
}

# Hold buffers off the worst setup path of each end that a sign-off run
# read short of setup with hold to spare, the slowest first, while their
# delay at FF stays within the end's room; returns the buffers removed.
# The room is sign-off's, so the list holds only for the layout that it
# came from; the router read hold on the scan_in ends below sign-off.
proc trim_listed_hold {file ratios} {
    set stream [open $file]
    set lines  [split [read $stream] "\n"]
    close $stream
    set removed {}
    foreach line $lines {
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        lassign [split $line "\t"] name room
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            puts "setup ECO: $name is not a pin"
            continue
        }
        set paths [find_timing_paths -path_delay max -to $pin]
        if {![llength $paths]} {
            continue
        }
        set buffers {}
        set previous ""
        foreach point [get_property [lindex $paths 0] points] {
            set arrival [get_property $point arrival]
            set out     [get_property $point pin]
            if {[regexp {^(hold\d+)/Y$} [get_full_name $out] -> buffer] && $previous ne "" && $buffer ni $removed
                    && [llength [get_pins -of_objects [get_nets -of_objects $out] -filter "direction == input"]] == 1} {
                set master [get_property [get_cells $buffer] ref_name]
                set ratio  2.0
                foreach {pattern value} $ratios {
                    if {[string match $pattern $master]} {
                        set ratio $value
                        break
                    }
                }
                set slow [expr {$arrival - $previous}]
                lappend buffers [list $buffer $slow [expr {$slow / $ratio}]]
            }
            set previous $arrival
        }
        set gained 0.0
        foreach item [lsort -real -decreasing -index 1 $buffers] {
            lassign $item buffer slow fast
            if {$fast <= $room} {
                lappend removed $buffer
                set room   [expr {$room - $fast}]
                set gained [expr {$gained + $slow}]
            }
        }
        puts [format "setup ECO: %s gains %.1f ps at SS" $name $gained]
    }
    foreach buffer $removed {
        foreach net [get_nets -of_objects [get_pins $buffer/*]] {
            set wire [[[ord::get_db_block] findNet [get_full_name $net]] getWire]
            if {$wire ne "NULL" && $wire ne ""} {
                odb::dbWire_destroy $wire
            }
        }
    }
    if {[llength $removed]} {
        remove_buffers {*}[get_cells $removed]
    }
    puts "setup ECO: [llength $removed] hold buffers removed"
    return [llength $removed]
}

# Hold pads in front of the fill stage's inputs whose nets are kept, which
# repair leaves alone: be7's, across u_slice6. Pads go beside the register,
# one after another from the list, until hold has the margin.
proc pad_fill_hold {cells margin} {
    set block  [ord::get_db_block]
    set padded 0
    foreach pin [get_pins -quiet g_fill*/D] {
        set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
        if {$net eq "NULL" || ![$net isDoNotTouch]} {
            continue
        }
        set name [get_full_name $pin]
        set instance [$block findInst [get_full_name [get_property $pin instance]]]
        lassign [$instance getLocation] x y
        foreach cell $cells {
            set hold [get_property [get_pins $name] slack_min]
            if {$hold eq "INF" || $hold >= $margin} {
                break
            }
            set driver [get_nets -of_objects [get_pins $name]]
            unset_dont_touch $driver
            insert_buffer -buffer_cell $cell -load_pins [get_pins $name] \
                -location [list [microns $x] [microns [expr {$y - [dbu 0.3]}]]] \
                -buffer_name fill_hold -net_name fill_hold
            set_dont_touch $driver
            incr padded
        }
    }
    puts "fill hold pads: $padded"
    return $padded
}

# Delay cells in front of the ends that a sign-off run of the layout read
# short of hold, each the smallest of the list that covers the end's need
# at FF, where setup keeps room for its delay at SS; returns the ends
# padded.
# An output port is padded at the input of the buffer that drives it.
proc port_buffer_input {port} {
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == output"]
    if {[llength $drivers] != 1} {
        return {}
    }
    set inputs [get_pins -of_objects [get_cells -of_objects $drivers] -filter "direction == input"]
    if {[llength $inputs] != 1} {
        return {}
    }
    return $inputs
}

proc pad_listed_hold {file cells room clear_at} {
    set block   [ord::get_db_block]
    set padded  {}
    set skipped {}
    set stream  [open $file]
    set lines   [split [read $stream] "\n"]
    close $stream
    foreach line $lines {
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        lassign [split $line "\t"] name need
        set pin [get_pins -quiet $name]
        set clear $clear_at
        if {[llength $pin] == 0 && [llength [get_ports -quiet $name]] == 1} {
            set pin [port_buffer_input [get_ports $name]]
            set clear INF
        }
        if {[llength $pin] != 1} {
            lappend skipped "$name (not a pin)"
            continue
        }
        set name [get_full_name $pin]
        lassign [lrange $cells end-2 end] chosen fast slow
        foreach {cell cell_fast cell_slow} $cells {
            if {$cell_fast >= $need} {
                lassign [list $cell $cell_fast $cell_slow] chosen fast slow
                break
            }
        }
        set hold [get_property $pin slack_min]
        if {$hold ne "INF" && $clear ne "INF" && $hold >= $clear} {
            lappend skipped "$name (hold [format %.1f $hold] ps)"
            continue
        }
        set setup [get_property $pin slack_max]
        if {$setup ne "INF" && $setup < $slow + $room} {
            lappend skipped "$name (setup [format %.1f $setup] ps)"
            continue
        }
        set iterm [$block findITerm $name]
        lassign [iterm_location $iterm] x y
        set net  [$iterm getNet]
        set kept [$net isDoNotTouch]
        set wire [$net getWire]
        if {$wire ne "NULL" && $wire ne ""} {
            odb::dbWire_destroy $wire
        }
        set driver [get_nets -of_objects $pin]
        if {$kept} {
            unset_dont_touch $driver
        }
        # a port's own buffer is kept from repair, not from a pad at its input
        set load [$iterm getInst]
        set load_kept [$load isDoNotTouch]
        if {$load_kept} {
            $load setDoNotTouch 0
        }
        insert_buffer -buffer_cell $chosen -load_pins $pin -location [list [microns $x] [microns $y]] \
            -buffer_name hold_eco -net_name hold_eco
        if {$load_kept} {
            $load setDoNotTouch 1
        }
        if {$kept} {
            set_dont_touch $driver
        }
        lappend padded $name
    }
    puts "hold ECO: [llength $padded] ends padded, [llength $skipped] skipped [join $skipped {, }]"
    return $padded
}

proc slice_pin_arrivals {} {
    set arrivals [dict create]
    foreach pin [get_pins u_slice*/clk] {
        dict set arrivals [get_property [get_property $pin instance] full_name] \
            [get_property $pin arrival_max_rise]
    }
    return $arrivals
}

# Short chains of the trunk get pad buffers in front of their head until
# every slice pin is within the tolerance of the latest one. The register
# tree is then delayed until its mean arrival lies the slice's own insertion
# delay behind the mean slice pin. Pads are only added, so the stage that
# calls this again on better wires can only raise the others to the latest.
proc balance_clock_trunk {stage} {
    global trunk_pad_buffer trunk_tolerance slice_clock_mean
    set block [ord::get_db_block]
    protect_clock_trunk 0
    estimate_parasitics -placement

    set pads 0
    set arrivals [slice_pin_arrivals]
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    foreach name [dict keys $arrivals] {
        set head [[$block findInst clk_trunk_${name}_0] findITerm A]
        while {[dict get $arrivals $name] < $latest - $trunk_tolerance && $pads < 200} {
            pad_input clk_trunk_${name}_pad_${stage}_$pads $trunk_pad_buffer $head
            incr pads
            estimate_parasitics -placement
            set arrivals [slice_pin_arrivals]
        }
    }

    set feed [[$block findInst clk_top_feed] findITerm A]
    set top_pins [top_register_clock_pins clk]
    set slice_mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set target [expr {$slice_mean + $slice_clock_mean}]
    set top_pads 0
    while {[lindex [arrival_spread $top_pins] 1] < $target - $trunk_tolerance && $top_pads < 60} {
        pad_input clk_top_pad_${stage}_$top_pads $trunk_pad_buffer $feed
        incr top_pads
        estimate_parasitics -placement
    }
    puts [format "clock: %d pads on the slice chains, %d in front of the register tree, target %.1f ps" \
        $pads $top_pads $target]
    protect_clock_trunk 1
}

# On a routed design the arrivals are read once from its extraction, and
# the pads follow from the delay of one pad, because pads without wires
# would leave the extraction open.
proc balance_clock_trunk_routed {spef} {
    global trunk_pad_buffer trunk_pad_delay trunk_tolerance slice_clock_mean
    set block [ord::get_db_block]
    protect_clock_trunk 0
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    read_spef $spef

    set arrivals [slice_pin_arrivals]
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set pads 0
    set sum 0.0
    dict for {name arrival} $arrivals {
        set count [expr {$latest - $arrival > $trunk_tolerance ? int(round(($latest - $arrival) / $trunk_pad_delay)) : 0}]
        set head [[$block findInst clk_trunk_${name}_0] findITerm A]
        for {set index 0} {$index < $count} {incr index} {
            pad_input clk_trunk_${name}_pad_route_$index $trunk_pad_buffer $head
        }
        incr pads $count
        set sum [expr {$sum + $arrival + $count * $trunk_pad_delay}]
    }

    set target [expr {$sum / [dict size $arrivals] + $slice_clock_mean}]
    set top_mean [lindex [arrival_spread [top_register_clock_pins clk]] 1]
    set top_pads [expr {$target - $top_mean > $trunk_tolerance ? int(round(($target - $top_mean) / $trunk_pad_delay)) : 0}]
    set feed [[$block findInst clk_top_feed] findITerm A]
    for {set index 0} {$index < $top_pads} {incr index} {
        pad_input clk_top_pad_route_$index $trunk_pad_buffer $feed
    }
    puts [format "clock: %d pads on the slice chains, %d in front of the register tree (mean %.1f ps), target %.1f ps" \
        $pads $top_pads $top_mean $target]
    protect_clock_trunk 1
}

# A clock gate sits high in the tree, so its enable has less time than a
# register's. A gate whose enable the routed extraction reads under the
# target gets pads in front of its clock pin, which delay the registers
# behind it alike, while the paths that those registers launch keep the
# target; the final repair then sees both sides.
proc delay_late_gates {target pad_delay most} {
    global trunk_pad_buffer
    set block  [ord::get_db_block]
    set gates  0
    set padded 0
    foreach enable [get_pins -quiet */ENA] {
        set slack [get_property $enable slack_max]
        if {$slack eq "INF" || $slack >= $target} {
            continue
        }
        set gate [get_full_name [get_property $enable instance]]
        set sinks {}
        foreach pin [get_fanout -from [get_pins $gate/GCLK] -flat -endpoints_only] {
            if {[get_property $pin is_register_clock]} {
                lappend sinks $pin
            }
        }
        set room INF
        if {[llength $sinks]} {
            set paths [find_timing_paths -from $sinks -path_delay max -group_path_count 1 -sort_by_slack]
            if {[llength $paths]} {
                set room [get_property [lindex $paths 0] slack]
            }
        }
        set count [expr {int(ceil(($target - $slack) / $pad_delay))}]
        if {$room ne "INF"} {
            set count [expr {min($count, int(floor(($room - $target) / $pad_delay)))}]
        }
        set count [expr {min($count, $most)}]
        if {$count <= 0} {
            puts [format "clock: gate %s enable %.1f ps, launch room %s ps, no pad" $gate $slack $room]
            continue
        }
        set pin [$block findITerm $gate/CLK]
        for {set index 0} {$index < $count} {incr index} {
            pad_input clk_gate_pad_${gates}_$index $trunk_pad_buffer $pin
        }
        puts [format "clock: gate %s enable %.1f ps, launch room %s ps, %d pads" $gate $slack $room $count]
        incr gates
        incr padded $count
    }
    puts "clock: $padded pads in front of $gates clock gates"
}

# The trunk, its pads and the register tree's feed are kept from repair.
proc protect_clock_trunk {on} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^clk_(trunk|top)_} [$inst getName]]} {
            continue
        }
        set cell [get_cells [$inst getName]]
        set net  [get_nets [[[$inst findITerm Y] getNet] getName]]
        if {$on} {
            set_dont_touch $cell
            set_dont_touch $net
        } else {
            unset_dont_touch $cell
            unset_dont_touch $net
        }
    }
}


# ----------------------------------------------------------------------------
# Repeaters on the link outputs of the slices
# ----------------------------------------------------------------------------

# Loads of a net, traced forward through buffers whose names match the
# pattern; returns the loads and the buffers passed.
proc loads_ahead {net pattern} {
    set loads  {}
    set passed {}
    set queue  [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match $pattern [$inst getName]]} {
                lappend passed $inst
                lappend queue [[$inst findITerm Y] getNet]
            } else {
                lappend loads $iterm
            }
        }
    }
    return [list $loads $passed]
}

# Whether the straight line between two points (um) stays off every block
# and hard placement blockage, the notch included
proc line_clear_of_blocks {from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    set boxes {}
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
        }
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            set box [$blockage getBBox]
            lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
        }
    }
    set steps [expr {max(1, int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / 2.0)))}]
    for {set i 1} {$i < $steps} {incr i} {
        set x [expr {$x0 + ($x1 - $x0) * $i / double($steps)}]
        set y [expr {$y0 + ($y1 - $y0) * $i / double($steps)}]
        foreach box $boxes {
            lassign $box left bottom right top
            if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
                return 0
            }
        }
    }
    return 1
}

# The straight line between two points if it is clear, else an L along
# the channel beside the first point or along the row of the first point;
# empty where none is clear. Repeaters on a line across the notch were
# legalized 47 um off it (run top_link_chains).
proc clear_path {from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    set side [expr {$x1 >= $x0 ? 6.0 : -6.0}]
    foreach path [list [list $from $to] \
                      [list $from [list [expr {$x0 + $side}] $y0] [list [expr {$x0 + $side}] $y1] $to] \
                      [list $from [list $x1 $y0] $to]] {
        set clear 1
        foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
            if {![line_clear_of_blocks $a $b]} {
                set clear 0
                break
            }
        }
        if {$clear} {
            return $path
        }
    }
    return {}
}

# Each link output of a slice whose one load stands more than `reach` um
# from the pin, on a line clear of the blocks, gets repeaters of `master`
# from the pin to the load, at most `step` um apart, in place of the
# buffers that placement strung on it; returns the number of nets.
proc chain_link_outputs {pins master reach step} {
    set block    [ord::get_db_block]
    set chains   {}
    set stranded {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            set wanted 0
            foreach pattern $pins {
                if {[string match $pattern $pin]} {
                    set wanted 1
                }
            }
            if {!$wanted} {
                continue
            }
            lassign [loads_ahead [$iterm getNet] rebuffer*] loads passed
            if {[llength $loads] != 1} {
                continue
            }
            lassign [iterm_location $iterm] x0 y0
            lassign [iterm_location [lindex $loads 0]] x1 y1
            set from [list [microns $x0] [microns $y0]]
            set to   [list [microns $x1] [microns $y1]]
            if {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1]) <= $reach} {
                continue
            }
            set points [clear_path $from $to]
            if {![llength $points]} {
                continue
            }
            lappend stranded {*}$passed
            lappend chains [list $inst $pin $points]
        }
    }
    if {[llength $stranded]} {
        remove_buffers {*}[lmap inst [lsort -unique $stranded] {get_cells [$inst getName]}]
    }
    foreach chain $chains {
        lassign $chain inst pin points
        set net [[$inst findITerm $pin] getNet]
        drive_along [$net getName] $master $points $step
    }
    puts "link outputs: [llength $chains] nets over $reach um chained, [llength [lsort -unique $stranded]] placement buffers removed"
    return [llength $chains]
}
