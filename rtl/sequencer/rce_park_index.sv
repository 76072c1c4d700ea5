// ============================================================================
// rce_park_index.sv    Index of the park buffer entries
// ============================================================================

module rce_park_index
  import rce_pkg::*;
#(
  parameter int LOOKUPS = 4,
  parameter int FREES   = 5,
  parameter int SETTERS = 6
) (
  input  logic                            clk,
  input  logic                            rst_n,

  // Allocation at the park decision
  output logic                            free_any,
  output logic [4:0]                      free_entry,
  input  logic                            alloc_valid,
  input  logic [OP_W-1:0]                 alloc_op,
  input  logic [RANK_W-1:0]               alloc_rank,
  input  logic [1:0]                      alloc_source,

  // Beats written and entries freed
  input  logic                            write_valid,
  input  logic [4:0]                      write_entry,
  input  logic                            write_last,
  input  logic [FREES-1:0]                free_valid,
  input  logic [FREES-1:0][4:0]           free_index,

  // Removal by setup
  input  logic                            remove_valid,
  input  logic [OP_W-1:0]                 remove_op,
  output logic [5:0]                      removed_count,
  output logic [OP_W-1:0]                 removed_op,
  output logic [RANK_W-1:0]               removed_rank,

  // Duplicate lookups
  input  logic [LOOKUPS-1:0][OP_W-1:0]    lookup_op,
  input  logic [LOOKUPS-1:0][RANK_W-1:0]  lookup_rank,
  output logic [LOOKUPS-1:0]              lookup_hit,

  // Replay readiness
  input  logic [SETTERS-1:0]              expected_valid,
  input  logic [SETTERS-1:0][OP_W-1:0]    expected_op,
  input  logic [SETTERS-1:0][RANK_W-1:0]  expected_rank,
  input  logic [OPS-1:0][RANK_W-1:0]      op_expected,
  output logic                            candidate_valid,
  output logic [4:0]                      candidate_entry,
  output logic [OP_W-1:0]                 candidate_op,
  output logic [RANK_W-1:0]               candidate_rank,
  output logic [1:0]                      candidate_source,
  input  logic                            replay_start,

  output logic [5:0]                      used
);

  localparam int ENTRIES = PARK_ENTRIES;

  logic [ENTRIES-1:0]              valid_q;
  logic [ENTRIES-1:0]              complete_q;
  logic [ENTRIES-1:0]              ready_q;
  logic [ENTRIES-1:0]              replaying_q;
  logic [ENTRIES-1:0][OP_W-1:0]    op_q;
  logic [ENTRIES-1:0][RANK_W-1:0]  rank_q;
  logic [ENTRIES-1:0][1:0]         source_q;

  // ==========================================================================
  // Free entry
  // ==========================================================================
  assign free_any = valid_q != '1;

  rce_first_set #(.WIDTH(ENTRIES)) u_free (
    .bits  (~valid_q),
    .index (free_entry)
  );

  // ==========================================================================
  // Readiness events, one cycle after the fact
  // ==========================================================================
  logic [SETTERS-1:0]             event_valid_q;
  logic [SETTERS-1:0][OP_W-1:0]   event_op_q;
  logic [SETTERS-1:0][RANK_W-1:0] event_rank_q;
  logic                           completed_valid_q;
  logic [4:0]                     completed_entry_q;
  logic [OP_W-1:0]                completed_op_q;
  logic [RANK_W-1:0]              completed_rank_q;
  logic                           completed_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid_q     <= '0;
      completed_valid_q <= 1'b0;
    end else begin
      event_valid_q     <= expected_valid;
      completed_valid_q <= write_valid && write_last;
    end
  end

  // An entry keeps its operation and rank while it is valid, so they are
  // read in the cycle of the write and registered with the entry.
  always_ff @(posedge clk) begin
    event_op_q        <= expected_op;
    event_rank_q      <= expected_rank;
    completed_entry_q <= write_entry;
    completed_op_q    <= op_q[write_entry];
    completed_rank_q  <= rank_q[write_entry];
  end

  assign completed_ready = op_expected[completed_op_q] == completed_rank_q;

  // ==========================================================================
  // Entries
  // ==========================================================================
  logic [ENTRIES-1:0] removing;
  logic [ENTRIES-1:0] becomes_ready;
  logic [ENTRIES-1:0] freeing;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      removing[e]      = remove_valid && valid_q[e] && op_q[e] == remove_op;
      freeing[e]       = 1'b0;
      for (int k = 0; k < FREES; k++) begin
        freeing[e] = freeing[e] | (free_valid[k] && free_index[k] == 5'(e));
      end
      becomes_ready[e] = completed_valid_q && completed_entry_q == 5'(e) && completed_ready;
      for (int k = 0; k < SETTERS; k++) begin
        becomes_ready[e] = becomes_ready[e]
                        | (event_valid_q[k] && complete_q[e]
                           && event_op_q[k] == op_q[e] && event_rank_q[k] == rank_q[e]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q     <= '0;
      complete_q  <= '0;
      ready_q     <= '0;
      replaying_q <= '0;
      op_q        <= '0;
      rank_q      <= '0;
      source_q    <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (removing[e] || freeing[e]) begin
          valid_q[e]     <= 1'b0;
          complete_q[e]  <= 1'b0;
          ready_q[e]     <= 1'b0;
          replaying_q[e] <= 1'b0;
        end else if (alloc_valid && free_entry == 5'(e)) begin
          valid_q[e]     <= 1'b1;
          complete_q[e]  <= 1'b0;
          ready_q[e]     <= 1'b0;
          replaying_q[e] <= 1'b0;
          op_q[e]        <= alloc_op;
          rank_q[e]      <= alloc_rank;
          source_q[e]    <= alloc_source;
        end else begin
          if (write_valid && write_last && write_entry == 5'(e)) begin
            complete_q[e] <= 1'b1;
          end
          if (valid_q[e] && becomes_ready[e]) begin
            ready_q[e] <= 1'b1;
          end
          if (replay_start && candidate_entry == 5'(e)) begin
            replaying_q[e] <= 1'b1;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Replay candidate
  // ==========================================================================
  // The choice is registered and checked again in the cycle of use, which
  // keeps the priority encoder out of the replay start path.
  logic [ENTRIES-1:0] eligible;
  logic [4:0]         first_eligible;
  logic               candidate_q;
  logic [4:0]         candidate_entry_q;

  assign eligible = valid_q & complete_q & ready_q & ~replaying_q;

  rce_first_set #(.WIDTH(ENTRIES)) u_candidate (
    .bits  (eligible),
    .index (first_eligible)
  );

  // An eligible entry is complete, and an entry allocated again is not, so
  // the registered fields stay those of the entry while it is eligible.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_q       <= 1'b0;
      candidate_entry_q <= '0;
      candidate_op      <= '0;
      candidate_rank    <= '0;
      candidate_source  <= '0;
    end else begin
      candidate_q       <= eligible != '0;
      candidate_entry_q <= first_eligible;
      candidate_op      <= op_q[first_eligible];
      candidate_rank    <= rank_q[first_eligible];
      candidate_source  <= source_q[first_eligible];
    end
  end

  assign candidate_valid  = candidate_q && eligible[candidate_entry_q];
  assign candidate_entry  = candidate_entry_q;

  // ==========================================================================
  // Lookups and counts
  // ==========================================================================
  always_comb begin
    for (int k = 0; k < LOOKUPS; k++) begin
      lookup_hit[k] = 1'b0;
      for (int e = 0; e < ENTRIES; e++) begin
        lookup_hit[k] = lookup_hit[k]
                     | (valid_q[e] && op_q[e] == lookup_op[k] && rank_q[e] == lookup_rank[k]);
      end
    end
  end
  // Removals are counted one cycle later, from a register
  logic [4:0]         removed_first;
  logic [ENTRIES-1:0] removing_q;

  rce_first_set #(.WIDTH(ENTRIES)) u_removed (
    .bits  (removing),
    .index (removed_first)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      removing_q <= '0;
    end else begin
      removing_q <= removing;
    end
  end

  always_ff @(posedge clk) begin
    removed_op   <= remove_op;
    removed_rank <= rank_q[removed_first];
  end

  // Entry counts as trees: bytes first, then pairs of sums
  function automatic logic [5:0] count_entries(input logic [ENTRIES-1:0] bits);
    logic [3:0][3:0] byte_count;
    logic [1:0][4:0] pair_count;
    for (int b = 0; b < 4; b++) begin
      byte_count[b] = '0;
      for (int i = 0; i < 8; i++) begin
        byte_count[b] = byte_count[b] + {3'd0, bits[8*b+i]};
      end
    end
    for (int k = 0; k < 2; k++) begin
      pair_count[k] = {1'b0, byte_count[2*k]} + {1'b0, byte_count[2*k+1]};
    end
    return {1'b0, pair_count[0]} + {1'b0, pair_count[1]};
  endfunction

  assign removed_count = count_entries(removing_q);
  assign used          = count_entries(valid_q);

`ifndef SYNTHESIS
  assert_alloc_free : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    alloc_valid |-> free_any);
  assert_write_valid : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    write_valid |-> valid_q[write_entry] && !complete_q[write_entry]);
`endif

endmodule
