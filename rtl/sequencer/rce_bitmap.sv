// ============================================================================
// rce_bitmap.sv        Contribution bitmap and its pending clears
// ============================================================================

module rce_bitmap
  import rce_pkg::*;
#(
  parameter int CLEARS = 5,
  parameter int DEPTH  = 16
) (
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           read_valid,
  input  logic [OP_W-1:0]                read_op,
  output logic [SOURCES-1:0]             read_row,

  input  logic [CLEARS-1:0]              clear_valid,
  input  logic [CLEARS-1:0][OP_W-1:0]    clear_op,
  input  logic [CLEARS-1:0][RANK_W-1:0]  clear_rank,

  input  logic                           arm_write,
  input  logic [OP_W-1:0]                arm_op,
  input  logic [SOURCES-1:0]             arm_mask,
  output logic                           arm_blocked,

  output logic [$clog2(DEPTH):0]         occupancy
);

  localparam int PTR_W = $clog2(DEPTH);

  // ==========================================================================
  // Pending-clear queue
  // ==========================================================================
  logic [DEPTH-1:0]             pending_valid_q;
  logic [DEPTH-1:0][OP_W-1:0]   pending_op_q;
  logic [DEPTH-1:0][RANK_W-1:0] pending_rank_q;
  logic [PTR_W-1:0]             write_ptr_q;
  logic [PTR_W-1:0]             read_ptr_q;
  logic [PTR_W:0]               count_q;

  logic [CLEARS-1:0][PTR_W-1:0] push_slot;
  logic [PTR_W:0]               push_count;
  logic                         drain;

  // Clears are staged in a register before they enter the queue, because
  // they are known only late in the cycle.
  logic [CLEARS-1:0]             staged_valid_q;
  logic [CLEARS-1:0][OP_W-1:0]   staged_op_q;
  logic [CLEARS-1:0][RANK_W-1:0] staged_rank_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_valid_q <= '0;
    end else begin
      staged_valid_q <= clear_valid;
    end
  end

  always_ff @(posedge clk) begin
    staged_op_q   <= clear_op;
    staged_rank_q <= clear_rank;
  end

  always_comb begin
    push_count = '0;
    for (int k = 0; k < CLEARS; k++) begin
      push_slot[k] = write_ptr_q + push_count[PTR_W-1:0];
      push_count   = push_count + {{PTR_W{1'b0}}, staged_valid_q[k]};
    end
  end

  assign drain = (count_q != '0) && !arm_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid_q <= '0;
      write_ptr_q     <= '0;
      read_ptr_q      <= '0;
      count_q         <= '0;
    end else begin
      if (drain) begin
        pending_valid_q[read_ptr_q] <= 1'b0;
        read_ptr_q                  <= read_ptr_q + 1'b1;
      end
      for (int k = 0; k < CLEARS; k++) begin
        if (staged_valid_q[k]) begin
          pending_valid_q[push_slot[k]] <= 1'b1;
        end
      end
      write_ptr_q <= write_ptr_q + push_count[PTR_W-1:0];
      count_q     <= count_q + push_count - {{PTR_W{1'b0}}, drain};
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < CLEARS; k++) begin
      if (staged_valid_q[k]) begin
        pending_op_q[push_slot[k]]   <= staged_op_q[k];
        pending_rank_q[push_slot[k]] <= staged_rank_q[k];
      end
    end
  end

  assign occupancy = count_q + push_count;

  always_comb begin
    arm_blocked = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      arm_blocked = arm_blocked | (pending_valid_q[i] && pending_op_q[i] == arm_op);
    end
    for (int k = 0; k < CLEARS; k++) begin
      arm_blocked = arm_blocked | (staged_valid_q[k] && staged_op_q[k] == arm_op);
    end
  end

  // ==========================================================================
  // Register file
  // ==========================================================================
  // The read address is registered, so that the row-read arbiter is not in
  // series with the bypass mask below.
  logic               read_valid_q;
  logic [OP_W-1:0]    read_op_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_op_q <= read_op;
  end

  logic [OP_W-1:0]    write_addr;
  logic [SOURCES-1:0] write_data;
  logic [SOURCES-1:0] write_mask;
  logic [SOURCES-1:0] read_data;

  always_comb begin
    if (arm_write) begin
      write_addr = arm_op;
      write_data = arm_mask;
      write_mask = '1;
    end else begin
      write_addr = pending_op_q[read_ptr_q];
      write_data = '0;
      write_mask = SOURCES'(1) << pending_rank_q[read_ptr_q];
    end
  end

  rce_rf_64x64 u_rows (
    .clk        (clk),
    .read_en    (read_valid_q),
    .read_addr  (read_op_q),
    .read_data  (read_data),
    .write_en   (arm_write | drain),
    .write_addr (write_addr),
    .write_data (write_data),
    .write_mask (write_mask)
  );

  // ==========================================================================
  // Read bypass
  // ==========================================================================
  // The macro returns the old word when a clear is written on the read edge.
  // Every clear that the word may lack is pending, staged or written on
  // that edge, and each of them is pending or staged now or arrives on the
  // clear bus now, so the mask is formed in the read cycle and registered.
  logic [SOURCES-1:0] bypass_mask;
  logic [SOURCES-1:0] bypass_mask_q;

  always_comb begin
    bypass_mask = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (pending_valid_q[i] && pending_op_q[i] == read_op_q) begin
        bypass_mask[pending_rank_q[i]] = 1'b1;
      end
    end
    for (int k = 0; k < CLEARS; k++) begin
      if (staged_valid_q[k] && staged_op_q[k] == read_op_q) begin
        bypass_mask[staged_rank_q[k]] = 1'b1;
      end
      if (clear_valid[k] && clear_op[k] == read_op_q) begin
        bypass_mask[clear_rank[k]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    bypass_mask_q <= bypass_mask;
  end

  assign read_row = read_data & ~bypass_mask_q;

`ifndef SYNTHESIS
  assert_queue_room : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (count_q + push_count) <= (PTR_W+1)'(DEPTH));
`endif

endmodule
