// ============================================================================
// rce_issue_arbiter.sv Slice arbitration and same-line spacing
// ============================================================================

module rce_issue_arbiter
  import rce_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic [PORTS-1:0]               port_request,
  input  logic [PORTS-1:0][1:0]          port_slice,
  input  logic [PORTS-1:0][ADDR_W-1:0]   port_addr,
  output logic [PORTS-1:0]               port_grant,

  input  logic                           replay_request,
  input  logic [1:0]                     replay_slice,
  input  logic [ADDR_W-1:0]              replay_addr,
  output logic                           replay_grant
);

  // A slice of 8 lanes takes a beat every second cycle, and its turnaround
  // is one cycle longer.
  localparam int SPACING = (LANES == 8) ? 4 : 3;
  localparam int HISTORY = SPACING - 1;

  logic [SLICES-1:0][HISTORY-1:0]             history_valid_q;
  logic [SLICES-1:0][HISTORY-1:0][ADDR_W-1:0] history_addr_q;
  logic [SLICES-1:0][1:0]                     last_port_q;

  // ==========================================================================
  // Spacing and rate
  // ==========================================================================
  function automatic logic allowed(input logic [1:0] slice, input logic [ADDR_W-1:0] addr,
                                   input logic [SLICES-1:0][HISTORY-1:0] hist_valid,
                                   input logic [SLICES-1:0][HISTORY-1:0][ADDR_W-1:0] hist_addr);
    logic ok;
    ok = 1'b1;
    for (int d = 0; d < HISTORY; d++) begin
      if (hist_valid[slice][d] && hist_addr[slice][d] == addr) begin
        ok = 1'b0;
      end
    end
    if (LANES == 8 && hist_valid[slice][0]) begin
      ok = 1'b0;
    end
    return ok;
  endfunction

  logic [PORTS-1:0] port_ok;
  logic             replay_ok;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      port_ok[p] = port_request[p]
                && allowed(port_slice[p], port_addr[p], history_valid_q, history_addr_q);
    end
    replay_ok = replay_request
             && allowed(replay_slice, replay_addr, history_valid_q, history_addr_q);
  end

  // ==========================================================================
  // Grants
  // ==========================================================================
  // The round-robin order of every slice is decoded from registers, so that
  // a grant is only a few gates behind the late requests.
  logic [SLICES-1:0][PORTS-1:0][PORTS-1:0] ahead;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      for (int q = 0; q < PORTS; q++) begin
        for (int p = 0; p < PORTS; p++) begin
          logic [1:0] distance_q;
          logic [1:0] distance_p;
          distance_q = 2'(q) - last_port_q[s] - 2'd1;
          distance_p = 2'(p) - last_port_q[s] - 2'd1;
          ahead[s][q][p] = distance_q < distance_p;
        end
      end
    end
  end

  always_comb begin
    replay_grant = replay_ok;
    for (int p = 0; p < PORTS; p++) begin
      logic blocked;
      blocked = replay_ok && replay_slice == port_slice[p];
      for (int q = 0; q < PORTS; q++) begin
        if (q != p && port_ok[q] && port_slice[q] == port_slice[p]
            && ahead[port_slice[p]][q][p]) begin
          blocked = 1'b1;
        end
      end
      port_grant[p] = port_ok[p] && !blocked;
    end
  end

  logic [SLICES-1:0]              slice_taken;
  logic [SLICES-1:0][ADDR_W-1:0]  slice_addr;
  logic [SLICES-1:0][1:0]         slice_port;
  logic [SLICES-1:0]              slice_port_valid;

  always_comb begin
    slice_taken      = '0;
    slice_addr       = '0;
    slice_port       = '0;
    slice_port_valid = '0;
    for (int s = 0; s < SLICES; s++) begin
      if (replay_grant && replay_slice == 2'(s)) begin
        slice_taken[s] = 1'b1;
        slice_addr[s]  = replay_addr;
      end
      for (int p = 0; p < PORTS; p++) begin
        if (port_grant[p] && port_slice[p] == 2'(s)) begin
          slice_taken[s]      = 1'b1;
          slice_addr[s]       = slice_addr[s] | port_addr[p];
          slice_port[s]       = slice_port[s] | 2'(p);
          slice_port_valid[s] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_valid_q <= '0;
      last_port_q     <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        for (int d = HISTORY - 1; d > 0; d--) begin
          history_valid_q[s][d] <= history_valid_q[s][d-1];
        end
        history_valid_q[s][0] <= slice_taken[s];
        if (slice_port_valid[s]) begin
          last_port_q[s] <= slice_port[s];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      for (int d = HISTORY - 1; d > 0; d--) begin
        history_addr_q[s][d] <= history_addr_q[s][d-1];
      end
      history_addr_q[s][0] <= slice_addr[s];
    end
  end

`ifndef SYNTHESIS
  for (genvar s = 0; s < SLICES; s++) begin : g_check
    logic [2:0] grants;
    always_comb begin
      grants = {2'b0, replay_grant && replay_slice == 2'(s)};
      for (int p = 0; p < PORTS; p++) begin
        grants = grants + {2'b0, port_grant[p] && port_slice[p] == 2'(s)};
      end
    end
    assert_one_grant : assert property (@(posedge clk) disable iff (!rst_n) grants <= 3'd1);
  end
`endif

endmodule
