# ============================================================================
# rce_slice.toml       Sign-off configuration of the bank slice
# ============================================================================

include = "signoff/rce_slice.limits.toml"
design  = "designs/rce_slice.json"

# The coverage build of the testbench, which holds every partition's RTL,
# did not end within its one-hour time-out on this machine beside other
# runs, so every time-out is made three times as long.
patience = 3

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

# ----------------------------------------------------------------------------
# Unread inputs
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["h_desc[18]", "h_desc[19]", "h_desc[20]", "h_desc[21]", "h_desc[22]", "h_desc[23]", "h_desc[24]", "h_desc[25]", "h_desc[26]", "h_desc[27]", "h_desc[28]", "h_desc[29]", "h_desc[30]", "h_desc[31]", "h_desc[32]", "h_desc[33]", "h_desc[34]", "h_desc[35]", "h_desc[36]", "h_desc[37]", "h_desc[38]", "h_desc[39]", "h_desc[40]", "h_desc[41]", "h_desc[42]", "h_desc[43]", "h_desc[44]", "h_desc[45]", "h_desc[46]", "h_desc[47]", "h_desc[48]", "h_desc[49]", "h_desc[50]", "h_desc[51]", "h_desc[52]", "h_desc[53]", "h_desc[54]", "h_desc[55]", "h_desc[56]", "h_desc[57]", "h_desc[58]", "h_desc[59]", "h_desc[60]", "h_desc[61]", "h_desc[62]", "h_desc[63]"]
reason = "descriptor bits 63 to 18 are reserved and ignored (interface, descriptor layout)"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the slice has no test-only logic; its clock gates take scan_en as their test enable"
