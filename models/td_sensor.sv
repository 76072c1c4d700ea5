// ============================================================================
// td_sensor.sv         Behavioural model of the thermal and droop sensor
// ============================================================================

// config is a reserved word in Verilog, so that pin is an escaped name. The
// model ignores it, because it only sets the alarm thresholds.

module td_sensor (
  input  logic        ref_clk,
  input  logic        enable,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  \config ,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0] code,
  output logic        code_valid,
  output logic        alarm
);

  logic [3:0] cycle_count;

  // One code every 16 cycles while enabled
  always_ff @(posedge ref_clk) begin
    if (!enable) begin
      cycle_count <= 4'd0;
      code_valid  <= 1'b0;
    end else begin
      cycle_count <= cycle_count + 4'd1;
      code_valid  <= cycle_count == 4'd15;
      if (cycle_count == 4'd15) begin
        code <= td_sensor_stim::code_value;
      end
    end
  end

  assign alarm = td_sensor_stim::alarm_level;

endmodule
