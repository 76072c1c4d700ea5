// ============================================================================
// tb_xreset_sequencer.sv  Known sequencer control outputs after reset from X
// ============================================================================

module tb_xreset_sequencer;

  timeunit 1ns;
  timeprecision 1ps;

  import rce_pkg::*;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic                   clk                 = 1'b0;
  logic                   rst_n               = 1'b0;
  logic                   port_open           = 1'b0;

  logic                   west_beat_valid     = 1'b0;
  logic [BEAT_W-1:0]      west_beat           = 'x;
  logic                   west_pass_valid     = 1'b0;
  logic [BEAT_W-1:0]      west_pass           = 'x;
  logic                   west_drain_valid    = 1'b0;
  logic [DRAIN_W-1:0]     west_drain          = 'x;
  wire                    west_cmd_valid;
  wire  [CMD_W-1:0]       west_cmd;
  wire                    west_cmd_pass_valid;
  wire  [CMD_W-1:0]       west_cmd_pass;
  wire                    west_credit;
  wire                    west_credit_pass;

  logic                   east_beat_valid     = 1'b0;
  logic [BEAT_W-1:0]      east_beat           = 'x;
  logic                   east_pass_valid     = 1'b0;
  logic [BEAT_W-1:0]      east_pass           = 'x;
  logic                   east_drain_valid    = 1'b0;
  logic [DRAIN_W-1:0]     east_drain          = 'x;
  wire                    east_cmd_valid;
  wire  [CMD_W-1:0]       east_cmd;
  wire                    east_cmd_pass_valid;
  wire  [CMD_W-1:0]       east_cmd_pass;
  wire                    east_credit;
  wire                    east_credit_pass;

  wire                    res_valid;
  logic                   res_ready           = 1'b1;
  wire  [DATA_W-1:0]      res_data;
  wire  [DESC_W-1:0]      res_desc;

  logic                   cfg_valid           = 1'b0;
  logic [2:0]             cfg_kind            = 'x;
  logic [5:0]             cfg_addr            = 'x;
  logic [31:0]            cfg_wdata           = 'x;
  logic [OP_W-1:0]        cfg_op              = 'x;
  logic [SOURCES-1:0]     cfg_mask            = 'x;
  logic [LINE_W-1:0]      cfg_lines           = 'x;
  logic [1:0]             cfg_dtype           = 'x;
  wire                    cfg_done;
  wire  [31:0]            cfg_rdata;
  wire                    cfg_error;

  logic                   scan_en             = 1'b0;
  logic                   test_mode           = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in             = '0;
  wire  [SCAN_CHAINS-1:0] scan_out;

  rce_sequencer dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .port_open           (port_open),
    .west_beat_valid     (west_beat_valid),
    .west_beat           (west_beat),
    .west_pass_valid     (west_pass_valid),
    .west_pass           (west_pass),
    .west_drain_valid    (west_drain_valid),
    .west_drain          (west_drain),
    .west_cmd_valid      (west_cmd_valid),
    .west_cmd            (west_cmd),
    .west_cmd_pass_valid (west_cmd_pass_valid),
    .west_cmd_pass       (west_cmd_pass),
    .west_credit         (west_credit),
    .west_credit_pass    (west_credit_pass),
    .east_beat_valid     (east_beat_valid),
    .east_beat           (east_beat),
    .east_pass_valid     (east_pass_valid),
    .east_pass           (east_pass),
    .east_drain_valid    (east_drain_valid),
    .east_drain          (east_drain),
    .east_cmd_valid      (east_cmd_valid),
    .east_cmd            (east_cmd),
    .east_cmd_pass_valid (east_cmd_pass_valid),
    .east_cmd_pass       (east_cmd_pass),
    .east_credit         (east_credit),
    .east_credit_pass    (east_credit_pass),
    .res_valid           (res_valid),
    .res_ready           (res_ready),
    .res_data            (res_data),
    .res_desc            (res_desc),
    .cfg_valid           (cfg_valid),
    .cfg_kind            (cfg_kind),
    .cfg_addr            (cfg_addr),
    .cfg_wdata           (cfg_wdata),
    .cfg_op              (cfg_op),
    .cfg_mask            (cfg_mask),
    .cfg_lines           (cfg_lines),
    .cfg_dtype           (cfg_dtype),
    .cfg_done            (cfg_done),
    .cfg_rdata           (cfg_rdata),
    .cfg_error           (cfg_error),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // Core clock, 800 ps
  always #0.4 clk = ~clk;

  // ==========================================================================
  // Control outputs
  // ==========================================================================
  // The pull flag of each command bus is a valid of its own.
  localparam int CONTROLS = 15;
  localparam string NAMES [CONTROLS] = '{
    "west_cmd_valid", "west_cmd_pass_valid", "west_credit", "west_credit_pass",
    "east_cmd_valid", "east_cmd_pass_valid", "east_credit", "east_credit_pass",
    "res_valid", "cfg_done", "cfg_error",
    "west_cmd[CMD_PULL]", "west_cmd_pass[CMD_PULL]", "east_cmd[CMD_PULL]", "east_cmd_pass[CMD_PULL]"};
  wire [CONTROLS-1:0] controls = {
    east_cmd_pass[CMD_PULL], east_cmd[CMD_PULL], west_cmd_pass[CMD_PULL], west_cmd[CMD_PULL],
    cfg_error, cfg_done, res_valid,
    east_credit_pass, east_credit, east_cmd_pass_valid, east_cmd_valid,
    west_credit_pass, west_credit, west_cmd_pass_valid, west_cmd_valid};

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
    $display("INFO rce_sequencer: %0d outputs checked on %0d clk edges", CONTROLS, checked);
    if (fail_count == 0 && checked > 0) begin
      $display("RESULT xreset PASS");
      $finish;
    end else begin
      $display("RESULT xreset FAIL, %0d unknown outputs", fail_count);
      $fatal(1, "four-state reset check failed");
    end
  end

endmodule
