// ============================================================================
// rce_slice.sv         Bank slice: port station, feedthroughs, accumulator
// ============================================================================

module rce_slice
  import rce_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   port_open,

  // Handler port
  input  logic                   h_valid,
  output logic                   h_ready,
  input  logic [DATA_W-1:0]      h_data,
  input  logic [DESC_W-1:0]      h_desc,

  // Inner edge, toward the sequencer
  output logic                   inner_beat_valid,
  output logic [BEAT_W-1:0]      inner_beat,
  output logic                   inner_pass_valid,
  output logic [BEAT_W-1:0]      inner_pass,
  output logic                   inner_drain_valid,
  output logic [DRAIN_W-1:0]     inner_drain,
  input  logic                   inner_cmd_valid,
  input  logic [CMD_W-1:0]       inner_cmd,
  input  logic                   inner_cmd_pass_valid,
  input  logic [CMD_W-1:0]       inner_cmd_pass,
  input  logic                   inner_credit,
  input  logic                   inner_credit_pass,

  // Outer edge, toward the outer slice
  input  logic                   outer_beat_valid,
  input  logic [BEAT_W-1:0]      outer_beat,
  input  logic                   outer_drain_valid,
  input  logic [DRAIN_W-1:0]     outer_drain,
  output logic                   outer_cmd_valid,
  output logic [CMD_W-1:0]       outer_cmd,
  output logic                   outer_credit,

  // Scan
  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int HALVES = ELEMS / LANES;
  localparam int HALF_W = DATA_W / HALVES;

  // The partition's reset input is registered like every other input.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // ==========================================================================
  // Port station
  // ==========================================================================
  rce_port_station u_station (
    .clk           (clk),
    .rst_n         (reset_n),
    .port_open     (port_open),
    .h_valid       (h_valid),
    .h_ready       (h_ready),
    .h_data        (h_data),
    .h_desc        (h_desc),
    .credit_return (inner_credit),
    .beat_valid    (inner_beat_valid),
    .beat          (inner_beat)
  );

  // ==========================================================================
  // Feedthroughs
  // ==========================================================================
  // The pull flag of the passed command is a valid of its own and is reset.
  logic                         outer_pull;
  logic [CMD_W-1:CMD_PULL+1]    outer_cmd_upper;
  logic [CMD_PULL-1:0]          outer_cmd_lower;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      inner_pass_valid <= 1'b0;
      outer_cmd_valid  <= 1'b0;
      outer_pull       <= 1'b0;
      outer_credit     <= 1'b0;
    end else begin
      inner_pass_valid <= outer_beat_valid;
      outer_cmd_valid  <= inner_cmd_pass_valid;
      outer_pull       <= inner_cmd_pass[CMD_PULL];
      outer_credit     <= inner_credit_pass;
    end
  end

  always_ff @(posedge clk) begin
    inner_pass      <= outer_beat;
    outer_cmd_upper <= inner_cmd_pass[CMD_W-1:CMD_PULL+1];
    outer_cmd_lower <= inner_cmd_pass[CMD_PULL-1:0];
  end

  assign outer_cmd = {outer_cmd_upper, outer_pull, outer_cmd_lower};

  // ==========================================================================
  // S0 command register
  // ==========================================================================
  logic                command_valid;
  logic [DATA_W-1:0]   command_data;
  logic [ADDR_W-1:0]   command_address;
  logic                command_fp;
  logic [1:0]          command_kind;
  logic                command_capture;
  logic [ENTRY_W-1:0]  command_entry;
  logic                pull;
  logic [ENTRY_W-1:0]  pull_entry;
  logic [SLOT_W-1:0]   pull_slot;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      command_valid <= 1'b0;
      pull          <= 1'b0;
    end else begin
      command_valid <= inner_cmd_valid;
      pull          <= inner_cmd[CMD_PULL];
    end
  end

  always_ff @(posedge clk) begin
    command_data    <= inner_cmd[DATA_W-1:0];
    command_address <= inner_cmd[CMD_ADDR_LO +: ADDR_W];
    command_fp      <= inner_cmd[CMD_FP];
    command_kind    <= inner_cmd[CMD_KIND_LO +: 2];
    command_capture <= inner_cmd[CMD_CAPTURE];
    command_entry   <= inner_cmd[CMD_ENTRY_LO +: ENTRY_W];
    pull_entry      <= inner_cmd[CMD_PULL_LO +: ENTRY_W];
    pull_slot       <= inner_cmd[CMD_SLOT_LO +: SLOT_W];
  end

  // ==========================================================================
  // Accumulator
  // ==========================================================================
  logic                capture;
  logic [ENTRY_W-1:0]  capture_entry;
  logic                capture_half;
  logic [HALF_W-1:0]   result;

  rce_accumulator u_accumulator (
    .clk             (clk),
    .rst_n           (reset_n),
    .command_valid   (command_valid),
    .command_data    (command_data),
    .command_address (command_address),
    .command_fp      (command_fp),
    .command_kind    (command_kind),
    .command_capture (command_capture),
    .command_entry   (command_entry),
    .capture         (capture),
    .capture_entry   (capture_entry),
    .capture_half    (capture_half),
    .result          (result)
  );

  // ==========================================================================
  // Result buffer
  // ==========================================================================
  logic [DATA_W-1:0] pulled_line;

  rce_result_buffer #(
    .HALVES (HALVES)
  ) u_results (
    .clk           (clk),
    .scan_en       (scan_en),
    .capture       (capture),
    .capture_entry (capture_entry),
    .capture_half  (capture_half),
    .capture_data  (result),
    .read_entry    (pull_entry),
    .read_data     (pulled_line)
  );

  // ==========================================================================
  // Drain register
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      inner_drain_valid <= 1'b0;
    end else begin
      inner_drain_valid <= pull | outer_drain_valid;
    end
  end

  always_ff @(posedge clk) begin
    inner_drain <= pull ? {pull_slot, pulled_line} : outer_drain;
  end

  // The sequencer never lets a pulled line meet a passed one
  drain_collision: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) !(pull && outer_drain_valid));

  // ==========================================================================
  // Scan
  // ==========================================================================
  assign scan_out = '0;

endmodule
