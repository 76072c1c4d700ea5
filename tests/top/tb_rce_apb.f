// ============================================================================
// tb_rce_apb.f         Sources of the APB block testbench
// ============================================================================

../../rtl/rce_pkg.sv
../../rtl/lib/rce_sync.sv
../../rtl/top/rce_core_reset.sv
../../rtl/top/rce_apb_block.sv
../../rtl/top/rce_cfg_bridge.sv
tb_rce_apb.sv
