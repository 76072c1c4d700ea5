// ============================================================================
// tb_latency.sv        Write latency and same-line turnaround
// ============================================================================

module tb_latency;

  timeunit 1ns;
  timeprecision 1ps;

  import rce_pkg::*;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic         clk        = 1'b0;
  logic         pclk       = 1'b0;
  logic         sns_clk    = 1'b0;
  logic         rst_n      = 1'b0;
  logic         presetn    = 1'b0;
  logic         sns_rst_n  = 1'b0;

  logic [3:0]   h_valid    = '0;
  logic [511:0] h_data [4] = '{default: '0};
  logic [63:0]  h_desc [4] = '{default: '0};
  wire  [3:0]   h_ready;

  wire          res_valid;
  logic         res_ready  = 1'b1;
  wire  [511:0] res_data;
  wire  [63:0]  res_desc;

  logic [11:0]  apb_addr   = '0;
  logic         apb_sel    = 1'b0;
  logic         apb_enable = 1'b0;
  logic         apb_write  = 1'b0;
  logic [31:0]  apb_wdata  = '0;
  wire  [31:0]  apb_rdata;
  wire          apb_ready;
  wire          apb_slverr;

  wire          alarm;
  wire  [9:0]   scan_out;

  rce_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .sns_clk    (sns_clk),
    .sns_rst_n  (sns_rst_n),
    .h0_valid   (h_valid[0]),
    .h0_ready   (h_ready[0]),
    .h0_data    (h_data[0]),
    .h0_desc    (h_desc[0]),
    .h1_valid   (h_valid[1]),
    .h1_ready   (h_ready[1]),
    .h1_data    (h_data[1]),
    .h1_desc    (h_desc[1]),
    .h2_valid   (h_valid[2]),
    .h2_ready   (h_ready[2]),
    .h2_data    (h_data[2]),
    .h2_desc    (h_desc[2]),
    .h3_valid   (h_valid[3]),
    .h3_ready   (h_ready[3]),
    .h3_data    (h_data[3]),
    .h3_desc    (h_desc[3]),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .res_desc   (res_desc),
    .apb_addr   (apb_addr),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .alarm      (alarm),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (10'd0),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================
  always #0.4 clk = ~clk;
  always #5.0 pclk = ~pclk;
  always #5.0 sns_clk = ~sns_clk;

  // ==========================================================================
  // Limits and failures
  // ==========================================================================
  int latency_limit    = 12;
  int turnaround_limit = 5;
  int sum_error        = 0;
  int fail_count       = 0;

  function automatic void fail(string text);
    fail_count++;
    $display("LATENCY FAIL at %0.3f ns: %s", $realtime, text);
  endfunction

  // ==========================================================================
  // Edge log
  // ==========================================================================
  // Register file 7 holds the last elements of a line, so its write marks
  // the edge at which the whole line is written, with either lane count.
  typedef struct {
    int edge_number;
    int port;
  } accept_t;

  typedef struct {
    int         edge_number;
    logic [6:0] address;
  } write_t;

  typedef struct {
    logic [511:0] data;
    logic [63:0]  desc;
  } result_t;

  int      edge_number = 0;
  accept_t accepts[$];
  write_t  writes[$];
  result_t results[$];

  wire       line_write   = dut.u_slice3.u_accumulator.g_file[7].u_regfile.write_en;
  wire [6:0] line_address = dut.u_slice3.u_accumulator.g_file[7].u_regfile.write_addr;

  always @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (h_valid[p] && h_ready[p]) begin
        accepts.push_back('{edge_number, p});
      end
    end
    if (line_write) begin
      writes.push_back('{edge_number, line_address});
    end
    if (res_valid && res_ready) begin
      results.push_back('{res_data, res_desc});
    end
    edge_number++;
  end

  // ==========================================================================
  // APB master
  // ==========================================================================
  localparam logic [11:0] REG_OP_SELECT  = 12'h008;
  localparam logic [11:0] REG_OP_MASK_LO = 12'h00C;
  localparam logic [11:0] REG_OP_MASK_HI = 12'h010;
  localparam logic [11:0] REG_OP_CONFIG  = 12'h014;
  localparam logic [11:0] REG_OP_COMMAND = 12'h018;
  localparam logic [11:0] REG_ERR_COUNT  = 12'h030;

  // Inputs change and outputs are read at the falling edge, so the bench
  // never races the design's own rising-edge registers.
  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit slverr);
    int waits = 0;
    rdata  = '0;
    slverr = 1'b1;
    @(negedge pclk);
    apb_sel    = 1'b1;
    apb_enable = 1'b0;
    apb_write  = write;
    apb_addr   = addr;
    apb_wdata  = wdata;
    @(negedge pclk);
    apb_enable = 1'b1;
    while (apb_ready !== 1'b1 && waits < 200) begin
      @(negedge pclk);
      waits++;
    end
    if (apb_ready === 1'b1) begin
      rdata  = apb_rdata;
      slverr = apb_slverr;
    end else begin
      fail($sformatf("APB access to %h has waited 200 pclk cycles", addr));
    end
    @(negedge pclk);
    apb_sel    = 1'b0;
    apb_enable = 1'b0;
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    bit          slverr;
    apb_transfer(1'b1, addr, data, rdata, slverr);
    if (slverr) begin
      fail($sformatf("write of %h to %h ended with an error", data, addr));
    end
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    bit slverr;
    apb_transfer(1'b0, addr, '0, data, slverr);
    if (slverr) begin
      fail($sformatf("read of %h ended with an error", addr));
    end
  endtask

  task automatic arm_op(int op, logic [63:0] mask, int lines);
    reg_write(REG_OP_SELECT, 32'(op));
    reg_write(REG_OP_MASK_LO, mask[31:0]);
    reg_write(REG_OP_MASK_HI, mask[63:32]);
    reg_write(REG_OP_CONFIG, {26'd0, DTYPE_INT32, 1'b0, 3'(lines - 1)});
    reg_write(REG_OP_COMMAND, 32'd1);
  endtask

  // ==========================================================================
  // Beats
  // ==========================================================================
  typedef struct {
    int op;
    int rank;
    int line;
    bit last;
  } beat_t;

  // Large factors make every sum wrap modulo 2^32
  function automatic logic [31:0] element(int op, int rank, int line, int e);
    return 32'(rank + 1) * 32'h9E3779B9 ^ 32'(e + 1) * 32'h85EBCA6B
         ^ 32'(op + 7) * 32'hC2B2AE35 ^ 32'(line) * 32'h27D4EB2F;
  endfunction

  function automatic logic [511:0] contribution(beat_t beat);
    logic [511:0] data;
    for (int e = 0; e < 16; e++) begin
      data[32*e +: 32] = element(beat.op, beat.rank, beat.line, e);
    end
    return data;
  endfunction

  function automatic logic [63:0] descriptor(beat_t beat);
    logic [63:0] desc = '0;
    desc[DESC_OP_LO +: OP_W]     = OP_W'(beat.op);
    desc[DESC_RANK_LO +: RANK_W] = RANK_W'(beat.rank);
    desc[DESC_LINE_LO +: LINE_W] = LINE_W'(beat.line);
    desc[DESC_LAST]              = beat.last;
    desc[DESC_DTYPE_LO +: 2]     = DTYPE_INT32;
    return desc;
  endfunction

  // Line 0 of operation o sits in slice o mod 4 at word 2o
  function automatic logic [6:0] word_of(beat_t beat);
    return 7'(2 * beat.op + beat.line / 4);
  endfunction

  // A beat is driven at a falling edge and transferred at the next rising
  // edge that sees h_ready
  task automatic send_beats(int port, beat_t beats[$]);
    int waits = 0;
    @(negedge clk);
    foreach (beats[i]) begin
      h_valid[port] = 1'b1;
      h_data[port]  = contribution(beats[i]);
      h_desc[port]  = descriptor(beats[i]);
      while (h_ready[port] !== 1'b1 && waits < 2000) begin
        @(negedge clk);
        waits++;
      end
      if (h_ready[port] !== 1'b1) begin
        fail($sformatf("port %0d never became ready", port));
        break;
      end
      @(negedge clk);
    end
    h_valid[port] = 1'b0;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // ==========================================================================
  // Result check
  // ==========================================================================
  task automatic check_result(int op, int lines, logic [63:0] mask, string what);
    logic [511:0] expected;
    logic [63:0]  expected_desc;
    int           found[$];
    int           waits = 0;

    while (waits < 2000) begin
      found = results.find_index(r) with (r.desc[RES_OP_LO +: OP_W] == OP_W'(op));
      if (found.size() >= lines) begin
        break;
      end
      @(negedge clk);
      waits++;
    end
    if (found.size() < lines) begin
      fail($sformatf("%s: %0d of %0d result lines of operation %0d after 2000 cycles",
                     what, found.size(), lines, op));
      return;
    end

    for (int line = 0; line < lines; line++) begin
      expected = '0;
      for (int rank = 0; rank < 64; rank++) begin
        if (mask[rank]) begin
          for (int e = 0; e < 16; e++) begin
            expected[32*e +: 32] = expected[32*e +: 32] + element(op, rank, line, e);
          end
        end
      end
      if (sum_error != 0) begin
        expected[31:0] = expected[31:0] + 32'd1;
      end
      expected_desc                      = '0;
      expected_desc[RES_OP_LO +: OP_W]   = OP_W'(op);
      expected_desc[RES_LINE_LO +: 3]    = 3'(line);
      expected_desc[RES_LAST]            = line == lines - 1;
      expected_desc[RES_DTYPE_LO +: 2]   = DTYPE_INT32;

      if (results[found[line]].desc !== expected_desc) begin
        fail($sformatf("%s: result descriptor %h, expected %h", what, results[found[line]].desc,
                       expected_desc));
      end
      for (int e = 0; e < 16; e++) begin
        if (results[found[line]].data[32*e +: 32] !== expected[32*e +: 32]) begin
          fail($sformatf("%s: line %0d element %0d is %h, expected %h", what, line, e,
                         results[found[line]].data[32*e +: 32], expected[32*e +: 32]));
        end
      end
    end
    for (int i = lines - 1; i >= 0; i--) begin
      results.delete(found[i]);
    end
  endtask

  // ==========================================================================
  // Measurements
  // ==========================================================================
  int latency_edges = 0;

  // One beat alone, from its accept to the write of its line in slice 3
  task automatic measure_beat(string what, int port, beat_t beat);
    int start       = edge_number;
    int accept_edge = -1;
    int write_edge  = -1;
    int edges;

    send_beats(port, '{beat});
    wait_cycles(40);
    foreach (accepts[i]) begin
      if (accepts[i].port == port && accepts[i].edge_number >= start) begin
        accept_edge = accepts[i].edge_number;
      end
    end
    foreach (writes[i]) begin
      if (write_edge < 0 && writes[i].address == word_of(beat) && writes[i].edge_number > accept_edge) begin
        write_edge = writes[i].edge_number;
      end
    end
    if (accept_edge < 0 || write_edge < 0) begin
      fail($sformatf("%s: accepted at edge %0d, written at edge %0d", what, accept_edge, write_edge));
      return;
    end
    edges = write_edge - accept_edge;
    $display("INFO latency of %s: %0d edges", what, edges);
    if (edges > latency_edges) begin
      latency_edges = edges;
    end
  endtask

  // Fewest cycles between consecutive writes of one word
  function automatic int turnaround_since(logic [6:0] address, int start, int expected_writes,
                                          string what);
    int    previous = -1;
    int    shortest = 1000000;
    int    count    = 0;
    string spacing  = "";
    foreach (writes[i]) begin
      if (writes[i].address == address && writes[i].edge_number >= start) begin
        if (previous >= 0) begin
          spacing = {spacing, $sformatf(" %0d", writes[i].edge_number - previous)};
          if (writes[i].edge_number - previous < shortest) begin
            shortest = writes[i].edge_number - previous;
          end
        end
        previous = writes[i].edge_number;
        count++;
      end
    end
    $display("INFO turnaround on %s: %0d writes, spacing%s", what, count, spacing);
    if (count != expected_writes) begin
      fail($sformatf("%s: %0d writes to word %0d, expected %0d", what, count, address, expected_writes));
    end
    return shortest;
  endfunction

  // ==========================================================================
  // Test
  // ==========================================================================
  // Every measured beat lands in slice 3, the far side from port 0
  int          turnaround_one;
  int          turnaround_two;
  int          turnaround_cycles;
  int          start;
  beat_t       stream[$];
  beat_t       even_stream[$];
  beat_t       odd_stream[$];
  logic [31:0] error_count;

  initial begin
    void'($value$plusargs("latency_limit=%d", latency_limit));
    void'($value$plusargs("turnaround_limit=%d", turnaround_limit));
    void'($value$plusargs("sum_error=%d", sum_error));
    $display("INFO LANES %0d, limits %0d edges and %0d cycles", LANES, latency_limit, turnaround_limit);

    // Reset
    // The design's assertions see the unknown synchronizer stages of the
    // first edges, so they stay off until the reset has reached every
    // partition.
    $assertoff(0, dut);
    repeat (6) @(posedge pclk);
    $asserton(0, dut);
    #1.3;
    rst_n     = 1'b1;
    presetn   = 1'b1;
    sns_rst_n = 1'b1;
    fork
      begin
        wait (h_ready[0] === 1'b1);
      end
      begin
        wait_cycles(200);
        fail("port 0 not ready 200 cycles after reset");
      end
    join_any
    disable fork;

    // Latency of single-beat packets
    arm_op(3, 64'h3, 1);
    wait_cycles(20);
    measure_beat("a single-beat packet of the first rank", 0, '{3, 0, 0, 1'b1});
    measure_beat("a single-beat packet of the final rank", 0, '{3, 1, 0, 1'b1});
    check_result(3, 1, 64'h3, "single-beat packets");

    // Latency of the head, middle and last beats of three-line packets
    arm_op(3, 64'h1, 3);
    wait_cycles(20);
    measure_beat("the head of a three-line packet", 0, '{3, 0, 0, 1'b0});
    send_beats(0, '{'{3, 0, 1, 1'b0}, '{3, 0, 2, 1'b1}});
    check_result(3, 3, 64'h1, "head beat");

    arm_op(2, 64'h1, 3);
    wait_cycles(20);
    send_beats(0, '{'{2, 0, 0, 1'b0}});
    wait_cycles(40);
    measure_beat("the middle beat of a three-line packet", 0, '{2, 0, 1, 1'b0});
    send_beats(0, '{'{2, 0, 2, 1'b1}});
    check_result(2, 3, 64'h1, "middle beat");

    arm_op(1, 64'h1, 3);
    wait_cycles(20);
    send_beats(0, '{'{1, 0, 0, 1'b0}, '{1, 0, 1, 1'b0}});
    wait_cycles(40);
    measure_beat("the last beat of a three-line packet", 0, '{1, 0, 2, 1'b1});
    check_result(1, 3, 64'h1, "last beat");

    // Turnaround, ranks 0 to 7 back to back on one port
    arm_op(7, 64'hFF, 1);
    wait_cycles(20);
    start = edge_number;
    for (int rank = 0; rank < 8; rank++) begin
      stream.push_back('{7, rank, 0, 1'b1});
    end
    send_beats(0, stream);
    check_result(7, 1, 64'hFF, "one port");
    turnaround_one = turnaround_since(7'd14, start, 8, "one port");

    // Turnaround, even ranks on port 0 and odd ranks on port 1
    arm_op(11, 64'hFFFF, 1);
    wait_cycles(20);
    start = edge_number;
    for (int rank = 0; rank < 16; rank += 2) begin
      even_stream.push_back('{11, rank, 0, 1'b1});
      odd_stream.push_back('{11, rank + 1, 0, 1'b1});
    end
    fork
      send_beats(0, even_stream);
      send_beats(1, odd_stream);
    join
    check_result(11, 1, 64'hFFFF, "two ports");
    turnaround_two = turnaround_since(7'd22, start, 16, "two ports");
    turnaround_cycles = turnaround_one < turnaround_two ? turnaround_one : turnaround_two;

    reg_read(REG_ERR_COUNT, error_count);
    if (error_count != 0) begin
      fail($sformatf("ERR_COUNT is %0d", error_count));
    end

    // Figures
    $display("FIGURE latency_edges %0d", latency_edges);
    $display("FIGURE turnaround_cycles %0d", turnaround_cycles);
    if (latency_edges > latency_limit) begin
      fail($sformatf("latency of %0d edges is above the limit of %0d", latency_edges, latency_limit));
    end
    if (turnaround_cycles > turnaround_limit) begin
      fail($sformatf("turnaround of %0d cycles is above the limit of %0d", turnaround_cycles,
                     turnaround_limit));
    end

    if (fail_count == 0) begin
      $display("RESULT latency PASS");
      $finish;
    end else begin
      $display("RESULT latency FAIL, %0d failures", fail_count);
      $fatal(1, "latency check failed");
    end
  end

  // Watchdog
  initial begin
    #200us;
    $display("RESULT latency FAIL, time-out");
    $fatal(1, "latency check timed out");
  end

endmodule
