// ============================================================================
// rce_tb.sv            Self-checking top-level testbench
// ============================================================================

module rce_tb;

  import rce_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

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
  logic [511:0] h_data [4];
  logic [63:0]  h_desc [4];
  wire  [3:0]   h_ready;

  wire          res_valid;
  logic         res_ready  = 1'b0;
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
  logic         scan_en    = 1'b0;
  logic         test_mode  = 1'b0;
  logic [9:0]   scan_in    = '0;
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
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Settings and random numbers
  // ==========================================================================
  string       test_name    = "workload";
  int          seed         = 1;
  int          drift        = 0;
  real         clk_period   = 0.8;
  real         pclk_period  = 10.0;
  real         sns_period   = 10.0;
  real         clk_phase    = 0.0;
  real         pclk_phase   = 0.0;
  real         sns_phase    = 0.0;
  real         watchdog_ns  = 100000.0;
  bit          pclk_running = 1'b1;
  logic [63:0] random_state = 64'h9E3779B97F4A7C15;

  function automatic logic [31:0] random32();
    random_state = random_step(random_state);
    return random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [511:0] random_line();
    logic [511:0] line;
    for (int e = 0; e < 16; e++) begin
      line[32*e +: 32] = random32();
    end
    return line;
  endfunction

  // ==========================================================================
  // Failure reporting
  // ==========================================================================
  longint cycle      = 0;
  int     fail_count = 0;

  function automatic void fail(string text);
    fail_count++;
    if (fail_count <= 30) begin
      $display("BENCH FAIL at %0.3f ns, clk cycle %0d: %s", $realtime, cycle, text);
    end
  endfunction

  task automatic finish_run();
    if (fail_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", fail_count);
    end
    $finish;
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================
  initial begin : clocks
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("drift=%d", drift));
    void'($value$plusargs("period_ns=%f", clk_period));
    random_state = random_state ^ (64'(seed) * 64'hD1B54A32D192ED03);
    void'(random32());

    // Odd phases keep the three clocks from sharing edges
    clk_phase  = 0.113;
    pclk_phase = 1.737 + 0.371 * (seed % 7);
    sns_phase  = 3.419 + 0.529 * (seed % 5);
    if (drift != 0) begin
      pclk_period = 10.0 + 0.001 * (random_below(61) - 30);
      sns_period  = 10.0 + 0.001 * (random_below(61) - 30);
    end

    fork
      begin
        #(clk_phase);
        forever begin
          clk = 1'b1;
          #(clk_period / 2.0);
          clk = 1'b0;
          #(clk_period / 2.0);
        end
      end
      begin
        #(pclk_phase);
        forever begin
          wait (pclk_running);
          pclk = 1'b1;
          #(pclk_period / 2.0);
          pclk = 1'b0;
          #(pclk_period / 2.0);
        end
      end
      begin
        #(sns_phase);
        forever begin
          sns_clk = 1'b1;
          #(sns_period / 2.0);
          sns_clk = 1'b0;
          #(sns_period / 2.0);
        end
      end
    join_none
  end

  // ==========================================================================
  // Bench state
  // ==========================================================================
  typedef struct {
    logic [511:0] data;
    logic [63:0]  desc;
    int           gap;
    int           ticket;
  } beat_t;

  typedef struct {
    int            lines;
    int            dtype;
    bit            failed;
    logic [4095:0] data;
  } result_t;

  beat_t   port_queue   [4][$];
  beat_t   later_queue  [4][$];
  bit      divert       = 1'b0;
  result_t expect_queue [64][$];

  // Handler side
  bit      driver_enable  = 1'b1;
  bit      port_withdraw  = 1'b0;
  bit      idle_noise     = 1'b0;
  bit      desc_noise     = 1'b0;
  int      arms_done      = 0;
  int      accepted [4];
  bit      count_window   = 1'b0;
  longint  first_accept   = -1;
  longint  last_accept    = -1;
  int      window_beats   = 0;

  // Reset watch
  bit      judging        = 1'b0;
  int      rst_low_edges  = 0;
  int      rst_high_edges = 0;
  bit [3:0] ready_seen    = '0;

  // Result side
  int           res_ready_pct  = 100;
  bit           res_hold_low   = 1'b0;
  bit           res_pending    = 1'b0;
  logic [511:0] res_held_data  = '0;
  logic [63:0]  res_held_desc  = '0;
  int           out_op         = -1;
  int           out_line       = 0;
  int           results_done   = 0;
  int           done_count [64];
  longint       res_transfers  = 0;

  // Result rate watch
  bit           rate_watch     = 1'b0;
  longint       rate_first     = -1;
  longint       rate_last      = -1;
  int           rate_beats     = 0;
  int           rate_holes     = 0;
  string        rate_first_hole;

  // Contributions of the operation being planned
  logic [511:0] contrib [64][8];

  initial begin : state_setup
    for (int p = 0; p < 4; p++) begin
      h_data[p]   = '0;
      h_desc[p]   = '0;
      accepted[p] = 0;
    end
    for (int o = 0; o < 64; o++) begin
      done_count[o] = 0;
    end
  end

  // ==========================================================================
  // Per-edge work on clk
  // ==========================================================================
  always @(posedge clk) begin : edge_work
    cycle++;
    watch_reset();
    if (driver_enable) begin
      drive_ports();
    end
    watch_results();
  end

  // Values read here are those before the edge, because the design and the
  // bench update their registers with nonblocking assignments.
  task automatic watch_reset();
    if (rst_n !== 1'b1) begin
      rst_low_edges++;
      rst_high_edges = 0;
      ready_seen     = '0;
      if (rst_low_edges >= 4) begin
        judging = 1'b1;
      end
      if (rst_low_edges >= 5) begin
        if (h_ready !== 4'b0000) begin
          fail($sformatf("hN_ready is %b at clk edge %0d of rst_n", h_ready, rst_low_edges));
        end
        if (res_valid !== 1'b0) begin
          fail($sformatf("res_valid is %b at clk edge %0d of rst_n", res_valid, rst_low_edges));
        end
      end
    end else begin
      rst_low_edges = 0;
      if (judging && rst_high_edges <= 25) begin
        rst_high_edges++;
        for (int p = 0; p < 4; p++) begin
          if (h_ready[p] === 1'b1) begin
            ready_seen[p] = 1'b1;
          end
        end
        if (rst_high_edges == 25 && ready_seen != 4'b1111) begin
          fail($sformatf("hN_ready %b still low 24 cycles after rst_n rose", ~ready_seen));
        end
      end
      if (judging && $isunknown({h_ready, res_valid, alarm})) begin
        fail($sformatf("unknown output: ready %b res_valid %b alarm %b", h_ready, res_valid, alarm));
      end
    end
  endtask

  task automatic drive_ports();
    for (int p = 0; p < 4; p++) begin
      if (h_valid[p] && h_ready[p] === 1'b1 && port_queue[p].size() > 0) begin
        take_beat(p);
      end

      if (port_queue[p].size() > 0 && arms_done >= port_queue[p][0].ticket) begin
        if (port_queue[p][0].gap > 0) begin
          port_queue[p][0].gap--;
          h_valid[p] <= 1'b0;
          send_noise(p);
        end else if (port_withdraw && h_valid[p] && h_ready[p] !== 1'b1 && chance(40)) begin
          h_valid[p] <= 1'b0;
          send_noise(p);
        end else begin
          h_valid[p] <= 1'b1;
          h_data[p]  <= port_queue[p][0].data;
          h_desc[p]  <= port_queue[p][0].desc;
        end
      end else begin
        h_valid[p] <= 1'b0;
        send_noise(p);
      end
    end
  endtask

  task automatic send_noise(int p);
    if (idle_noise) begin
      h_data[p] <= random_line();
      h_desc[p] <= {random32(), random32()};
    end
  endtask

  task automatic take_beat(int p);
    void'(port_queue[p].pop_front());
    accepted[p]++;
    if (count_window) begin
      if (first_accept < 0) begin
        first_accept = cycle;
      end
      last_accept = cycle;
      window_beats++;
    end
  endtask

  task automatic watch_results();
    bit fire;

    fire = res_valid === 1'b1 && res_ready === 1'b1;
    if (judging && rst_n === 1'b1) begin
      if (res_pending) begin
        if (res_valid !== 1'b1) begin
          fail("res_valid fell before its beat was transferred");
        end else if (res_data !== res_held_data || res_desc !== res_held_desc) begin
          fail($sformatf("result beat changed while waiting: desc %h to %h", res_held_desc, res_desc));
        end
      end
      if (fire) begin
        res_transfers++;
        if (rate_watch) begin
          watch_rate(res_desc);
        end
        check_result(res_data, res_desc);
      end
    end
    res_pending   = judging && rst_n === 1'b1 && res_valid === 1'b1 && !fire;
    res_held_data = res_data;
    res_held_desc = res_desc;

    if (res_hold_low) begin
      res_ready <= 1'b0;
    end else begin
      res_ready <= chance(res_ready_pct);
    end
  endtask

  task automatic watch_rate(logic [63:0] desc);
    if (rate_last >= 0 && cycle != rate_last + 1) begin
      rate_holes++;
      if (rate_holes == 1) begin
        rate_first_hole = $sformatf("%0d idle cycles before beat %0d (op %0d line %0d)",
                                    cycle - rate_last - 1, rate_beats, desc[5:0], desc[14:12]);
      end
    end
    if (rate_last < 0) begin
      rate_first = cycle;
    end
    rate_last = cycle;
    rate_beats++;
  endtask

  // ==========================================================================
  // Result scoreboard
  // ==========================================================================
  task automatic check_result(logic [511:0] data, logic [63:0] desc);
    int      op;
    int      line;
    result_t item;

    op   = int'(desc[5:0]);
    line = int'(desc[14:12]);
    if (desc[11:6] != 0 || desc[63:19] != 0) begin
      fail($sformatf("result descriptor %h has bits set outside its fields", desc));
    end
    if (out_op >= 0 && op != out_op) begin
      fail($sformatf("result of op %0d inside the lines of op %0d", op, out_op));
      out_op = -1;
      return;
    end
    if (expect_queue[op].size() == 0) begin
      fail($sformatf("unexpected result beat %h for op %0d line %0d", desc, op, line));
      return;
    end
    item = expect_queue[op][0];
    if (line != (out_op < 0 ? 0 : out_line)) begin
      fail($sformatf("op %0d gave line %0d, expected line %0d", op, line, out_op < 0 ? 0 : out_line));
    end
    if (desc[15] != (line == item.lines - 1)) begin
      fail($sformatf("op %0d line %0d of %0d has last %b", op, line, item.lines, desc[15]));
    end
    if (int'(desc[17:16]) != item.dtype) begin
      fail($sformatf("op %0d result dtype %0d, expected %0d", op, desc[17:16], item.dtype));
    end
    if (desc[18] != item.failed) begin
      fail($sformatf("op %0d result failed flag %b, expected %b", op, desc[18], item.failed));
    end
    if (!item.failed && data !== item.data[512*line +: 512]) begin
      for (int e = 0; e < 16; e++) begin
        if (data[32*e +: 32] !== item.data[512*line + 32*e +: 32]) begin
          fail($sformatf("op %0d line %0d element %0d is %h, expected %h", op, line, e,
                         data[32*e +: 32], item.data[512*line + 32*e +: 32]));
          break;
        end
      end
    end
    if (line >= item.lines - 1) begin
      void'(expect_queue[op].pop_front());
      out_op = -1;
      results_done++;
      done_count[op]++;
    end else begin
      out_op   = op;
      out_line = line + 1;
    end
  endtask

  function automatic int expected_total();
    int total;
    total = 0;
    for (int o = 0; o < 64; o++) begin
      total += expect_queue[o].size();
    end
    return total;
  endfunction

  function automatic int queued_total();
    return port_queue[0].size() + port_queue[1].size() + port_queue[2].size() + port_queue[3].size();
  endfunction

  // Drops everything in flight after rst_n
  function automatic void flush_traffic();
    for (int p = 0; p < 4; p++) begin
      port_queue[p].delete();
    end
    for (int o = 0; o < 64; o++) begin
      expect_queue[o].delete();
    end
    out_op = -1;
  endfunction

  // ==========================================================================
  // Traffic planning
  // ==========================================================================
  function automatic logic [31:0] random_element(int dtype, int range);
    logic [31:0] bits;
    bits = random32();
    return shape_element(dtype, range, bits, random32());
  endfunction

  function automatic void fill_contributions(logic [63:0] ranks, int lines, int dtype, int range);
    for (int r = 0; r < 64; r++) begin
      if (ranks[r]) begin
        for (int l = 0; l < lines; l++) begin
          for (int e = 0; e < 16; e++) begin
            contrib[r][l][32*e +: 32] = random_element(dtype, range);
          end
        end
      end
    end
  endfunction

  // Sum of the given ranks' contributions in increasing rank order
  function automatic void expect_sum(int op, logic [63:0] ranks, int lines, int dtype, bit failed);
    result_t item;
    bit      first;

    item.lines  = lines;
    item.dtype  = dtype;
    item.failed = failed;
    item.data   = '0;
    for (int l = 0; l < lines; l++) begin
      first = 1'b1;
      for (int r = 0; r < 64; r++) begin
        if (ranks[r]) begin
          if (first) begin
            item.data[512*l +: 512] = contrib[r][l];
          end else begin
            item.data[512*l +: 512] = line_add(dtype, item.data[512*l +: 512], contrib[r][l]);
          end
          first = 1'b0;
        end
      end
    end
    expect_queue[op].push_back(item);
  endfunction

  function automatic void queue_beat(int port, logic [63:0] desc, logic [511:0] data, int gap, int ticket);
    beat_t beat;
    beat.data   = data;
    beat.desc   = desc;
    beat.gap    = gap;
    beat.ticket = ticket;
    if (desc_noise) begin
      beat.desc[63:18] = {random32(), random32()};
    end
    if (divert) begin
      later_queue[port].push_back(beat);
    end else begin
      port_queue[port].push_back(beat);
    end
  endfunction

  // Beats set aside while divert was set go out behind everything queued
  function automatic void release_later();
    for (int p = 0; p < 4; p++) begin
      while (later_queue[p].size() > 0) begin
        port_queue[p].push_back(later_queue[p].pop_front());
      end
    end
  endfunction

  function automatic void queue_packet(int port, int op, int rank, int lines, int dtype,
                                       int ticket, int gap, int inner_gap);
    for (int l = 0; l < lines; l++) begin
      queue_beat(port, make_desc(op, rank, l, l == lines - 1, dtype), contrib[rank][l],
                 l == 0 ? gap : inner_gap, ticket);
    end
  endfunction

  // Port choice per rank: 0 to 3 fixed, 4 random, 5 rank modulo 4, 6 two ports
  function automatic void plan_operation(int op, logic [63:0] mask, int lines, int dtype, int range,
                                         int ticket, int port_mode, int gap_percent);
    int port;
    int gap;
    int inner;

    fill_contributions(mask, lines, dtype, range);
    expect_sum(op, mask, lines, dtype, 1'b0);
    for (int r = 0; r < 64; r++) begin
      if (mask[r]) begin
        case (port_mode)
          0, 1, 2, 3: port = port_mode;
          4: port = random_below(4);
          5: port = r % 4;
          default: port = (r % 2 == 0) ? (op % 4) : ((op + 1) % 4);
        endcase
        gap   = chance(gap_percent) ? random_below(12) : 0;
        inner = chance(gap_percent / 4) ? random_below(3) : 0;
        queue_packet(port, op, r, lines, dtype, ticket, gap, inner);
      end
    end
  endfunction

  function automatic logic [63:0] random_mask();
    logic [63:0] mask;
    int          pick;
    pick = random_below(10);
    if (pick == 0) begin
      mask = {random32(), random32()};
    end else if (pick == 1) begin
      mask = '1;
    end else if (pick < 5) begin
      // Few ranks shared by many ops, so that clears of one rank meet
      mask = 64'(random32() & 32'hFF);
    end else begin
      mask = '0;
      for (int i = 0; i <= random_below(10); i++) begin
        mask[random_below(64)] = 1'b1;
      end
    end
    if (mask == 0) begin
      mask[random_below(64)] = 1'b1;
    end
    return mask;
  endfunction

  // ==========================================================================
  // APB master
  // ==========================================================================
  int          apb_waits_max = 0;
  bit          shadow_valid  = 1'b0;
  logic [31:0] shadow_select = '0;
  logic [31:0] shadow_lo     = '0;
  logic [31:0] shadow_hi     = '0;
  logic [31:0] shadow_config = '0;

  // One process drives the bus for every caller. With start_now the setup
  // phase is driven at once instead of after the next edge, so that an
  // access can open in the first cycle after a reset. A request made on the
  // edge that ends the last access follows it back to back, as APB allows;
  // any other request waits for the next edge, which keeps the distance
  // that the race sweeps count from it.
  bit          request_write    = 1'b0;
  logic [11:0] request_addr     = '0;
  logic [31:0] request_wdata    = '0;
  bit          request_now      = 1'b0;
  bit          request_lock     = 1'b0;
  int          request_count    = 0;
  int          response_count   = 0;
  logic [31:0] response_rdata   = '0;
  bit          response_slverr  = 1'b0;
  int          response_waits   = 0;
  bit          response_aborted = 1'b0;
  logic        slverr_before    = 1'b0;
  realtime     access_end       = -1.0;

  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit slverr, output int waits,
                              output bit aborted, input bit start_now = 1'b0);
    while (request_lock) begin
      @(posedge pclk);
    end
    request_lock  = 1'b1;
    request_write = write;
    request_addr  = addr;
    request_wdata = wdata;
    request_now   = start_now;
    request_count++;
    wait (response_count == request_count);
    rdata   = response_rdata;
    slverr  = response_slverr;
    waits   = response_waits;
    aborted = response_aborted;
    request_lock = 1'b0;
  endtask

  initial begin : apb_server
    forever begin
      wait (request_count != response_count);
      response_rdata   = '0;
      response_slverr  = 1'b0;
      response_waits   = 0;
      response_aborted = 1'b0;
      if (!request_now && $realtime != access_end) begin
        @(posedge pclk);
      end
      apb_sel    <= 1'b1;
      apb_enable <= 1'b0;
      apb_write  <= request_write;
      apb_addr   <= request_addr;
      apb_wdata  <= request_wdata;
      @(posedge pclk);
      apb_enable <= 1'b1;
      slverr_before = apb_slverr;
      forever begin
        @(posedge pclk);
        if (presetn !== 1'b1) begin
          response_aborted = 1'b1;
          break;
        end
        if (apb_ready === 1'b1) begin
          response_rdata  = apb_rdata;
          response_slverr = apb_slverr;
          if ($isunknown({apb_rdata, apb_slverr})) begin
            fail($sformatf("APB access to %h answered with unknown bits", request_addr));
          end
          break;
        end

        // apb_slverr counts only with apb_ready, and APB advises keeping it
        // low otherwise. A slave may hold its last response, so only a rise
        // in a wait state is flagged.
        if (apb_slverr === 1'b1 && slverr_before !== 1'b1) begin
          fail($sformatf("apb_slverr rose in wait state %0d of an access to %h", response_waits + 1,
                         request_addr));
        end
        slverr_before = apb_slverr;
        response_waits++;
        if (response_waits >= 400) begin
          fail($sformatf("APB access to %h has waited 400 pclk cycles", request_addr));
          response_aborted = 1'b1;
          break;
        end
      end
      if (response_waits > apb_waits_max) begin
        apb_waits_max = response_waits;
      end
      apb_sel    <= 1'b0;
      apb_enable <= 1'b0;
      access_end = $realtime;
      response_count++;
    end
  end

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    bit          slverr;
    int          waits;
    bit          aborted;
    apb_transfer(1'b1, addr, data, rdata, slverr, waits, aborted);
    if (slverr || aborted) begin
      fail($sformatf("write of %h to %h ended with slverr %b aborted %b", data, addr, slverr, aborted));
    end
  endtask

  task automatic reg_write_refused(logic [11:0] addr, logic [31:0] data, string what);
    logic [31:0] rdata;
    bit          slverr;
    int          waits;
    bit          aborted;
    apb_transfer(1'b1, addr, data, rdata, slverr, waits, aborted);
    if (!slverr) begin
      fail($sformatf("%s: write of %h to %h was not refused", what, data, addr));
    end
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    bit slverr;
    int waits;
    bit aborted;
    apb_transfer(1'b0, addr, '0, data, slverr, waits, aborted);
    if (slverr || aborted) begin
      fail($sformatf("read of %h ended with slverr %b aborted %b", addr, slverr, aborted));
    end
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, addr, data, value, mask));
    end
  endtask

  function automatic void forget_shadows();
    shadow_valid = 1'b0;
  endfunction

  // Setup registers are written only when they change
  task automatic select_op(int op);
    if (!shadow_valid) begin
      reg_write(REG_OP_MASK_LO, '0);
      reg_write(REG_OP_MASK_HI, '0);
      reg_write(REG_OP_CONFIG, '0);
      shadow_lo     = '0;
      shadow_hi     = '0;
      shadow_config = '0;
      shadow_select = 32'(op) ^ 32'h1;
      shadow_valid  = 1'b1;
    end
    if (shadow_select != 32'(op)) begin
      reg_write(REG_OP_SELECT, 32'(op));
      shadow_select = 32'(op);
    end
  endtask

  task automatic setup_op(int op, logic [63:0] mask, int lines, int dtype);
    logic [31:0] config_word;
    select_op(op);
    if (shadow_lo != mask[31:0]) begin
      reg_write(REG_OP_MASK_LO, mask[31:0]);
      shadow_lo = mask[31:0];
    end
    if (shadow_hi != mask[63:32]) begin
      reg_write(REG_OP_MASK_HI, mask[63:32]);
      shadow_hi = mask[63:32];
    end
    config_word = 32'(((lines - 1) & 7) | ((dtype & 3) << 4));
    if (shadow_config != config_word) begin
      reg_write(REG_OP_CONFIG, config_word);
      shadow_config = config_word;
    end
  endtask

  task automatic arm_op(int op, logic [63:0] mask, int lines, int dtype);
    logic [31:0] rdata;
    bit          slverr;
    int          waits;
    bit          aborted;
    setup_op(op, mask, lines, dtype);
    apb_transfer(1'b1, REG_OP_COMMAND, CMD_ARM, rdata, slverr, waits, aborted);
    if (slverr || aborted) begin
      apb_transfer(1'b0, REG_OP_STATUS, '0, rdata, slverr, waits, aborted);
      fail($sformatf("ARM of op %0d refused, OP_STATUS %h", op, rdata));
    end else begin
      arms_done++;
    end
  endtask

  task automatic arm_refused(int op, logic [63:0] mask, int lines, int dtype, string what);
    setup_op(op, mask, lines, dtype);
    reg_write_refused(REG_OP_COMMAND, CMD_ARM, what);
  endtask

  task automatic disarm_op(int op);
    select_op(op);
    reg_write(REG_OP_COMMAND, CMD_DISARM);
  endtask

  task automatic expect_op_status(int op, logic [31:0] mask, logic [31:0] value, string what);
    select_op(op);
    reg_expect(REG_OP_STATUS, mask, value, what);
  endtask

  function automatic logic [31:0] status_word(int state, bit failed, int expected, int remaining);
    return 32'(state) | (32'(failed) << 2) | (32'(expected) << 8) | (32'(remaining) << 16);
  endfunction

  task automatic expect_errors(int count, logic [31:0] flags, logic [31:0] last, logic [31:0] last_mask,
                               string what);
    reg_expect(REG_ERR_COUNT, 32'h0000FFFF, 32'(count), {what, " ERR_COUNT"});
    reg_expect(REG_ERR_FLAGS, 32'h0000007F, flags, {what, " ERR_FLAGS"});
    if (last_mask != 0) begin
      reg_expect(REG_ERR_LAST, last_mask, last, {what, " ERR_LAST"});
    end
  endtask

  task automatic clear_errors();
    reg_write(REG_ERR_FLAGS, 32'h7F);
    reg_write(REG_ERR_COUNT, 32'h0);
  endtask

  // ==========================================================================
  // Waiting
  // ==========================================================================
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ports(int limit, string what);
    int waited;
    waited = 0;
    while (queued_total() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: %0d beats still queued after %0d cycles (%0d %0d %0d %0d)", what, queued_total(),
                       limit, port_queue[0].size(), port_queue[1].size(), port_queue[2].size(),
                       port_queue[3].size()));
        flush_traffic();
        return;
      end
    end
  endtask

  task automatic wait_results(int limit, string what);
    int waited;
    waited = 0;
    while (expected_total() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        for (int o = 0; o < 64; o++) begin
          if (expect_queue[o].size() > 0) begin
            fail($sformatf("%s: result of op %0d missing after %0d cycles", what, o, limit));
            break;
          end
        end
        flush_traffic();
        return;
      end
    end
  endtask

  task automatic wait_traffic(int limit, string what);
    wait_ports(limit, what);
    wait_results(limit, what);
  endtask

  task automatic wait_op_free(int op, int limit);
    int waited;
    waited = 0;
    while (expect_queue[op].size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("op %0d still busy after %0d cycles", op, limit));
        flush_traffic();
        return;
      end
    end
  endtask

  task automatic expect_quiet_end(string what);
    reg_expect(REG_PARK_USED, 32'h3F, 32'h0, {what, " PARK_USED"});
    reg_expect(REG_ERR_COUNT, 32'hFFFF, 32'h0, {what, " ERR_COUNT"});
    reg_expect(REG_FAILED_LO, '1, 32'h0, {what, " FAILED_LO"});
    reg_expect(REG_FAILED_HI, '1, 32'h0, {what, " FAILED_HI"});
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  function automatic real rst_min_ns();
    return (32.0 * clk_period > 4.0 * pclk_period) ? 32.0 * clk_period : 4.0 * pclk_period;
  endfunction

  // Moves off the clk edges, so that an asynchronous reset never ties with one
  task automatic wait_off_edge(real fraction);
    @(negedge clk);
    #(clk_period * fraction);
  endtask

  task automatic wait_core_ready(int limit, string what);
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
      if (polls > limit) begin
        fail($sformatf("%s: STATUS bit 0 still set after %0d reads", what, limit));
        return;
      end
    end while (status[0]);
  endtask

  task automatic power_on_reset();
    rst_n     = 1'b0;
    presetn   = 1'b0;
    sns_rst_n = 1'b0;
    #(rst_min_ns() + 2.0 * pclk_period);
    wait_off_edge(0.3);
    sns_rst_n = 1'b1;
    #(1.3);
    presetn = 1'b1;
    #(2.1);
    rst_n = 1'b1;
    forget_shadows();
    wait_core_ready(20, "power-on reset");
  endtask

  // ==========================================================================
  // FP32 adder self-check
  // ==========================================================================
  logic [31:0] vectors [0:16383];

  task automatic selfcheck_fp32();
    int count;
    int errors;
    logic [31:0] sum;

    for (int i = 0; i < 16384; i++) begin
      vectors[i] = '0;
    end
    $readmemh("tests/cases/fp32_add.hex", vectors);
    count = -1;
    for (int i = 0; i + 2 < 16384; i += 3) begin
      if (vectors[i] === 32'hFFFFFFFF && vectors[i+1] === 32'hFFFFFFFF && vectors[i+2] === 32'hFFFFFFFF) begin
        count = i / 3;
        break;
      end
    end
    if (count < 4000) begin
      fail($sformatf("FP32 vector file missing or short (%0d vectors)", count));
      return;
    end
    errors = 0;
    for (int v = 0; v < count; v++) begin
      sum = fp32_add(vectors[3*v], vectors[3*v+1]);
      if (sum !== vectors[3*v+2] || fp32_add(vectors[3*v+1], vectors[3*v]) !== vectors[3*v+2]) begin
        errors++;
        if (errors <= 3) begin
          fail($sformatf("bench FP32 adder: %h + %h = %h, vector says %h", vectors[3*v], vectors[3*v+1],
                         sum, vectors[3*v+2]));
        end
      end
    end
    $display("FP32 adder self-check: %0d vectors, %0d mismatches", count, errors);
  endtask

  // ==========================================================================
  // Test: throughput workload
  // ==========================================================================
  task automatic test_workload();
    logic [31:0] capability;
    int          lanes;
    real         rate;
    real         peak;
    longint      start;

    selfcheck_fp32();

    reg_read(REG_CAPABILITY, capability);
    lanes = int'(capability[7:0]);
    if (capability[31:8] !== 24'h402004 || lanes < 8 || lanes > 16) begin
      fail($sformatf("CAPABILITY reads %h", capability));
    end

    // Port p carries ops p, p+4, ... with ranks 0 to 15 in order
    res_ready_pct = 97;
    for (int op = 0; op < 64; op++) begin
      plan_operation(op, 64'hFFFF, 8, op < 32 ? DT_FP32 : DT_INT32, op % 5, 64, op % 4, 0);
    end
    for (int op = 0; op < 64; op++) begin
      arm_op(op, 64'hFFFF, 8, op < 32 ? DT_FP32 : DT_INT32);
    end
    start        = cycle;
    count_window = 1'b1;
    wait_traffic(20000, "workload");
    count_window = 1'b0;

    if (window_beats != 8192) begin
      fail($sformatf("workload counted %0d beats", window_beats));
    end
    rate = real'(window_beats) / real'(last_accept - first_accept + 1);
    $display("FIGURE beats_per_cycle %0.4f", rate);

    // Four beats per cycle with 16 lanes, two with 8. The 1% allows for the
    // ports taking their first and last beats on different edges.
    peak = (lanes == 16) ? 4.0 : 2.0;
    if (rate < 0.99 * peak) begin
      fail($sformatf("workload took %0.4f beats per cycle, expected %0.1f", rate, peak));
    end
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE cycles %0d", cycle - start);

    fp32_corners();
    expect_quiet_end("workload");
  endtask

  // Each corner pair fills a whole line, so that every lane adds it. Rank 0
  // is stored and rank 1 added.
  task automatic fp32_corners();
    logic [31:0] stored;
    logic [31:0] data;

    for (int op = 0; op < (CORNER_CASES + 7) / 8; op++) begin
      arm_op(op, 64'h3, 8, DT_FP32);
      for (int l = 0; l < 8; l++) begin
        corner_pair((8 * op + l) % CORNER_CASES, stored, data);
        contrib[0][l] = {16{stored}};
        contrib[1][l] = {16{data}};
      end
      expect_sum(op, 64'h3, 8, DT_FP32, 1'b0);
      queue_packet(op % 4, op, 0, 8, DT_FP32, 0, 0, 0);
      queue_packet((op + 1) % 4, op, 1, 8, DT_FP32, 0, 0, 0);
    end
    wait_traffic(5000, "FP32 corner pairs");
  endtask

  // ==========================================================================
  // Test: order check, parking and replay
  // ==========================================================================
  task automatic test_order();

    // Ranks of one op interleaved over two ports at full rate
    arm_op(4, 64'hF, 8, DT_FP32);
    plan_operation(4, 64'hF, 8, DT_FP32, 0, 0, 6, 0);
    arm_op(6, 64'hF, 8, DT_FP32);
    fill_contributions(64'hF, 8, DT_FP32, 0);
    expect_sum(6, 64'hF, 8, DT_FP32, 1'b0);
    queue_packet(1, 6, 0, 8, DT_FP32, 0, 0, 0);
    queue_packet(0, 6, 1, 8, DT_FP32, 0, 0, 0);
    queue_packet(1, 6, 2, 8, DT_FP32, 0, 0, 0);
    queue_packet(0, 6, 3, 8, DT_FP32, 0, 0, 0);
    wait_traffic(2000, "two-port interleave");

    // Sixteen ranks spread over four ports, both ways round
    arm_op(7, 64'hFFFF, 8, DT_FP32);
    plan_operation(7, 64'hFFFF, 8, DT_FP32, 3, 0, 5, 0);
    arm_op(8, 64'hFFFF0000_00000000, 4, DT_FP32);
    fill_contributions(64'hFFFF0000_00000000, 4, DT_FP32, 0);
    expect_sum(8, 64'hFFFF0000_00000000, 4, DT_FP32, 1'b0);
    for (int r = 48; r < 64; r++) begin
      queue_packet(3 - r % 4, 8, r, 4, DT_FP32, 0, 0, 0);
    end
    wait_traffic(3000, "four-port interleave");

    // Same line back to back, L = 1 and 2, one port and all ports
    arm_op(9, '1, 1, DT_FP32);
    plan_operation(9, '1, 1, DT_FP32, 0, 0, 2, 0);
    arm_op(10, '1, 2, DT_FP32);
    plan_operation(10, '1, 2, DT_FP32, 0, 0, 3, 0);
    wait_traffic(3000, "same line on one port");
    arm_op(11, '1, 1, DT_FP32);
    plan_operation(11, '1, 1, DT_FP32, 1, 0, 5, 0);
    arm_op(12, '1, 2, DT_INT32);
    plan_operation(12, '1, 2, DT_INT32, 0, 0, 5, 0);
    wait_traffic(3000, "same line on all ports");

    // Park buffer full: 47 early packets while rank 0 is held back, and a
    // second op on another port must go on meanwhile
    arm_op(13, 64'h0000FFFF_FFFFFFFF, 2, DT_FP32);
    fill_contributions(64'h0000FFFF_FFFFFFFF, 2, DT_FP32, 0);
    expect_sum(13, 64'h0000FFFF_FFFFFFFF, 2, DT_FP32, 1'b0);
    queue_packet(0, 13, 0, 2, DT_FP32, 0, 1500, 0);
    for (int r = 1; r < 48; r++) begin
      queue_packet(1, 13, r, 2, DT_FP32, 0, 0, 0);
    end
    wait_quiet_port(1, 60, 2000);
    reg_expect(REG_PARK_USED, 32'h3F, 32'd32, "park buffer full");
    if (accepted[1] < 64) begin
      fail($sformatf("port 1 stopped after %0d beats with the park buffer not full", accepted[1]));
    end
    arm_op(14, 64'hFF, 8, DT_INT32);
    plan_operation(14, 64'hFF, 8, DT_INT32, 0, 0, 2, 0);
    wait_op_free(14, 2000);
    if (port_queue[1].size() == 0 || port_queue[0].size() == 0) begin
      fail("op 14 finished only after the park buffer had drained");
    end
    wait_traffic(4000, "park buffer full");

    // A parked packet frees its port: on each port an early rank parks and a
    // later op behind it completes while the expected rank is held back
    for (int p = 0; p < 4; p++) begin
      arm_op(16 + p, 64'h3, 4, DT_INT32);
      fill_contributions(64'h3, 4, DT_INT32, 0);
      expect_sum(16 + p, 64'h3, 4, DT_INT32, 1'b0);
      queue_packet(p, 16 + p, 1, 4, DT_INT32, 0, 0, 0);
      queue_packet((p + 1) % 4, 16 + p, 0, 4, DT_INT32, 0, 700, 0);
      arm_op(20 + p, 64'h8000_0000_0000_0001, 2, DT_FP32);
      plan_operation(20 + p, 64'h8000_0000_0000_0001, 2, DT_FP32, 0, 0, p, 0);
      wait_op_free(20 + p, 800);
      reg_expect(REG_PARK_USED, 32'h3F, 32'h1, $sformatf("rank parked from port %0d", p));
      if (expect_queue[16 + p].size() == 0) begin
        fail($sformatf("op %0d finished before its expected rank was sent", 16 + p));
      end
      wait_traffic(2000, "parked packet per port");
    end

    // Two final packets after the same drain job
    for (int p = 0; p < 4; p++) begin
      shared_job_case(p, 24 + 4 * p);
    end
    for (int p = 0; p < 4; p++) begin
      claimed_job_case(p, 24 + 5 * p);
    end

    // Replays among ports at full rate
    replay_under_load(40, 0, 44);
    replay_under_load(41, 2, 48);

    // One-line packets of one op back to back after replays
    replay_same_word(54, 56);

    // Replays beside a one-line stream on the next slice
    replay_beside_stream(56, 1);
    replay_beside_stream(58, 3);

    // Row reads of port 3 against the replays
    row_read_sweep(0, 20, 20);

    // Random in-order traffic over many ops
    random_rounds(4, 12, 100, 20);
    expect_quiet_end("order");
  endtask

  // With the result port closed, a final packet holds the drain job of its
  // port. Rank 1 of op first_op, parked from that port, becomes a final
  // packet to be replayed, and the final packet of another op waits at the
  // same port. Both want the port's job once the result port opens.
  task automatic shared_job_case(int port, int first_op);
    string what;

    what = $sformatf("final packets sharing the job of port %0d", port);
    res_hold_low = 1'b1;
    arm_op(first_op, 64'h3, 2, DT_FP32);
    arm_op(first_op + 1, 64'h1, 8, DT_INT32);
    arm_op(first_op + 2, 64'h1, 2, DT_FP32);
    arm_op(first_op + 3, 64'h1, 2, DT_INT32);
    fill_contributions(64'h3, 2, DT_FP32, 0);
    expect_sum(first_op, 64'h3, 2, DT_FP32, 1'b0);
    queue_packet(port, first_op, 1, 2, DT_FP32, 0, 0, 0);
    queue_packet((port + 1) % 4, first_op, 0, 2, DT_FP32, 0, 120, 0);
    plan_operation(first_op + 1, 64'h1, 8, DT_INT32, 0, 0, port, 0);
    plan_operation(first_op + 2, 64'h1, 2, DT_FP32, 1, 0, port, 0);
    plan_operation(first_op + 3, 64'h1, 2, DT_INT32, 0, 0, port, 0);
    wait_cycles(300);
    res_hold_low = 1'b0;
    wait_traffic(2000, what);
  endtask

  // As above, with two 8-line results ahead of the waiting final packet, so
  // that the result queue is full and the port's job is still held when the
  // replay claims it. The replay must then take the job alone.
  task automatic claimed_job_case(int port, int first_op);
    string what;

    what = $sformatf("replay claiming the held job of port %0d", port);
    res_hold_low = 1'b1;
    arm_op(first_op, 64'h3, 2, DT_FP32);
    for (int i = 1; i < 5; i++) begin
      arm_op(first_op + i, 64'h1, i < 3 ? 8 : 2, DT_INT32);
    end
    fill_contributions(64'h3, 2, DT_FP32, 0);
    expect_sum(first_op, 64'h3, 2, DT_FP32, 1'b0);
    queue_packet(port, first_op, 1, 2, DT_FP32, 0, 0, 0);
    queue_packet((port + 1) % 4, first_op, 0, 2, DT_FP32, 0, 150, 0);
    for (int i = 1; i < 5; i++) begin
      plan_operation(first_op + i, 64'h1, i < 3 ? 8 : 2, DT_INT32, 0, 0, port, 0);
    end
    wait_cycles(400);
    res_hold_low = 1'b0;
    wait_traffic(2000, what);
  endtask

  // Rank 1 of op parks from one port while the next port sums rank 0, so it
  // replays while the four ports carry ops load_op to load_op + 3 at one
  // beat per cycle, each port on its own slice. The replay must take its
  // turns at the slices among them.
  task automatic replay_under_load(int op, int port, int load_op);
    arm_op(op, 64'h3, 8, DT_FP32);
    for (int p = 0; p < 4; p++) begin
      arm_op(load_op + p, 64'hFFFF, 8, DT_FP32);
    end
    fill_contributions(64'h3, 8, DT_FP32, 0);
    expect_sum(op, 64'h3, 8, DT_FP32, 1'b0);
    queue_packet(port, op, 1, 8, DT_FP32, 0, 0, 0);
    queue_packet(port + 1, op, 0, 8, DT_FP32, 0, 0, 0);
    for (int p = 0; p < 4; p++) begin
      plan_operation(load_op + p, 64'hFFFF, 8, DT_FP32, 0, 0, p, 0);
    end
    wait_traffic(3000, $sformatf("replay of op %0d among ports at full rate", op));
  endtask

  // Packets of one line all write the same word, so each must wait its
  // turn behind the one before. Op fill_op parks ranks 1 to 31, and rank 1
  // of op fills the last entry, so that rank 2 waits at port 2. Rank 0 of
  // op then starts a replay with rank 2 right behind it from the port, and
  // rank 0 of fill_op starts 31 replays in a row.
  task automatic replay_same_word(int op, int fill_op);
    arm_op(op, 64'h7, 1, DT_FP32);
    arm_op(fill_op, 64'hFFFFFFFF, 1, DT_INT32);
    fill_contributions(64'h7, 1, DT_FP32, 3);
    expect_sum(op, 64'h7, 1, DT_FP32, 1'b0);
    queue_packet(0, op, 1, 1, DT_FP32, 0, 60, 0);
    queue_packet(2, op, 2, 1, DT_FP32, 0, 80, 0);
    queue_packet(3, op, 0, 1, DT_FP32, 0, 150, 0);
    fill_contributions(64'hFFFFFFFF, 1, DT_INT32, 0);
    expect_sum(fill_op, 64'hFFFFFFFF, 1, DT_INT32, 1'b0);
    for (int r = 1; r < 32; r++) begin
      queue_packet(1, fill_op, r, 1, DT_INT32, 0, 0, 0);
    end
    wait_op_free(op, 1000);
    queue_packet(0, fill_op, 0, 1, DT_INT32, 0, 0, 0);
    wait_traffic(1000, "one-line packets after replays");
  endtask

  // Op fill_op parks ranks 1 to 31 and replays them in a row once rank 0
  // arrives. Meanwhile port 1 sends one-line packets of stream_op, whose
  // line sits on the next slice up, in pairs. The gaps between pairs let the
  // port queue run empty, so that the first of a pair meets the replay beats
  // at every phase, and the second must still wait its turn behind it.
  task automatic replay_beside_stream(int fill_op, int stream_op);
    logic [511:0] first_line;
    logic [63:0]  stream_mask;
    string        what;

    what = $sformatf("replays of op %0d beside a stream of op %0d", fill_op, stream_op);
    arm_op(fill_op, 64'hFFFFFFFF, 1, DT_INT32);
    arm_op(stream_op, 64'hFFFF_FFFFFFFF, 1, DT_INT32);
    fill_contributions(64'hFFFFFFFF, 1, DT_INT32, 0);
    expect_sum(fill_op, 64'hFFFFFFFF, 1, DT_INT32, 1'b0);
    first_line = contrib[0][0];
    for (int r = 1; r < 32; r++) begin
      queue_packet(2, fill_op, r, 1, DT_INT32, 0, 0, 0);
    end
    settle(500, what);
    reg_expect(REG_PARK_USED, 32'h3F, 32'd31, {what, " PARK_USED"});

    queue_beat(3, make_desc(fill_op, 0, 0, 1, DT_INT32), first_line, 6, 0);
    stream_mask = 64'hFFFF_FFFFFFFF;
    fill_contributions(stream_mask, 1, DT_INT32, 0);
    expect_sum(stream_op, stream_mask, 1, DT_INT32, 1'b0);
    for (int r = 0; r < 48; r++) begin
      queue_packet(1, stream_op, r, 1, DT_INT32, 0, (r % 2 == 0) ? 6 + (r / 2) % 3 : 0, 0);
    end
    wait_traffic(2000, what);
  endtask

  // Op first_op + i parks rank 1 from port 0. Port 3 then sends its rank 0,
  // whose end starts the replay of rank 1, and after a gap of i cycles rank
  // i of row_op. In one of the gaps the replay and port 3 ask for their rows
  // in the same cycle, and the row port must serve both in turn.
  task automatic row_read_sweep(int first_op, int count, int row_op);
    logic [511:0] zero_lines [32];
    logic [511:0] row_lines  [32];
    logic [63:0]  row_mask;
    string        what;

    what     = $sformatf("row reads of port 3 against replays, ops %0d to %0d", first_op, first_op + count - 1);
    row_mask = (64'd1 << count) - 1;
    arm_op(row_op, row_mask, 1, DT_INT32);
    fill_contributions(row_mask, 1, DT_INT32, 0);
    expect_sum(row_op, row_mask, 1, DT_INT32, 1'b0);
    for (int i = 0; i < count; i++) begin
      row_lines[i] = contrib[i][0];
    end
    for (int i = 0; i < count; i++) begin
      arm_op(first_op + i, 64'h3, 1, DT_INT32);
      fill_contributions(64'h3, 1, DT_INT32, 0);
      expect_sum(first_op + i, 64'h3, 1, DT_INT32, 1'b0);
      zero_lines[i] = contrib[0][0];
      queue_packet(0, first_op + i, 1, 1, DT_INT32, 0, 0, 0);
    end
    settle(500, what);
    reg_expect(REG_PARK_USED, 32'h3F, 32'(count), {what, " PARK_USED"});

    for (int i = 0; i < count; i++) begin
      queue_beat(3, make_desc(first_op + i, 0, 0, 1, DT_INT32), zero_lines[i], 40, 0);
      queue_beat(3, make_desc(row_op, i, 0, 1, DT_INT32), row_lines[i], i, 0);
    end
    wait_traffic(3000, what);
  endtask

  // Random traffic: rounds of ops armed in order, each op on random ports.
  // An op is planned and armed once its previous result has left.
  task automatic random_rounds(int rounds, int ops_per_round, int res_pct_low, int gap_percent);
    bit          used [64];
    int          op;
    int          picked;
    logic [63:0] mask;
    int          lines;
    int          dtype;

    for (int round = 0; round < rounds; round++) begin
      for (int o = 0; o < 64; o++) begin
        used[o] = 1'b0;
      end
      picked = 0;
      while (picked < ops_per_round) begin
        op = random_below(64);
        if (!used[op]) begin
          used[op] = 1'b1;
          picked++;
          mask  = random_mask();
          lines = 1 + random_below(8);
          dtype = random_below(2);
          wait_op_free(op, 20000);
          plan_operation(op, mask, lines, dtype, random_below(5), arms_done + 1, random_below(7), gap_percent);
          res_ready_pct = res_pct_low + random_below(101 - res_pct_low);
          arm_op(op, mask, lines, dtype);
        end
      end
    end
    wait_traffic(40000, "random rounds");
    res_ready_pct = 100;
  endtask

  // Samples PARK_USED alongside the traffic
  bit sampling  = 1'b0;
  int park_peak = 0;

  task automatic sample_park_used();
    logic [31:0] data;
    sampling  = 1'b1;
    park_peak = 0;
    fork
      while (sampling) begin
        reg_read(REG_PARK_USED, data);
        if (data[5:0] > 32) begin
          fail($sformatf("PARK_USED reads %0d", data[5:0]));
        end
        if (int'(data[5:0]) > park_peak) begin
          park_peak = int'(data[5:0]);
        end
        repeat (7) @(posedge pclk);
      end
    join_none
  endtask

  // ==========================================================================
  // Test: random traffic
  // ==========================================================================
  task automatic test_random();
    port_withdraw = 1'b1;
    idle_noise    = 1'b1;
    desc_noise    = 1'b1;
    sample_park_used();
    random_rounds(6, 10, 20, 30);
    sampling = 1'b0;
    $display("park buffer peak %0d entries", park_peak);
    port_withdraw = 1'b0;
    idle_noise    = 1'b0;
    desc_noise    = 1'b0;
    expect_quiet_end("random");
  endtask

  // ==========================================================================
  // Test: result back-pressure
  // ==========================================================================
  task automatic test_backpressure();
    int total;

    // Full traffic against a closed result port
    res_hold_low = 1'b1;
    for (int op = 0; op < 16; op++) begin
      plan_operation(op, 64'hFF, 8, op % 2 == 0 ? DT_FP32 : DT_INT32, 0, 16, op % 4, 0);
    end
    for (int op = 0; op < 16; op++) begin
      arm_op(op, 64'hFF, 8, op % 2 == 0 ? DT_FP32 : DT_INT32);
    end
    wait_cycles(2500);
    total = accepted[0] + accepted[1] + accepted[2] + accepted[3];
    $display("result port closed: %0d of 1024 beats taken", total);
    if (res_transfers != 0) begin
      fail("result transferred with res_ready low");
    end
    res_hold_low = 1'b0;
    wait_traffic(6000, "result port reopened");

    // Long stretches low and high
    for (int op = 16; op < 40; op++) begin
      plan_operation(op, 64'hFF, 8, DT_FP32, 0, arms_done + op - 15, op % 4, 0);
    end
    fork
      begin
        for (int op = 16; op < 40; op++) begin
          arm_op(op, 64'hFF, 8, DT_FP32);
        end
      end
      begin
        repeat (8) begin
          res_hold_low = 1'b1;
          wait_cycles(200 + random_below(400));
          res_hold_low = 1'b0;
          wait_cycles(20 + random_below(100));
        end
      end
    join
    wait_traffic(8000, "stretches of res_ready");

    // Random res_ready under random traffic
    random_rounds(3, 16, 5, 10);
    res_ready_pct = 100;
    expect_quiet_end("backpressure");
  endtask

  // ==========================================================================
  // Test: result port rate
  // ==========================================================================
  // Results of single-participant operations wait behind a closed result
  // port, and then every beat must leave in the cycle after the one before.
  task automatic waiting_results(string what, int first_op, int count, int lines [4]);
    int beats;

    res_hold_low = 1'b1;
    beats        = 0;
    for (int i = 0; i < count; i++) begin
      plan_operation(first_op + i, 64'h1 << i, lines[i], i % 2 == 0 ? DT_FP32 : DT_INT32, 0,
                     arms_done + count, i, 0);
      beats += lines[i];
    end
    for (int i = 0; i < count; i++) begin
      arm_op(first_op + i, 64'h1 << i, lines[i], i % 2 == 0 ? DT_FP32 : DT_INT32);
    end
    wait_cycles(400);
    for (int i = 0; i < count; i++) begin
      expect_op_status(first_op + i, 32'h3, 32'(STATE_DRAINING), {what, " OP_STATUS"});
    end

    rate_last    = -1;
    rate_beats   = 0;
    rate_holes   = 0;
    rate_watch   = 1'b1;
    res_hold_low = 1'b0;
    wait_results(2000, what);
    rate_watch   = 1'b0;

    $display("%s: %0d beats in %0d cycles, %0d holes", what, rate_beats, rate_last - rate_first + 1,
             rate_holes);
    if (rate_beats != beats) begin
      fail($sformatf("%s: %0d beats left, expected %0d", what, rate_beats, beats));
    end
    if (rate_holes != 0) begin
      fail($sformatf("%s: %0d holes in the result stream, first %s", what, rate_holes, rate_first_hole));
    end
  endtask

  task automatic test_result_rate();
    res_ready_pct = 100;
    waiting_results("four results of 8 lines", 0, 4, '{8, 8, 8, 8});
    waiting_results("two results of 8 lines", 9, 2, '{8, 8, 0, 0});
    waiting_results("four results of 4 lines", 21, 4, '{4, 4, 4, 4});
    waiting_results("four results of 3 to 7 lines", 34, 4, '{7, 3, 6, 5});
    waiting_results("three results of 5 lines", 47, 3, '{5, 5, 5, 0});
    waiting_results("four results of 8 lines again", 58, 4, '{8, 8, 8, 8});
    expect_quiet_end("result rate");
  endtask

  // ==========================================================================
  // Test: errors
  // ==========================================================================
  // Sends the queued beats and gives the design time to judge them
  task automatic settle(int limit, string what);
    wait_ports(limit, what);
    wait_cycles(60);
  endtask

  task automatic test_errors();
    int rank;
    int op;

    clear_errors();

    // Head rules
    arm_op(1, 64'h21, 2, DT_FP32);
    queue_beat(2, make_desc(1, 0, 0, 0, 2), random_line(), 0, 0);
    queue_beat(2, make_desc(1, 0, 1, 1, 2), random_line(), 0, 0);
    settle(500, "malformed");
    expect_errors(1, 32'h01, err_last_word(E_MALFORMED, 1, 0, 2), 32'h7FFFF, "malformed dtype");
    clear_errors();

    queue_beat(3, make_desc(1, 0, 0, 1, 3), random_line(), 0, 0);
    settle(500, "malformed 3");
    expect_errors(1, 32'h01, err_last_word(E_MALFORMED, 1, 0, 3), 32'h7FFFF, "malformed dtype 3");
    clear_errors();

    queue_beat(0, make_desc(1, 5, 1, 1, DT_FP32), random_line(), 0, 0);
    settle(500, "head line");
    expect_errors(1, 32'h02, err_last_word(E_SEQUENCE, 1, 5, 0), 32'h7FFFF, "head with line 1");
    clear_errors();

    queue_beat(1, make_desc(2, 0, 0, 0, DT_FP32), random_line(), 0, 0);
    queue_beat(1, make_desc(2, 0, 1, 1, DT_FP32), random_line(), 0, 0);
    settle(500, "not armed");
    expect_errors(1, 32'h04, err_last_word(E_NOT_ARMED, 2, 0, 1), 32'h7FFFF, "not armed");
    clear_errors();

    queue_beat(2, make_desc(1, 5, 0, 0, DT_INT32), random_line(), 0, 0);
    queue_beat(2, make_desc(1, 5, 1, 1, DT_INT32), random_line(), 0, 0);
    settle(500, "dtype");
    expect_errors(1, 32'h08, err_last_word(E_DTYPE, 1, 5, 2), 32'h7FFFF, "dtype mismatch");
    clear_errors();

    queue_beat(3, make_desc(1, 7, 0, 0, DT_FP32), random_line(), 0, 0);
    queue_beat(3, make_desc(1, 7, 1, 1, DT_FP32), random_line(), 0, 0);
    settle(500, "rank");
    expect_errors(1, 32'h10, err_last_word(E_RANK, 1, 7, 3), 32'h7FFFF, "rank not a participant");
    clear_errors();

    // Op 1 still completes untouched
    fill_contributions(64'h21, 2, DT_FP32, 0);
    expect_sum(1, 64'h21, 2, DT_FP32, 1'b0);
    queue_packet(0, 1, 0, 2, DT_FP32, 0, 0, 0);
    queue_packet(0, 1, 5, 2, DT_FP32, 0, 0, 0);
    wait_traffic(1000, "op 1 after head errors");
    expect_errors(0, 32'h0, 32'h0, 32'h0, "op 1 after head errors");

    // Rank already summed
    arm_op(3, 64'h3, 1, DT_INT32);
    fill_contributions(64'h3, 1, DT_INT32, 0);
    expect_sum(3, 64'h3, 1, DT_INT32, 1'b0);
    queue_packet(0, 3, 0, 1, DT_INT32, 0, 0, 0);
    queue_beat(0, make_desc(3, 0, 0, 1, DT_INT32), random_line(), 40, 0);
    settle(500, "rank summed");
    expect_errors(1, 32'h10, err_last_word(E_RANK, 3, 0, 0), 32'h7FFFF, "rank already summed");
    expect_op_status(3, '1, status_word(STATE_ARMED, 0, 1, 1), "op 3 after duplicate");
    queue_packet(1, 3, 1, 1, DT_INT32, 0, 0, 0);
    wait_traffic(1000, "op 3");
    clear_errors();

    // Duplicate of a parked rank
    arm_op(4, 64'h7, 2, DT_FP32);
    fill_contributions(64'h7, 2, DT_FP32, 0);
    expect_sum(4, 64'h7, 2, DT_FP32, 1'b0);
    queue_packet(2, 4, 2, 2, DT_FP32, 0, 0, 0);
    queue_beat(2, make_desc(4, 2, 0, 0, DT_FP32), random_line(), 0, 0);
    queue_beat(2, make_desc(4, 2, 1, 1, DT_FP32), random_line(), 0, 0);
    settle(500, "parked duplicate");
    expect_errors(1, 32'h20, err_last_word(E_DUPLICATE, 4, 2, 2), 32'h7FFFF, "duplicate of a parked rank");
    reg_expect(REG_PARK_USED, 32'h3F, 32'd1, "one parked packet");
    queue_packet(3, 4, 0, 2, DT_FP32, 0, 0, 0);
    queue_packet(3, 4, 1, 2, DT_FP32, 0, 0, 0);
    wait_traffic(1000, "op 4");
    clear_errors();

    // Duplicate of the rank being summed: both copies carry the same data,
    // so the outcome does not depend on which head is judged first
    arm_op(5, 64'h3, 8, DT_FP32);
    fill_contributions(64'h3, 8, DT_FP32, 0);
    expect_sum(5, 64'h3, 8, DT_FP32, 1'b0);
    queue_packet(0, 5, 0, 8, DT_FP32, 0, 0, 0);
    queue_packet(2, 5, 0, 8, DT_FP32, 0, 4, 0);
    settle(500, "summed duplicate");
    expect_errors(1, 32'h20, err_last_word(E_DUPLICATE, 5, 0, 0), 32'h70FFF, "duplicate of the rank being summed");
    queue_packet(1, 5, 1, 8, DT_FP32, 0, 0, 0);
    wait_traffic(1000, "op 5");
    clear_errors();

    // Duplicate of a partly parked expected rank
    arm_op(6, 64'h3, 8, DT_INT32);
    fill_contributions(64'h3, 8, DT_INT32, 0);
    expect_sum(6, 64'h3, 8, DT_INT32, 1'b0);
    for (int l = 0; l < 8; l++) begin
      queue_beat(0, make_desc(6, 1, l, l == 7, DT_INT32), contrib[1][l], l == 3 ? 600 : 0, 0);
    end
    queue_packet(1, 6, 0, 8, DT_INT32, 0, 10, 0);
    for (int l = 0; l < 8; l++) begin
      queue_beat(1, make_desc(6, 1, l, l == 7, DT_INT32), random_line(), l == 0 ? 40 : 0, 0);
    end
    wait_cycles(200);
    expect_op_status(6, 32'h007F3F03, status_word(STATE_ARMED, 0, 1, 1), "op 6 waiting for a parked rank");
    reg_expect(REG_ERR_FLAGS, 32'h7F, 32'h20, "duplicate of a partly parked rank");
    reg_expect(REG_ERR_LAST, 32'h7FFFF, err_last_word(E_DUPLICATE, 6, 1, 1), "duplicate of a partly parked rank");
    wait_traffic(2000, "op 6");
    expect_errors(1, 32'h20, 32'h0, 32'h0, "op 6");
    clear_errors();

    // Broken packets, summed (rank 0) and parked (rank 1)
    for (int parked = 0; parked < 2; parked++) begin
      rank = parked;
      broken_case(20 + 4 * parked, rank, 0);
      broken_case(21 + 4 * parked, rank, 1);
      broken_case(22 + 4 * parked, rank, 2);
      broken_case(23 + 4 * parked, rank, 3);
    end

    // A rank ended on one port while another port sums the op, for the rank
    // after the one being summed and for a later one
    for (int broken = 1; broken < 3; broken++) begin
      arm_op(39 + broken, 64'hF, 4, DT_INT32);
      fill_contributions(64'hF, 4, DT_INT32, 0);
      expect_sum(39 + broken, 64'hF, 4, DT_INT32, 1'b1);
      for (int l = 0; l < 4; l++) begin
        queue_beat(0, make_desc(39 + broken, 0, l, l == 3, DT_INT32), contrib[0][l], l == 0 ? 0 : 20, 0);
      end
      for (int r = 1; r < 4; r++) begin
        if (r == broken) begin
          queue_beat(r, make_desc(39 + broken, r, 0, 0, DT_INT32), contrib[r][0], 4 + 2 * r, 0);
          queue_beat(r, make_desc(39 + broken, r, 1, 0, DT_INT32), contrib[r][1], 0, 0);
          queue_beat(r, make_desc(39 + broken, r, 3, 1, DT_INT32), contrib[r][3], 0, 0);
        end else begin
          queue_packet(r, 39 + broken, r, 4, DT_INT32, 0, 4 + 2 * r, 0);
        end
      end
      wait_traffic(1000, "rank ended while another port sums");
      expect_errors(2, 32'h02, err_last_word(E_SEQUENCE, 39 + broken, broken, broken), 32'h7FFFF,
                    "rank ended while another port sums");
      clear_errors();
    end

    // Broken final packet: every line still comes out, failed
    arm_op(30, 64'h3, 4, DT_FP32);
    fill_contributions(64'h3, 4, DT_FP32, 0);
    expect_sum(30, 64'h3, 4, DT_FP32, 1'b1);
    queue_packet(2, 30, 0, 4, DT_FP32, 0, 0, 0);
    queue_beat(2, make_desc(30, 1, 0, 0, DT_FP32), contrib[1][0], 30, 0);
    queue_beat(2, make_desc(30, 1, 1, 0, DT_FP32), contrib[1][1], 0, 0);
    queue_beat(2, make_desc(30, 1, 3, 1, DT_FP32), contrib[1][3], 0, 0);
    wait_traffic(1000, "broken final packet");
    expect_errors(2, 32'h02, err_last_word(E_SEQUENCE, 30, 1, 2), 32'h7FFFF, "broken final packet");
    expect_op_status(30, 32'h7, 32'h4, "op 30 after its failed result");
    reg_expect(REG_FAILED_LO, '1, 32'h4FF00000, "FAILED_LO after the broken cases");
    clear_errors();

    // A broken first packet leaves lines never written
    arm_op(31, 64'h3, 8, DT_INT32);
    fill_contributions(64'h3, 8, DT_INT32, 0);
    expect_sum(31, 64'h3, 8, DT_INT32, 1'b1);
    queue_beat(3, make_desc(31, 0, 0, 0, DT_INT32), contrib[0][0], 0, 0);
    queue_beat(3, make_desc(31, 0, 1, 1, DT_INT32), contrib[0][1], 0, 0);
    queue_packet(3, 31, 1, 8, DT_INT32, 0, 20, 0);
    wait_traffic(1000, "broken first packet");
    expect_errors(2, 32'h02, err_last_word(E_SEQUENCE, 31, 0, 3), 32'h7FFFF, "broken first packet");
    clear_errors();

    // Failed flags are cleared by ARM
    arm_op(30, 64'h1, 1, DT_INT32);
    fill_contributions(64'h1, 1, DT_INT32, 0);
    expect_sum(30, 64'h1, 1, DT_INT32, 1'b0);
    queue_packet(1, 30, 0, 1, DT_INT32, 0, 0, 0);
    wait_traffic(1000, "op 30 re-armed");
    expect_op_status(30, 32'h7, 32'h0, "op 30 after a clean result");
    reg_expect(REG_FAILED_LO, 32'h40000000, 32'h0, "FAILED_LO bit 30 after re-arm");
    reg_expect(REG_PARK_USED, 32'h3F, 32'h0, "PARK_USED after the error cases");
    clear_errors();

    // Ranks taken from the set two, three and four at a time
    for (int i = 0; i < 3; i++) begin
      op = (i == 0) ? 0 : (i == 1) ? 38 : 63;
      clear_burst(op, 4'b1111, 1);
      clear_burst(op, 4'b0111, 1);
      clear_burst(op, 4'b1111, 0);
      clear_burst(op, 4'b0110, 0);
    end

    // Three and four ranks taken at once from a count of ten or more
    clear_burst(55, 4'b0111, 1, 8);
    clear_burst(55, 4'b1111, 1, 8);
    clear_burst(55, 4'b0111, 1, 24);

    // Row reads after a break and after a dropped head. Keep the break cases
    // ahead of the drop cases on each port: in the other order the drop cases
    // were seen to miss the back-to-back row reads.
    for (int p = 0; p < 4; p++) begin
      for (int sent = 1; sent < 4; sent++) begin
        park_after_break(p, sent);
      end
      for (int delay = 0; delay < 4; delay++) begin
        row_after_drop(p, delay);
      end
    end

    restart_cases();
    long_drop_cases();
    rank_range_cases();
    park_entry_cases();

    // Parking during rank recovery
    for (int delay = 20; delay <= 30; delay++) begin
      park_beside_fixup(46, delay);
    end
  endtask

  // ==========================================================================
  // Breaks together, restarts and park entries
  // ==========================================================================
  // Single beats of this op end packets as foreign beats, and are dropped
  localparam int UNARMED_OP = 62;

  // Ranks 1 upwards park, one on each chosen port, and then break in the same
  // cycle, so several ranks leave the set at once. Ports 0 and 3 are one
  // station further out, and with lead 1 their breaking beats go a cycle
  // early to meet the others. Spare ranks above them stay in the set.
  task automatic clear_burst(int op, logic [3:0] ports, int lead, int spare = 0);
    logic [63:0] mask;
    int          count;
    int          rank;
    string       what;

    count = 0;
    for (int p = 0; p < 4; p++) begin
      count += int'(ports[p]);
    end
    what = $sformatf("%0d parked ranks of op %0d broken together, ports %b lead %0d spare %0d", count, op,
                     ports, lead, spare);
    mask = (64'd1 << (count + 2 + spare)) - 1;
    arm_op(op, mask, 2, DT_INT32);
    fill_contributions(mask, 2, DT_INT32, 0);
    expect_sum(op, mask, 2, DT_INT32, 1'b1);

    rank = 1;
    for (int p = 0; p < 4; p++) begin
      if (ports[p]) begin
        queue_beat(p, make_desc(op, rank, 0, 0, DT_INT32), contrib[rank][0], 0, 0);
        queue_beat(p, make_desc(UNARMED_OP, rank, 0, 1, DT_INT32), random_line(),
                   (p == 0 || p == 3) ? 30 - lead : 30, 0);
        rank++;
      end
    end
    settle(500, what);
    expect_errors(2 * count, 32'h06, 32'h0, 32'h0, what);
    expect_op_status(op, '1, status_word(STATE_ARMED, 1, 0, 2 + spare), what);

    // Rank 0 and the ranks above the broken ones complete the op, failed
    queue_packet(1, op, 0, 2, DT_INT32, 0, 0, 0);
    for (int r = count + 1; r < count + 2 + spare; r++) begin
      queue_packet(2, op, r, 2, DT_INT32, 0, 0, 0);
    end
    wait_traffic(1000, what);
    clear_errors();
  endtask

  // On each port a head with last set breaks at once, summed (rank 0) or
  // parked (rank 2), and the same rank follows right behind it. That rank
  // has ended, so the copy is a RANK error, never a duplicate.
  task automatic restart_cases();
    for (int p = 0; p < 4; p++) begin
      arm_op(48 + p, 64'hF, 4, DT_INT32);
    end
    for (int p = 0; p < 4; p++) begin
      fill_contributions(64'hF, 4, DT_INT32, 0);
      expect_sum(48 + p, 64'hF, 4, DT_INT32, 1'b1);
      queue_beat(p, make_desc(48 + p, 0, 0, 1, DT_INT32), contrib[0][0], 0, 0);
      queue_packet(p, 48 + p, 0, 4, DT_INT32, 0, 0, 0);
      queue_beat(p, make_desc(48 + p, 2, 0, 1, DT_INT32), contrib[2][0], 0, 0);
      queue_packet(p, 48 + p, 2, 4, DT_INT32, 0, 0, 0);
      queue_packet(p, 48 + p, 1, 4, DT_INT32, 0, 0, 0);
      queue_packet(p, 48 + p, 3, 4, DT_INT32, 0, 0, 0);
    end
    wait_traffic(2000, "rank sent again after a break on its head");
    expect_errors(16, 32'h12, 32'h0, 32'h0, "rank sent again after a break on its head");
    clear_errors();
  endtask

  // Rank 0 of op 10 breaks after a few lines on the head of rank 5 of op 11,
  // which must park. The port asked for the row of op 10 as its packet
  // started, and op 11 must be judged on its own row, in which rank 5 is
  // set, never on a row of op 10, where it is not.
  task automatic park_after_break(int port, int sent);
    string what;

    what = $sformatf("rank 5 of op 11 after a break after %0d lines on port %0d", sent, port);
    arm_op(10, 64'h3, 4, DT_INT32);
    arm_op(11, 64'h21, 1, DT_INT32);
    fill_contributions(64'h3, 4, DT_INT32, 0);
    expect_sum(10, 64'h3, 4, DT_INT32, 1'b1);
    for (int l = 0; l < sent; l++) begin
      queue_beat(port, make_desc(10, 0, l, 0, DT_INT32), contrib[0][l], 0, 0);
    end
    queue_packet((port + 2) % 4, 10, 1, 4, DT_INT32, 0, 200, 0);

    fill_contributions(64'h21, 1, DT_INT32, 0);
    expect_sum(11, 64'h21, 1, DT_INT32, 1'b0);
    queue_packet(port, 11, 5, 1, DT_INT32, 0, 0, 0);
    settle(500, what);
    expect_errors(1, 32'h02, err_last_word(E_SEQUENCE, 10, 0, port), 32'h7FFFF, what);
    reg_expect(REG_PARK_USED, 32'h3F, 32'h1, {what, " PARK_USED"});

    queue_packet((port + 1) % 4, 11, 0, 1, DT_INT32, 0, 0, 0);
    wait_traffic(1000, what);
    clear_errors();
  endtask

  // A one-beat copy of rank 0 of op 10, which the next port is summing, is
  // dropped as a duplicate, and rank 0 of op 11 follows right behind it. Both
  // heads ask for their op's row in consecutive cycles. The end of op 11's
  // packet must take its next expected rank from the row of op 11, where it
  // is 2, never from that of op 10, where it would be 1.
  task automatic row_after_drop(int port, int delay);
    string what;
    int    other;

    what  = $sformatf("rank 0 of op 11 behind a dropped duplicate on port %0d, delay %0d", port, delay);
    other = (port + 1) % 4;
    arm_op(10, 64'h3, 8, DT_INT32);
    arm_op(11, 64'h5, 1, DT_INT32);
    fill_contributions(64'h3, 8, DT_INT32, 0);
    expect_sum(10, 64'h3, 8, DT_INT32, 1'b0);
    for (int l = 0; l < 8; l++) begin
      queue_beat(other, make_desc(10, 0, l, l == 7, DT_INT32), contrib[0][l], l == 0 ? 0 : 30, 0);
    end
    queue_packet(other, 10, 1, 8, DT_INT32, 0, 0, 0);
    queue_beat(port, make_desc(10, 0, 0, 1, DT_INT32), random_line(), 20 + delay, 0);

    fill_contributions(64'h5, 1, DT_INT32, 0);
    expect_sum(11, 64'h5, 1, DT_INT32, 1'b0);
    queue_packet(port, 11, 0, 1, DT_INT32, 0, 0, 0);
    queue_packet(port, 11, 2, 1, DT_INT32, 0, 0, 0);
    wait_traffic(2000, what);
    expect_errors(1, 32'h20, err_last_word(E_DUPLICATE, 10, 0, port), 32'h7FFFF, what);
    clear_errors();
  endtask

  // Eight lines dropped without last, then line 0 of a good packet of the
  // same rank, right behind and after a gap that lets the queue run empty.
  // Line 0 does not follow line 7, so the drop ends before it.
  task automatic long_drop_cases();
    int rank;

    arm_op(45, 64'hFF, 8, DT_FP32);
    fill_contributions(64'hFF, 8, DT_FP32, 0);
    expect_sum(45, 64'hFF, 8, DT_FP32, 1'b0);
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 2; i++) begin
        rank = p + 4 * i;
        for (int l = 0; l < 8; l++) begin
          queue_beat(p, make_desc(45, rank, l, 0, DT_INT32), random_line(), 0, 0);
        end
        queue_packet(p, 45, rank, 8, DT_FP32, 0, 8 * i, 0);
      end
    end
    wait_traffic(2000, "good packet after eight dropped lines");
    expect_errors(8, 32'h08, 32'h0, 32'h0, "good packet after eight dropped lines");
    clear_errors();
  endtask

  // Heads of ranks outside the mask, near rank 38 and at both ends, twice
  // on every port so that the second waits behind the first
  task automatic rank_range_cases();
    logic [63:0] mask;
    int          rank;

    mask = 64'h8000_0040_0000_0001;
    arm_op(38, mask, 2, DT_FP32);
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 2; i++) begin
        rank = (p + 2 * i) % 4;
        rank = (rank == 0) ? 37 : (rank == 1) ? 39 : (rank == 2) ? 62 : 1;
        queue_beat(p, make_desc(38, rank, 0, 0, DT_FP32), random_line(), 0, 0);
        queue_beat(p, make_desc(38, rank, 1, 1, DT_FP32), random_line(), 0, 0);
      end
    end
    settle(500, "ranks outside the mask");
    expect_errors(8, 32'h10, 32'h0, 32'h0, "ranks outside the mask");
    reg_expect(REG_PARK_USED, 32'h3F, 32'h0, "PARK_USED after ranks outside the mask");
    clear_errors();

    fill_contributions(mask, 2, DT_FP32, 0);
    expect_sum(38, mask, 2, DT_FP32, 1'b0);
    queue_packet(1, 38, 63, 2, DT_FP32, 0, 0, 0);
    queue_packet(2, 38, 38, 2, DT_FP32, 0, 0, 0);
    queue_packet(3, 38, 0, 2, DT_FP32, 0, 0, 0);
    wait_traffic(1000, "op 38 after ranks outside the mask");
    expect_errors(0, 32'h0, 32'h0, 32'h0, "op 38 after ranks outside the mask");
  endtask

  // A packet breaks while parking in each of the 32 entries in turn, with
  // good packets parked in the entries below it. Then rank 2 of op 46 parks
  // in the last entry, and rank 1 breaks on its second beat just after it
  // starts, so that the expected rank moves to rank 2 without rank 1's end.
  task automatic park_entry_cases();
    arm_op(44, '1, 2, DT_INT32);
    fill_contributions('1, 2, DT_INT32, 0);
    expect_sum(44, '1, 2, DT_INT32, 1'b1);
    for (int k = 0; k < 32; k++) begin
      queue_beat(1, make_desc(44, 2 * k + 1, 0, 0, DT_INT32), contrib[2 * k + 1][0], 0, 0);
      queue_beat(1, make_desc(UNARMED_OP, 0, 0, 1, DT_INT32), random_line(), 0, 0);
      if (k < 31) begin
        queue_packet(1, 44, 2 * k + 2, 2, DT_INT32, 0, 4, 0);
      end
    end
    settle(2000, "packets broken in every park entry");
    expect_errors(64, 32'h06, 32'h0, 32'h0, "packets broken in every park entry");
    reg_expect(REG_PARK_USED, 32'h3F, 32'd31, "PARK_USED after packets broken in every entry");
    clear_errors();

    arm_op(46, 64'h7, 2, DT_FP32);
    fill_contributions(64'h7, 2, DT_FP32, 0);
    expect_sum(46, 64'h7, 2, DT_FP32, 1'b1);
    queue_packet(2, 46, 2, 2, DT_FP32, 0, 0, 0);
    queue_packet(3, 46, 0, 2, DT_FP32, 0, 20, 0);
    queue_beat(0, make_desc(46, 1, 0, 0, DT_FP32), contrib[1][0], 80, 0);
    queue_beat(0, make_desc(UNARMED_OP, 1, 0, 1, DT_FP32), random_line(), 0, 0);
    wait_op_free(46, 1000);
    expect_errors(2, 32'h06, 32'h0, 32'h0, "op 46 replayed from the last entry");
    reg_expect(REG_PARK_USED, 32'h3F, 32'd31, "PARK_USED after op 46");

    queue_packet(0, 44, 0, 2, DT_INT32, 0, 0, 0);
    wait_traffic(3000, "op 44 replayed from 31 entries");
    reg_expect(REG_PARK_USED, 32'h3F, 32'h0, "PARK_USED after op 44");
    clear_errors();
  endtask

  // Rank 63 of op parks its first line, and rank 0 breaks on its second beat
  // before its port has read the op's row, so the expected rank must be
  // found again. The last line of rank 63 follows a swept number of cycles
  // after the first and lands before, during or after that search. Rank 63
  // must stay parked until rank 1, the new expected rank, has ended.
  task automatic park_beside_fixup(int op, int delay);
    logic [63:0] mask;
    string       what;

    what = $sformatf("rank 63 of op %0d parked, its last line %0d cycles after the first", op, delay);
    mask = 64'h8000_0000_0000_0003;
    arm_op(op, mask, 2, DT_FP32);
    fill_contributions(mask, 2, DT_FP32, 0);
    expect_sum(op, mask, 2, DT_FP32, 1'b1);
    queue_beat(2, make_desc(op, 63, 0, 1'b0, DT_FP32), contrib[63][0], 0, 0);
    queue_beat(2, make_desc(op, 63, 1, 1'b1, DT_FP32), contrib[63][1], delay, 0);
    queue_beat(1, make_desc(op, 0, 0, 1'b0, DT_FP32), contrib[0][0], 20, 0);
    queue_beat(1, make_desc(UNARMED_OP, 0, 0, 1'b1, DT_FP32), random_line(), 0, 0);
    settle(500, what);
    expect_errors(2, 32'h06, 32'h0, 32'h0, what);
    reg_expect(REG_PARK_USED, 32'h3F, 32'h1, {what, ": PARK_USED"});
    expect_op_status(op, '1, status_word(STATE_ARMED, 1'b1, 1, 2), {what, ": OP_STATUS"});

    queue_packet(3, op, 1, 2, DT_FP32, 0, 0, 0);
    wait_traffic(1000, what);
    reg_expect(REG_PARK_USED, 32'h3F, 32'h0, {what, ": PARK_USED at the end"});
    clear_errors();
  endtask

  // Kind 0 skipped line, 1 early last, 2 missing last, 3 foreign beat. The
  // op has ranks 0 to 2 and 4 lines, and the broken packet has the given
  // rank. The other ranks follow and the op completes failed.
  task automatic broken_case(int op, int rank, int kind);
    int    errors;
    int    other;
    string what;

    what  = $sformatf("broken case %0d of rank %0d (op %0d)", kind, rank, op);
    other = op + 12;
    arm_op(op, 64'h7, 4, DT_INT32);
    fill_contributions(64'h7, 4, DT_INT32, 0);
    expect_sum(op, 64'h7, 4, DT_INT32, 1'b1);
    errors = 2;
    case (kind)
      0: begin
        queue_beat(0, make_desc(op, rank, 0, 0, DT_INT32), contrib[rank][0], 0, 0);
        queue_beat(0, make_desc(op, rank, 1, 0, DT_INT32), contrib[rank][1], 0, 0);
        queue_beat(0, make_desc(op, rank, 3, 1, DT_INT32), contrib[rank][3], 0, 0);
      end
      1: begin
        queue_beat(0, make_desc(op, rank, 0, 0, DT_INT32), contrib[rank][0], 0, 0);
        queue_beat(0, make_desc(op, rank, 1, 1, DT_INT32), contrib[rank][1], 0, 0);
      end
      2: begin
        for (int l = 0; l < 4; l++) begin
          queue_beat(0, make_desc(op, rank, l, 0, DT_INT32), contrib[rank][l], 0, 0);
        end
      end
      default: begin
        queue_beat(0, make_desc(op, rank, 0, 0, DT_INT32), contrib[rank][0], 0, 0);
        queue_beat(0, make_desc(op, rank, 1, 0, DT_INT32), contrib[rank][1], 0, 0);
        errors = 1;
      end
    endcase

    // The good packet of another op right behind must not be lost
    if (kind >= 2) begin
      arm_op(other, 64'h1, 2, DT_INT32);
      fill_contributions(64'h1, 2, DT_INT32, 0);
      expect_sum(other, 64'h1, 2, DT_INT32, 1'b0);
      queue_packet(0, other, 0, 2, DT_INT32, 0, 0, 0);
    end
    wait_cycles(150);
    expect_errors(errors, 32'h02, err_last_word(E_SEQUENCE, op, rank, 0), 32'h7FFFF, what);
    expect_op_status(op, '1, status_word(STATE_ARMED, 1, rank == 0 ? 1 : 0, 2), what);
    reg_expect(REG_PARK_USED, 32'h3F, 32'h0, {what, " PARK_USED"});

    // The remaining ranks complete the op, failed
    for (int r = 0; r < 3; r++) begin
      if (r != rank) begin
        queue_packet(1, op, r, 4, DT_INT32, 0, 0, 0);
      end
    end
    wait_traffic(2000, what);
    clear_errors();
  endtask

  // ==========================================================================
  // Test: commands
  // ==========================================================================
  task automatic test_commands();
    clear_errors();

    // Register access rules
    reg_expect(REG_CAPABILITY, 32'hFFFFFF00, 32'h40200400, "CAPABILITY");
    reg_write(REG_CAPABILITY, 32'h0);
    reg_expect(REG_CAPABILITY, 32'hFFFFFF00, 32'h40200400, "CAPABILITY after a write");
    reg_expect(REG_OP_COMMAND, '1, 32'h0, "read of OP_COMMAND");
    for (int i = 0; i < 4; i++) begin
      logic [11:0] addr;
      logic [31:0] rdata;
      bit          slverr;
      int          waits;
      bit          aborted;
      addr = (i == 0) ? 12'h038 : (i == 1) ? 12'h03C : (i == 2) ? 12'h04C : 12'hFFC;
      apb_transfer(1'b0, addr, '0, rdata, slverr, waits, aborted);
      if (!slverr) begin
        fail($sformatf("read of unlisted address %h gave no slverr", addr));
      end
      apb_transfer(1'b1, addr, '1, rdata, slverr, waits, aborted);
      if (!slverr) begin
        fail($sformatf("write to unlisted address %h gave no slverr", addr));
      end
    end
    reg_write(REG_OP_SELECT, 32'hFFFFFFFF);
    reg_expect(REG_OP_SELECT, 32'h3F, 32'h3F, "OP_SELECT");
    reg_write(REG_OP_MASK_LO, 32'hA5A5F00F);
    reg_expect(REG_OP_MASK_LO, '1, 32'hA5A5F00F, "OP_MASK_LO");
    reg_write(REG_OP_MASK_HI, 32'h5A5A0FF0);
    reg_expect(REG_OP_MASK_HI, '1, 32'h5A5A0FF0, "OP_MASK_HI");
    reg_write(REG_OP_CONFIG, 32'hFFFFFFFF);
    reg_expect(REG_OP_CONFIG, 32'h37, 32'h37, "OP_CONFIG");
    reg_write(REG_SNS_CONFIG, 32'h000000C3);
    reg_expect(REG_SNS_CONFIG, 32'hFF, 32'hC3, "SNS_CONFIG");
    reg_write(REG_SNS_CONFIG, 32'h0);
    forget_shadows();
    reg_expect(REG_STATUS, 32'h1, 32'h0, "STATUS out of reset");
    for (int op = 0; op < 64; op += 9) begin
      expect_op_status(op, '1, 32'h0, "idle op");
    end

    // ARM refusals
    select_op(2);
    reg_write_refused(REG_OP_COMMAND, 32'h0, "command 0");
    reg_write_refused(REG_OP_COMMAND, 32'h3, "command 3");
    reg_write_refused(REG_OP_COMMAND, 32'hFF, "command 255");
    arm_refused(2, 64'h0, 2, DT_FP32, "ARM with zero mask");
    arm_refused(2, 64'h1, 2, 2, "ARM with dtype 2");
    arm_refused(2, 64'h1, 2, 3, "ARM with dtype 3");
    expect_op_status(2, '1, 32'h0, "op 2 after refused ARMs");
    arm_op(2, 64'h8000_0000_0000_0006, 3, DT_FP32);
    expect_op_status(2, '1, status_word(STATE_ARMED, 0, 1, 3), "op 2 armed");
    arm_refused(2, 64'h1, 1, DT_INT32, "ARM of an armed op");
    expect_op_status(2, '1, status_word(STATE_ARMED, 0, 1, 3), "op 2 after a refused ARM");
    fill_contributions(64'h8000_0000_0000_0006, 3, DT_FP32, 0);
    expect_sum(2, 64'h8000_0000_0000_0006, 3, DT_FP32, 1'b0);
    queue_packet(0, 2, 1, 3, DT_FP32, 0, 0, 0);
    queue_packet(0, 2, 2, 3, DT_FP32, 0, 0, 0);
    queue_packet(0, 2, 63, 3, DT_FP32, 0, 0, 0);
    wait_traffic(1000, "op 2");

    // ARM and DISARM of a draining op, and DISARM of an idle op
    res_hold_low = 1'b1;
    arm_op(3, 64'h1, 2, DT_INT32);
    fill_contributions(64'h1, 2, DT_INT32, 0);
    expect_sum(3, 64'h1, 2, DT_INT32, 1'b0);
    queue_packet(1, 3, 0, 2, DT_INT32, 0, 0, 0);
    wait_ports(500, "op 3");
    wait_cycles(50);
    expect_op_status(3, '1, status_word(STATE_DRAINING, 0, 0, 0), "op 3 draining");
    arm_refused(3, 64'h1, 2, DT_INT32, "ARM of a draining op");
    reg_write_refused(REG_OP_COMMAND, CMD_DISARM, "DISARM of a draining op");
    expect_op_status(3, '1, status_word(STATE_DRAINING, 0, 0, 0), "op 3 still draining");
    res_hold_low = 1'b0;
    wait_traffic(500, "op 3 drained");
    expect_op_status(3, '1, 32'h0, "op 3 idle");
    disarm_op(3);
    expect_op_status(3, '1, 32'h0, "op 3 after DISARM of idle");
    expect_errors(0, 32'h0, 32'h0, 32'h0, "commands");

    disarm_cases();
    every_op_case();
    fixup_every_op();
    error_count_saturates();
  endtask

  // Every op armed at once. Status fields are read for all, then one op in
  // eight is disarmed. In the others with more than one line, the packet of
  // the tenth rank breaks while it is summed, so the expected rank must be
  // found again before the op can go on.
  task automatic every_op_case();
    logic [63:0] masks [64];
    logic [63:0] first_ranks;
    logic [63:0] failed_ops;
    logic [63:0] mask;
    int          lines;
    int          dtype;
    int          count;
    int          broken;
    int          port;

    failed_ops = '0;
    broken     = 0;
    for (int op = 0; op < 64; op++) begin
      masks[op] = ({random32(), random32()} & {random32(), random32()}) | (64'h3FF << (op % 54));
      arm_op(op, masks[op], 1 + op % 8, op % 2);
    end
    for (int op = 0; op < 64; op++) begin
      expect_op_status(op, '1, status_word(STATE_ARMED, 0, lowest_rank(masks[op]), popcount64(masks[op])),
                       $sformatf("op %0d armed", op));
    end

    // Nine ranks of every op now, the rest later
    for (int op = 0; op < 64; op++) begin
      mask      = masks[op];
      lines     = 1 + op % 8;
      dtype     = op % 2;
      port      = op % 4;
      fill_contributions(mask, lines, dtype, 3);
      if (op % 8 != 7) begin
        expect_sum(op, mask, lines, dtype, lines > 1);
      end
      count = 0;
      for (int r = 0; r < 64; r++) begin
        if (mask[r]) begin
          divert = count >= 9;
          if (divert && op % 8 == 7) begin
            count++;
            continue;
          end
          if (count == 9 && lines > 2) begin
            queue_beat(port, make_desc(op, r, 0, 0, dtype), contrib[r][0], 0, 0);
            queue_beat(port, make_desc(op, r, 1, 1, dtype), contrib[r][1], 0, 0);
          end else if (count == 9 && lines == 2) begin
            queue_beat(port, make_desc(op, r, 0, 0, dtype), contrib[r][0], 0, 0);
            queue_beat(port, make_desc(op, r, 1, 0, dtype), contrib[r][1], 0, 0);
          end else begin
            queue_packet(port, op, r, lines, dtype, 0, 0, 0);
          end
          count++;
        end
      end
      divert = 1'b0;
      if (lines > 1 && op % 8 != 7) begin
        failed_ops[op] = 1'b1;
        broken++;
      end
    end
    settle(3000, "nine ranks of every op");
    for (int op = 0; op < 64; op++) begin
      first_ranks = masks[op];
      for (int i = 0; i < 9; i++) begin
        first_ranks[lowest_rank(first_ranks)] = 1'b0;
      end
      expect_op_status(op, '1, status_word(STATE_ARMED, 0, lowest_rank(first_ranks), popcount64(first_ranks)),
                       $sformatf("op %0d after nine ranks", op));
      masks[op] = first_ranks;
    end

    for (int op = 7; op < 64; op += 8) begin
      disarm_op(op);
    end
    wait_cycles(30);
    for (int op = 0; op < 64; op++) begin
      if (op % 8 == 7) begin
        expect_op_status(op, '1, 32'h0, $sformatf("op %0d disarmed", op));
      end else begin
        expect_op_status(op, '1, status_word(STATE_ARMED, 0, lowest_rank(masks[op]), popcount64(masks[op])),
                         $sformatf("op %0d after the DISARMs", op));
      end
    end
    expect_errors(0, 32'h0, 32'h0, 32'h0, "every op before the broken packets");

    release_later();
    wait_traffic(8000, "every op");
    expect_errors(2 * broken, 32'h02, 32'h0, 32'h0, "every op");
    reg_expect(REG_FAILED_LO, '1, failed_ops[31:0], "FAILED_LO of every op");
    reg_expect(REG_FAILED_HI, '1, failed_ops[63:32], "FAILED_HI of every op");
    reg_expect(REG_PARK_USED, 32'h3F, 32'h0, "PARK_USED after every op");
    clear_errors();
  endtask

  // Every op armed with ranks 0 to 2. The first packet of each op breaks on
  // its second beat, the head of rank 1, before its port has read the op's
  // row, so the expected rank is found again for all 64 ops within a few
  // cycles. Then the ops of even parity are disarmed, which leaves every
  // neighbour (one op bit apart) of a disarmed op armed, and rank 2
  // completes the others.
  task automatic fixup_every_op();
    int dtype;
    bit odd;

    for (int op = 0; op < 64; op++) begin
      arm_op(op, 64'h7, 2, op < 32 ? DT_FP32 : DT_INT32);
    end
    for (int op = 0; op < 64; op++) begin
      dtype = op < 32 ? DT_FP32 : DT_INT32;
      odd   = ^op[5:0];
      fill_contributions(64'h7, 2, dtype, 0);
      queue_beat(op % 4, make_desc(op, 0, 0, 0, dtype), contrib[0][0], 0, 0);
      queue_packet(op % 4, op, 1, 2, dtype, 0, 0, 0);
      if (odd) begin
        expect_sum(op, 64'h7, 2, dtype, 1'b1);
        divert = 1'b1;
        queue_packet((op + 1) % 4, op, 2, 2, dtype, 0, 0, 0);
        divert = 1'b0;
      end
    end
    settle(3000, "first packet of every op broken");
    expect_errors(64, 32'h02, 32'h0, 32'h0, "first packet of every op broken");

    for (int op = 0; op < 64; op++) begin
      if (!(^op[5:0])) begin
        disarm_op(op);
      end
    end
    wait_cycles(30);
    release_later();
    wait_traffic(4000, "ops of odd parity after the DISARMs");
    expect_errors(64, 32'h02, 32'h0, 32'h0, "ops of odd parity after the DISARMs");
    reg_expect(REG_FAILED_LO, '1, '1, "FAILED_LO after every op broke");
    reg_expect(REG_FAILED_HI, '1, '1, "FAILED_HI after every op broke");
    clear_errors();
  endtask

  // One-beat malformed packets on every port, more than ERR_COUNT holds
  task automatic error_count_saturates();
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 16400; i++) begin
        queue_beat(p, make_desc(i % 64, p, 0, 1, 2 + i % 2), '0, 0, 0);
      end
    end
    wait_ports(20000, "error count");
    wait_cycles(60);
    expect_errors(16'hFFFF, 32'h01, err_last_word(E_MALFORMED, 0, 0, 0), 32'h0, "saturated ERR_COUNT");
    reg_write(REG_ERR_COUNT, 32'h1234);
    reg_expect(REG_ERR_COUNT, 32'hFFFF, 32'h0, "ERR_COUNT after a write");
    reg_write(REG_ERR_FLAGS, 32'h0);
    reg_expect(REG_ERR_FLAGS, 32'h7F, 32'h01, "ERR_FLAGS after writing 0");
    reg_write(REG_ERR_FLAGS, 32'h1);
    reg_expect(REG_ERR_FLAGS, 32'h7F, 32'h00, "ERR_FLAGS after writing 1");
  endtask

  int replay_cuts = 0;

  task automatic disarm_cases();
    logic [31:0] data;
    int          count;

    // DISARM while a port is parking (rank 2) and while one is summing
    // (rank 0 of another op). Each packet is slowed so that DISARM lands in it.
    arm_op(12, 64'h7, 8, DT_FP32);
    arm_op(13, 64'h3, 8, DT_FP32);
    for (int l = 0; l < 8; l++) begin
      queue_beat(0, make_desc(12, 2, l, l == 7, DT_FP32), random_line(), 80, 0);
      queue_beat(2, make_desc(13, 0, l, l == 7, DT_FP32), random_line(), 80, 0);
    end
    wait_cycles(120);
    disarm_op(12);
    wait_cycles(30);
    reg_expect(REG_ERR_LAST, 32'h70FFF, err_last_word(E_REMOVED, 12, 2, 0), "DISARM of a parking op");
    disarm_op(13);
    wait_ports(1000, "disarm");
    wait_cycles(60);
    expect_errors(2, 32'h40, err_last_word(E_REMOVED, 13, 0, 0), 32'h70FFF, "DISARM of a summing op");
    expect_op_status(12, '1, 32'h0, "op 12 after DISARM");
    expect_op_status(13, '1, 32'h0, "op 13 after DISARM");
    reg_expect(REG_PARK_USED, 32'h3F, 32'h0, "PARK_USED after DISARM");
    clear_errors();

    // DISARM with parked entries, then re-arm with a smaller mask
    arm_op(12, 64'h51, 2, DT_INT32);
    queue_beat(1, make_desc(12, 4, 0, 0, DT_INT32), random_line(), 0, 0);
    queue_beat(1, make_desc(12, 4, 1, 1, DT_INT32), random_line(), 0, 0);
    queue_beat(1, make_desc(12, 6, 0, 0, DT_INT32), random_line(), 0, 0);
    queue_beat(1, make_desc(12, 6, 1, 1, DT_INT32), random_line(), 0, 0);
    settle(500, "parked entries");
    reg_expect(REG_PARK_USED, 32'h3F, 32'h2, "two parked entries");
    disarm_op(12);
    wait_cycles(40);
    expect_errors(2, 32'h40, err_last_word(E_REMOVED, 12, 0, PARK_SOURCE), 32'h7F03F, "DISARM of parked entries");
    reg_expect(REG_PARK_USED, 32'h3F, 32'h0, "PARK_USED after DISARM of parked entries");
    clear_errors();
    arm_op(12, 64'h11, 2, DT_INT32);
    fill_contributions(64'h11, 2, DT_INT32, 0);
    expect_sum(12, 64'h11, 2, DT_INT32, 1'b0);
    queue_packet(2, 12, 0, 2, DT_INT32, 0, 0, 0);
    queue_packet(2, 12, 4, 2, DT_INT32, 0, 0, 0);
    wait_traffic(1000, "re-armed op 12");
    expect_errors(0, 32'h0, 32'h0, 32'h0, "re-armed op 12");

    // DISARM with the park buffer full and a head waiting for it. The
    // waiting head and the packets behind it find the op no longer armed.
    arm_op(20, 64'h1FF_FFFFFFFF, 2, DT_FP32);
    for (int r = 1; r < 41; r++) begin
      queue_beat(3, make_desc(20, r, 0, 0, DT_FP32), random_line(), 0, 0);
      queue_beat(3, make_desc(20, r, 1, 1, DT_FP32), random_line(), 0, 0);
    end
    wait_quiet_port(3, 60, 2000);
    reg_expect(REG_PARK_USED, 32'h3F, 32'd32, "park buffer full before DISARM");
    disarm_op(20);
    wait_ports(1000, "DISARM with the park buffer full");
    wait_cycles(60);
    expect_errors(40, 32'h44, 32'h0, 32'h0, "DISARM with the park buffer full");
    reg_expect(REG_PARK_USED, 32'h3F, 32'h0, "PARK_USED after DISARM of a full buffer");
    clear_errors();
    arm_op(20, 64'h1FF_FFFFFFFF, 2, DT_FP32);
    plan_operation(20, 64'h1FF_FFFFFFFF, 2, DT_FP32, 0, 0, 5, 0);
    wait_traffic(3000, "op 20 re-armed after a full buffer");
    expect_errors(0, 32'h0, 32'h0, 32'h0, "op 20 re-armed after a full buffer");

    // DISARM while parked packets are being replayed
    arm_op(21, 64'h1FFFFF, 8, DT_INT32);
    for (int r = 1; r < 21; r++) begin
      for (int l = 0; l < 8; l++) begin
        queue_beat(1, make_desc(21, r, l, l == 7, DT_INT32), random_line(), 0, 0);
      end
    end
    settle(1000, "parked for replay");
    reg_expect(REG_PARK_USED, 32'h3F, 32'd20, "twenty parked packets");
    count = accepted[0];
    for (int l = 0; l < 8; l++) begin
      queue_beat(0, make_desc(21, 0, l, l == 7, DT_INT32), random_line(), 0, 0);
    end
    while (accepted[0] == count) begin
      @(posedge clk);
    end
    wait_cycles(10);
    disarm_op(21);
    wait_cycles(200);
    reg_read(REG_ERR_COUNT, data);
    if (data[15:0] < 1 || data[15:0] > 20) begin
      fail($sformatf("DISARM during replay recorded %0d errors", data[15:0]));
    end
    reg_expect(REG_ERR_FLAGS, 32'h7F, 32'h40, "DISARM during replay");
    reg_expect(REG_PARK_USED, 32'h3F, 32'h0, "PARK_USED after DISARM during replay");
    expect_op_status(21, '1, 32'h0, "op 21 after DISARM during replay");
    clear_errors();
    arm_op(21, 64'h21, 8, DT_INT32);
    fill_contributions(64'h21, 8, DT_INT32, 0);
    expect_sum(21, 64'h21, 8, DT_INT32, 1'b0);
    queue_packet(2, 21, 5, 8, DT_INT32, 0, 0, 0);
    queue_packet(3, 21, 0, 8, DT_INT32, 0, 0, 0);
    wait_traffic(1000, "op 21 re-armed after DISARM during replay");
    expect_errors(0, 32'h0, 32'h0, 32'h0, "op 21 re-armed");

    // DISARM of an op whose final packet is being summed, while another
    // op waits on the closed result port: that result must still leave
    res_hold_low = 1'b1;
    arm_op(24, 64'h1, 2, DT_FP32);
    arm_op(25, 64'h3, 8, DT_INT32);
    fill_contributions(64'h1, 2, DT_FP32, 0);
    expect_sum(24, 64'h1, 2, DT_FP32, 1'b0);
    queue_packet(2, 24, 0, 2, DT_FP32, 0, 0, 0);
    queue_packet(1, 25, 0, 8, DT_INT32, 0, 0, 0);
    for (int l = 0; l < 8; l++) begin
      queue_beat(1, make_desc(25, 1, l, l == 7, DT_INT32), random_line(), l == 0 ? 20 : 60, 0);
    end
    wait_cycles(150);
    disarm_op(25);
    wait_ports(1000, "DISARM of a final packet");
    wait_cycles(40);
    res_hold_low = 1'b0;
    wait_traffic(1000, "result kept through a DISARM");
    expect_errors(1, 32'h40, err_last_word(E_REMOVED, 25, 1, 0), 32'h70FFF, "DISARM of a final packet");
    clear_errors();

    // DISARM swept over the replay of the last parked rank. Depending on
    // where it lands it meets the parked entry and the arriving rank 0, rank
    // 0 being summed, the replay of rank 1, or a completed op that it may no
    // longer disarm.
    replay_cuts = 0;
    for (int delay = 0; delay < 32; delay += 2) begin
      replay_cut_case(26 + delay / 2, delay);
    end
    $display("DISARM sweep: %0d of 16 landed in the replay", replay_cuts);
    if (replay_cuts == 0) begin
      fail("no DISARM of the sweep landed in a replay");
    end

    completion_race_search(56);
  endtask

  // A packet that completes op is sent some cycles into a DISARM of the op,
  // with the result port closed. A refused DISARM found the op draining, so
  // the result must follow. An accepted one found it armed, so no result
  // may ever leave.
  task automatic completion_race(int op, int delay, output bit refused);
    logic [31:0] rdata;
    bit          slverr;
    int          waits;
    bit          aborted;
    string       what;

    what = $sformatf("DISARM of op %0d with its last packet %0d cycles later", op, delay);
    res_hold_low = 1'b1;
    arm_op(op, 64'h1, 1, DT_INT32);
    fill_contributions(64'h1, 1, DT_INT32, 0);
    align_pclk();
    fork
      apb_transfer(1'b1, REG_OP_COMMAND, CMD_DISARM, rdata, slverr, waits, aborted);
      begin
        wait_cycles(delay);
        queue_packet(0, op, 0, 1, DT_INT32, 0, 0, 0);
      end
    join
    if (aborted) begin
      fail({what, ": APB access aborted"});
    end
    wait_ports(500, what);
    wait_cycles(40);
    refused = slverr;
    if (refused) begin
      expect_sum(op, 64'h1, 1, DT_INT32, 1'b0);
    end
    res_hold_low = 1'b0;
    wait_traffic(1000, what);
  endtask

  // The outcome turns from refused to accepted as the packet goes later, and
  // the search finds the first accepted delay, where the DISARM and the
  // completion meet in one cycle. A result of another op must then leave.
  task automatic completion_race_search(int op);
    bit refused;
    int low;
    int high;
    int middle;

    clear_errors();
    low  = 0;
    high = 96;
    completion_race(op, low, refused);
    if (!refused) begin
      fail($sformatf("DISARM of op %0d not refused with its packet sent at once", op));
    end
    completion_race(op, high, refused);
    if (refused) begin
      fail($sformatf("DISARM of op %0d refused with its packet %0d cycles late", op, high));
    end
    while (high - low > 1) begin
      middle = (low + high) / 2;
      completion_race(op, middle, refused);
      if (refused) begin
        low = middle;
      end else begin
        high = middle;
      end
    end
    $display("DISARM of op %0d refused up to a delay of %0d cycles, accepted from %0d", op, low, high);
    reg_expect(REG_ERR_FLAGS, 32'h3B, 32'h0, $sformatf("DISARM against the completion of op %0d", op));
    clear_errors();

    arm_op(op + 1, 64'h3, 2, DT_FP32);
    plan_operation(op + 1, 64'h3, 2, DT_FP32, 0, 0, 1, 0);
    wait_traffic(1000, $sformatf("op %0d after the DISARM search", op + 1));
  endtask

  task automatic replay_cut_case(int op, int delay);
    logic [31:0] rdata;
    bit          slverr;
    int          waits;
    bit          aborted;
    logic [31:0] count;
    logic [31:0] flags;
    logic [31:0] last;
    string       what;

    what = $sformatf("DISARM with rank 0 of op %0d sent %0d cycles later", op, delay);
    res_hold_low = 1'b1;
    arm_op(op, 64'h3, 8, DT_FP32);
    fill_contributions(64'h3, 8, DT_FP32, 0);
    queue_packet(3, op, 1, 8, DT_FP32, 0, 0, 0);
    settle(500, what);
    fork
      apb_transfer(1'b1, REG_OP_COMMAND, CMD_DISARM, rdata, slverr, waits, aborted);
      begin
        wait_cycles(delay);
        queue_packet(0, op, 0, 8, DT_FP32, 0, 0, 0);
      end
    join
    wait_ports(500, what);
    wait_cycles(40);
    reg_read(REG_ERR_COUNT, count);
    reg_read(REG_ERR_FLAGS, flags);
    reg_read(REG_ERR_LAST, last);
    if (slverr) begin
      expect_sum(op, 64'h3, 8, DT_FP32, 1'b0);
      if (count[15:0] != 0) begin
        fail($sformatf("%s: refused DISARM, yet %0d errors", what, count[15:0]));
      end
    end else if (count[15:0] == 1) begin
      replay_cuts++;
      if (flags[6:0] != 7'h40 || (last & 32'h70FFF) != err_last_word(E_REMOVED, op, 1, 0)) begin
        fail($sformatf("%s: one error, flags %h last %h", what, flags, last));
      end
    end else if (count[15:0] != 2 || (flags[6:0] != 7'h40 && flags[6:0] != 7'h44)) begin
      fail($sformatf("%s: %0d errors, flags %h", what, count[15:0], flags));
    end
    res_hold_low = 1'b0;
    wait_traffic(1000, what);
    clear_errors();
  endtask

  // Moves to a pclk edge that falls in the first half of a clk period, so
  // that a core command and a beat keep their distance in clk cycles
  task automatic align_pclk();
    real phase;
    do begin
      @(posedge pclk);
      phase = $realtime - clk_phase;
      phase = phase - clk_period * $floor(phase / clk_period);
    end while (phase >= clk_period / 2.0);
  endtask

  // Waits until a port has taken nothing for a while
  task automatic wait_quiet_port(int port, int quiet, int limit);
    int last;
    int still;
    int waited;
    last   = accepted[port];
    still  = 0;
    waited = 0;
    while (still < quiet && port_queue[port].size() > 0 && waited < limit) begin
      @(posedge clk);
      waited++;
      still = (accepted[port] == last) ? still + 1 : 0;
      last  = accepted[port];
    end
  endtask

  // ==========================================================================
  // Test: packets left over from an earlier arming
  // ==========================================================================
  // A packet of op stale_op waits in a port queue while the op is disarmed
  // and armed again. It must be dropped as NOT_ARMED at its port when it
  // reaches the order check, and the new arming completes only with its own
  // ranks.
  task automatic test_stale_arm();
    clear_errors();
    stale_behind_park(8, 9);
    stale_behind_result(16, 19);
    for (int round = 0; round < 2; round++) begin
      stale_in_every_entry(30, 32, round);
    end
  endtask

  // Each port queue holds a final head, which waits for the closed result
  // port, and seven stale packets of op stale behind it. Op first fills the
  // result buffers, ops first + 1 to first + 4 then hold the drain job of
  // each port, and ops first + 5 to first + 8 give the waiting heads. The
  // held packets are one line shorter in round 1, which moves every stale
  // packet one queue entry on, so that the two rounds put a stale packet in
  // each of the eight entries of every port.
  task automatic stale_in_every_entry(int stale, int first, int round);
    logic [63:0] stale_mask;
    int          held_lines;
    int          rank;
    string       what;

    what       = $sformatf("stale packets in every queue entry, round %0d", round);
    stale_mask = 64'h1FFF_FFFF;
    held_lines = 8 - round;
    res_hold_low = 1'b1;
    arm_op(first, 64'h1, 8, DT_INT32);
    plan_operation(first, 64'h1, 8, DT_INT32, 0, 0, 0, 0);
    settle(300, what);

    for (int p = 0; p < 4; p++) begin
      arm_op(first + 1 + p, 64'h1, held_lines, DT_INT32);
    end
    for (int p = 0; p < 4; p++) begin
      arm_op(first + 5 + p, 64'h1, 1, DT_INT32);
    end
    arm_op(stale, stale_mask, 1, DT_INT32);
    rank = 1;
    for (int p = 0; p < 4; p++) begin
      plan_operation(first + 1 + p, 64'h1, held_lines, DT_INT32, 0, 0, p, 0);
      plan_operation(first + 5 + p, 64'h1, 1, DT_INT32, 0, 0, p, 0);
      for (int i = 0; i < 7; i++) begin
        queue_beat(p, make_desc(stale, rank, 0, 1'b1, DT_INT32), random_line(), 0, 0);
        rank++;
      end
    end
    settle(500, what);

    // Stale packets still queued
    reg_expect(REG_ERR_COUNT, 32'hFFFF, 32'h0, {what, ": ERR_COUNT before the DISARM"});
    reg_expect(REG_PARK_USED, 32'h3F, 32'h0, {what, ": PARK_USED before the DISARM"});
    expect_op_status(stale, '1, status_word(STATE_ARMED, 1'b0, 0, 29),
                     {what, ": OP_STATUS before the DISARM"});

    disarm_op(stale);
    wait_cycles(30);
    arm_op(stale, 64'h1, 1, DT_INT32);
    res_hold_low = 1'b0;
    wait_results(2000, what);
    wait_cycles(60);
    expect_errors(28, 32'h1 << E_NOT_ARMED, err_last_word(E_NOT_ARMED, stale, 0, 0), 32'h7003F, what);
    expect_op_status(stale, '1, status_word(STATE_ARMED, 1'b0, 0, 1),
                     {what, ": OP_STATUS of the second arming"});
    clear_errors();

    // A packet here would move the queue entries of its port, so the first
    // round ends with a DISARM and only the last completes the op
    if (round == 0) begin
      disarm_op(stale);
      wait_cycles(30);
    end else begin
      plan_operation(stale, 64'h1, 1, DT_INT32, 0, 0, 3, 0);
      wait_traffic(1000, {what, ", rank 0 of the second arming"});
    end
    reg_expect(REG_PARK_USED, 32'h3F, 32'h0, {what, ": PARK_USED"});
    reg_expect(REG_ERR_COUNT, 32'hFFFF, 32'h0, {what, ": ERR_COUNT at the end"});
  endtask

  // Checks after the stale packet has passed the order check, then the
  // second arming's rank 1 completes the op
  task automatic stale_finish(int op, int port, string what);
    reg_expect(REG_ERR_COUNT, 32'hFFFF, 32'd1, {what, " ERR_COUNT"});
    reg_expect(REG_ERR_FLAGS, 32'h7F, 32'h1 << E_NOT_ARMED, {what, " ERR_FLAGS"});
    reg_expect(REG_ERR_LAST, 32'h77FFF, err_last_word(E_NOT_ARMED, op, 1, port), {what, " ERR_LAST"});
    expect_op_status(op, 32'h007F3F07, status_word(STATE_ARMED, 1'b0, 1, 1), {what, " OP_STATUS"});
    clear_errors();

    fill_contributions(64'h2, 1, DT_INT32, 0);
    expect_sum(op, 64'h3, 1, DT_INT32, 1'b0);
    queue_packet(2, op, 1, 1, DT_INT32, 0, 0, 0);
    wait_traffic(1000, {what, ", rank 1 of the second arming"});
    // Other tests of the same run may leave other ops failed, so FAILED is
    // read for this op alone
    reg_expect(REG_PARK_USED, 32'h3F, 32'h0, {what, " PARK_USED"});
    reg_expect(REG_ERR_COUNT, 32'hFFFF, 32'h0, {what, " ERR_COUNT"});
    reg_expect(op < 32 ? REG_FAILED_LO : REG_FAILED_HI, 32'h1 << (op % 32), 32'h0,
               {what, " FAILED bit of the op"});
  endtask

  // Rank 1 of the first arming of op stale waits behind a head of op full,
  // which waits for the full park buffer
  task automatic stale_behind_park(int full, int stale);
    logic [63:0]  mask;
    logic [511:0] rank0_line;
    string        what;

    what = $sformatf("op %0d re-armed behind a full park buffer", stale);
    mask = 64'h3_FFFFFFFF;
    arm_op(full, mask, 1, DT_INT32);
    arm_op(stale, 64'h3, 1, DT_INT32);
    fill_contributions(mask, 1, DT_INT32, 0);
    expect_sum(full, mask, 1, DT_INT32, 1'b0);
    rank0_line = contrib[0][0];
    for (int r = 1; r <= 32; r++) begin
      queue_packet((r - 1) % 3, full, r, 1, DT_INT32, 0, 0, 0);
    end
    settle(1000, what);
    reg_expect(REG_PARK_USED, 32'h3F, 32'd32, {what, ": PARK_USED"});

    queue_packet(0, full, 33, 1, DT_INT32, 0, 0, 0);
    queue_beat(0, make_desc(stale, 1, 0, 1'b1, DT_INT32), random_line(), 0, 0);
    settle(200, what);
    reg_expect(REG_PARK_USED, 32'h3F, 32'd32, {what, ": PARK_USED with both beats accepted"});

    disarm_op(stale);
    wait_cycles(50);
    arm_op(stale, 64'h3, 1, DT_INT32);
    fill_contributions(64'h1, 1, DT_INT32, 0);
    queue_packet(1, stale, 0, 1, DT_INT32, 0, 0, 0);
    settle(200, what);

    queue_beat(3, make_desc(full, 0, 0, 1'b1, DT_INT32), rank0_line, 0, 0);
    wait_traffic(2000, what);
    wait_cycles(100);
    stale_finish(stale, 0, what);
  endtask

  // Rank 1 of the first arming of op stale waits behind a final head, which
  // waits for a result buffer while the result port is closed
  task automatic stale_behind_result(int first, int stale);
    string what;

    what = $sformatf("op %0d re-armed behind a final head", stale);
    res_hold_low = 1'b1;
    for (int i = 0; i < 3; i++) begin
      arm_op(first + i, 64'h1, i == 2 ? 1 : 8, DT_INT32);
      plan_operation(first + i, 64'h1, i == 2 ? 1 : 8, DT_INT32, 0, 0, 0, 0);
    end
    arm_op(stale, 64'h3, 1, DT_INT32);
    queue_beat(0, make_desc(stale, 1, 0, 1'b1, DT_INT32), random_line(), 0, 0);
    settle(300, what);

    disarm_op(stale);
    wait_cycles(50);
    arm_op(stale, 64'h3, 1, DT_INT32);
    fill_contributions(64'h1, 1, DT_INT32, 0);
    queue_packet(1, stale, 0, 1, DT_INT32, 0, 0, 0);
    settle(200, what);

    res_hold_low = 1'b0;
    wait_traffic(2000, what);
    wait_cycles(100);
    stale_finish(stale, 0, what);
  endtask

  // ==========================================================================
  // Test: DISARM against the completion of the op
  // ==========================================================================
  // The only packet of a one-rank op is offered a swept number of cycles
  // after the setup edge of a DISARM. A refused DISARM must leave the
  // result to be sent, a taken one must record exactly one error for the
  // packet, and a packet that ended must mark the op failed.
  int race_refused = 0;
  int race_taken   = 0;

  task automatic test_disarm_race();
    clear_errors();
    for (int offer = 6; offer <= 25; offer++) begin
      disarm_race_case(44, offer, 1'b0);
    end
    for (int offer = 6; offer <= 25; offer++) begin
      disarm_race_case(45, offer, 1'b1);
    end
    $display("DISARM race: %0d refused, %0d taken", race_refused, race_taken);
  endtask

  // With broken set, the op has two lines and the packet is one head with
  // last set, which ends it as broken
  task automatic disarm_race_case(int op, int offer, bit broken);
    logic [31:0] rdata;
    bit          slverr;
    int          waits;
    bit          aborted;
    int          lines;
    logic [31:0] count;
    logic [31:0] flags;
    logic [31:0] last;
    logic [31:0] failed;
    string       what;

    lines = broken ? 2 : 1;
    what  = $sformatf("DISARM of op %0d, its %s offered %0d cycles after the setup edge", op,
                      broken ? "broken head" : "single beat", offer);
    res_hold_low = 1'b1;
    arm_op(op, 64'h1, lines, DT_INT32);
    fill_contributions(64'h1, 1, DT_INT32, 0);
    align_pclk();
    fork
      apb_transfer(1'b1, REG_OP_COMMAND, CMD_DISARM, rdata, slverr, waits, aborted);
      begin
        // Counted from the pclk edge that opens the setup phase; queued
        // after clk edge offer - 1, driven from edge offer
        wait (apb_sel === 1'b1);
        wait_cycles(offer - 1);
        queue_beat(0, make_desc(op, 0, 0, 1'b1, DT_INT32), contrib[0][0], 0, 0);
      end
    join
    if (aborted) begin
      fail({what, ": APB access aborted"});
    end
    wait_ports(500, what);
    wait_cycles(40);
    if (slverr) begin
      race_refused++;
      expect_sum(op, 64'h1, lines, DT_INT32, broken);
    end else begin
      race_taken++;
    end
    res_hold_low = 1'b0;
    wait_traffic(1000, what);
    wait_cycles(20);

    reg_read(REG_ERR_COUNT, count);
    reg_read(REG_ERR_FLAGS, flags);
    reg_read(REG_ERR_LAST, last);
    reg_read(op < 32 ? REG_FAILED_LO : REG_FAILED_HI, failed);
    if (slverr) begin
      if (count[15:0] != 32'(broken)) begin
        fail($sformatf("%s: refused, with %0d errors", what, count[15:0]));
      end
      if (broken && (flags[6:0] != 7'(1 << E_SEQUENCE)
                     || (last & 32'h77FFF) != err_last_word(E_SEQUENCE, op, 0, 0))) begin
        fail($sformatf("%s: refused, flags %h last %h", what, flags, last));
      end
    end else if (count[15:0] != 1) begin
      fail($sformatf("%s: taken, with %0d errors", what, count[15:0]));
    end else if ((flags[6:0] != 7'(1 << E_REMOVED) && flags[6:0] != 7'(1 << E_NOT_ARMED)
                  && !(broken && flags[6:0] == 7'(1 << E_SEQUENCE)))
                 || (last & 32'h00FFF) != err_last_word(0, op, 0, 0)) begin
      fail($sformatf("%s: taken, flags %h last %h", what, flags, last));
    end
    if (failed[op % 32] != (flags[E_SEQUENCE] && count[15:0] != 0)) begin
      fail($sformatf("%s: failed flag %b with flags %h", what, failed[op % 32], flags));
    end
    expect_op_status(op, 32'h3, 32'(STATE_IDLE), {what, ": OP_STATUS"});
    clear_errors();
  endtask

  // ==========================================================================
  // Test: core reset alone
  // ==========================================================================
  logic [63:0] planned_mask  [64];
  int          planned_lines [64];
  int          planned_dtype [64];

  // Random ops first_op onwards, sent once they are armed in order
  task automatic plan_background(int first_op, int count);
    int base;
    base = arms_done;
    for (int i = 0; i < count; i++) begin
      planned_mask[first_op + i]  = random_mask();
      planned_lines[first_op + i] = 1 + random_below(8);
      planned_dtype[first_op + i] = random_below(2);
      plan_operation(first_op + i, planned_mask[first_op + i], planned_lines[first_op + i],
                     planned_dtype[first_op + i], 0, base + i + 1, random_below(7), 10);
    end
  endtask

  task automatic arm_planned(int first_op, int count);
    for (int i = 0; i < count; i++) begin
      arm_op(first_op + i, planned_mask[first_op + i], planned_lines[first_op + i], planned_dtype[first_op + i]);
    end
  endtask

  task automatic wait_until(real time_ns);
    if ($realtime < time_ns) begin
      #(time_ns - $realtime);
    end
  endtask

  task automatic core_access_during_reset(string what);
    logic [31:0] rdata;
    bit          slverr;
    int          waits;
    bit          aborted;

    reg_expect(REG_STATUS, 32'h1, 32'h1, {what, " STATUS bit 0"});
    apb_transfer(1'b0, REG_ERR_COUNT, '0, rdata, slverr, waits, aborted);
    if (!slverr || waits != 0) begin
      fail($sformatf("%s: core read during rst_n gave slverr %b after %0d waits", what, slverr, waits));
    end
    select_op(9);
    apb_transfer(1'b1, REG_OP_COMMAND, CMD_ARM, rdata, slverr, waits, aborted);
    if (!slverr || waits != 0) begin
      fail($sformatf("%s: ARM during rst_n gave slverr %b after %0d waits", what, slverr, waits));
    end
  endtask

  task automatic test_reset_core();
    int held [4];

    // Traffic and an error to be cleared
    clear_errors();
    queue_beat(3, make_desc(60, 1, 0, 1, DT_INT32), random_line(), 0, 0);
    settle(200, "error before reset");
    reg_expect(REG_ERR_COUNT, 32'hFFFF, 32'h1, "error before rst_n");
    for (int op = 0; op < 16; op++) begin
      plan_operation(op, 64'hFFFF, 8, op % 2, 0, arms_done + 16, op % 4, 0);
    end
    for (int op = 0; op < 16; op++) begin
      arm_op(op, 64'hFFFF, 8, op % 2);
    end
    reg_write(REG_OP_MASK_LO, 32'h13572468);
    shadow_lo = 32'h13572468;
    wait_cycles(150 + random_below(200));
    if (queued_total() == 0) begin
      fail("traffic had drained before rst_n");
    end

    // rst_n alone in mid-traffic; beats held on every port across it
    wait_off_edge(0.37);
    rst_n = 1'b0;
    wait_cycles(6);
    flush_traffic();
    for (int p = 0; p < 4; p++) begin
      queue_beat(p, make_desc(50 + p, p, 0, 1, DT_FP32), random_line(), 0, 0);
      held[p] = accepted[p];
    end
    repeat (3) @(posedge pclk);
    core_access_during_reset("rst_n alone");
    #(rst_min_ns());
    wait_off_edge(0.61);
    rst_n = 1'b1;

    // Held beats go at the first ready edge, then the first core access
    wait_cycles(30);
    for (int p = 0; p < 4; p++) begin
      if (accepted[p] != held[p] + 1) begin
        fail($sformatf("held beat on port %0d not accepted after rst_n", p));
      end
    end
    wait_core_ready(20, "rst_n alone");
    expect_errors(4, 32'h04, 32'h0, 32'h0, "after rst_n");
    reg_expect(REG_OP_MASK_LO, '1, 32'h13572468, "OP_MASK_LO kept through rst_n");
    reg_expect(REG_PARK_USED, 32'h3F, 32'h0, "PARK_USED after rst_n");
    reg_expect(REG_FAILED_LO, '1, 32'h0, "FAILED_LO after rst_n");
    for (int op = 0; op < 16; op += 3) begin
      expect_op_status(op, '1, 32'h0, "op idle after rst_n");
    end
    clear_errors();

    // Traffic after the reset, cut by a second one
    plan_background(0, 12);
    arm_planned(0, 12);
    wait_cycles(random_below(300));
    wait_off_edge(0.83);
    rst_n = 1'b0;
    wait_cycles(6);
    flush_traffic();
    #(rst_min_ns());
    rst_n = 1'b1;
    wait_core_ready(20, "rst_n in random traffic");
    reg_expect(REG_ERR_COUNT, 32'hFFFF, 32'h0, "ERR_COUNT after rst_n in random traffic");
    for (int op = 0; op < 12; op++) begin
      expect_op_status(op, '1, 32'h0, "op idle after rst_n in random traffic");
    end
    plan_background(0, 12);
    arm_planned(0, 12);
    wait_traffic(8000, "traffic after rst_n");

    // Second reset, and an ARM as soon as STATUS bit 0 clears
    wait_off_edge(0.21);
    rst_n = 1'b0;
    #(rst_min_ns());
    rst_n = 1'b1;
    wait_core_ready(20, "second rst_n");
    arm_op(20, 64'h3, 1, DT_FP32);
    fill_contributions(64'h3, 1, DT_FP32, 0);
    expect_sum(20, 64'h3, 1, DT_FP32, 1'b0);
    queue_packet(0, 20, 1, 1, DT_FP32, 0, 0, 0);
    queue_packet(3, 20, 0, 1, DT_FP32, 0, 0, 0);
    wait_traffic(1000, "op 20 after the second rst_n");
    expect_quiet_end("reset_core");
  endtask

  // ==========================================================================
  // Test: APB and sensor resets alone
  // ==========================================================================
  task automatic test_reset_apb();
    logic [31:0] rdata;
    bit          slverr;
    int          waits;
    bit          aborted;

    // Core state that presetn must not touch
    clear_errors();
    queue_beat(2, make_desc(61, 3, 0, 1, DT_INT32), random_line(), 0, 0);
    settle(200, "error before presetn");
    reg_write(REG_SNS_CONFIG, 32'h5A);

    // presetn alone in mid-traffic, during an APB access
    plan_background(0, 16);
    arm_planned(0, 16);
    fork
      begin
        apb_transfer(1'b0, REG_ERR_COUNT, '0, rdata, slverr, waits, aborted);
      end
      begin
        @(posedge pclk);
        #(pclk_period * 0.43);
        presetn = 1'b0;
      end
    join
    #(4.0 * pclk_period + 0.77);
    presetn = 1'b1;
    forget_shadows();

    // An access in the first pclk cycle after presetn
    apb_transfer(1'b1, REG_OP_SELECT, 32'h15, rdata, slverr, waits, aborted, 1'b1);
    if (slverr || aborted) begin
      fail("first APB write after presetn failed");
    end
    reg_expect(REG_OP_SELECT, 32'h3F, 32'h15, "first write after presetn");
    reg_expect(REG_OP_MASK_LO, '1, 32'h0, "OP_MASK_LO after presetn");
    reg_expect(REG_OP_MASK_HI, '1, 32'h0, "OP_MASK_HI after presetn");
    reg_expect(REG_OP_CONFIG, 32'h37, 32'h0, "OP_CONFIG after presetn");
    reg_expect(REG_SNS_CONTROL, 32'h1, 32'h0, "SNS_CONTROL after presetn");
    reg_expect(REG_SNS_CONFIG, 32'hFF, 32'h0, "SNS_CONFIG after presetn");
    reg_expect(REG_SNS_CODE, 32'h80000000, 32'h0, "SNS_CODE after presetn");
    wait_traffic(10000, "traffic across presetn");
    expect_errors(1, 32'h04, err_last_word(E_NOT_ARMED, 61, 3, 2), 32'h7FFFF, "core errors kept through presetn");
    clear_errors();

    // sns_rst_n alone in mid-traffic
    plan_background(20, 12);
    arm_planned(20, 12);
    sensor_reset_alone();
    wait_traffic(10000, "traffic across sns_rst_n");
    expect_quiet_end("reset_apb");
  endtask

  // ==========================================================================
  // Test: minimum reset lengths from a random start
  // ==========================================================================
  task automatic test_reset_min();
    real start;

    // Random inputs before any reset
    driver_enable = 1'b0;
    repeat (40) begin
      @(posedge clk);
      h_valid   <= 4'(random32());
      for (int p = 0; p < 4; p++) begin
        h_data[p] <= random_line();
        h_desc[p] <= {random32(), random32()};
      end
      res_ready <= random32() % 2;
    end
    repeat (6) begin
      @(posedge pclk);
      apb_sel    <= random32() % 2;
      apb_enable <= random32() % 2;
      apb_write  <= random32() % 2;
      apb_addr   <= 12'(random32()) & 12'h07C;
      apb_wdata  <= random32();
    end

    // All three together at their minimum lengths
    wait_off_edge(0.29);
    start     = $realtime;
    rst_n     = 1'b0;
    presetn   = 1'b0;
    sns_rst_n = 1'b0;
    @(posedge pclk);
    apb_sel       <= 1'b0;
    apb_enable    <= 1'b0;
    h_valid       <= '0;
    driver_enable = 1'b1;
    wait_until(start + 4.0 * pclk_period);
    presetn = 1'b1;
    wait_until(start + 4.0 * sns_period + 0.3);
    sns_rst_n = 1'b1;
    wait_until(start + rst_min_ns() + 0.6);
    rst_n = 1'b1;
    arm_assertions();
    forget_shadows();
    wait_core_ready(20, "resets together");
    min_reset_check("resets together", 0);

    // Each alone at its minimum length, in mid-traffic
    plan_background(0, 10);
    arm_planned(0, 10);
    wait_cycles(60);
    wait_off_edge(0.47);
    presetn = 1'b0;
    #(4.0 * pclk_period);
    presetn = 1'b1;
    forget_shadows();
    wait_traffic(10000, "minimum presetn");
    min_reset_check("minimum presetn", 10);

    plan_background(20, 10);
    arm_planned(20, 10);
    wait_cycles(60);
    wait_off_edge(0.53);
    sns_rst_n = 1'b0;
    #(4.0 * sns_period);
    sns_rst_n = 1'b1;
    wait_traffic(10000, "minimum sns_rst_n");
    min_reset_check("minimum sns_rst_n", 30);

    plan_background(40, 10);
    arm_planned(40, 10);
    wait_cycles(80);
    wait_off_edge(0.71);
    start = $realtime;
    rst_n = 1'b0;
    wait_cycles(6);
    flush_traffic();
    wait_until(start + rst_min_ns());
    rst_n = 1'b1;
    wait_core_ready(20, "minimum rst_n");
    min_reset_check("minimum rst_n", 50);
    expect_quiet_end("reset_min");
  endtask

  // One op through every port after a reset
  task automatic min_reset_check(string what, int op);
    arm_op(op, 64'hF0F, 2, DT_FP32);
    fill_contributions(64'hF0F, 2, DT_FP32, 0);
    expect_sum(op, 64'hF0F, 2, DT_FP32, 1'b0);
    for (int r = 0; r < 12; r++) begin
      if (r < 4 || r >= 8) begin
        queue_packet(r % 4, op, r, 2, DT_FP32, 0, 0, 0);
      end
    end
    wait_traffic(2000, what);
  endtask

  // ==========================================================================
  // Test: reset in each cycle of a core access
  // ==========================================================================
  task automatic test_reset_sweep();
    logic [31:0] rdata;
    bit          slverr;
    int          waits;
    bit          aborted;
    logic [31:0] status;
    int          op;
    int          length;

    // Length of a core access in pclk cycles
    select_op(1);
    apb_transfer(1'b0, REG_OP_STATUS, '0, rdata, slverr, waits, aborted);
    length = waits + 3;

    // rst_n falling in each cycle of an ARM
    for (int step = 0; step <= length; step++) begin
      op = 32 + step;
      setup_op(op, 64'h5, 1, DT_INT32);
      fork
        begin
          apb_transfer(1'b1, REG_OP_COMMAND, CMD_ARM, rdata, slverr, waits, aborted);
        end
        begin
          repeat (step) @(posedge pclk);
          #(pclk_period * (0.1 + 0.08 * (step % 10)));
          rst_n = 1'b0;
        end
      join
      #(rst_min_ns());
      rst_n = 1'b1;
      wait_core_ready(20, "rst_n sweep");
      expect_op_status(op, '1, 32'h0, $sformatf("op %0d after rst_n in cycle %0d of its ARM", op, step));
      sweep_op_check(op, 0, "rst_n sweep");
    end

    // presetn falling in each cycle of an ARM: the op is armed or not
    for (int step = 0; step <= length; step++) begin
      op = 48 + step;
      setup_op(op, 64'h5, 1, DT_INT32);
      fork
        begin
          apb_transfer(1'b1, REG_OP_COMMAND, CMD_ARM, rdata, slverr, waits, aborted);
        end
        begin
          repeat (step) @(posedge pclk);
          #(pclk_period * (0.15 + 0.07 * (step % 10)));
          presetn = 1'b0;
        end
      join
      #(4.0 * pclk_period);
      presetn = 1'b1;
      forget_shadows();
      wait_cycles(40);
      select_op(op);
      reg_read(REG_OP_STATUS, status);
      if (status[1:0] == STATE_ARMED) begin
        if (status[15:8] != 0 || status[22:16] != 2) begin
          fail($sformatf("op %0d armed through presetn with status %h", op, status));
        end
        sweep_op_check(op, 1, "presetn sweep");
      end else if (status != 0) begin
        fail($sformatf("op %0d reads %h after presetn in cycle %0d of its ARM", op, status, step));
      end else begin
        sweep_op_check(op, 0, "presetn sweep");
      end
    end

    // rst_n falling in each cycle of a core read
    for (int step = 0; step <= length; step++) begin
      fork
        begin
          apb_transfer(1'b0, REG_ERR_COUNT, '0, rdata, slverr, waits, aborted);
        end
        begin
          repeat (step) @(posedge pclk);
          #(pclk_period * (0.27 + 0.06 * (step % 10)));
          rst_n = 1'b0;
        end
      join
      #(rst_min_ns());
      rst_n = 1'b1;
      wait_core_ready(20, "rst_n sweep on a read");
    end
    sweep_op_check(62, 0, "after the read sweep");
    expect_quiet_end("reset_sweep");
  endtask

  task automatic sweep_op_check(int op, bit armed, string what);
    if (!armed) begin
      arm_op(op, 64'h5, 1, DT_INT32);
    end
    fill_contributions(64'h5, 1, DT_INT32, 0);
    expect_sum(op, 64'h5, 1, DT_INT32, 1'b0);
    queue_packet(op % 4, op, 2, 1, DT_INT32, 0, 0, 0);
    queue_packet((op + 1) % 4, op, 0, 1, DT_INT32, 0, 0, 0);
    wait_traffic(1000, what);
  endtask

  // ==========================================================================
  // Sensor
  // ==========================================================================
  int alarm_worst = 0;

  // Counts clk edges from a change of the sensor alarm to the pin
  task automatic alarm_step(logic level, string what);
    int edges;
    #(clk_period * (0.05 + 0.9 * real'(random_below(1000)) / 1000.0));
    if (alarm !== td_sensor_stim::alarm_level) begin
      fail($sformatf("%s: alarm is %b with the sensor alarm steady at %b", what, alarm,
                     td_sensor_stim::alarm_level));
    end
    td_sensor_stim::alarm_level = level;
    edges = 0;
    forever begin
      @(posedge clk);
      edges++;
      #(clk_period * 0.25);
      if (alarm === level) begin
        break;
      end
      if (edges > 10) begin
        break;
      end
    end
    if (edges > 3) begin
      fail($sformatf("%s: alarm followed after %0d clk edges", what, edges));
    end
    repeat (4) begin
      @(posedge clk);
      #(clk_period * 0.25);
      if (alarm !== level) begin
        fail($sformatf("%s: alarm did not stay at %b", what, level));
        break;
      end
    end
    if (edges > alarm_worst) begin
      alarm_worst = edges;
    end
  endtask

  // The code must show within a sensor report period and 8 cycles of each clock
  task automatic sensor_code_check(logic [11:0] code, string what);
    logic [31:0] data;
    real         limit;

    td_sensor_stim::code_value = code;
    limit = $realtime + 24.0 * sns_period + 8.0 * pclk_period;
    do begin
      reg_read(REG_SNS_CODE, data);
    end while ((data[31] !== 1'b1 || data[11:0] !== code) && $realtime < limit);
    if (data[31] !== 1'b1 || data[11:0] !== code) begin
      fail($sformatf("%s: SNS_CODE reads %h, expected code %h", what, data, code));
    end
  endtask

  // With the sensor disabled, a new code must never reach SNS_CODE
  task automatic sensor_code_steady(string what);
    logic [31:0] previous;
    logic [31:0] data;

    reg_read(REG_SNS_CODE, previous);
    td_sensor_stim::code_value = ~previous[11:0];
    repeat (5) begin
      #(8.0 * sns_period);
      reg_read(REG_SNS_CODE, data);
      if (data !== previous) begin
        fail($sformatf("%s: SNS_CODE moved from %h to %h", what, previous, data));
        break;
      end
    end
  endtask

  task automatic sensor_reset_alone();
    reg_write(REG_SNS_CONTROL, 32'h1);
    reg_write(REG_SNS_CONFIG, 32'h3C);
    sensor_code_check(12'h5A5, "before sns_rst_n");
    wait_off_edge(0.33);
    sns_rst_n = 1'b0;
    #(4.0 * sns_period + 1.1);
    sns_rst_n = 1'b1;
    #(8.0 * sns_period + 8.0 * pclk_period);
    sensor_code_check(12'hA5A, "after sns_rst_n");
    reg_expect(REG_SNS_CONTROL, 32'h1, 32'h1, "SNS_CONTROL kept through sns_rst_n");
    reg_expect(REG_SNS_CONFIG, 32'hFF, 32'h3C, "SNS_CONFIG kept through sns_rst_n");
  endtask

  // sns_rst_n while pclk is stopped. The sensor interface then sends enable
  // 0 until the settings reach it again, which they cannot do before pclk
  // runs. The sensor reports its first code a report period after it is
  // enabled, so the code given during the stop must not show in that period.
  task automatic sensor_reset_without_pclk();
    logic [31:0] data;
    real         limit;

    // Sensor off and its interface reset, so that no code is pending
    reg_write(REG_SNS_CONTROL, 32'h0);
    #(8.0 * sns_period + 8.0 * pclk_period);
    wait_off_edge(0.29);
    sns_rst_n = 1'b0;
    #(4.0 * sns_period + 1.3);
    sns_rst_n = 1'b1;
    #(8.0 * sns_period + 8.0 * pclk_period);

    // Enabled during the next reset, which lasts until pclk has stopped
    td_sensor_stim::code_value = 12'h6B9;
    wait_off_edge(0.41);
    sns_rst_n = 1'b0;
    reg_write(REG_SNS_CONTROL, 32'h1);
    #(8.0 * pclk_period);
    pclk_running = 1'b0;
    #(6.0 * sns_period);
    sns_rst_n = 1'b1;
    #(40.0 * sns_period);

    pclk_running = 1'b1;
    limit = $realtime + 16.0 * sns_period;
    while ($realtime < limit) begin
      reg_read(REG_SNS_CODE, data);
      if (data[11:0] === 12'h6B9) begin
        fail($sformatf("SNS_CODE shows code %h, reported while pclk was stopped after sns_rst_n",
                       data[11:0]));
        break;
      end
    end
    sensor_code_check(12'h6B9, "pclk running again after sns_rst_n");
    reg_expect(REG_SNS_CONTROL, 32'h1, 32'h1, "SNS_CONTROL kept through the stop of pclk");
  endtask

  task automatic test_sensor();
    // Codes reach SNS_CODE only while the sensor is enabled
    td_sensor_stim::alarm_level = 1'b0;
    reg_expect(REG_SNS_CODE, '1, 32'h0, "SNS_CODE after reset");
    sensor_code_steady("sensor never enabled");
    reg_write(REG_SNS_CONFIG, 32'h96);
    reg_write(REG_SNS_CONTROL, 32'h1);
    for (int i = 0; i < 6; i++) begin
      sensor_code_check(12'(random32()), "code");
    end
    reg_write(REG_SNS_CONTROL, 32'h0);
    #(8.0 * sns_period + 8.0 * pclk_period);
    sensor_code_steady("sensor disabled");
    reg_write(REG_SNS_CONTROL, 32'h1);
    sensor_code_check(12'h3C3, "sensor enabled again");
    sensor_reset_alone();

    // Long sns_rst_n: no code passes, and the settings return afterwards
    sns_rst_n = 1'b0;
    sensor_code_steady("sns_rst_n held");
    sns_rst_n = 1'b1;
    sensor_code_check(12'h0F1, "after a long sns_rst_n");

    // sns_rst_n with pclk stopped
    sensor_reset_without_pclk();

    // presetn disables the sensor again
    wait_off_edge(0.17);
    presetn = 1'b0;
    #(4.0 * pclk_period + 0.4);
    presetn = 1'b1;
    forget_shadows();
    reg_expect(REG_SNS_CONTROL, '1, 32'h0, "SNS_CONTROL after presetn");
    #(24.0 * sns_period + 8.0 * pclk_period);
    sensor_code_steady("after presetn");

    // Alarm latency at random phases, in and out of every reset
    for (int i = 0; i < 40; i++) begin
      alarm_step(1'b1, "alarm rise");
      repeat (4) @(posedge pclk);
      reg_expect(REG_STATUS, 32'h2, 32'h2, "STATUS alarm bit set");
      alarm_step(1'b0, "alarm fall");
      if (i % 4 == 0) begin
        repeat (4) @(posedge pclk);
        reg_expect(REG_STATUS, 32'h2, 32'h0, "STATUS alarm bit cleared");
      end
    end
    rst_n = 1'b0;
    presetn = 1'b0;
    for (int i = 0; i < 10; i++) begin
      alarm_step(1'b1, "alarm rise in reset");
      alarm_step(1'b0, "alarm fall in reset");
    end
    #(rst_min_ns());
    presetn = 1'b1;
    rst_n = 1'b1;
    forget_shadows();
    wait_core_ready(20, "sensor resets");
    sns_rst_n = 1'b0;
    for (int i = 0; i < 10; i++) begin
      alarm_step(1'b1, "alarm rise in sns_rst_n");
      alarm_step(1'b0, "alarm fall in sns_rst_n");
    end
    sns_rst_n = 1'b1;
    $display("FIGURE alarm_latency_edges %0d", alarm_worst);
    repeat (4) @(posedge pclk);
    reg_expect(REG_STATUS, 32'h2, 32'h0, "STATUS alarm bit clear");
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin : watchdog
    #1;
    // The commands run also holds the re-ARM and DISARM races
    watchdog_ns = (test_name == "commands") ? 400000.0 : 100000.0;
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
    finish_run();
  end

  // ==========================================================================
  // Assertion arming
  // ==========================================================================
  // The design's assertions judge its state from the first reset on. Before
  // it the state is undefined: from a random start state a synchronized reset
  // can read high at time 0. The bench holds every assertion off until its
  // first reset has ended; each assertion's own disable covers the
  // synchronizers' last cycles of reset after that.
  bit assertions_armed = 1'b0;

  initial begin : assertions_off
    $assertoff;
  end

  task automatic arm_assertions();
    if (!assertions_armed) begin
      assertions_armed = 1'b1;
      $asserton;
    end
  endtask

  // Each test runs in a process of its own, started once the bench has
  // reset the design; the main process ends the run when the test is done.
  // Separate processes keep each test's code apart in the compiled bench.
  // Sign-off takes twelve runs at most, so the result rate runs behind
  // backpressure and the re-ARM and DISARM races behind commands. Each can
  // also be run alone by its own name.
  bit bench_started = 1'b0;
  bit test_ended    = 1'b0;
  bit first_done    = 1'b0;
  bit second_done   = 1'b0;

  function automatic bit known_test(string name);
    case (name)
      "workload", "order", "random", "backpressure", "result_rate", "errors", "commands",
      "reset_core", "reset_apb", "reset_min", "reset_sweep", "sensor", "stale_arm",
      "disarm_race": return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  initial begin : main
    #0.001;
    if (test_name == "reset_min") begin
      rst_n     = 1'b1;
      presetn   = 1'b1;
      sns_rst_n = 1'b1;
    end else begin
      power_on_reset();
      arm_assertions();
    end
    if (!known_test(test_name)) begin
      fail($sformatf("unknown test %s", test_name));
      test_ended = 1'b1;
    end
    bench_started = 1'b1;
    wait (test_ended);
    wait_cycles(20);
    if (expected_total() != 0 || queued_total() != 0) begin
      fail("traffic left over at the end");
    end
    $display("test %s: %0d clk cycles, %0d results, longest APB wait %0d pclk cycles", test_name, cycle,
             results_done, apb_waits_max);
    finish_run();
  end

  initial begin : run_workload
    wait (bench_started);
    if (test_name == "workload") begin
      test_workload();
      test_ended = 1'b1;
    end
  end

  initial begin : run_order
    wait (bench_started);
    if (test_name == "order") begin
      test_order();
      test_ended = 1'b1;
    end
  end

  initial begin : run_random
    wait (bench_started);
    if (test_name == "random") begin
      test_random();
      test_ended = 1'b1;
    end
  end

  initial begin : run_backpressure
    wait (bench_started);
    if (test_name == "backpressure") begin
      test_backpressure();
      first_done = 1'b1;
    end
  end

  initial begin : run_result_rate
    wait (bench_started);
    if (test_name == "result_rate" || test_name == "backpressure") begin
      if (test_name == "backpressure") begin
        wait (first_done);
      end
      test_result_rate();
      test_ended = 1'b1;
    end
  end

  initial begin : run_errors
    wait (bench_started);
    if (test_name == "errors") begin
      test_errors();
      test_ended = 1'b1;
    end
  end

  initial begin : run_commands
    wait (bench_started);
    if (test_name == "commands") begin
      test_commands();
      first_done = 1'b1;
    end
  end

  initial begin : run_stale_arm
    wait (bench_started);
    if (test_name == "stale_arm" || test_name == "commands") begin
      if (test_name == "commands") begin
        wait (first_done);
      end
      test_stale_arm();
      second_done = 1'b1;
      if (test_name == "stale_arm") begin
        test_ended = 1'b1;
      end
    end
  end

  initial begin : run_disarm_race
    wait (bench_started);
    if (test_name == "disarm_race" || test_name == "commands") begin
      if (test_name == "commands") begin
        wait (second_done);
      end
      test_disarm_race();
      test_ended = 1'b1;
    end
  end

  initial begin : run_reset_core
    wait (bench_started);
    if (test_name == "reset_core") begin
      test_reset_core();
      test_ended = 1'b1;
    end
  end

  initial begin : run_reset_apb
    wait (bench_started);
    if (test_name == "reset_apb") begin
      test_reset_apb();
      test_ended = 1'b1;
    end
  end

  initial begin : run_reset_min
    wait (bench_started);
    if (test_name == "reset_min") begin
      test_reset_min();
      test_ended = 1'b1;
    end
  end

  initial begin : run_reset_sweep
    wait (bench_started);
    if (test_name == "reset_sweep") begin
      test_reset_sweep();
      test_ended = 1'b1;
    end
  end

  initial begin : run_sensor
    wait (bench_started);
    if (test_name == "sensor") begin
      test_sensor();
      test_ended = 1'b1;
    end
  end

endmodule
