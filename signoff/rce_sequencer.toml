# ============================================================================
# rce_sequencer.toml       Sign-off configuration of the sequencer
# ============================================================================

include = "signoff/rce_sequencer.limits.toml"
design  = "designs/rce_sequencer.json"

# The single-threaded clock and constraint audit at SS did not end within
# its one-hour time-out on the sequencer's 150,000 cells (the slice's took
# 41 minutes). With three hours it had covered 2,565 of 6,018 ports in its
# second pass after 100 minutes, so every time-out is made four times as
# long.
patience = 4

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
# Inputs that the sequencer does not read
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["cfg_wdata[7]", "cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "of the core-domain registers only ERR_FLAGS takes written data, its seven flags in bits 6 to 0; ERR_COUNT clears on any write and OP_COMMAND is decoded in the APB block (interface, register map)"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the sequencer has no test-only logic; its clock gates take scan_en as their test enable"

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
