# ============================================================================
# synth.tcl            Synthesis of one level to a gate netlist
# ============================================================================

set top       $::env(SYNTH_TOP)
set out_dir   $::env(SYNTH_OUT_DIR)
set threads   $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
source flow/lib/platform.tcl

# The first Liberty sets the units (ps, fF), so the SRAM views come last.
read_liberty -dont_use $dont_use_cells [corner_libraries slow]
read_lef [concat $tech_lef $cell_lefs $sram_lefs]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set rtl_options [list -top $top]
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options $::env(SYNTH_FILES)

# Registers stay as written and store their own polarity, because the RTL
# check and the equivalence check pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $threads

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
read_sdc -read_dir /opt/signoff -read_dir constraints $::env(SYNTH_SDC)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The inner stages guide the equivalence check and leave the netlist as it
# would be without them. Stages of an earlier run are removed first.
set stages_dir $::env(SYNTH_STAGES)
file delete -force $stages_dir
synthesize -effort $::env(SYNTH_EFFORT) -stages $stages_dir

report_results                 > $out_dir/synth_results.txt
report_cell_usage -flat        > $out_dir/synth_cells.txt
report_checks -path_count 5    > $out_dir/synth_paths.txt
write_netlist $out_dir/$top.synth.v
