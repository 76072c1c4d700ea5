// ============================================================================
// rce_sensor_if.sv     Sensor pins, settings and last code
// ============================================================================

module rce_sensor_if (
  input  logic        sns_clk,
  input  logic        reset_sync_n,

  // Settings from the APB block
  input  logic        settings_request,
  input  logic        settings_enable,
  input  logic [7:0]  settings_config,
  output logic        settings_acknowledge,

  // Last code to the APB block
  output logic        code_request,
  output logic [11:0] code_value,
  output logic        code_toggle,
  output logic        code_seen,
  input  logic        code_acknowledge,

  // Sensor pins
  output logic        sensor_enable,
  output logic [7:0]  sensor_config,
  input  logic [11:0] sensor_code,
  input  logic        sensor_code_valid
);

  logic        settings_strobe;
  logic        enable_q;
  logic [7:0]  config_q;
  logic [11:0] code_captured;
  logic        valid_captured;
  logic [11:0] last_code;
  logic        last_toggle;
  logic        last_seen;

  // ==========================================================================
  // Settings
  // ==========================================================================
  rce_handshake_receiver u_settings_receiver (
    .clk         (sns_clk),
    .request     (settings_request),
    .acknowledge (settings_acknowledge),
    .strobe      (settings_strobe)
  );

  // Held at enable 0 from sns_rst_n until the next word arrives
  always_ff @(posedge sns_clk) begin
    if (!reset_sync_n) begin
      enable_q <= 1'b0;
      config_q <= '0;
    end else if (settings_strobe) begin
      enable_q <= settings_enable;
      config_q <= settings_config;
    end
  end

  // ==========================================================================
  // Sensor pins
  // ==========================================================================
  // The sensor's own clock delay is unknown, so its pins are launched and
  // captured on the falling edge, half a period from the sensor's rising edge.
  always_ff @(negedge sns_clk) begin
    sensor_enable  <= enable_q;
    sensor_config  <= config_q;
    code_captured  <= sensor_code;
    valid_captured <= sensor_code_valid;
  end

  // ==========================================================================
  // Last code
  // ==========================================================================
  always_ff @(posedge sns_clk) begin
    if (!reset_sync_n) begin
      last_code   <= '0;
      last_toggle <= 1'b0;
      last_seen   <= 1'b0;
    end else if (valid_captured) begin
      last_code   <= code_captured;
      last_toggle <= !last_toggle;
      last_seen   <= 1'b1;
    end
  end

  rce_handshake_sender #(
    .WIDTH (14)
  ) u_code_sender (
    .clk          (sns_clk),
    .reset_sync_n (reset_sync_n),
    .data         ({last_seen, last_toggle, last_code}),
    .request      (code_request),
    .held_data    ({code_seen, code_toggle, code_value}),
    .acknowledge  (code_acknowledge)
  );

endmodule
