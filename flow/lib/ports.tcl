# ============================================================================
# ports.tcl   Buffers between ports and logic gates
# ============================================================================

# An input may feed buffers, inverters, registers and macros.  An output
# may be driven by any of these, but by a register only if the net has no
# other load.  Any other port gets a buffer next to it, so that its load
# and drive stay those of one known cell.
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
        if {[$master isBlock] || [regexp {^(BUF|INV|HB)} [$master getName]]} {
            continue
        }
        if {![$master isSequential] || (!$input && $loads > 0)} {
            return 1
        }
    }
    return 0
}

proc buffer_logic_ports {buffer_master} {
    set buffered {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![port_meets_logic $bterm]} {
            continue
        }
        set name [$bterm getName]
        if {[$bterm getIoType] eq "INPUT"} {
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
