# ============================================================================
# check_floorplan_slice.tcl   Placed slice against floorplan and scan targets
# ============================================================================

source [file join [file dirname [file normalize [info script]]] .. flow spf_slice setup.tcl]

set def_file [env_or SLICE_CHECK_DEF [stage_path $pnr_dir placed def]]

# Targets of the specification, held apart from the flow's own settings
set target_utilization   0.62
set target_chains        7
set target_chain_length  1200
set utilization_tolerance 0.03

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

proc near {value target tolerance} {
    return [expr {abs($value - $target) <= $tolerance}]
}

proc on_grid {value pitch} {
    set steps [expr {$value / $pitch}]
    return [expr {abs($steps - round($steps)) < 1e-3}]
}

proc file_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

if {![file exists $def_file]} {
    verdict inputs 0 "no placed design at $def_file"
    puts "check_floorplan_slice: $passed passed, $failed failed"
    exit 1
}

foreach lef [platform_lefs] {
    read_lef $lef
}
read_lef [lindex [macro_views $ram_master] 0]
read_def $def_file

set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]

# SLOTS as the netlist was built: the make variable, else the header
regexp {`define\s+SPF_SLOTS\s+(\d+)} [file_text rtl/spf_defs.vh] -> slots
set slots [env_or SLOTS $slots]
set limits [file_text signoff/spf_slice.limits.toml]
regexp {\ntop_layer\s*=\s*"(\w+)"} $limits -> limit_layer
regexp {\ntop_supply_layer\s*=\s*"(\w+)"} $limits -> limit_supply_layer

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

verdict layers_setting [expr {$max_layer eq $limit_layer && $supply_layer eq $limit_supply_layer}] \
    "flow signal $max_layer supply $supply_layer, limits $limit_layer $limit_supply_layer"
verdict flow_targets [expr {$utilization == $target_utilization && [llength $scan_in_ports] == $target_chains \
        && $scan_max_length <= $target_chain_length}] \
    "flow utilization $utilization, [llength $scan_in_ports] chains of at most $scan_max_length"

set tech [ord::get_db_tech]
set top_level [[$tech findLayer $max_layer] getRoutingLevel]
set high_pins {}
set supply_pins {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$bterm getSigType] in {POWER GROUND}} {
                lappend supply_pins [$layer getName]
            } elseif {[$layer getRoutingLevel] > $top_level} {
                lappend high_pins [$bterm getName]
            }
        }
    }
}
verdict signal_pin_layers [expr {[llength $high_pins] == 0}] "[llength $high_pins] signal pins above $max_layer"
verdict supply_pin_layer [expr {[llength $supply_pins] > 0 && [lsort -unique $supply_pins] eq $supply_layer}] \
    "supply pins on [lsort -unique $supply_pins]"

set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {[$shape isVia]} {
                continue
            }
            if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
                incr high_wires
            }
        }
    }
}
verdict signal_wire_layers [expr {$high_wires == 0}] "$high_wires signal wire shapes above $max_layer"

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

set rams [find_macros $ram_master]
set expected [expr {$slots / 8}]
verdict memory_count [expr {[llength $rams] == $expected}] "[llength $rams] of $expected for SLOTS $slots"

set master [[ord::get_db] findMaster $ram_master]
set wanted [orient_pins_left_pin_down $master clk]
# one row along the top edge, as the floorplan section of the specification says
set rows_wanted 1
set orients {}
set ys {}
set off_grid {}
foreach inst $rams {
    lappend orients [$inst getOrient]
    set box [$inst getBBox]
    lappend ys [$box yMax]
    if {![on_grid [microns [$box xMin]] $grid_x] || ![on_grid [microns [$box yMin]] $grid_y]} {
        lappend off_grid [$inst getName]
    }
}
verdict memory_orientation [expr {[lsort -unique $orients] eq $wanted}] \
    "[lsort -unique $orients], pins to the channel and clock down need $wanted"
verdict memory_grid [expr {[llength $off_grid] == 0}] "[llength $off_grid] off the $grid_x x $grid_y um grid"
set row_tops [lsort -unique -integer $ys]
set top_gap [microns [expr {[$core yMax] - [lindex $row_tops end]}]]
verdict memory_rows [expr {[llength $row_tops] == $rows_wanted && $top_gap < $grid_y}] \
    "[llength $row_tops] row(s), $rows_wanted wanted, [format %.3f $top_gap] um below the top edge"

# ----------------------------------------------------------------------------
# Keep-outs and rows
# ----------------------------------------------------------------------------

set keepouts {}
foreach inst $rams {
    lappend keepouts [keepout_box $inst [list [expr {$ram_channel - 0.5}] [expr {$ram_gap_below - 0.1}] [expr {$ram_gap_right - 0.1}] 0]]
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            incr intruders
            break
        }
    }
}
verdict memory_keepouts [expr {$intruders == 0}] "$intruders cells in a channel or halo"

set short_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[microns [expr {[$box xMax] - [$box xMin]}]] < $min_row_width} {
        incr short_rows
    }
}
verdict row_slivers [expr {$short_rows == 0}] "$short_rows rows under $min_row_width um"

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set used 0.0
foreach inst [$block getInsts] {
    set master_obj [$inst getMaster]
    if {[$master_obj getType] in {CORE_SPACER}} {
        continue
    }
    set used [expr {$used + [microns [$master_obj getWidth]] * [microns [$master_obj getHeight]]}]
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization_placed [expr {$used / $core_area}]
verdict utilization [near $utilization_placed $target_utilization $utilization_tolerance] \
    [format "%.1f%% of %.0f um2, target %.0f%% within %.0f points" \
        [expr {100 * $utilization_placed}] $core_area [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

proc pin_side {bterm} {
    set die [[ord::get_db_block] getDieArea]
    set box [$bterm getBBox]
    if {[$box xMax] >= [$die xMax]} { return right }
    if {[$box xMin] <= [$die xMin]} { return left }
    if {[$box yMin] <= [$die yMin]} { return bottom }
    if {[$box yMax] >= [$die yMax]} { return top }
    return inside
}

set wrong {}
set backend_far 0
set half_width [expr {([$die xMin] + [$die xMax]) / 2}]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set side [pin_side $bterm]
    if {[string match {ra_*} $name] || [string match {fl_*} $name] || $name eq "link_up"} {
        if {$side ne "bottom"} {
            lappend wrong $name
        } elseif {[[$bterm getBBox] xMax] > $half_width} {
            incr backend_far
        }
    } elseif {$side ne "right"} {
        lappend wrong $name
    }
}
verdict pin_sides [expr {[llength $wrong] == 0}] "[llength $wrong] pins off their edge [lrange $wrong 0 4]"
verdict backend_pins_left [expr {$backend_far == 0}] "$backend_far back-end pins in the right half of the bottom edge"

set clock_box [[$block findBTerm clk] getBBox]
set clock_offset [microns [expr {[$clock_box yCenter] - ([$die yMin] + [$die yMax]) / 2}]]
set clock_side [pin_side [$block findBTerm clk]]
verdict clock_pin [expr {$clock_side eq "right" && abs($clock_offset) < 1.0}] \
    [format "%s edge, %.3f um from the middle height" $clock_side $clock_offset]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc is_scan_flop {inst} {
    return [string match SDF* [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Scan inputs and scan outputs reached from a net, through repeaters.
proc chain_successors {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match {scan_out*} [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[is_repeater $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

set all_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        incr all_flops
    } elseif {[regexp {^DFF[HL]Q} [[$inst getMaster] getName]]} {
        incr plain_flops
    }
}
verdict scan_swap [expr {$plain_flops == 0}] "$plain_flops plain flops left, $all_flops scan flops"

set on_chains 0
set chain_faults {}
set lengths {}
foreach in_port $scan_in_ports out_port $scan_out_ports {
    set net [[$block findBTerm $in_port] getNet]
    set length 0
    set last ""
    set ending ""
    while {$net ne "NULL"} {
        set next [chain_successors $net]
        if {[llength $next] != 1} {
            lappend chain_faults "$in_port: [llength $next] successors after $length flops"
            break
        }
        lassign [lindex $next 0] kind item
        if {$kind eq "port"} {
            set ending $item
            break
        }
        incr length
        if {$length > $all_flops} {
            lappend chain_faults "$in_port: loop"
            break
        }
        set last $item
        set net [[$item findITerm QN] getNet]
    }
    lappend lengths $length
    incr on_chains $length
    if {$ending ne $out_port} {
        lappend chain_faults "$in_port ends at '$ending', not $out_port"
    }
    if {$last ne "" && [string match $scan_last_avoid [$last getName]]} {
        lappend chain_faults "$in_port ends on [$last getName]"
    }
}
verdict scan_chains [expr {[llength $chain_faults] == 0}] "lengths $lengths [join $chain_faults {; }]"
verdict scan_coverage [expr {$on_chains == $all_flops}] "$on_chains of $all_flops scan flops on chains"
verdict scan_length [expr {[llength $lengths] == $target_chains && [tcl::mathfunc::max {*}$lengths] <= $target_chain_length}] \
    "[llength $lengths] chains, longest [tcl::mathfunc::max {*}$lengths], limit $target_chain_length"

set enable_net [[$block findBTerm scan_en] getNet]
set enable_fanout [llength [$enable_net getITerms]]
verdict scan_enable_tree [expr {$enable_fanout <= $scan_fanout}] "scan_en port drives $enable_fanout pins"

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

puts "check_floorplan_slice: $passed passed, $failed failed"
exit [expr {$failed > 0}]
