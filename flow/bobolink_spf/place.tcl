# ============================================================================
# place.tcl   Timing-driven placement of the top's own cells
# ============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]

open_stage 2_pdn
set block [ord::get_db_block]
file mkdir $reports_dir
tool_settings place

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------

insert_tiecells TIELOx1_ASAP7_75t_R/L
insert_tiecells TIEHIx1_ASAP7_75t_R/H

# ----------------------------------------------------------------------------
# Back-end outputs
# ----------------------------------------------------------------------------

# The slice drives its back-end outputs through its reset gate with a weak
# cell, whose delay doubles on the wire to a far port (be0 to be3 along the
# row channel, be7 across u_slice6). Such an output gets one strong buffer
# just outside its slice pin once the cells are placed, and repair leaves
# these nets alone from the start. The slices' scan outputs are driven as
# weakly, and u_slice0's run some 100 um to the inner corner, so they are
# treated alike.
#
# Each back-end input gets the same strong buffer at its port, so that the
# port's driver sees one cell. Global placement otherwise strings weak
# buffers onto these nets, and on be7 across u_slice6, where no repeater
# can stand, they cost some 60 ps. The port's net is kept as it is, which
# keeps the buffer in place. The buffer itself and the wire behind it stay
# open to hold repair, which skips the outputs of cells that are kept,
# except where the wire crosses a slice.
set be_outputs {}
set be_near    {}
set be_inputs  {}
foreach slice [get_cells u_slice*] {
    foreach {port layer pin_x pin_y} [concat [slice_port_pins [get_full_name $slice] be*] \
                                             [slice_port_pins [get_full_name $slice] scan_out*]] {
        set bterm [$block findBTerm $port]
        set_dont_touch [get_nets -of_objects [get_ports $port]]
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set port_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set port_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        set reach [expr {abs($port_x - $pin_x) + abs($port_y - $pin_y)}]
        if {[$bterm getIoType] eq "INPUT"} {
            lappend be_inputs $port {*}[inside_die $port_x $port_y $port_buffer_inset] $reach
            continue
        }
        if {$reach >= $be_buffer_reach} {
            lappend be_outputs $port {*}[outside_pin [get_full_name $slice] $pin_x $pin_y 2.0]
        } else {
            lappend be_near $port
        }
    }
}

# ----------------------------------------------------------------------------
# Fill stages
# ----------------------------------------------------------------------------

# Each back end's fill stage stands right below its slice's fill pins, so it
# reaches them at once. The wire from the port has the period less the
# port budget, which covers be7's route across u_slice6: that one gets the
# strong buffer at its port, as the slices' own inputs do. The stages are
# placed freely and then moved into their boxes.
set stage_boxes {}
foreach slice [lsort -dictionary [lmap cell [get_cells u_slice*] {get_full_name $cell}]] {
    regexp {(\d+)$} $slice -> index
    lappend stage_boxes "g_fill\[$index\]." [fill_stage_box $slice $fill_margin]
}
foreach port [lmap port [get_ports -filter "direction == input" be*_fl_*] {get_full_name $port}] {
    regexp {^be(\d+)_} $port -> index
    lassign [fill_stage_box u_slice$index $fill_margin] x0 y0 x1 y1
    lassign [port_centre $port] port_x port_y
    set reach [expr {abs($port_x - ($x0 + $x1) / 2.0) + abs($port_y - ($y0 + $y1) / 2.0)}]
    if {$reach >= $be_crossing && $port ni $be_inputs} {
        set_dont_touch [get_nets -of_objects [get_ports $port]]
        lappend be_inputs $port {*}[inside_die $port_x $port_y $port_buffer_inset] $reach
    }
}

# ----------------------------------------------------------------------------
# Miss-forward registers
# ----------------------------------------------------------------------------

# The mf_ pins stand at the foot of the channel between u_slice5 and
# u_slice6, some 140 um below the return unit. Moved to the channel, the
# output registers took mf_ready's mux, which merges with the return unit's
# logic, away from that logic (-31 ps at the head, -145 ps at the pins), so
# they stay with the unit. Repair strung up to six weak buffers on each
# output's wire (-43 ps), so every output gets a chain of strong repeaters
# from its driver through the channel's head down to its pin, which
# repair leaves alone.
set channel_x    [expr {([instance_box u_slice5 xmax] + [instance_box u_slice6 xmin]) / 2.0}]
set channel_head [list $channel_x [expr {[instance_box u_slice5 ymax] + $reset_chain_clearance}]]
set mf_outputs {}
foreach port [lmap port [get_ports -filter "direction == output" {mf_lba* mf_tag* mf_count*}] {get_full_name $port}] {
    set_dont_touch [get_nets -of_objects [get_ports $port]]
    lappend mf_outputs $port
}

