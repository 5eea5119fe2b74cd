# ============================================================================
# floorplan.tcl   Macro queries, keep-outs and row cutting
# ============================================================================

# ----------------------------------------------------------------------------
# Macro queries
# ----------------------------------------------------------------------------

proc find_macros {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    set sorted {}
    foreach pair [lsort -dictionary -index 0 $found] {
        lappend sorted [lindex $pair 1]
    }
    return $sorted
}

# Bounding box of a master's signal pins, in microns, master coordinates.
proc master_signal_pin_box {master} {
    set box {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        set rect [$mterm getBBox]
        set pin [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        if {$box eq {}} {
            set box $pin
        } else {
            set box [list \
                [expr {min([lindex $box 0], [lindex $pin 0])}] \
                [expr {min([lindex $box 1], [lindex $pin 1])}] \
                [expr {max([lindex $box 2], [lindex $pin 2])}] \
                [expr {max([lindex $box 3], [lindex $pin 3])}]]
        }
    }
    return [lmap value $box {microns $value}]
}

# Orientation that turns the signal pins to the left edge and the named pin
# (the clock) to the lower end of that edge, without a 90-degree turn.
proc orient_pins_left_pin_down {master pin_name} {
    set width  [microns [$master getWidth]]
    set height [microns [$master getHeight]]
    set pins [master_signal_pin_box $master]
    set box  [[$master findMTerm $pin_name] getBBox]
    set pins_right [expr {[lindex $pins 0] + [lindex $pins 2] > $width}]
    set pin_high   [expr {[microns [expr {[$box yMin] + [$box yMax]}]] > $height}]
    return [lindex {R0 MX MY R180} [expr {$pins_right * 2 + $pin_high}]]
}

# Height of a pin's centre, in microns, for an instance of the master at
# height y in the given orientation.
proc pin_center_y {master pin_name orient y} {
    set box [[$master findMTerm $pin_name] getBBox]
    set center [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$orient in {MX R180}} {
        set center [expr {[microns [$master getHeight]] - $center}]
    }
    return [expr {$y + $center}]
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Box around an instance, widened by {left bottom right top} microns and
# clipped to the core, in database units.
proc keepout_box {inst margins} {
    lassign $margins left bottom right top
    set box  [$inst getBBox]
    set core [[ord::get_db_block] getCoreArea]
    return [list \
        [expr {max([$core xMin], [$box xMin] - [dbu $left])}] \
        [expr {max([$core yMin], [$box yMin] - [dbu $bottom])}] \
        [expr {min([$core xMax], [$box xMax] + [dbu $right])}] \
        [expr {min([$core yMax], [$box yMax] + [dbu $top])}]]
}

proc add_placement_blockages {boxes} {
    set block [ord::get_db_block]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        odb::dbBlockage_create $block $x0 $y0 $x1 $y1
    }
}

# ----------------------------------------------------------------------------
# Row cutting
# ----------------------------------------------------------------------------

# Rows are cut by each box, and pieces narrower than min_width are dropped,
# because a short row beside a macro gets no tap.
proc cut_rows_by_boxes {boxes min_width} {
    set block [ord::get_db_block]
    set min_dbu [dbu $min_width]
    set count 0
    foreach row [$block getRows] {
        set site    [$row getSite]
        set step    [$row getSpacing]
        set orient  [$row getOrient]
        set rect    [$row getBBox]
        set y0      [$rect yMin]
        set y1      [$rect yMax]
        set name    [$row getName]
        set pieces  [list [list [$rect xMin] [$rect xMax]]]
        foreach box $boxes {
            lassign $box bx0 by0 bx1 by1
            if {$by1 <= $y0 || $by0 >= $y1} {
                continue
            }
            set next {}
            foreach piece $pieces {
                lassign $piece px0 px1
                if {$bx1 <= $px0 || $bx0 >= $px1} {
                    lappend next $piece
                    continue
                }
                if {$bx0 > $px0} {
                    lappend next [list $px0 $bx0]
                }
                if {$bx1 < $px1} {
                    lappend next [list $bx1 $px1]
                }
            }
            set pieces $next
        }
        if {[llength $pieces] == 1 && [lindex $pieces 0] eq [list [$rect xMin] [$rect xMax]]} {
            continue
        }
        set origin [$rect xMin]
        odb::dbRow_destroy $row
        set index 0
        foreach piece $pieces {
            lassign $piece px0 px1
            # keep pieces on the original site grid
            set px0 [expr {$origin + int(ceil(double($px0 - $origin) / $step)) * $step}]
            set sites [expr {int(($px1 - $px0) / $step)}]
            if {$sites * $step < $min_dbu} {
                continue
            }
            odb::dbRow_create $block ${name}_$index $site $px0 $y0 $orient HORIZONTAL $sites $step
            incr index
        }
        incr count
    }
    return $count
}
