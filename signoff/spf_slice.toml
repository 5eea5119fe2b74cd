# ============================================================================
# spf_slice.toml   Sign-off configuration of the slice partition
# ============================================================================

include = "signoff/spf_slice.limits.toml"
design  = "designs/spf_slice.json"

[vars]
layout = "build/spf_slice/pnr/6_final"

[files]
synth = "build/spf_slice/synth/spf_slice.v"
def   = "$layout.def"
gds   = "$layout.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/spf_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/spf_slice_shift.sdc"]

# ============================================================================
# Port budgets
# ============================================================================

# Links to the top, half a period on each side
[[timing.port]]
name      = ["lk_*", "rs_*", "dt_*", "ev_*"]
modes     = ["func"]
input_ns  = [0.0, 0.4255]
output_ns = [0.0, 0.4255]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# Back end, the top's 425 ps and 100 ps of route from the top pin
[[timing.port]]
name      = ["ra_*", "fl_*", "link_up"]
modes     = ["func"]
input_ns  = [0.0, 0.525]
output_ns = [0.0, 0.525]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# Scan ports in functional mode, where they carry no data
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.4255]
output_ns = [0.0, 0.4255]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# ============================================================================
# Macros, scan and crossings
# ============================================================================

# The team's model replaces a word on a write and holds its read data
# between accesses, as the benches expect.
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps the flip-flops for scan flip-flops and stitches the chains after placement"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
reason = "the core reset from the top's two-stage synchronizer, released on clk; its asynchronous assertion gates the ready, valid and credit outputs"
