# ============================================================================
# rce_slice.toml       Sign-off configuration of the bank slice
# ============================================================================

include = "signoff/rce_slice.limits.toml"
design  = "designs/rce_slice.json"

[files]
synth = "build/rce_slice/rce_slice.synth.v"
def   = "build/rce_slice/rce_slice.final.def"
gds   = "build/rce_slice/rce_slice.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/rce_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rce_slice.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets of the partition
# ----------------------------------------------------------------------------
# Handler port: the top's 0.28 ns plus 0.04 ns of top buffer and wire.
[[timing.port]]
name      = ["h_*"]
modes     = ["func"]
input_ns  = [0.0, 0.32]
output_ns = [0.0, 0.32]

# Bundles toward the sequencer: 0.60 ns at the slice, 0.35 ns there.
[[timing.port]]
name      = ["inner_beat*", "inner_pass*", "inner_drain*"]
modes     = ["func"]
output_ns = [0.0, 0.60]

# Other partition edges: 0.50 ns on each side of a boundary.
[[timing.port]]
name      = ["inner_cmd*", "inner_credit*", "outer_*", "port_open", "rst_n"]
modes     = ["func"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name       = ["*"]
modes      = ["func", "shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
[power]
macro_mw.fakeregfile_128x64 = 1.2
