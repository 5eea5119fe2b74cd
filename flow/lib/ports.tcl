# ============================================================================
# ports.tcl   Buffers between ports and logic gates
# ============================================================================

# Buffers, inverters, registers and macros may meet a port; any other gate
# gets a buffer between it and the port, so that the port's load and drive
# stay those of one known cell.
proc port_meets_logic {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        return 0
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    foreach iterm [$net getITerms] {
        if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [$master isSequential]} {
            continue
        }
        if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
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
