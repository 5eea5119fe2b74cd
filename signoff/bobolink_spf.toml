# ============================================================================
# bobolink_spf.toml   Sign-off configuration of the top level
# ============================================================================

include = ["signoff/bobolink_spf.limits.toml", "signoff/bobolink_spf.power.toml"]
design  = "design.json"

[vars]
layout      = "build/bobolink_spf/pnr/6_final"
slice_views = "build/spf_slice/views"

[files]
synth = "build/bobolink_spf/synth/bobolink_spf.v"
def   = "$layout.def"
gds   = "$layout.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/bobolink_spf_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bobolink_spf_shift.sdc"]

# ============================================================================
# Port budgets
# ============================================================================

# Scan ports in functional mode, where they carry no data
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.4255]
output_ns = [0.0, 0.4255]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# ============================================================================
# Macros, scan and crossings
# ============================================================================

# The team's model replaces a word on a write and holds its read data
# between accesses, as the benches expect.
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "spf_slice"
lef  = "$slice_views/spf_slice.lef"
gds  = "build/spf_slice/pnr/6_final.gds"
lib  = { slow = "$slice_views/spf_slice_ss.lib", typical = "$slice_views/spf_slice_tt.lib", fast = "$slice_views/spf_slice_ff.lib" }

[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "registers are 32-bit words at word addresses, so the byte offset is not read, and a sequential transfer is taken as a non-sequential one, so only htrans[1] tells a transfer from IDLE or BUSY"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps the flip-flops for scan flip-flops and stitches the chains after placement"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "hresetn"]
reason = "each reset asserts asynchronously, is released through a two-stage synchronizer in its own domain and gates that domain's ready and valid outputs at once"

[[crossing]]
scheme = "synchroniser"
from   = ["u_resets.u_core_sync.stage2*", "u_resets.u_fabric_sync.stage2*"]
reason = "each domain's synchronized reset is copied into the other domain through two stages"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.req$*", "u_regs.ack$*"]
reason = "four-phase request and acknowledge of the register crossing"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.req_index*", "u_ahb.req_write*", "u_ahb.req_wdata*", "u_regs.rdata*"]
reason = "register index, write data and read data, held while the request or acknowledge that qualifies them crosses"
