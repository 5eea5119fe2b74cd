# ============================================================================
# check_floorplan_top.tcl   Placed top against its floorplan targets
# ============================================================================

source [file join [file dirname [file normalize [info script]]] .. flow bobolink_spf setup.tcl]

set def_file [env_or TOP_CHECK_DEF [stage_path $pnr_dir 3_place def]]

# Limits of this check. The top's own cells must leave room in its rows for
# the clock tree, hold buffers and repair that follow placement.
set row_fill_max      0.60
set corner_reach      40.0
set scan_reach        12.0
set scan_length_max   1200

set passed 0
set failed 0

proc verdict {name ok detail} {
    if {$ok} {
        incr ::passed
        puts [format "ok    %-22s %s" $name $detail]
    } else {
        incr ::failed
        puts [format "FAIL  %-22s %s" $name $detail]
    }
}

proc finish {} {
    puts "check_floorplan_top: $::passed passed, $::failed failed"
    exit [expr {$::failed > 0}]
}

proc file_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc box_um {box} {
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc covers {outer inner} {
    lassign $outer ox1 oy1 ox2 oy2
    lassign $inner ix1 iy1 ix2 iy2
    return [expr {$ox1 <= $ix1 && $oy1 <= $iy1 && $ox2 >= $ix2 && $oy2 >= $iy2}]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

if {![file exists $def_file]} {
    verdict inputs 0 "no placed design at $def_file"
    finish
}

foreach lef [platform_lefs] {
    read_lef $lef
}
read_lef $slice_lef
read_def $def_file

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [box_um [$block getDieArea]]
lassign $die die_x1 die_y1 die_x2 die_y2

set limits [file_text $limits_file]
regexp {\ntop_layer\s*=\s*"(\w+)"} $limits -> limit_layer
regexp {\ntop_supply_layer\s*=\s*"(\w+)"} $limits -> limit_supply_layer

# ----------------------------------------------------------------------------
# Slices: grid cells, orientation and channels
# ----------------------------------------------------------------------------

array set slice_box {}
array set cell_slice {}
set orient_faults {}
foreach {name column row orient} $slice_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend orient_faults "$name missing"
        continue
    }
    set slice_box($name) [box_um [$inst getBBox]]
    set cell_slice($column,$row) $name
    set actual [$inst getOrient]
    if {$actual ne $orient || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend orient_faults "$name $actual [$inst getPlacementStatus]"
    }
}
verdict slice_orientation [expr {[llength $orient_faults] == 0}] \
    [expr {[llength $orient_faults] ? [join $orient_faults {, }] : "8 slices fixed, R0 and MY only"}]

# Neighbours in the grid, across the channel between them.
set channel_faults {}
set widest 0.0
foreach key [array names cell_slice] {
    lassign [split $key ,] column row
    set here $slice_box($cell_slice($key))
    foreach {next_key axis} [list [expr {$column + 1}],$row x $column,[expr {$row + 1}] y] {
        if {![info exists cell_slice($next_key)]} {
            continue
        }
        set there $slice_box($cell_slice($next_key))
        if {$axis eq "x"} {
            set gap [expr {[lindex $there 0] - [lindex $here 2]}]
            set aligned [expr {abs([lindex $there 1] - [lindex $here 1]) < 0.5}]
        } else {
            set gap [expr {[lindex $there 1] - [lindex $here 3]}]
            set aligned [expr {abs([lindex $there 0] - [lindex $here 0]) < 0.5}]
        }
        set widest [expr {max($widest, $gap)}]
        if {$gap <= 0 || $gap > $channel_max + 1e-6 || !$aligned} {
            lappend channel_faults [format "%s-%s %.3f um" $cell_slice($key) $cell_slice($next_key) $gap]
        }
    }
}
verdict channels [expr {[llength $channel_faults] == 0}] \
    [expr {[llength $channel_faults] ? [join $channel_faults {, }] : [format "widest %.3f um, limit %.1f um" $widest $channel_max]}]

# ----------------------------------------------------------------------------
# Notch
# ----------------------------------------------------------------------------

