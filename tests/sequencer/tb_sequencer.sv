// ============================================================================
// tb_sequencer.sv      Unit testbench of the sequencer partition
// ============================================================================

module tb_sequencer;
  import rce_pkg::*;

  // ==========================================================================
  // Clock, reset and cycle count
  // ==========================================================================
  logic   clk = 1'b0;
  logic   rst_n;
  logic   port_open;
  longint cycle = 0;

  always #0.4 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic                   west_beat_valid;
  logic [BEAT_W-1:0]      west_beat;
  logic                   west_pass_valid;
  logic [BEAT_W-1:0]      west_pass;
  logic                   west_drain_valid;
  logic [DRAIN_W-1:0]     west_drain;
  logic                   west_cmd_valid;
  logic [CMD_W-1:0]       west_cmd;
  logic                   west_cmd_pass_valid;
  logic [CMD_W-1:0]       west_cmd_pass;
  logic                   west_credit;
  logic                   west_credit_pass;
  logic                   east_beat_valid;
  logic [BEAT_W-1:0]      east_beat;
  logic                   east_pass_valid;
  logic [BEAT_W-1:0]      east_pass;
  logic                   east_drain_valid;
  logic [DRAIN_W-1:0]     east_drain;
  logic                   east_cmd_valid;
  logic [CMD_W-1:0]       east_cmd;
  logic                   east_cmd_pass_valid;
  logic [CMD_W-1:0]       east_cmd_pass;
  logic                   east_credit;
  logic                   east_credit_pass;
  logic                   res_valid;
  logic                   res_ready;
  logic [DATA_W-1:0]      res_data;
  logic [DESC_W-1:0]      res_desc;
  logic                   cfg_valid;
  logic [2:0]             cfg_kind;
  logic [5:0]             cfg_addr;
  logic [31:0]            cfg_wdata;
  logic [OP_W-1:0]        cfg_op;
  logic [SOURCES-1:0]     cfg_mask;
  logic [LINE_W-1:0]      cfg_lines;
  logic [1:0]             cfg_dtype;
  logic                   cfg_done;
  logic [31:0]            cfg_rdata;
  logic                   cfg_error;
  logic [SCAN_CHAINS-1:0] scan_out;

  rce_sequencer u_seq (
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
    .scan_en             (1'b0),
    .test_mode           (1'b0),
    .scan_in             ('0),
    .scan_out            (scan_out)
  );

  // ==========================================================================
  // Slice models
  // ==========================================================================
  logic [SLICES-1:0]              slice_cmd_valid;
  logic [SLICES-1:0][CMD_W-1:0]   slice_cmd;
  logic [SLICES-1:0]              slice_drain_valid;
  logic [SLICES-1:0][DRAIN_W-1:0] slice_drain;
  int                             slice_errors [SLICES];
  longint                         slice_beats [SLICES];

  assign slice_cmd_valid = {east_cmd_pass_valid, east_cmd_valid, west_cmd_valid, west_cmd_pass_valid};
  assign slice_cmd       = {east_cmd_pass, east_cmd, west_cmd, west_cmd_pass};

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    tb_slice_model #(
      .SLICE (s),
      .OUTER (s == 0 || s == 3)
    ) u_slice (
      .clk         (clk),
      .rst_n       (rst_n),
      .cycle       (cycle),
      .cmd_valid   (slice_cmd_valid[s]),
      .cmd         (slice_cmd[s]),
      .drain_valid (slice_drain_valid[s]),
      .drain       (slice_drain[s]),
      .errors      (slice_errors[s]),
      .beats       (slice_beats[s])
    );
  end

  // Slices 0 and 1 share the west drain bundle, 2 and 3 the east one
  int drain_errors = 0;

  always_comb begin
    west_drain_valid = slice_drain_valid[0] | slice_drain_valid[1];
    west_drain       = slice_drain_valid[0] ? slice_drain[0] : slice_drain[1];
    east_drain_valid = slice_drain_valid[2] | slice_drain_valid[3];
    east_drain       = slice_drain_valid[3] ? slice_drain[3] : slice_drain[2];
  end

  always @(posedge clk) begin
    if ((slice_drain_valid[0] && slice_drain_valid[1]) || (slice_drain_valid[2] && slice_drain_valid[3])) begin
      $display("ERROR drain lines collide on one side at cycle %0d", cycle);
      drain_errors = drain_errors + 1;
    end
  end

  // ==========================================================================
  // Handler stations
  // ==========================================================================
  typedef struct {
    int op;
    int rank;
    int line;
    bit last;
    int dtype;
    int wait_cycles;
  } beat_t;

  beat_t  port_queue [PORTS][$];
  int     credits [PORTS];
  logic   station_valid [PORTS];
  logic [BEAT_W-1:0] station_beat [PORTS];
  logic   feed_valid [PORTS];
  logic [BEAT_W-1:0] feed_beat [PORTS];
  logic   credit_feed [PORTS];
  longint accepted = 0;
  longint first_accept = -1;
  longint last_accept = -1;
  int     hold [PORTS];

  function automatic logic [31:0] element(input int op, input int rank, input int line, input int e);
    if (e == 0) begin
      return (rank < 32) ? (32'd1 << rank) : 32'd0;
    end else if (e == 1) begin
      return (rank >= 32) ? (32'd1 << (rank - 32)) : 32'd0;
    end else if (e == 2) begin
      return 32'(rank);
    end
    return 32'(op * 977 + rank * 131 + line * 17 + e * 3 + (op * rank * 7919));
  endfunction

  function automatic logic [BEAT_W-1:0] make_beat(input beat_t b);
    logic [BEAT_W-1:0] bundle;
    for (int e = 0; e < ELEMS; e++) begin
      bundle[32*e +: 32] = element(b.op, b.rank, b.line, e);
    end
    bundle[BEAT_OP_LO +: OP_W]     = OP_W'(b.op);
    bundle[BEAT_RANK_LO +: RANK_W] = RANK_W'(b.rank);
    bundle[BEAT_LINE_LO +: LINE_W] = LINE_W'(b.line);
    bundle[BEAT_LAST]              = b.last;
    bundle[BEAT_FP]                = b.dtype == 1;
    bundle[BEAT_MALFORMED]         = b.dtype >= 2;
    return bundle;
  endfunction

  logic [PORTS-1:0] credit_pins;
  assign credit_pins = {east_credit_pass, east_credit, west_credit, west_credit_pass};

  always @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      logic outer;
      logic returned;
      outer    = (p == 0 || p == 3);
      returned = outer ? credit_feed[p] : credit_pins[p];
      credit_feed[p] <= credit_pins[p];
      if (!rst_n) begin
        credits[p]       = QUEUE_DEPTH;
        station_valid[p] <= 1'b0;
        feed_valid[p]    <= 1'b0;
        hold[p]          = 0;
      end else begin
        logic send;
        send = 1'b0;
        if (port_queue[p].size() != 0 && hold[p] < port_queue[p][0].wait_cycles) begin
          hold[p] = hold[p] + 1;
        end else if (port_queue[p].size() != 0 && credits[p] > 0) begin
          beat_t b;
          b    = port_queue[p].pop_front();
          send = 1'b1;
          hold[p] = 0;
          station_beat[p] <= make_beat(b);
          credits[p] = credits[p] - 1;
          accepted   = accepted + 1;
          if (first_accept < 0) begin
            first_accept = cycle;
          end
          last_accept = cycle;
        end
        station_valid[p] <= send;
        feed_valid[p]    <= station_valid[p];
        feed_beat[p]     <= station_beat[p];
        if (returned) begin
          credits[p] = credits[p] + 1;
        end
      end
    end
  end

  assign west_pass_valid = feed_valid[0];
  assign west_pass       = feed_beat[0];
  assign west_beat_valid = station_valid[1];
  assign west_beat       = station_beat[1];
  assign east_beat_valid = station_valid[2];
  assign east_beat       = station_beat[2];
  assign east_pass_valid = feed_valid[3];
  assign east_pass       = feed_beat[3];

  task automatic send_beat(input int port, input int op, input int rank, input int line,
                           input bit last, input int dtype = 0, input int wait_cycles = 0);
    beat_t b;
    b.op          = op;
    b.rank        = rank;
    b.line        = line;
    b.last        = last;
    b.dtype       = dtype;
    b.wait_cycles = wait_cycles;
    port_queue[port].push_back(b);
  endtask

  task automatic send_packet(input int port, input int op, input int rank, input int lines,
                             input int dtype = 0, input int wait_cycles = 0);
    for (int l = 0; l < lines; l++) begin
      send_beat(port, op, rank, l, l == lines - 1, dtype, (l == 0) ? wait_cycles : 0);
    end
  endtask

  // ==========================================================================
  // Result port and scoreboard
  // ==========================================================================
  bit          expect_valid [OPS];
  bit          expect_failed [OPS];
  logic [63:0] expect_ranks [OPS];
  int          expect_lines [OPS];
  int          expect_dtype [OPS];
  int          received_lines [OPS];
  int          completed [OPS];
  int          current_op = -1;
  int          results_done = 0;
  int          result_errors = 0;
  int          ready_mode = 0;
  longint      result_beats = 0;

  function automatic logic [DATA_W-1:0] expected_line(input int op, input int line);
    logic [DATA_W-1:0] sum;
    sum = '0;
    for (int r = 0; r < SOURCES; r++) begin
      if (expect_ranks[op][r]) begin
        for (int e = 0; e < ELEMS; e++) begin
          sum[32*e +: 32] = sum[32*e +: 32] + element(op, r, line, e);
        end
      end
    end
    return sum;
  endfunction

  task automatic expect_result(input int op, input logic [63:0] ranks, input int lines,
                               input bit failed, input int dtype = 0);
    expect_valid[op]   = 1'b1;
    expect_ranks[op]   = ranks;
    expect_lines[op]   = lines;
    expect_failed[op]  = failed;
    expect_dtype[op]   = dtype;
    received_lines[op] = 0;
  endtask

  always @(posedge clk) begin
    if (!rst_n || !port_open) begin
      res_ready <= 1'b0;
    end else begin
      unique case (ready_mode)
        0: res_ready <= 1'b1;
        1: res_ready <= 1'b0;
        default: res_ready <= ($urandom_range(0, 99) < ready_mode);
      endcase
    end

    if (rst_n && res_valid && res_ready) begin
      int op;
      int line;
      op   = int'(res_desc[RES_OP_LO +: OP_W]);
      line = int'(res_desc[RES_LINE_LO +: LINE_W]);
      result_beats = result_beats + 1;
      if (!expect_valid[op]) begin
        $display("ERROR result for operation %0d that should not complete", op);
        result_errors = result_errors + 1;
      end else begin
        if (current_op >= 0 && current_op != op) begin
          $display("ERROR operation %0d interleaves operation %0d", op, current_op);
          result_errors = result_errors + 1;
        end
        if (line != received_lines[op]) begin
          $display("ERROR operation %0d line %0d, expected line %0d", op, line, received_lines[op]);
          result_errors = result_errors + 1;
        end
        if (res_desc[RES_LAST] != (line == expect_lines[op] - 1)) begin
          $display("ERROR operation %0d line %0d last flag %0b", op, line, res_desc[RES_LAST]);
          result_errors = result_errors + 1;
        end
        if (res_desc[RES_FAILED] != expect_failed[op]) begin
          $display("ERROR operation %0d failed flag %0b", op, res_desc[RES_FAILED]);
          result_errors = result_errors + 1;
        end
        if (int'(res_desc[RES_DTYPE_LO +: 2]) != expect_dtype[op]) begin
          $display("ERROR operation %0d dtype %0d", op, res_desc[RES_DTYPE_LO +: 2]);
          result_errors = result_errors + 1;
        end
        if (!expect_failed[op] && res_data != expected_line(op, line)) begin
          $display("ERROR operation %0d line %0d data: ranks %h, expected %h", op, line,
                   {res_data[63:32], res_data[31:0]}, expect_ranks[op]);
          result_errors = result_errors + 1;
        end
        received_lines[op] = received_lines[op] + 1;
        current_op         = op;
        if (res_desc[RES_LAST]) begin
          current_op    = -1;
          completed[op] = completed[op] + 1;
          expect_valid[op] = 1'b0;
          results_done  = results_done + 1;
        end
      end
    end
  end

  // ==========================================================================
  // Configuration requests
  // ==========================================================================
  localparam logic [5:0] REG_OP_STATUS = 6'h07;
  localparam logic [5:0] REG_FAILED_LO = 6'h08;
  localparam logic [5:0] REG_ERR_FLAGS = 6'h0A;
  localparam logic [5:0] REG_ERR_LAST  = 6'h0B;
  localparam logic [5:0] REG_ERR_COUNT = 6'h0C;
  localparam logic [5:0] REG_PARK_USED = 6'h0D;

  int test_errors = 0;

  task automatic request(input logic [2:0] kind, input logic [5:0] addr, input logic [31:0] wdata,
                         input int op, input logic [63:0] mask, input int lines, input int dtype,
                         output logic [31:0] rdata, output logic error);
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_kind  = kind;
    cfg_addr  = addr;
    cfg_wdata = wdata;
    cfg_op    = OP_W'(op);
    cfg_mask  = mask;
    cfg_lines = LINE_W'(lines - 1);
    cfg_dtype = 2'(dtype);
    @(negedge clk);
    cfg_valid = 1'b0;
    for (int i = 0; i < 1000 && !cfg_done; i++) begin
      @(negedge clk);
    end
    if (!cfg_done) begin
      $fatal(1, "configuration request got no answer");
    end
    rdata = cfg_rdata;
    error = cfg_error;
  endtask

  task automatic arm(input int op, input logic [63:0] mask, input int lines, input int dtype = 0,
                     input bit refused = 1'b0);
    logic [31:0] rdata;
    logic        error;
    request(CFG_ARM, 6'h06, 32'd1, op, mask, lines, dtype, rdata, error);
    if (error != refused) begin
      $display("ERROR ARM of operation %0d answered error %0b", op, error);
      test_errors = test_errors + 1;
    end
  endtask

  task automatic disarm(input int op, input bit refused = 1'b0);
    logic [31:0] rdata;
    logic        error;
    request(CFG_DISARM, 6'h06, 32'd2, op, '0, 1, 0, rdata, error);
    if (error != refused) begin
      $display("ERROR DISARM of operation %0d answered error %0b", op, error);
      test_errors = test_errors + 1;
    end
  endtask

  task automatic read_reg(input logic [5:0] addr, input int op, output logic [31:0] value);
    logic error;
    request(CFG_READ, addr, 32'd0, op, '0, 1, 0, value, error);
  endtask

  task automatic write_reg(input logic [5:0] addr, input logic [31:0] value);
    logic [31:0] rdata;
    logic        error;
    request(CFG_WRITE, addr, value, 0, '0, 1, 0, rdata, error);
  endtask

  task automatic check_reg(input string name, input logic [5:0] addr, input int op,
                           input logic [31:0] mask, input logic [31:0] expected);
    logic [31:0] value;
    read_reg(addr, op, value);
    if ((value & mask) != expected) begin
      $display("ERROR %s reads %h, expected %h", name, value & mask, expected);
      test_errors = test_errors + 1;
    end
  endtask

  task automatic idle_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic dump_state();
    for (int e = 0; e < PARK_ENTRIES; e++) begin
      if (u_seq.u_park_index.valid_q[e]) begin
        int op;
        op = int'(u_seq.u_park_index.op_q[e]);
        $display("  entry %0d: operation %0d rank %0d complete %0b ready %0b replaying %0b",
                 e, op, u_seq.u_park_index.rank_q[e], u_seq.u_park_index.complete_q[e],
                 u_seq.u_park_index.ready_q[e], u_seq.u_park_index.replaying_q[e]);
      end
    end
    for (int op = 0; op < OPS; op++) begin
      if (u_seq.op_state[op] != 2'd0) begin
        $display("  operation %0d: state %0d expected %0d remaining %0d lock %0b fix %0b failed %0b",
                 op, u_seq.op_state[op], u_seq.op_expected[op], u_seq.op_remaining[op],
                 u_seq.op_lock[op], u_seq.op_fix[op], u_seq.op_failed[op]);
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      $display("  port %0d: head %0b operation %0d rank %0d line %0d, queued %0d", p,
               u_seq.head_valid[p], u_seq.head_op[p], u_seq.head_rank[p], u_seq.head_line[p],
               port_queue[p].size());
    end
    $display("  replay busy %0b, pending clears %0d", u_seq.replay_busy, u_seq.pcq_occupancy);
    $display("  drain order %0d, head operation %0d line %0d, slots %0d, output banks full %02b",
             u_seq.u_drain.order_count_q, u_seq.u_drain.head_op, u_seq.u_drain.line_q,
             u_seq.u_drain.slot_count_q, u_seq.u_drain.bank_full_q);
    for (int j = 0; j < 4; j++) begin
      $display("  job %0d: valid %0b operation %0d done %0b wait %0d", j, u_seq.u_jobs.valid_q[j],
               u_seq.u_jobs.op_q[j], u_seq.u_jobs.done_q[j], u_seq.u_jobs.wait_q[j]);
    end
  endtask

  task automatic wait_results(input int count, input int limit);
    for (int i = 0; i < limit && results_done < count; i++) begin
      @(negedge clk);
    end
    if (results_done < count) begin
      $display("ERROR %0d of %0d operations finished after %0d cycles", results_done, count, limit);
      test_errors = test_errors + 1;
      dump_state();
    end
  endtask

  task automatic wait_ports_empty(input int limit);
    for (int i = 0; i < limit; i++) begin
      if (port_queue[0].size() + port_queue[1].size() + port_queue[2].size() + port_queue[3].size() == 0) begin
        break;
      end
      @(negedge clk);
    end
  endtask

  // ==========================================================================
  // Activity inside the partition
  // ==========================================================================
  longint parks = 0;
  longint replays = 0;
  longint row_reads = 0;
  longint fixups = 0;
  longint stale_verdicts = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      parks     = parks + longint'(u_seq.park_alloc);
      replays   = replays + longint'(u_seq.replay_start);
      row_reads = row_reads + longint'(u_seq.row_read_valid);
      fixups    = fixups + longint'(u_seq.fix_done_valid);
      for (int p = 0; p < PORTS; p++) begin
        stale_verdicts = stale_verdicts
                       + longint'(u_seq.pop[p] && u_seq.next_valid[p] && u_seq.touch_next[p]);
      end
    end
  end

  // A duplicate needs a packet of the same operation and rank that is
  // summed, parked or replayed in the cycle in which it is dropped.
  int duplicate_errors = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      for (int p = 0; p < PORTS; p++) begin
        if (u_seq.error_valid[p] && u_seq.error_kind[p] == ERR_DUPLICATE) begin
          logic [OP_W-1:0]   op;
          logic [RANK_W-1:0] rank;
          bit                holder;
          op     = u_seq.error_op[p];
          rank   = u_seq.error_rank[p];
          holder = u_seq.replay_busy && u_seq.replay_op == op && u_seq.replay_rank == rank;
          for (int q = 0; q < PORTS; q++) begin
            if (q != p && u_seq.context_op[q] == op && u_seq.context_rank[q] == rank
                && (u_seq.busy[q] || (u_seq.start_valid[q] && u_seq.start_op[q] == op))) begin
              holder = 1'b1;
            end
          end
          for (int e = 0; e < 32; e++) begin
            if (u_seq.u_park_index.valid_q[e] && u_seq.u_park_index.op_q[e] == op
                && u_seq.u_park_index.rank_q[e] == rank) begin
              holder = 1'b1;
            end
          end
          if (!holder) begin
            $display("ERROR port %0d drops operation %0d rank %0d as a duplicate at cycle %0d, but no packet holds it",
                     p, op, rank, cycle);
            duplicate_errors = duplicate_errors + 1;
          end
        end
      end
    end
  end

  task automatic expect_activity(input string name, input longint value, input longint minimum);
    if (value < minimum) begin
      $display("ERROR %s %0d, expected at least %0d", name, value, minimum);
      test_errors = test_errors + 1;
    end
  endtask

  `include "tb_sequencer_tests.svh"

  // ==========================================================================
  // Test selection and verdict
  // ==========================================================================
  initial begin
    string test;
    int    total;
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    rst_n     = 1'b0;
    port_open = 1'b0;
    cfg_valid = 1'b0;
    cfg_kind  = '0;
    cfg_addr  = '0;
    cfg_wdata = '0;
    cfg_op    = '0;
    cfg_mask  = '0;
    cfg_lines = '0;
    cfg_dtype = '0;
    for (int op = 0; op < OPS; op++) begin
      expect_valid[op] = 1'b0;
      completed[op]    = 0;
    end
    idle_cycles(32);
    rst_n = 1'b1;
    idle_cycles(4);
    port_open = 1'b1;

    unique case (test)
      "workload":     test_workload();
      "park":         test_park();
      "broken":       test_broken();
      "duplicate":    test_duplicate();
      "disarm":       test_disarm();
      "backpressure": test_backpressure();
      "missing_last": test_missing_last();
      "rules":        test_rules();
      "random":       test_random();
      "race":         test_race();
      "random_errors": test_random_errors();
      "disarm_race":  test_disarm_race();
      default:        $fatal(1, "unknown test %s", test);
    endcase

    idle_cycles(40);
    for (int op = 0; op < OPS; op++) begin
      if (expect_valid[op]) begin
        $display("ERROR operation %0d never finished", op);
        test_errors = test_errors + 1;
      end
    end
    total = test_errors + result_errors + drain_errors + duplicate_errors;
    for (int s = 0; s < SLICES; s++) begin
      total = total + slice_errors[s];
    end
    $display("RESULT %s: %0d operations, %0d result beats, %0d parks, %0d replays, %0d row reads, %0d fixups, %0d errors",
             test, results_done, result_beats, parks, replays, row_reads, fixups, total);
    if (total != 0) begin
      $fatal(1, "TEST %s FAILED", test);
    end
    $display("TEST %s PASSED", test);
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "time-out");
  end

endmodule