# ----------------------------------------------------------------------------
# Reset gate of mf_valid
# ----------------------------------------------------------------------------

# rst_n gates mf_valid at once, from the inner corner to the bottom edge,
# within the output budget. The gate stands at the port, and its reset
# input gets a repeater chain of its own through the core area and down
# the middle of the channel above the port, clear of the pin fields on
# either side, which repair leaves alone. They stay where they are through
# global placement and are legalized with the rest. The gate's data input
# is kept too, and gets its own chain once the registers are placed.
set reset_at [inside_die {*}[port_centre rst_n] $port_buffer_inset]
set gate_at  [inside_die {*}[port_centre mf_valid] $port_buffer_inset]
set channel_bottom [list $channel_x [expr {[lindex $gate_at 1] + $reset_chain_clearance}]]
lassign [gate_valid_at_port mf_valid mf_reset [list $reset_at $channel_head $channel_bottom $gate_at]] \
    gate gate_data
set_dont_touch [get_nets $gate_data]

# ----------------------------------------------------------------------------
# Reset gate of hd_valid
# ----------------------------------------------------------------------------

# hd_valid's gate, placed freely, read -209 ps from rst_n after the tree
# behind the reset tree and a shared inverter. It stands at its port too,
# with a short chain along the notch edge from rst_n, which lies on the
# same edge.
set hd_gate_at [inside_die {*}[port_centre hd_valid] $port_buffer_inset]
gate_valid_at_port hd_valid hd_reset [list $reset_at $hd_gate_at]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density

# The return area's density holds for global placement only, because
# detailed placement takes such a blockage for a hard one over the taps.
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}

# Fill stages into their boxes. Timing-driven placement strung buffers onto
# their nets for the places it left, so those go, and repair buffers the
# nets again.
set moved {}
foreach {prefix box} $stage_boxes {
    lappend moved {*}[clamp_into_box $prefix {*}$box]
}
set stranded [chained_buffers $moved rebuffer*]
puts "placement buffers on the moved stages' nets: [llength $stranded] removed"
if {[llength $stranded]} {
    remove_buffers {*}[lmap inst $stranded {get_cells [$inst getName]}]
}

# Each output's inverter joins its register, and the chain starts there.
# Placement had put some inverters towards the pins, behind six buffers.
# The chain's repeaters stand at the register, above the channel's head and
# at the port, none inside the channel: the wires into the repeaters that
# stood in it went round it, 347 um for 80 um (run top_closure15).
set mf_nets [concat [lmap port $mf_outputs {[$block findBTerm $port] getNet}] [list [$block findNet $gate_data]]]
set mf_starts  {}
set mf_drivers {}
set stranded   {}
foreach net $mf_nets {
    lassign [driver_behind $net rebuffer*] driver passed
    lappend stranded {*}$passed
    if {[string match INV* [[$driver getMaster] getName]]} {
        lassign [driver_behind [[$driver findITerm A] getNet] rebuffer*] register passed
        lappend stranded {*}$passed
        $driver setLocation {*}[$register getLocation]
    } elseif {[$driver findITerm D] ne "NULL"} {
        # A register that drives the chain itself was drawn to the far end
        # of its net, 140 um from its select (mf_valid, -36.4 ps at
        # sign-off in run release_rate2), so it joins the select.
        lassign [driver_behind [[$driver findITerm D] getNet] rebuffer*] select passed
        lappend stranded {*}$passed
        $driver setLocation {*}[$select getLocation]
    }
    lassign [$driver getLocation] x y
    lappend mf_starts [list [microns $x] [microns $y]]
    lappend mf_drivers $driver
}
if {[llength $stranded]} {
    remove_buffers {*}[lmap inst [lsort -unique $stranded] {get_cells [$inst getName]}]
}