set notch {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set candidate [box_um [$blockage getBBox]]
        if {[lindex $candidate 2] >= $die_x2 - 1e-3 && [lindex $candidate 3] >= $die_y2 - 1e-3} {
            set notch $candidate
        }
    }
}
if {$notch eq {}} {
    verdict notch 0 "no hard placement blockage at the upper right corner"
    finish
}
lassign $notch notch_x1 notch_y1 notch_x2 notch_y2

set box_area   [expr {($die_x2 - $die_x1) * ($die_y2 - $die_y1)}]
set notch_area [expr {($notch_x2 - $notch_x1) * ($notch_y2 - $notch_y1)}]
set band [expr {$notch_x1 - [lindex $slice_box(u_slice1) 2]}]
set below [expr {max([lindex $slice_box(u_slice5) 3], [lindex $slice_box(u_slice7) 3])}]
verdict notch_shape [expr {$band >= $band_min - 1e-6 && $notch_y1 >= $below && $notch_x1 >= [lindex $slice_box(u_slice5) 0]}] \
    [format "from (%.3f, %.3f), %.1f%% of the bounding box, band %.3f um" \
        $notch_x1 $notch_y1 [expr {100.0 * $notch_area / $box_area}] $band]

set inside {}
foreach inst [$block getInsts] {
    if {[overlap [box_um [$inst getBBox]] $notch]} {
        lappend inside [$inst getName]
    }
}
foreach row [$block getRows] {
    if {[overlap [box_um [$row getBBox]] $notch]} {
        lappend inside [$row getName]
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[overlap [box_um $wire] $notch]} {
                lappend inside "[$net getName] wire"
                break
            }
        }
    }
}
verdict notch_empty [expr {[llength $inside] == 0}] \
    [expr {[llength $inside] ? "[llength $inside] objects, first [lindex $inside 0]" : "no cell, row or grid wire"}]

# On the signal layers the obstruction may stand back from the inner edges
# by the floorplan's clearance, where the host and corner pins end.
set notch_core [list [expr {$notch_x1 + $notch_clearance}] [expr {$notch_y1 + $notch_clearance}] \
                    $notch_x2 $notch_y2]
set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[covers [box_um $box] $notch_core]} {
        lappend blocked [[$box getTechLayer] getName]
    }
}
set unblocked {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getName] ni $blocked} {
        lappend unblocked [$layer getName]
    }
}
verdict notch_blocked [expr {[llength $unblocked] == 0}] \
    [expr {[llength $unblocked] ? "open on [join $unblocked { }]" : "routing blockage on [llength $blocked] layers"}]

# ----------------------------------------------------------------------------
# Utilization inside the L
# ----------------------------------------------------------------------------

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    set area [expr {($x2 - $x1) * ($y2 - $y1)}]
    if {[[$inst getMaster] isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set row_area 0.0
foreach row [$block getRows] {
    lassign [box_um [$row getBBox]] x1 y1 x2 y2
    set row_area [expr {$row_area + ($x2 - $x1) * ($y2 - $y1)}]
}
set l_area [expr {$box_area - $notch_area}]
set l_fill [expr {($cell_area + $macro_area) / $l_area}]
set row_fill [expr {$cell_area / $row_area}]
verdict utilization [expr {$row_fill <= $row_fill_max}] \
    [format "L %.0f um2, %.1f%% used; top cells %.0f um2, %.1f%% of its rows, limit %.0f%%" \
        $l_area [expr {100.0 * $l_fill}] $cell_area [expr {100.0 * $row_fill}] [expr {100.0 * $row_fill_max}]]

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

# The pattern is a list of glob patterns, of which a port must match one.
proc pin_boxes {pattern} {
    set result {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {![llength [lmap glob $pattern {if {[string match $glob $name]} {set glob} else continue}]]} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend result [$bterm getName] [[$box getTechLayer] getName] [box_um $box]
            }
        }
    }
    return $result
}

