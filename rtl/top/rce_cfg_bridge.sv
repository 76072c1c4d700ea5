// ============================================================================
// rce_cfg_bridge.sv    Core side of the APB request handshake
// ============================================================================

module rce_cfg_bridge
  import rce_pkg::*;
(
  input  logic               clk,
  input  logic               reset_sync_n,
  input  logic               port_open,

  // Request from the APB block, held while request is 1
  input  logic               request,
  input  logic [2:0]         request_kind,
  input  logic [5:0]         request_addr,
  input  logic [31:0]        request_wdata,
  input  logic [OP_W-1:0]    request_op,
  input  logic [SOURCES-1:0] request_mask,
  input  logic [LINE_W-1:0]  request_lines,
  input  logic [1:0]         request_dtype,
  output logic               acknowledge,
  output logic [31:0]        response_rdata,
  output logic               response_error,

  // Sequencer configuration port
  output logic               cfg_valid,
  output logic [2:0]         cfg_kind,
  output logic [5:0]         cfg_addr,
  output logic [31:0]        cfg_wdata,
  output logic [OP_W-1:0]    cfg_op,
  output logic [SOURCES-1:0] cfg_mask,
  output logic [LINE_W-1:0]  cfg_lines,
  output logic [1:0]         cfg_dtype,
  input  logic               cfg_done,
  input  logic [31:0]        cfg_rdata,
  input  logic               cfg_error
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_BUSY,
    STATE_ANSWER
  } state_t;

  state_t state;
  logic   request_sync;
  logic   abandoned;

  rce_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // ==========================================================================
  // Handshake
  // ==========================================================================
  // A request is taken only while the ports are open, so the sequencer is
  // out of reset and will answer it. A request that falls before cfg_done
  // was dropped by the APB block (its reset), and the command is carried out
  // without an acknowledge, so that a late acknowledge can never answer the
  // next request.
  always_ff @(posedge clk) begin
    if (!reset_sync_n) begin
      state       <= STATE_IDLE;
      cfg_valid   <= 1'b0;
      acknowledge <= 1'b0;
      abandoned   <= 1'b0;
    end else begin
      cfg_valid <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (request_sync && port_open) begin
            cfg_valid <= 1'b1;
            abandoned <= 1'b0;
            state     <= STATE_BUSY;
          end
        end
        STATE_BUSY: begin
          if (!request_sync) begin
            abandoned <= 1'b1;
          end
          if (cfg_done) begin
            if (abandoned || !request_sync) begin
              state <= STATE_IDLE;
            end else begin
              acknowledge <= 1'b1;
              state       <= STATE_ANSWER;
            end
          end
        end
        STATE_ANSWER: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            state       <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Request and response registers
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (state == STATE_IDLE && request_sync && port_open) begin
      cfg_kind  <= request_kind;
      cfg_addr  <= request_addr;
      cfg_wdata <= request_wdata;
      cfg_op    <= request_op;
      cfg_mask  <= request_mask;
      cfg_lines <= request_lines;
      cfg_dtype <= request_dtype;
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_BUSY && cfg_done) begin
      response_rdata <= cfg_rdata;
      response_error <= cfg_error;
    end
  end

endmodule
