# ============================================================================
# rce_top.toml         Sign-off configuration of the combiner's top level
# ============================================================================

include = ["signoff/rce_top.limits.toml", "signoff/rce_top.bumps.toml"]
design  = "designs/rce_top.json"

# The coverage build of the testbench did not end within its one-hour
# time-out on this machine beside other runs, so every time-out is made
# three times as long.
patience = 3

[files]
synth = "build/rce_top/rce_top.synth.v"
def   = "build/rce_top/rce_top.final.def"
gds   = "build/rce_top/rce_top.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/rce_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rce_top.shift.sdc"]

# ----------------------------------------------------------------------------
# Partitions and the sensor
# ----------------------------------------------------------------------------
[[macro]]
name = "rce_slice"
lef  = "build/rce_slice/rce_slice.lef"
gds  = "build/rce_slice/rce_slice.gds"
lib  = { slow = "build/rce_slice/rce_slice.slow.lib", typical = "build/rce_slice/rce_slice.typical.lib", fast = "build/rce_slice/rce_slice.fast.lib" }

[[macro]]
name = "rce_sequencer"
lef  = "build/rce_sequencer/rce_sequencer.lef"
gds  = "build/rce_sequencer/rce_sequencer.gds"
lib  = { slow = "build/rce_sequencer/rce_sequencer.slow.lib", typical = "build/rce_sequencer/rce_sequencer.typical.lib", fast = "build/rce_sequencer/rce_sequencer.fast.lib" }

[[macro]]
name  = "td_sensor"
lef   = "views/td_sensor.lef"
lib   = { slow = "views/td_sensor_ss.lib", typical = "views/td_sensor_tt.lib", fast = "views/td_sensor_ff.lib" }
model = ["models/td_sensor_stim.sv", "models/td_sensor.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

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
# Unread inputs
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["apb_enable"]
reason = "an APB transfer starts in its setup phase, on apb_sel, and the access phase is the cycle after by the protocol, so the APB block does not read apb_enable (interface, access)"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn", "sns_rst_n"]
modes  = ["func"]
reason = "each reset is synchronized on both edges by two flops in its own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_sensor/alarm"]
reason = "the sensor alarm is an asynchronous level"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.core_request", "u_cfg_bridge.acknowledge", "u_settings_sender.request", "u_sensor_if.u_settings_receiver.acknowledge", "u_sensor_if.u_code_sender.request", "u_code_receiver.acknowledge"]
reason = "request and acknowledge of the three four-phase handshakes (APB to core, APB to sensor settings, sensor code to APB), each level taken by two flops in the receiving domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset.port_open_q[5]"]
reason = "port_open, a level that follows the core reset, is taken by two pclk flops before the APB block reads it"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.core_addr", "u_apb.core_kind", "u_apb.core_wdata", "u_apb.op_select", "u_apb.op_mask", "u_apb.op_lines", "u_apb.op_dtype"]
reason = "the core request's fields are held from before the request rises until its acknowledge has been seen, and the core takes them on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_bridge.response_rdata", "u_cfg_bridge.response_error"]
reason = "the core's response is held from before the acknowledge rises until the request falls, and the APB block takes it on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_settings_sender.held_data", "u_sensor_if.u_code_sender.held_data"]
reason = "the sensor settings and the sensor code are held by their senders for the whole handshake, and taken on the synchronized request"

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
macro_mw.td_sensor = 2.0
# The drop analysis of R28 drew no current in u_seq, so the sequencer's own
# power (88.4 mW at TT, its power group on R28's layout with the testbench
# of commit 0ad924f) is given here.
macro_mw.rce_sequencer = 88.4
# VDD and VSS bumps: signoff/rce_top.bumps.toml, written by
# scripts/bump_sources.py from the routed DEF# The sensor's own supply comes from its own bumps, one on each of its M9
# straps in the sensor bay (flow/rce_top/power_grid.tcl, sensor grid)
sources.VDD_SNS = [["M9", 583.58, 84.232], ["M9", 595.58, 84.232]]
sources.VSS_SNS = [["M9", 589.58, 84.232], ["M9", 601.58, 84.232]]
