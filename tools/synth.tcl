# ============================================================================
# synth.tcl   gatesyn script for the slice and the top
# ============================================================================

# Words: level=NAME out=DIR, and optionally slots=N slice_lib=FILE
# threads=N effort=WORD. Run from the project's root.
set options [dict create slots "" slice_lib "" threads 4 effort medium]
foreach word $argv {
    if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
        error "synth.tcl: expected key=value, got '$word'"
    }
    dict set options $key $value
}
foreach key {level out} {
    if {![dict exists $options $key] || [dict get $options $key] eq ""} {
        error "synth.tcl: $key= is missing"
    }
}
set level     [dict get $options level]
set out       [dict get $options out]
set slots     [dict get $options slots]
set slice_lib [dict get $options slice_lib]
file mkdir $out

# ============================================================================
# Libraries
# ============================================================================

# Slow corner only. RVT comes first and sets the units, LVT and SLVT follow,
# and macros come last because their Liberty is in ns.
set lib_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        foreach file [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] {
            read_liberty $file
        }
    }
}
if {$level eq "spf_slice"} {
    read_liberty $lib_dir/fakeram_256x128.lib
}
# A copy of the slice view stays beside the netlist for the equivalence job.
file delete -force $out/slice_view.lib
if {$slice_lib ne ""} {
    read_liberty $slice_lib
    file copy $slice_lib $out/slice_view.lib
}

# Flops without a scan twin stay out, so that the flow can swap every DFFHQN
# for SDFH. The reset synchronizers keep DFFASRHQNx1, which has no twin.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DHL* DLL*
    DFFHQx4* DFFLQx4* DFFLQN*
}

# ============================================================================
# Design
# ============================================================================

set files [glob rtl/common/*.v]
switch -- $level {
    spf_slice {
        lappend files {*}[glob rtl/slice/*.v]
    }
    bobolink_spf {
        if {$slice_lib eq ""} {
            lappend files {*}[glob rtl/slice/*.v]
            read_rtl -blackbox spf_slice
        }
        lappend files {*}[glob rtl/top/*.v]
    }
    default {
        error "synth.tcl: unknown level $level"
    }
}
if {$slots ne ""} {
    read_rtl -define SPF_SLOTS=$slots
}
read_rtl -top $level -include rtl {*}[lsort $files]

# Registers keep their names and are neither merged nor inverted, so that
# the equivalence and rtl checks can pair them with the source.
switch -- $level {
    spf_slice    { set_reset_inputs {rst_n} }
    bobolink_spf { set_reset_inputs {rst_n hresetn} }
}

# The ready inputs' last select stays a module built on its own, so that
# each bit is one cell behind the ready pin. Flat, synthesis split a bit
# into an AND2 and an AO21 where its estimate showed time.
if {$level eq "bobolink_spf"} {
    set_keep_hierarchy -ports spf_ready_select
}

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_thread_count [dict get $options threads]

# ============================================================================
# Constraints
# ============================================================================

read_sdc -read_dir /opt/signoff constraints/${level}_func.sdc

# Clock gates that the source places stay, also those that are always open.
set gates [get_cells -hierarchical -quiet *u_icg]
if {[llength $gates]} {
    set_dont_touch $gates
}

# ============================================================================
# Synthesis and results
# ============================================================================

synthesize -effort [dict get $options effort] -stages $out/stages

write_netlist $out/$level.v
write_hints $out/hints
write_register_record $out/registers.tsv
write_reference -findings $out/reference.found $out/reference.v

report_results          > $out/results.txt
report_cell_usage       > $out/cell_usage.txt
report_estimate         > $out/estimate.txt
report_checks -path_count 4 > $out/paths.txt
report_check_types      > $out/electrical.txt

# Cell counts as the size check makes them: macros apart, and logic cells
# without buffers and tie cells
set all_cells [get_cells *]
set logic 0
set buffers 0
set ties 0
set registers 0
set macros 0
set slvt 0
foreach cell $all_cells {
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
        incr macros
        continue
    }
    if {[string match TIE* $master]} {
        incr ties
    } elseif {[get_property $cell is_buffer]} {
        incr buffers
    } else {
        incr logic
    }
    if {[regexp {^(DFF|SDF|ASYNC)} $master]} {
        incr registers
    }
    if {[string match *_ASAP7_75t_SL $master]} {
        incr slvt
    }
}
set total [expr {[llength $all_cells] - $macros}]
set counts [open $out/counts.txt w]
puts $counts [format "%-14s %s" level $level]
puts $counts [format "%-14s %s" slots [expr {$slots eq "" ? "header" : $slots}]]
puts $counts [format "%-14s %d" cells $total]
puts $counts [format "%-14s %d" logic_cells $logic]
puts $counts [format "%-14s %d" buffers $buffers]
puts $counts [format "%-14s %d" ties $ties]
puts $counts [format "%-14s %d" registers $registers]
puts $counts [format "%-14s %d" macros $macros]
puts $counts [format "%-14s %.1f" slvt_pct [expr {$total ? 100.0 * $slvt / $total : 0}]]
close $counts
