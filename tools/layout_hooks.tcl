# ============================================================================
# layout_hooks.tcl     Steps that use laypnr's own commands and options
# ============================================================================

# The flow's stage scripts call these procedures, so that the scripts keep
# to OpenROAD's commands. Another router takes a file of its own with the
# same procedures.

# Clock tree bounds: laypnr's tree builder spends skew on timing unless
# -max_skew bounds it.
proc tree_bound_options {max_skew max_slew} {
  return [list -max_skew $max_skew -max_slew $max_slew]
}

# Trial route of a copy of the placed design, written to a report
proc report_routability {report_file} {
  check_routability -allow_congestion -report_file $report_file
}

# Extra options of the detailed router's later passes
proc late_route_options {} {
  return [list -spread_off_track]
}

# Rounds of repair on extracted wires, each routed, extracted and kept only
# if it gains. With every_gain, a round is kept for any gain, further rounds
# follow, and a narrow miss at the end gets shorter late nets and moved
# clocks at late registers; without it the router keeps a round only if it
# closes timing or gains 0.2 % of the period, which ended the sequencer's
# repair before its first round (R25).
proc repair_on_extraction {rounds hold_margin rules bottom_layer top_layer {every_gain 0}} {
  set options {}
  if {$every_gain} { lappend options -all_gains -more_rounds }
  repair_routed_timing -rounds $rounds -hold_margin $hold_margin {*}$options \
    -extract_args [list -ext_model_file $rules] \
    -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
}

# Router DRC of the routed design, without routing
proc report_route_drc {report_file} {
  detailed_route -check_only -output_drc $report_file
}
