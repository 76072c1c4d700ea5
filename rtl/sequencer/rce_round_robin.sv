// ============================================================================
// rce_round_robin.sv   Round-robin arbiter with a decoded order
// ============================================================================

module rce_round_robin #(
  parameter int COUNT = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [COUNT-1:0] request,
  input  logic [COUNT-1:0] enable,
  output logic [COUNT-1:0] grant
);

  // The last winner is kept one-hot, and the order that it gives is decoded
  // from it alone, so the grant is a few gates behind the requests.
  logic [COUNT-1:0]            last_q;
  logic [COUNT-1:0][COUNT-1:0] ahead;

  always_comb begin
    for (int q = 0; q < COUNT; q++) begin
      for (int p = 0; p < COUNT; p++) begin
        ahead[q][p] = 1'b0;
        for (int l = 0; l < COUNT; l++) begin
          if (last_q[l] && ((q - l - 1 + COUNT) % COUNT) < ((p - l - 1 + COUNT) % COUNT)) begin
            ahead[q][p] = 1'b1;
          end
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < COUNT; p++) begin
      logic blocked;
      blocked = 1'b0;
      for (int q = 0; q < COUNT; q++) begin
        if (q != p && request[q] && enable[q] && ahead[q][p]) begin
          blocked = 1'b1;
        end
      end
      grant[p] = request[p] && enable[p] && !blocked;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_q <= COUNT'(1) << (COUNT - 1);
    end else if (grant != '0) begin
      last_q <= grant;
    end
  end

endmodule
