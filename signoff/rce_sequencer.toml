# ============================================================================
# rce_sequencer.toml       Sign-off configuration of the sequencer
# ============================================================================

include = "signoff/rce_sequencer.limits.toml"
design  = "designs/rce_sequencer.json"

[files]
synth = "build/rce_sequencer/rce_sequencer.synth.v"
def   = "build/rce_sequencer/rce_sequencer.final.def"
gds   = "build/rce_sequencer/rce_sequencer.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/rce_sequencer.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rce_sequencer.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets of the partition
# ----------------------------------------------------------------------------
# Result port: the top's 0.36 ns plus 0.04 ns of top buffer and wire.
[[timing.port]]
name      = ["res_*"]
modes     = ["func"]
input_ns  = [0.0, 0.40]
output_ns = [0.0, 0.40]

# Bundles from the slices: 0.60 ns at the slice, 0.35 ns here.
[[timing.port]]
name      = ["west_beat*", "west_pass*", "west_drain*", "east_beat*", "east_pass*", "east_drain*"]
modes     = ["func"]
input_ns  = [0.0, 0.35]

# Other partition edges: 0.50 ns on each side of a boundary.
[[timing.port]]
name      = ["west_cmd*", "west_credit*", "east_cmd*", "east_credit*", "cfg_*", "port_open", "rst_n"]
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
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_32x46"
model = ["models/fakeram_32x46.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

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
macro_mw.fakeram_256x64    = 1.5
macro_mw.fakeram_32x46     = 0.4
macro_mw.fakeregfile_64x64 = 0.4
