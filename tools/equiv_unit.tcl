# ============================================================================
# equiv_unit.tcl   gatesyn build of one unit for its equivalence job
# ============================================================================

# Words: unit=NAME rtl=DIR out=DIR reset=NAME. The unit is built from the
# RTL under DIR with the registers kept by name, as the level's synthesis
# keeps them, so that the job can pair them with the reference.
set options [dict create]
foreach word $argv {
    if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
        error "equiv_unit.tcl: expected key=value, got '$word'"
    }
    dict set options $key $value
}
foreach key {unit rtl out reset} {
    if {![dict exists $options $key]} {
        error "equiv_unit.tcl: $key= is missing"
    }
}
set rtl [dict get $options rtl]
set out [dict get $options out]
file mkdir $out

set lib_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        foreach file [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] {
            read_liberty $file
        }
    }
}
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DHL* DLL*
    DFFHQx4* DFFLQx4* DFFLQN*
}

read_rtl -top [dict get $options unit] -include $rtl \
    {*}[lsort [concat [glob $rtl/common/*.v] [glob $rtl/slice/*.v] [glob $rtl/top/*.v]]]
set_reset_inputs [dict get $options reset]
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count 2

synthesize -effort medium -stages $out/stages
write_netlist $out/unit.v
write_hints $out/hints
