# ============================================================================
# route_repair.tcl     Sequencer repair after hold buffering
# ============================================================================

# Repair skips nets held by case analysis, so the scan enable tree kept
# loads that sign-off found up to 61 ps over the 320 ps slew limit, and its
# extraction put 162 pins over at SS (R20). One pass with the case analysis
# lifted and a margin mends both.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 15 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
