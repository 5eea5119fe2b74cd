# ============================================================================
# clock.tcl   Memory clock pins around clock tree synthesis
# ============================================================================

# The tree builder gives macros a tree of their own, which clocks them well
# before the registers beside them.  Their clock pins are taken off before
# the tree is built and joined to the nearest register leaf afterwards.
proc detach_macro_clocks {master_name pin_name} {
    set records {}
    foreach inst [find_macros $master_name] {
        set iterm [$inst findITerm $pin_name]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        lappend records [list [$inst getName] $pin_name [$net getName]]
        $iterm disconnect
    }
    puts "clock: [llength $records] macro clock pins detached"
    return $records
}

# Nets of the tree below a clock net, through buffers and inverters only,
# so that no branch behind a clock gate is taken.
proc clock_tree_nets {root} {
    set found [dict create]
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $found [$net getName]]} {
            continue
        }
        dict set found [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $found
}

proc iterm_location {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each pin gets a buffer of its own, fed from the net that feeds the leaf
# buffer of the nearest register, so that it sits at the same depth of the
# tree.  A memory clock pin loads as much as some fifty register clock pins,
# which would slow a shared leaf.
proc attach_macro_clocks {records buffer_master} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_master]
    foreach record $records {
        lassign $record inst_name pin_name root_name
        set iterm [[$block findInst $inst_name] findITerm $pin_name]
        lassign [iterm_location $iterm] x y
        set tree [clock_tree_nets [$block findNet $root_name]]
        set best ""
        set best_distance 0
        foreach net_name [dict keys $tree] {
            foreach clock_pin [[$block findNet $net_name] getITerms] {
                set inst [$clock_pin getInst]
                if {[[$clock_pin getMTerm] getName] ne "CLK" || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
                    continue
                }
                lassign [iterm_location $clock_pin] px py
                set distance [expr {abs($px - $x) + abs($py - $y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best [$clock_pin getNet]
                    set best_distance $distance
                }
            }
        }
        if {$best eq ""} {
            error "clock: no register leaf for $inst_name"
        }
        set feed $best
        foreach driver [$best getITerms] {
            if {[$driver isOutputSignal]} {
                foreach input [[$driver getInst] getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        set feed [$input getNet]
                    }
                }
            }
        }
        set name [regsub -all {[^A-Za-z0-9_]} $inst_name _]_clock
        set buffer [odb::dbInst_create $block $master ${name}_buffer]
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $net
        $iterm connect $net
        $buffer setLocation $x [expr {$y - [dbu 3.0]}]
        $buffer setPlacementStatus PLACED
        puts [format "clock: %s/%s on %s, fed from %s, nearest register %.1f um away" \
            $inst_name $pin_name $root_name [$feed getName] [microns $best_distance]]
    }
}

# Clock arrival at each memory clock pin against the mean of the register
# clock pins, one line a memory.
proc report_memory_clocks {file_name master_name} {
    set sum 0.0
    set count 0
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *] -filter "name == CLK"] {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    set register_mean [expr {$sum / $count}]
    set report [open $file_name w]
    puts $report [format "%-48s %10s %10s" pin arrival_ps offset_ps]
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $master_name" *] -filter "name == clk"] {
        set arrival [get_property $pin arrival_max_rise]
        puts $report [format "%-48s %10.1f %10.1f" [get_full_name $pin] $arrival [expr {$arrival - $register_mean}]]
    }
    puts $report [format "%-48s %10.1f" "register mean ($count pins)" $register_mean]
    close $report
}
