// ============================================================================
// spf_defs.vh   Sizes shared by the top and the slice
// ============================================================================

`ifndef SPF_DEFS_VH
`define SPF_DEFS_VH

// directory slots per slice, 8 to 64 in steps of 8
`ifndef SPF_SLOTS
`define SPF_SLOTS 64
`endif

`endif
