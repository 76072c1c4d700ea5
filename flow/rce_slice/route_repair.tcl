# ============================================================================
# route_repair.tcl     Slice repair after hold buffering
# ============================================================================

# Hold buffers go in after the last slew repair, and sign-off's extraction
# found two pins 1 to 26 ps over the 320 ps limit at SS (R16). A last pass
# with a margin mends them.
repair_design -slew_margin 10 -cap_margin 10
