// ============================================================================
// rce_port_station.sv  Handler port register and credit counter
// ============================================================================

module rce_port_station
  import rce_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              port_open,

  input  logic              h_valid,
  output logic              h_ready,
  input  logic [DATA_W-1:0] h_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [DESC_W-1:0] h_desc,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic              credit_return,
  output logic              beat_valid,
  output logic [BEAT_W-1:0] beat
);

  // ==========================================================================
  // Credits
  // ==========================================================================
  localparam int CREDIT_W = $clog2(QUEUE_DEPTH + 2);

  logic                accept;
  logic [CREDIT_W-1:0] credits;
  logic [CREDIT_W-1:0] credits_next;

  assign accept       = h_valid & h_ready;
  assign credits_next = credits - CREDIT_W'(accept) + CREDIT_W'(credit_return);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits    <= CREDIT_W'(QUEUE_DEPTH);
      h_ready    <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      credits    <= credits_next;
      h_ready    <= port_open & (credits_next != '0);
      beat_valid <= accept;
    end
  end

  // ==========================================================================
  // Beat register
  // ==========================================================================
  logic [1:0] dtype;

  assign dtype = h_desc[DESC_DTYPE_LO +: 2];

  always_ff @(posedge clk) begin
    beat[DATA_W-1:0]                  <= h_data;
    beat[BEAT_OP_LO +: OP_W]          <= h_desc[DESC_OP_LO +: OP_W];
    beat[BEAT_RANK_LO +: RANK_W]      <= h_desc[DESC_RANK_LO +: RANK_W];
    beat[BEAT_LINE_LO +: LINE_W]      <= h_desc[DESC_LINE_LO +: LINE_W];
    beat[BEAT_LAST]                   <= h_desc[DESC_LAST];
    beat[BEAT_FP]                     <= (dtype == DTYPE_FP32);
    beat[BEAT_MALFORMED]              <= dtype[1];
  end

endmodule
