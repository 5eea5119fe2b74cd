# ============================================================================
# ports.tcl   Buffers between ports and logic gates
# ============================================================================

# An input may feed buffers, inverters and registers.  An output may be
# driven by any of these or by a macro, but by a register only if the net
# has no other load.  Any other port gets a buffer next to it, so that its
# load and drive stay those of one known cell.  An input into a macro or a
# hardened block returns 2, since its wire can be long.
proc port_meets_logic {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        return 0
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set loads [llength [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm isOutputSignal}] 1]]
    foreach iterm [$net getITerms] {
        if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock]} {
            if {$input} {
                return 2
            }
            continue
        }
        if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
            continue
        }
        if {![$master isSequential] || (!$input && $loads > 0)} {
            return 1
        }
    }
    return 0
}

# A point moved `inset` um inside the die, so that a cell placed there
# stands beside the port
proc inside_die {x y inset} {
    set die [[ord::get_db_block] getDieArea]
    set x [expr {max([microns [$die xMin]] + $inset, min([microns [$die xMax]] - $inset, $x))}]
    set y [expr {max([microns [$die yMin]] + $inset, min([microns [$die yMax]] - $inset, $y))}]
    return [list $x $y]
}

# Inputs into a block get block_master, if given, placed `inset` um inside
# the die from the port, so that the port's driver sees one cell and the
# strong buffer drives the long wire.  Repair would otherwise take such a
# buffer out again, so the port's net is kept as it is, and so is the
# buffer's output where a block pin lies over `reach` um away (repair put
# weak buffers on the wire across a slice, where none can stand).  The
# buffer itself is left open, since hold repair skips the outputs of cells
# that are kept.
proc buffer_logic_ports {buffer_master {block_master ""} {reach 100.0} {inset 3.0}} {
    set block [ord::get_db_block]
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set buffered {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {$name in $clock_ports} {
            continue
        }
        set meets [port_meets_logic $bterm]
        if {!$meets} {
            continue
        }
        if {[$bterm getIoType] eq "INPUT" && $meets == 2 && $block_master ne ""} {
            set box [[lindex [$bterm getBPins] 0] getBBox]
            lassign [inside_die [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                         [microns [expr {([$box yMin] + [$box yMax]) / 2}]] $inset] x y
            set port_net [get_nets -of_objects [get_ports $name]]
            set far 0.0
            foreach iterm [[$bterm getNet] getITerms] {
                lassign [iterm_location $iterm] pin_x pin_y
                set far [expr {max($far, abs([microns $pin_x] - $x) + abs([microns $pin_y] - $y))}]
            }
            set buffer [insert_buffer -buffer_cell $block_master -net $port_net \
                -location [list $x $y] -buffer_name port_buffer -net_name port_net]
            set_dont_touch [get_nets -of_objects [get_ports $name]]
            if {$far > $reach} {
                set_dont_touch [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
            }
            lappend buffered $name
            continue
        } elseif {[$bterm getIoType] eq "INPUT"} {
            set buffer [insert_buffer -buffer_cell $buffer_master -net [get_nets -of_objects [get_ports $name]] \
                -buffer_name port_buffer -net_name port_net]
        } else {
            set buffer [insert_buffer -buffer_cell $buffer_master -load_pins [get_ports $name] \
                -buffer_name port_buffer -net_name port_net]
        }
        set_dont_touch $buffer
        lappend buffered $name
    }
    puts "ports: [llength $buffered] buffered, [join [lrange $buffered 0 9] { }]"
    return $buffered
}

# A block's outputs drive long wires at the level above, which its own
# constraints see only as a small load.  Each output therefore gets
# `master` placed `inset` um inside the die from its pin, with the net to
# the pin kept, so that the timing view's drive is that of one strong
# cell at the pin, and repair buffers the block's own wire up to it.  The
# buffers are listed in ::pin_drivers with their points, since the
# placer moves them; return_pin_drivers puts them back.
proc drive_output_ports {master {inset 3.0}} {
    set block [ord::get_db_block]
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set ::pin_drivers {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getIoType] ne "OUTPUT" || $name in $clock_ports} {
            continue
        }
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lassign [inside_die [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                     [microns [expr {([$box yMin] + [$box yMax]) / 2}]] $inset] x y
        set buffer [insert_buffer -buffer_cell $master -load_pins [get_ports $name] \
            -location [list $x $y] -buffer_name pin_driver -net_name pin_net]
        set_dont_touch [get_nets -of_objects [get_ports $name]]
        set_dont_touch $buffer
        lappend ::pin_drivers [list [get_full_name $buffer] $x $y]
    }
    puts "ports: [llength $::pin_drivers] outputs driven by $master at their pins"
    return [llength $::pin_drivers]
}

# Puts the pin drivers back at their points; the next legalization moves
# each to the nearest free site.
proc return_pin_drivers {} {
    set block [ord::get_db_block]
    set moved 0
    foreach entry $::pin_drivers {
        lassign $entry name x y
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "ports: pin driver $name is gone"
        }
        set master [$inst getMaster]
        set dbu [$block getDefUnits]
        $inst setLocation [expr {round($x * $dbu) - [$master getWidth] / 2}] \
                          [expr {round($y * $dbu) - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
        incr moved
    }
    puts "ports: $moved pin drivers returned to their pins"
}
