// ============================================================================
// rce_seq_config.sv    Core registers, setup commands and error log
// ============================================================================

module rce_seq_config
  import rce_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // Requests from the APB block
  input  logic                       cfg_valid,
  input  logic [2:0]                 cfg_kind,
  input  logic [5:0]                 cfg_addr,
  input  logic [6:0]                 cfg_wdata,
  input  logic [OP_W-1:0]            cfg_op,
  input  logic [SOURCES-1:0]         cfg_mask,
  input  logic [LINE_W-1:0]          cfg_lines,
  input  logic [1:0]                 cfg_dtype,
  output logic                       cfg_done,
  output logic [31:0]                cfg_rdata,
  output logic                       cfg_error,

  // Operation state
  input  logic [OPS-1:0][1:0]        op_state,
  input  logic [OPS-1:0][RANK_W-1:0] op_expected,
  input  logic [OPS-1:0][RANK_W:0]   op_remaining,
  input  logic [OPS-1:0]             op_failed,
  input  logic [5:0]                 park_used,
  input  logic                       arm_blocked,

  // Setup events
  output logic                       arm_valid,
  output logic [OP_W-1:0]            arm_op,
  output logic [SOURCES-1:0]         arm_mask,
  output logic [LINE_W-1:0]          arm_lines,
  output logic                       arm_fp,
  output logic [RANK_W-1:0]          arm_expected,
  output logic [RANK_W:0]            arm_count,
  output logic                       disarm_valid,
  output logic                       disarm_applied,
  input  logic                       disarm_lost,
  output logic [OP_W-1:0]            disarm_op,
  output logic [OPS-1:0]             setup_target,
  output logic                       disarm_done_valid,
  output logic [OP_W-1:0]            disarm_done_op,

  // Errors
  input  logic [PORTS-1:0]           error_valid,
  input  logic [PORTS-1:0][2:0]      error_kind,
  input  logic [PORTS-1:0][OP_W-1:0] error_op,
  input  logic [PORTS-1:0][RANK_W-1:0] error_rank,
  input  logic [5:0]                 removed_count,
  input  logic [OP_W-1:0]            removed_op,
  input  logic [RANK_W-1:0]          removed_rank
);

  localparam logic [1:0] STATE_IDLE  = 2'd0;
  localparam logic [1:0] STATE_ARMED = 2'd1;

  localparam logic [5:0] REG_OP_STATUS = 6'h07;
  localparam logic [5:0] REG_FAILED_LO = 6'h08;
  localparam logic [5:0] REG_FAILED_HI = 6'h09;
  localparam logic [5:0] REG_ERR_FLAGS = 6'h0A;
  localparam logic [5:0] REG_ERR_LAST  = 6'h0B;
  localparam logic [5:0] REG_ERR_COUNT = 6'h0C;
  localparam logic [5:0] REG_PARK_USED = 6'h0D;

  // Operations stay disarming this long, so that beats already issued to
  // the slices land before the slot can be armed again.
  localparam int DISARM_CYCLES = 16;

  // ==========================================================================
  // Request register
  // ==========================================================================
  typedef enum logic [1:0] {
    CFG_IDLE    = 2'd0,
    CFG_PREPARE = 2'd1,
    CFG_EXECUTE = 2'd2,
    CFG_APPLY   = 2'd3
  } cfg_state_t;

  cfg_state_t         state_q;
  logic [2:0]         kind_q;
  logic [5:0]         addr_q;
  logic [6:0]         wdata_q;
  logic [OP_W-1:0]    op_q;
  logic [SOURCES-1:0] mask_q;
  logic [LINE_W-1:0]  lines_q;
  logic [1:0]         dtype_q;
  logic [RANK_W-1:0]  lowest_q;
  logic [RANK_W:0]    count_q;

  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      kind_q  <= cfg_kind;
      addr_q  <= cfg_addr;
      wdata_q <= cfg_wdata;
      op_q    <= cfg_op;
      mask_q  <= cfg_mask;
      lines_q <= cfg_lines;
      dtype_q <= cfg_dtype;
    end
  end

  // ==========================================================================
  // Mask population and lowest rank
  // ==========================================================================
  logic [RANK_W-1:0] lowest;
  logic [RANK_W:0]   population;

  rce_first_set #(.WIDTH(SOURCES)) u_lowest (
    .bits  (mask_q),
    .index (lowest)
  );

  // Population as a tree: bytes first, then pairs of sums
  logic [7:0][3:0] byte_count;
  logic [3:0][4:0] pair_count;
  logic [1:0][5:0] quad_count;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      byte_count[b] = '0;
      for (int i = 0; i < 8; i++) begin
        byte_count[b] = byte_count[b] + {3'd0, mask_q[8*b+i]};
      end
    end
    for (int k = 0; k < 4; k++) begin
      pair_count[k] = {1'b0, byte_count[2*k]} + {1'b0, byte_count[2*k+1]};
    end
    for (int k = 0; k < 2; k++) begin
      quad_count[k] = {1'b0, pair_count[2*k]} + {1'b0, pair_count[2*k+1]};
    end
    population = {1'b0, quad_count[0]} + {1'b0, quad_count[1]};
  end

  // The request's operation, decoded for the 64 rows of the operation
  // table. It is ready well before ARM or DISARM is issued.
  always_ff @(posedge clk) begin
    lowest_q     <= lowest;
    count_q      <= population;
    setup_target <= OPS'(1) << op_q;
  end

  // ==========================================================================
  // Disarm timer
  // ==========================================================================
  logic            timer_busy_q;
  logic [4:0]      timer_q;
  logic [OP_W-1:0] timer_op_q;

  // ==========================================================================
  // Command execution
  // ==========================================================================
  // ARM and DISARM leave as register outputs in the cycle after the check.
  // An operation that completes in between, or in the cycle of the DISARM,
  // is no longer armed, and its DISARM is then refused as for a draining
  // operation.
  logic [1:0] target_state;
  logic       arm_refused;
  logic       execute;
  logic       arm_start;
  logic       disarm_start;
  logic       finish;
  logic       refuse;

  assign target_state = op_state[op_q];
  assign arm_refused  = target_state != STATE_IDLE || count_q == '0 || dtype_q[1];
  assign execute      = state_q == CFG_EXECUTE;

  always_comb begin
    arm_start    = 1'b0;
    disarm_start = 1'b0;
    finish       = 1'b0;
    refuse       = 1'b0;
    if (execute) begin
      unique case (kind_q)
        CFG_ARM: begin
          if (arm_refused) begin
            finish = 1'b1;
            refuse = 1'b1;
          end else if (!arm_blocked) begin
            arm_start = 1'b1;
          end
        end
        CFG_DISARM: begin
          if (target_state == STATE_IDLE) begin
            finish = 1'b1;
          end else if (target_state != STATE_ARMED) begin
            finish = 1'b1;
            refuse = 1'b1;
          end else if (!timer_busy_q) begin
            disarm_start = 1'b1;
          end
        end
        default: finish = 1'b1;
      endcase
    end else if (state_q == CFG_APPLY) begin
      finish = 1'b1;
      refuse = disarm_valid && !disarm_applied;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arm_valid    <= 1'b0;
      disarm_valid <= 1'b0;
    end else begin
      arm_valid    <= arm_start;
      disarm_valid <= disarm_start;
    end
  end

  assign disarm_applied = disarm_valid && target_state == STATE_ARMED && !disarm_lost;
  assign arm_op         = op_q;
  assign arm_mask       = mask_q;
  assign arm_lines      = lines_q;
  assign arm_fp         = dtype_q == DTYPE_FP32;
  assign arm_expected   = lowest_q;
  assign arm_count      = count_q;
  assign disarm_op      = op_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= CFG_IDLE;
    end else begin
      unique case (state_q)
        CFG_IDLE:    state_q <= cfg_valid ? CFG_PREPARE : CFG_IDLE;
        CFG_PREPARE: state_q <= CFG_EXECUTE;
        CFG_EXECUTE: state_q <= finish ? CFG_IDLE : ((arm_start || disarm_start) ? CFG_APPLY : CFG_EXECUTE);
        default:     state_q <= CFG_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timer_busy_q <= 1'b0;
      timer_q      <= '0;
      timer_op_q   <= '0;
    end else if (disarm_applied) begin
      timer_busy_q <= 1'b1;
      timer_q      <= 5'(DISARM_CYCLES - 1);
      timer_op_q   <= op_q;
    end else if (timer_busy_q) begin
      timer_q <= timer_q - 1'b1;
      if (timer_q == '0) begin
        timer_busy_q <= 1'b0;
      end
    end
  end

  assign disarm_done_valid = timer_busy_q && timer_q == '0;
  assign disarm_done_op    = timer_op_q;

  // ==========================================================================
  // Error log
  // ==========================================================================
  logic [6:0]          err_flags_q;
  logic [18:0]         err_last_q;
  logic [15:0]         err_count_q;
  logic [6:0]          flags_set;
  logic                last_valid;
  logic [18:0]         last_value;
  logic [6:0]          new_errors;
  logic [16:0]         count_sum;
  logic                write_flags;
  logic                write_count;

  // Errors are logged one cycle after they occur
  logic [PORTS-1:0]             error_valid_q;
  logic [PORTS-1:0][2:0]        error_kind_q;
  logic [PORTS-1:0][OP_W-1:0]   error_op_q;
  logic [PORTS-1:0][RANK_W-1:0] error_rank_q;
  logic [5:0]                   removed_count_q;
  logic [OP_W-1:0]              removed_op_q;
  logic [RANK_W-1:0]            removed_rank_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_valid_q   <= '0;
      removed_count_q <= '0;
    end else begin
      error_valid_q   <= error_valid;
      removed_count_q <= removed_count;
    end
  end

  always_ff @(posedge clk) begin
    error_kind_q   <= error_kind;
    error_op_q     <= error_op;
    error_rank_q   <= error_rank;
    removed_op_q   <= removed_op;
    removed_rank_q <= removed_rank;
  end

  always_comb begin
    flags_set  = '0;
    last_valid = 1'b0;
    last_value = '0;
    new_errors = {1'b0, removed_count_q};
    for (int p = 0; p < PORTS; p++) begin
      if (error_valid_q[p]) begin
        flags_set[error_kind_q[p]] = 1'b1;
        last_valid = 1'b1;
        last_value = {error_kind_q[p], 1'b0, 3'(p), error_rank_q[p], error_op_q[p]};
        new_errors = new_errors + 1'b1;
      end
    end
    if (removed_count_q != '0) begin
      flags_set[ERR_REMOVED] = 1'b1;
      last_valid = 1'b1;
      last_value = {ERR_REMOVED, 1'b0, 3'd4, removed_rank_q, removed_op_q};
    end
  end

  assign write_flags = execute && kind_q == CFG_WRITE && addr_q == REG_ERR_FLAGS;
  assign write_count = execute && kind_q == CFG_WRITE && addr_q == REG_ERR_COUNT;
  assign count_sum   = {1'b0, write_count ? 16'd0 : err_count_q} + {10'd0, new_errors};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_flags_q <= '0;
      err_last_q  <= '0;
      err_count_q <= '0;
    end else begin
      err_flags_q <= (write_flags ? (err_flags_q & ~wdata_q[6:0]) : err_flags_q) | flags_set;
      if (last_valid) begin
        err_last_q <= last_value;
      end
      err_count_q <= count_sum[16] ? 16'hFFFF : count_sum[15:0];
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    unique case (addr_q)
      REG_OP_STATUS: begin
        read_value[1:0] = target_state;
        read_value[2]   = op_failed[op_q];
        if (target_state == STATE_ARMED) begin
          read_value[13:8]  = op_expected[op_q];
          read_value[22:16] = op_remaining[op_q];
        end
      end
      REG_FAILED_LO: read_value = op_failed[31:0];
      REG_FAILED_HI: read_value = op_failed[63:32];
      REG_ERR_FLAGS: read_value[6:0] = err_flags_q;
      REG_ERR_LAST:  read_value[18:0] = err_last_q;
      REG_ERR_COUNT: read_value[15:0] = err_count_q;
      REG_PARK_USED: read_value[5:0] = park_used;
      default:       read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_done  <= 1'b0;
      cfg_error <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_done  <= finish;
      cfg_error <= finish && refuse;
      cfg_rdata <= (finish && kind_q == CFG_READ) ? read_value : '0;
    end
  end

`ifndef SYNTHESIS
  assert_setup_target : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    arm_valid || disarm_valid |-> setup_target == OPS'(1) << op_q);
`endif

endmodule
