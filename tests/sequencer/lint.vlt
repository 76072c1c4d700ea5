`verilator_config
// The shared package carries fields that this partition does not use
lint_off -rule UNUSEDPARAM -file "*/rtl/rce_pkg.sv"
// Scan chains are stitched in layout, and the clock gates take scan_en
lint_off -rule UNUSEDSIGNAL -file "*/rtl/rce_sequencer.sv" -match "*'test_mode'*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/rce_sequencer.sv" -match "*'scan_in'*"
// Only ERR_FLAGS takes written data, in bits 6 to 0
lint_off -rule UNUSEDSIGNAL -file "*/rtl/rce_sequencer.sv" -match "*'cfg_wdata'*"
