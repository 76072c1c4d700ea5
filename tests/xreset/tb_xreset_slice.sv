// ============================================================================
// tb_xreset_slice.sv   Known slice control outputs after reset from X
// ============================================================================

module tb_xreset_slice;

  timeunit 1ns;
  timeprecision 1ps;

  import rce_pkg::*;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic                   clk                  = 1'b0;
  logic                   rst_n                = 1'b0;
  logic                   port_open            = 1'b0;

  logic                   h_valid              = 1'b0;
  wire                    h_ready;
  logic [DATA_W-1:0]      h_data               = 'x;
  logic [DESC_W-1:0]      h_desc               = 'x;

  wire                    inner_beat_valid;
  wire  [BEAT_W-1:0]      inner_beat;
  wire                    inner_pass_valid;
  wire  [BEAT_W-1:0]      inner_pass;
  wire                    inner_drain_valid;
  wire  [DRAIN_W-1:0]     inner_drain;
  logic                   inner_cmd_valid      = 1'b0;
  logic [CMD_W-1:0]       inner_cmd            = 'x;
  logic                   inner_cmd_pass_valid = 1'b0;
  logic [CMD_W-1:0]       inner_cmd_pass       = 'x;
  logic                   inner_credit         = 1'b0;
  logic                   inner_credit_pass    = 1'b0;

  logic                   outer_beat_valid     = 1'b0;
  logic [BEAT_W-1:0]      outer_beat           = 'x;
  logic                   outer_drain_valid    = 1'b0;
  logic [DRAIN_W-1:0]     outer_drain          = 'x;
  wire                    outer_cmd_valid;
  wire  [CMD_W-1:0]       outer_cmd;
  wire                    outer_credit;

  logic                   scan_en              = 1'b0;
  logic                   test_mode            = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in              = '0;
  wire  [SCAN_CHAINS-1:0] scan_out;

  rce_slice dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .port_open            (port_open),
    .h_valid              (h_valid),
    .h_ready              (h_ready),
    .h_data               (h_data),
    .h_desc               (h_desc),
    .inner_beat_valid     (inner_beat_valid),
    .inner_beat           (inner_beat),
    .inner_pass_valid     (inner_pass_valid),
    .inner_pass           (inner_pass),
    .inner_drain_valid    (inner_drain_valid),
    .inner_drain          (inner_drain),
    .inner_cmd_valid      (inner_cmd_valid),
    .inner_cmd            (inner_cmd),
    .inner_cmd_pass_valid (inner_cmd_pass_valid),
    .inner_cmd_pass       (inner_cmd_pass),
    .inner_credit         (inner_credit),
    .inner_credit_pass    (inner_credit_pass),
    .outer_beat_valid     (outer_beat_valid),
    .outer_beat           (outer_beat),
    .outer_drain_valid    (outer_drain_valid),
    .outer_drain          (outer_drain),
    .outer_cmd_valid      (outer_cmd_valid),
    .outer_cmd            (outer_cmd),
    .outer_credit         (outer_credit),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in),
    .scan_out             (scan_out)
  );

  // Core clock, 800 ps
  always #0.4 clk = ~clk;

  // ==========================================================================
  // Control outputs
  // ==========================================================================
  // The pull flag of the passed command is a valid of its own.
  localparam int CONTROLS = 7;
  localparam string NAMES [CONTROLS] = '{"h_ready", "inner_beat_valid", "inner_pass_valid",
                                         "inner_drain_valid", "outer_cmd_valid", "outer_credit",
                                         "outer_cmd[CMD_PULL]"};
  wire [CONTROLS-1:0] controls = {outer_cmd[CMD_PULL], outer_credit, outer_cmd_valid,
                                  inner_drain_valid, inner_pass_valid, inner_beat_valid, h_ready};

  int fail_count = 0;
  int checked    = 0;
  bit checking   = 1'b0;

  always @(negedge clk) begin
    if (checking) begin
      checked++;
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(controls[index])) begin
          fail_count++;
          if (fail_count <= 20) begin
            $display("XRESET FAIL at %0.3f ns: %s is %b", $realtime, NAMES[index], controls[index]);
          end
        end
      end
    end
  end

  // ==========================================================================
  // Test
  // ==========================================================================
  // The partition sees the top's core reset, which is held for at least 32
  // cycles of clk, and its ports open a few cycles after the release.
  initial begin
    // Data buses stay X, but the pull flag in a command bus is a valid
    inner_cmd[CMD_PULL]      = 1'b0;
    inner_cmd_pass[CMD_PULL] = 1'b0;

    #0.1;
    $display("INFO start: %0d of %0d control outputs unknown", $countbits(controls, 1'bx, 1'bz), CONTROLS);
    repeat (32) @(posedge clk);
    #0.13;
    rst_n    = 1'b1;
    checking = 1'b1;
    repeat (4) @(posedge clk);
    #0.13;
    port_open = 1'b1;

    repeat (200) @(posedge clk);
    $display("INFO end: control outputs %b", controls);
    $display("INFO rce_slice: %0d outputs checked on %0d clk edges", CONTROLS, checked);
    if (fail_count == 0 && checked > 0) begin
      $display("RESULT xreset PASS");
      $finish;
    end else begin
      $display("RESULT xreset FAIL, %0d unknown outputs", fail_count);
      $fatal(1, "four-state reset check failed");
    end
  end

endmodule
