// ============================================================================
// rce_job_table.sv     Drain jobs and their result buffer entries
// ============================================================================

module rce_job_table
  import rce_pkg::*;
#(
  parameter int TAKERS = PORTS + 1
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // Job p belongs to port p. Taker 0 is the replay context, which borrows
  // the job of the port that sent the packet, takers 1 to 4 are the ports.
  input  logic                          replay_intent,
  input  logic [1:0]                    replay_source,
  output logic [TAKERS-1:0]             offer_ok,
  output logic [TAKERS-1:0][1:0]        offer_id,

  input  logic [TAKERS-1:0]             take_valid,
  input  logic [TAKERS-1:0][OP_W-1:0]   take_op,
  input  logic [TAKERS-1:0]             done_valid,
  input  logic [TAKERS-1:0][1:0]        done_id,

  input  logic                          free_valid,
  input  logic [1:0]                    free_id,
  input  logic                          disarm_valid,
  input  logic [OP_W-1:0]               disarm_op,

  // Lookup by operation for the drain
  input  logic [OP_W-1:0]               find_op,
  output logic                          find_hit,
  output logic [1:0]                    find_id,
  output logic                          find_ready
);

  localparam int JOBS = PORTS;

  // Captures land at S4, up to seven edges after the output register, and
  // a pull reads the entry three edges after it leaves at the earliest
  // (slices 0 and 3), so this wait after the last capture is issued leaves
  // a cycle to spare.
  localparam int LAND_CYCLES = (LANES == 8) ? 9 : 8;

  logic [JOBS-1:0]            valid_q;
  logic [JOBS-1:0][OP_W-1:0]  op_q;
  logic [JOBS-1:0]            done_q;
  logic [JOBS-1:0][3:0]       wait_q;

  // ==========================================================================
  // Offers
  // ==========================================================================
  // A replay claims the job one cycle before it may take it, so that the
  // offers to the ports come from registers.
  logic       claim_q;
  logic [1:0] claim_source_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claim_q        <= 1'b0;
      claim_source_q <= '0;
    end else begin
      claim_q        <= replay_intent;
      claim_source_q <= replay_source;
    end
  end

  always_comb begin
    offer_ok[0] = !valid_q[replay_source] && claim_q && claim_source_q == replay_source;
    offer_id[0] = replay_source;
    for (int p = 0; p < PORTS; p++) begin
      offer_ok[p+1] = !valid_q[p] && !(claim_q && claim_source_q == 2'(p));
      offer_id[p+1] = 2'(p);
    end
  end

  // ==========================================================================
  // Jobs
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      done_q  <= '0;
      wait_q  <= '0;
      op_q    <= '0;
    end else begin
      for (int j = 0; j < JOBS; j++) begin
        if (wait_q[j] != '0) begin
          wait_q[j] <= wait_q[j] - 1'b1;
        end
        for (int t = 0; t < TAKERS; t++) begin
          if (take_valid[t] && offer_id[t] == 2'(j)) begin
            valid_q[j] <= 1'b1;
            op_q[j]    <= take_op[t];
            done_q[j]  <= 1'b0;
          end
        end
        // A final packet of one line takes its job and finishes it in the
        // same cycle, so the finish is applied after the take.
        for (int t = 0; t < TAKERS; t++) begin
          if (done_valid[t] && done_id[t] == 2'(j)) begin
            done_q[j] <= 1'b1;
            wait_q[j] <= 4'(LAND_CYCLES);
          end
        end
        if ((free_valid && free_id == 2'(j)) || (disarm_valid && valid_q[j] && op_q[j] == disarm_op)) begin
          valid_q[j] <= 1'b0;
          done_q[j]  <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Lookup
  // ==========================================================================
  always_comb begin
    find_hit   = 1'b0;
    find_id    = '0;
    find_ready = 1'b0;
    for (int j = 0; j < JOBS; j++) begin
      if (valid_q[j] && op_q[j] == find_op) begin
        find_hit   = 1'b1;
        find_id    = 2'(j);
        find_ready = done_q[j] && wait_q[j] == '0;
      end
    end
  end

`ifndef SYNTHESIS
  for (genvar t = 0; t < TAKERS; t++) begin : g_check
    assert_take_offered : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      take_valid[t] |-> offer_ok[t]);
  end
  assert_one_taker : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(take_valid[0] && take_valid[offer_id[0] + 1]));
`endif

endmodule