# Synthesis reads some output registers inside the unit from the port's
# net. Those loads go back to the driver's side of the chain, so that the
# chain drives its port or gate alone and the reads stay beside the
# registers, and repair may buffer them there.
set internal_loads 0
foreach start $mf_starts port [concat $mf_outputs [list {}]] driver $mf_drivers {
    if {$port eq ""} {
        drive_along $gate_data $be_buffer [list $start $channel_head $gate_at] 0
        foreach iterm [$gate getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
                && [string match chain* [[[[$iterm getNet] getFirstOutput] getInst] getName]]} {
                set end_net [$iterm getNet]
            }
        }
    } else {
        drive_along [get_full_name [get_nets -of_objects [get_ports $port]]] $be_buffer \
            [list $start $channel_head [inside_die {*}[port_centre $port] $port_buffer_inset]] 0
        set end_net [[$block findBTerm $port] getNet]
    }
    set source_net [[$driver getFirstOutput] getNet]
    set end_sta    [get_nets -of_objects [get_pins -of_objects [get_cells [[[$end_net getFirstOutput] getInst] getName]] -filter "direction == output"]]
    unset_dont_touch $end_sta
    unset_dont_touch [get_nets -of_objects [get_pins -of_objects [get_cells [$driver getName]] -filter "direction == output"]]
    foreach iterm [$end_net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || $inst eq $gate || [string match chain* [$inst getName]]} {
            continue
        }
        $iterm disconnect
        $iterm connect $source_net
        incr internal_loads
    }
    set_dont_touch $end_sta
}
puts "mf_ outputs: [llength $mf_nets] driven down the channel, [llength [get_cells chain*]] repeaters, $internal_loads reads moved to the drivers' side, [llength [lsort -unique $stranded]] placement buffers removed"

# mf_ready takes one chain of strong repeaters up the channel to the middle
# of the select cells, where the select's inverter stands, and repair
# builds only the tree over the select cells. Repair had taken the true and
# the inverted ready up the channel apart, six buffers deep, and the router
# ran one of their 69 um wires over 227 um (run top_closure6).
set ready_net [[$block findBTerm mf_ready] getNet]
set passed {}
set queue  [list $ready_net]
while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            lappend passed $inst
            lappend queue [[$inst findITerm Y] getNet]
        }
    }
}
puts "mf_ready: placement buffers [lmap inst $passed {$inst getName}]"
if {[llength $passed]} {
    remove_buffers {*}[lmap inst $passed {get_cells [$inst getName]}]
    set ready_net [[$block findBTerm mf_ready] getNet]
}
set select_x {}
set select_y {}
set ready_inverter ""
foreach iterm [$ready_net getITerms] {
    set inst [$iterm getInst]
    if {[string match INV* [[$inst getMaster] getName]]} {
        set ready_inverter $inst
        continue
    }
    lassign [iterm_location $iterm] x y
    lappend select_x [microns $x]
    lappend select_y [microns $y]
}
if {$ready_inverter eq "" || [llength $select_x] < 67} {
    error "mf_ready: expected its inverter and 67 select cells on the port's net, found [lmap iterm [$ready_net getITerms] {[$iterm getInst] getName}]"
}
set select_at [list [expr {[tcl::mathop::+ {*}$select_x] / [llength $select_x]}] \
                    [expr {[tcl::mathop::+ {*}$select_y] / [llength $select_y]}]]
$ready_inverter setLocation [dbu [lindex $select_at 0]] [dbu [lindex $select_at 1]]
set ready_at [inside_die {*}[port_centre mf_ready] $port_buffer_inset]
set chains_before [lmap cell [get_cells -quiet chain*] {get_full_name $cell}]
drive_along [get_full_name [get_nets -of_objects [get_ports mf_ready]]] $be_buffer \
    [list $ready_at [list $channel_x [lindex $ready_at 1]] $channel_head $select_at] $mf_chain_step
set ready_tree [get_nets -of_objects [get_pins -of_objects [get_cells [$ready_inverter getName]] -filter "direction == input"]]
unset_dont_touch $ready_tree
puts [format "mf_ready: %d placement buffers removed, %d repeaters to (%.1f %.1f)" \
          [llength $passed] [expr {[llength [get_cells chain*]] - [llength $chains_before]}] {*}$select_at]