# Each pin of the group must touch the named edge within the span; 'side'
# is the side of the edge on which its shape lies.
proc check_side {name pattern edge at side from to {layers {}}} {
    set count 0
    set faults {}
    foreach {port layer box} [pin_boxes $pattern] {
        lassign $box x1 y1 x2 y2
        incr count
        if {$edge eq "vertical"} {
            set touches [expr {$side eq "right" ? abs($x1 - $at) < 1e-3 : abs($x2 - $at) < 1e-3}]
            set within  [expr {$y1 >= $from - 1e-3 && $y2 <= $to + 1e-3}]
        } else {
            set touches [expr {$side eq "above" ? abs($y1 - $at) < 1e-3 : abs($y2 - $at) < 1e-3}]
            set within  [expr {$x1 >= $from - 1e-3 && $x2 <= $to + 1e-3}]
        }
        set layer_ok [expr {$layers eq {} || $layer in $layers}]
        if {!$touches || !$within || !$layer_ok} {
            lappend faults "$port $layer [format {(%.3f %.3f)} $x1 $y1]"
        }
    }
    if {$count == 0} {
        lappend faults "no pin matches $pattern"
    }
    verdict $name [expr {[llength $faults] == 0}] \
        [expr {[llength $faults] ? "[llength $faults] off side, first [lindex $faults 0]" : "$count pins"}]
}

foreach {slice row} {u_slice0 1 u_slice1 2 u_slice2 3 u_slice3 4} {
    set index [string index $slice end]
    set lower $cell_slice(0,[expr {$row - 1}])
    check_side pins_be$index be${index}_* vertical $die_x1 right \
        [lindex $slice_box($lower) 3] [lindex $slice_box($slice) 3]
}
foreach slice {u_slice4 u_slice5 u_slice6} {
    set index [string index $slice end]
    check_side pins_be$index be${index}_* horizontal $die_y1 above \
        [lindex $slice_box($slice) 0] [lindex $slice_box($slice) 2]
}
check_side pins_be7 be7_* horizontal $die_y1 above \
    [lindex $slice_box(u_slice6) 0] [lindex $slice_box(u_slice6) 2] M7
check_side pins_mf mf_* horizontal $die_y1 above \
    [lindex $slice_box(u_slice5) 0] [lindex $slice_box(u_slice6) 0]
check_side pins_hc hc_* vertical $notch_x1 left $notch_y1 [expr {$notch_y1 + $corner_reach}]
check_side pins_hd hd_* horizontal $notch_y1 below \
    [lindex $slice_box(u_slice5) 0] [lindex $slice_box(u_slice5) 2]
foreach group {clk rst_n hclk hresetn ahb_*} {
    check_side pins_[string trim $group *_] $group horizontal $notch_y1 below \
        $notch_x1 [expr {$notch_x1 + $corner_reach}]
}

# Scan ports: the top's chains and scan_en at the corner, each slice's
# chains on the edge named for it, beside its scan pins. Port names are
# turned into patterns that match only themselves.
proc exact {names} {
    return [lmap name $names {string map {[ \\[ ] \\]} $name}]
}

