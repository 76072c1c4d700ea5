# ============================================================================
# reroute.tcl          Sequencer limits of the reroute stage
# ============================================================================

# A net is routed again when its wire is longer than detour_ratio times its
# pins' half perimeter plus detour_margin_um, and is then asked to stay
# within length_ratio times the half perimeter plus length_margin_um.
#
# Only nets with a port are taken: on R27 the 24 such nets, res_data[418]
# among them, routed again with no violation in a few minutes, while all
# 249 nets over the bound crowded M6 at the north edge near x = 244 um and
# left 17 violations after an hour of detailed routing.
set detour_ratio     2.0
set detour_margin_um 20.0
set length_ratio     1.5
set length_margin_um 15.0
set ports_only       1
set reroute_rounds   3