# The ready chain's nets keep to the upper layers and to little more than
# their length, which the router's settings below hold. Given to the 278
# output repeaters' nets too, the upper layers pushed the clock round the
# channel's head at global route, by up to 280 ps at the link stages in the
# channel (run top_closure14), and the lengths alone the return unit's
# select nets, by up to 340 ps (run top_closure16).
set ready_chain {}
foreach cell [get_cells chain*] {
    if {[get_full_name $cell] ni $chains_before} {
        lappend ready_chain $cell
    }
}
set late_nets [chain_net_lengths $ready_chain [get_full_name $ready_tree]]
tool_settings late_nets
puts "late nets: [expr {[llength $late_nets] / 2}] held to M6-M7 and their length"

# Link outputs whose link stage stands far from the slice get strong
# repeaters: repair had strung nine BUFx2 and BUFx3 on the 230 um from
# u_slice3's dt_ pins to its stage, 486 ps at SS on sign-off's extraction.
chain_link_outputs $link_chain_pins $link_chain_buffer $link_chain_reach $link_chain_step

# the reset gate and its chain, legalized with the rest
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}

foreach {port pin_x pin_y} $be_outputs {
    set net  [get_nets -of_objects [get_ports $port]]
    set name [regsub -all {[][]} $port _]drive
    unset_dont_touch $net
    set buffer [insert_buffer -buffer_cell $be_buffer -net [get_full_name $net] \
                    -location [list $pin_x $pin_y] \
                    -buffer_name $name -net_name $name]
    set_dont_touch $buffer
    set_dont_touch [get_nets -of_objects [get_pins -of_objects $buffer]]
}
puts "slice outputs: [expr {[llength $be_outputs] / 3}] buffered at their pins"

# An output beside its port gets the plain port buffer at the port, and
# its short wires stay open to hold repair.
foreach port $be_near {
    set net [get_nets -of_objects [get_ports $port]]
    set name [regsub -all {[][]} $port _]out
    set bterm [$block findBTerm $port]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set location [inside_die [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                      [microns [expr {([$box yMin] + [$box yMax]) / 2}]] $port_buffer_inset]
    unset_dont_touch $net
    insert_buffer -buffer_cell $port_buffer -load_pins [get_ports $port] -location $location \
        -buffer_name $name -net_name $name
}
puts "slice outputs beside their ports: [llength $be_near] buffered at the ports"

foreach {port buffer_x buffer_y reach} $be_inputs {
    set net  [get_nets -of_objects [get_ports $port]]
    set name [regsub -all {[][]} $port _]in
    unset_dont_touch $net
    set buffer [insert_buffer -buffer_cell $be_buffer -net [get_full_name $net] \
                    -location [list $buffer_x $buffer_y] \
                    -buffer_name $name -net_name $name]
    set_dont_touch [get_nets -of_objects [get_ports $port]]
    if {$reach >= $be_crossing} {
        set_dont_touch [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
    }
}
puts "back-end inputs: [expr {[llength $be_inputs] / 4}] buffered at their ports"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Chains never mix the two clocks: twenty-three on clk, one on hclk.
set clk_lengths  [stitch_domain_chains [domain_flops clk] $clk_chain_in $clk_chain_out $scan_last_avoid]
set hclk_lengths [stitch_domain_chains [domain_flops hclk] $hclk_chain_in $hclk_chain_out $scan_last_avoid]
puts "scan: clk chains $clk_lengths, hclk chain $hclk_lengths"
buffer_scan_enable scan_en $scan_buffer $scan_fanout

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every port that meets a logic gate of the top gets a buffer of its own,
# so that the port's load and drive do not depend on where that logic is
# placed. An input into a slice gets the strong buffer at its port, which
# then drives the wire to the slice pin (across u_slice6 for be7). This
# comes after the chains, whose output ports are tied until they are
# stitched.
buffer_logic_ports $port_buffer $be_buffer

# ----------------------------------------------------------------------------
# Electrical repair and legal placement
# ----------------------------------------------------------------------------

estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin $setup_margin

detailed_placement
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

save_stage $pnr_dir 3_place
write_def $pnr_dir/3_place.def
write_verilog $pnr_dir/3_place.v

# ----------------------------------------------------------------------------
# Congestion and reports
# ----------------------------------------------------------------------------

# Global routing here only measures the channels and the band, DR-12 among
# them; the routes are not kept.
global_route -verbose -congestion_iterations 30 \
    -congestion_report_file $reports_dir/3_place_congestion.rpt \
    -allow_congestion
estimate_parasitics -global_routing

set report $reports_dir/3_place.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 5 >> $report
report_tns >> $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

report_wns
report_tns
report_worst_slack -min
report_design_area
report_wire_length -summary -global_route
