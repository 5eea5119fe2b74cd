# ============================================================================
# pnr_top_late_nets.tcl   Router settings for the mf_ready chain
# ============================================================================

# The chain's nets keep to M6 and M7 and to little more than their length,
# and go first and give way last. The router took one wire of mf_ready's
# round the crowded channel below the return unit, 227 um for 69 um (run
# top_closure6).
foreach {net length} $::late_nets {
    set_net_routing -layers M6-M7 -max_length $length [get_nets $net]
}