# Slice N owns chains 7N to 7N+6. Its ports are named from that, and its
# scan pins are found on the instance, because buffers may stand between.
proc slice_scan_ports {slice} {
    set first [expr {7 * [string index $slice end]}]
    set ports {}
    for {set chain $first} {$chain < $first + 7} {incr chain} {
        lappend ports "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    return $ports
}

proc slice_scan_centre {slice} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [[[ord::get_db_block] findInst $slice] getITerms] {
        if {[regexp {^scan_(in|out)} [[$iterm getMTerm] getName]]} {
            lassign [box_um [$iterm getBBox]] x1 y1 x2 y2
            set sum_x [expr {$sum_x + ($x1 + $x2) / 2.0}]
            set sum_y [expr {$sum_y + ($y1 + $y2) / 2.0}]
            incr count
        }
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set corner_scan [exact [concat scan_en $clk_chain_in $hclk_chain_in $clk_chain_out $hclk_chain_out]]
foreach {slice edge} $scan_port_edges {
    set ports [exact [slice_scan_ports $slice]]
    if {$edge eq "corner"} {
        lappend corner_scan {*}$ports
        continue
    }
    lassign [slice_scan_centre $slice] pin_x pin_y
    set name  pins_scan_[string index $slice end]
    switch $edge {
        band {
            check_side $name $ports vertical $notch_x1 left \
                [expr {$pin_y - $scan_reach}] [expr {$pin_y + $scan_reach}]
        }
        notch {
            check_side $name $ports horizontal $notch_y1 below \
                [expr {$pin_x - $scan_reach}] [expr {$pin_x + $scan_reach}]
        }
        bottom {
            check_side $name $ports horizontal $die_y1 above \
                [expr {$pin_x - $scan_reach}] [expr {$pin_x + $scan_reach}]
        }
    }
}
check_side pins_scan_corner $corner_scan horizontal $notch_y1 below \
    $notch_x1 [expr {$notch_x1 + $corner_reach}]

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

verdict layers_setting [expr {$max_layer eq $limit_layer && [lindex $supply_layers end] eq $limit_supply_layer}] \
    "flow signal $min_layer-$max_layer, supply up to [lindex $supply_layers end], limits $limit_layer $limit_supply_layer"

set top_level [[$tech findLayer $max_layer] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend high [$bterm getName]
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
        foreach {layer} [lsort -unique [lmap shape [$wire getShapes] {
            expr {[$shape isVia] ? "" : [[$shape getTechLayer] getName]}}]] {
            if {$layer ne "" && [[$tech findLayer $layer] getRoutingLevel] > $top_level} {
                lappend high [$net getName]
            }
        }
    }
}
verdict signal_layers [expr {[llength $high] == 0}] \
    [expr {[llength $high] ? "[llength $high] above $max_layer, first [lindex $high 0]" : "signal pins and wires up to $max_layer"}]

set supply_only {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] in $supply_layers
                    && [$net getSigType] ni {POWER GROUND}} {
                lappend supply_only [$net getName]
            }
        }
    }
}
verdict supply_layers [expr {[llength $supply_only] == 0}] \
    [expr {[llength $supply_only] ? "signal on [join $supply_layers { }]: [lindex $supply_only 0]" : "[join $supply_layers { }] carry supply only"}]

# ----------------------------------------------------------------------------
# Scan chains of the top
# ----------------------------------------------------------------------------

# Next scan input or scan output port behind a net, through the buffers and
# inverters that repair may have put on the chain.
proc scan_successor {net} {
    set frontier [list $net]
    for {set depth 0} {$depth < 8 && [llength $frontier] > 0} {incr depth} {
        set next_frontier {}
        foreach current $frontier {
            foreach iterm [$current getITerms] {
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    return [list flop [$iterm getInst]]
                }
            }
            foreach bterm [$current getBTerms] {
                if {[string match scan_out* [$bterm getName]]} {
                    return [list port [$bterm getName]]
                }
            }
            foreach iterm [$current getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isOutputSignal] && [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
                    lappend next_frontier [[$inst findITerm Y] getNet]
                }
            }
        }
        set frontier $next_frontier
    }
    return {}
}

proc trace_chain {in_port} {
    set net [[[ord::get_db_block] findBTerm $in_port] getNet]
    set length 0
    set clocks {}
    while {$length < 100000} {
        lassign [scan_successor $net] kind target
        if {$kind eq "port"} {
            return [list $length [lsort -unique $clocks] $target]
        }
        if {$kind ne "flop"} {
            return [list $length [lsort -unique $clocks] "nothing after [$net getName]"]
        }
        incr length
        lappend clocks [clock_root [$target findITerm CLK]]
        set net [[$target findITerm QN] getNet]
    }
    return [list $length [lsort -unique $clocks] ""]
}

set chain_faults {}
set lengths {}
foreach in_port [concat $clk_chain_in $hclk_chain_in] out_port [concat $clk_chain_out $hclk_chain_out] {
    lassign [trace_chain $in_port] length clocks outputs
    lappend lengths $length
    if {$length == 0 || $length > $scan_length_max || [llength $clocks] != 1 || $out_port ne $outputs} {
        lappend chain_faults "$in_port: $length flops, clocks $clocks, ends at $outputs"
    }
}
verdict scan_chains [expr {[llength $chain_faults] == 0}] \
    [expr {[llength $chain_faults] ? [lindex $chain_faults 0] : "[llength $lengths] chains, one clock each, longest [tcl::mathfunc::max {*}$lengths]"}]

finish
