// ============================================================================
// td_sensor_stim.sv    Code and alarm level for the sensor model
// ============================================================================

package td_sensor_stim;

  logic [11:0] code_value  = 12'h000;
  logic        alarm_level = 1'b0;

endpackage
