// ============================================================================
// tb_rce_sensor_link.f Sources of the sensor link testbench
// ============================================================================

../../rtl/rce_pkg.sv
../../rtl/lib/rce_sync.sv
../../rtl/top/rce_apb_block.sv
../../rtl/top/rce_handshake_sender.sv
../../rtl/top/rce_handshake_receiver.sv
../../rtl/top/rce_sensor_if.sv
../../models/td_sensor_stim.sv
../../models/td_sensor.sv
tb_rce_sensor_link.sv
