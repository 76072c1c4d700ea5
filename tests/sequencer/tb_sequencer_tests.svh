// ============================================================================
// tb_sequencer_tests.svh  Test programs of the sequencer testbench
// ============================================================================

  // ==========================================================================
  // Throughput workload
  // ==========================================================================
  // Port p carries operations p, p+4, ... with 16 ranks of 8 lines each, in
  // rank order, and every port starts in the same cycle.
  task automatic run_workload(input int operations, input int ranks);
    logic [63:0] mask;
    mask = (64'd1 << ranks) - 1;
    for (int op = 0; op < operations; op++) begin
      arm(op, mask, 8);
      expect_result(op, mask, 8, 1'b0);
    end
    @(negedge clk);
    for (int p = 0; p < PORTS; p++) begin
      for (int op = p; op < operations; op += PORTS) begin
        for (int r = 0; r < ranks; r++) begin
          send_packet(p, op, r, 8);
        end
      end
    end
  endtask

  task automatic test_workload();
    real beats_per_cycle;
    run_workload(64, 16);
    wait_results(64, 20000);
    beats_per_cycle = real'(accepted) / real'(last_accept - first_accept + 1);
    $display("FIGURE beats_per_cycle %0.4f (%0d beats in %0d cycles)", beats_per_cycle,
             accepted, last_accept - first_accept + 1);
    $display("FIGURE lanes %0d", LANES);
    if (beats_per_cycle * 16.0 / real'(LANES) < 3.96) begin
      $display("ERROR throughput below 3.96 beats per cycle");
      test_errors = test_errors + 1;
    end
    check_reg("ERR_COUNT", REG_ERR_COUNT, 0, 32'hFFFF, 32'd0);
    check_reg("PARK_USED", REG_PARK_USED, 0, 32'h3F, 32'd0);
    check_reg("OP_STATUS", REG_OP_STATUS, 63, 32'h3, 32'd0);
  endtask

  // ==========================================================================
  // Parking and replay with interleaved ranks
  // ==========================================================================
  task automatic test_park();
    int lines [5] = '{8, 2, 1, 8, 4};
    int ops [5]   = '{5, 9, 13, 17, 21};
    int ranks [5] = '{4, 8, 8, 16, 6};
    for (int i = 0; i < 5; i++) begin
      arm(ops[i], (64'd1 << ranks[i]) - 1, lines[i]);
      expect_result(ops[i], (64'd1 << ranks[i]) - 1, lines[i], 1'b0);
    end
    @(negedge clk);
    // Even ranks on port 0, odd ranks on port 1, both at full rate
    for (int i = 0; i < 4; i++) begin
      for (int r = 0; r < ranks[i]; r++) begin
        send_packet(r % 2, ops[i], r, lines[i]);
      end
    end
    // Port 1 runs well ahead, so that every odd rank parks
    for (int r = 1; r < ranks[4]; r += 2) begin
      send_packet(1, ops[4], r, lines[4]);
    end
    for (int r = 0; r < ranks[4]; r += 2) begin
      send_packet(0, ops[4], r, lines[4], 0, (r == 0) ? 60 : 0);
    end
    wait_results(5, 5000);
    expect_activity("parks", parks, 20);
    expect_activity("replays", replays, 20);
    check_reg("ERR_COUNT", REG_ERR_COUNT, 0, 32'hFFFF, 32'd0);
    check_reg("PARK_USED", REG_PARK_USED, 0, 32'h3F, 32'd0);
  endtask

  // ==========================================================================
  // Broken packets while issuing and while parked
  // ==========================================================================
  task automatic test_broken();
    // Issued: rank 5 skips line 2, then rank 6 is summed
    arm(9, (64'd1 << 5) | (64'd1 << 6), 4);
    expect_result(9, '0, 4, 1'b1);
    // Parked: rank 1 skips line 2 while rank 0 comes late
    arm(10, 64'h3, 4);
    expect_result(10, '0, 4, 1'b1);
    // Final packet loses its last flag
    arm(11, 64'd1 << 2, 4);
    expect_result(11, '0, 4, 1'b1);
    arm(14, 64'h1, 2);
    expect_result(14, 64'h1, 2, 1'b0);
    // Parked rank 1 breaks after the expected rank has moved to it
    arm(15, 64'h7, 8);
    expect_result(15, '0, 8, 1'b1);
    // Rank 0 breaks before its row has arrived
    arm(16, 64'h3, 2);
    expect_result(16, '0, 2, 1'b1);
    @(negedge clk);

    send_beat(0, 9, 5, 0, 1'b0);
    send_beat(0, 9, 5, 1, 1'b0);
    send_beat(0, 9, 5, 3, 1'b1);
    send_packet(0, 9, 6, 4);

    send_beat(1, 10, 1, 0, 1'b0);
    send_beat(1, 10, 1, 1, 1'b0);
    send_beat(1, 10, 1, 3, 1'b1);
    send_packet(3, 10, 0, 4, 0, 30);

    for (int l = 0; l < 4; l++) begin
      send_beat(2, 11, 2, l, 1'b0);
    end
    send_packet(2, 14, 0, 2);

    wait_results(4, 2000);

    send_packet(0, 15, 0, 8);
    send_packet(0, 15, 2, 8);
    for (int l = 0; l < 6; l++) begin
      send_beat(3, 15, 1, l, 1'b0, 0, (l == 0) ? 2 : 0);
    end
    send_beat(3, 15, 1, 7, 1'b1);

    send_beat(1, 16, 0, 0, 1'b0, 0, 20);
    send_packet(1, 16, 1, 2);

    wait_results(6, 2000);
    expect_activity("fixups", fixups, 2);
    expect_activity("parks", parks, 3);
    // Each break counts once, and so does its failing beat when it is
    // judged again as a head with a line other than 0.
    check_reg("ERR_COUNT", REG_ERR_COUNT, 0, 32'hFFFF, 32'd9);
    check_reg("ERR_FLAGS", REG_ERR_FLAGS, 0, 32'h7F, 32'h02);
    check_reg("FAILED_LO", REG_FAILED_LO, 0, 32'h1_FE00, 32'h1_8E00);
    check_reg("PARK_USED", REG_PARK_USED, 0, 32'h3F, 32'd0);
  endtask

  // ==========================================================================
  // Duplicates of parked and expected ranks, stale entries after re-arm
  // ==========================================================================
  task automatic test_duplicate();
    logic [31:0] value;
    arm(12, (64'd1 << 1) | (64'd1 << 4) | (64'd1 << 6), 2);
    expect_result(12, (64'd1 << 1) | (64'd1 << 4) | (64'd1 << 6), 2, 1'b0);
    arm(13, 64'h3, 4);
    expect_result(13, 64'h3, 4, 1'b0);
    arm(18, 64'h3, 8);
    expect_result(18, 64'h3, 8, 1'b0);
    arm(19, (64'd1 << 0) | (64'd1 << 4), 2);
    @(negedge clk);

    // Parked rank 4 sent twice
    send_packet(1, 12, 4, 2);
    send_packet(2, 12, 4, 2, 0, 10);
    send_packet(0, 12, 1, 2, 0, 20);
    send_packet(3, 12, 6, 2, 0, 30);
    wait_results(1, 1000);

    // Expected rank 0 on two ports in the same cycle
    send_packet(0, 13, 0, 4);
    send_packet(1, 13, 0, 4);
    send_packet(2, 13, 1, 4, 0, 20);
    wait_results(2, 1000);

    // Expected rank sent again while it is summed
    send_packet(0, 18, 0, 8);
    send_packet(1, 18, 0, 8, 0, 3);
    send_packet(1, 18, 1, 8);
    wait_results(3, 1000);

    // Parked rank 4 of operation 19 is removed by DISARM, then re-armed
    send_packet(3, 19, 4, 2);
    idle_cycles(30);
    read_reg(REG_PARK_USED, 0, value);
    if (value[5:0] != 6'd1) begin
      $display("ERROR PARK_USED %0d before DISARM", value[5:0]);
      test_errors = test_errors + 1;
    end
    disarm(19);
    idle_cycles(20);
    check_reg("PARK_USED", REG_PARK_USED, 0, 32'h3F, 32'd0);
    arm(19, (64'd1 << 0) | (64'd1 << 4), 2);
    expect_result(19, (64'd1 << 0) | (64'd1 << 4), 2, 1'b0);
    send_packet(3, 19, 4, 2);
    send_packet(0, 19, 0, 2, 0, 10);
    wait_results(4, 1000);

    check_reg("ERR_COUNT", REG_ERR_COUNT, 0, 32'hFFFF, 32'd4);
    check_reg("ERR_FLAGS", REG_ERR_FLAGS, 0, 32'h7F, 32'h60);
    check_reg("FAILED_LO", REG_FAILED_LO, 0, 32'hFFFF_FFFF, 32'd0);
  endtask

  // ==========================================================================
  // DISARM while a port is parking and while a port is summing
  // ==========================================================================
  task automatic test_disarm();
    logic [31:0] value;
    arm(20, 64'h3, 8);
    arm(21, 64'h3, 8);
    @(negedge clk);
    for (int l = 0; l < 4; l++) begin
      send_beat(1, 20, 1, l, 1'b0);
      send_beat(2, 21, 0, l, 1'b0);
    end
    idle_cycles(30);
    check_reg("PARK_USED", REG_PARK_USED, 0, 32'h3F, 32'd1);
    disarm(20);
    check_reg("OP_STATUS", REG_OP_STATUS, 20, 32'h3, 32'd3);
    disarm(21);
    for (int l = 4; l < 8; l++) begin
      send_beat(1, 20, 1, l, l == 7);
      send_beat(2, 21, 0, l, l == 7);
    end
    disarm(21, 1'b1);
    idle_cycles(30);
    check_reg("OP_STATUS", REG_OP_STATUS, 20, 32'h3, 32'd0);
    check_reg("OP_STATUS", REG_OP_STATUS, 21, 32'h3, 32'd0);
    check_reg("PARK_USED", REG_PARK_USED, 0, 32'h3F, 32'd0);
    check_reg("ERR_COUNT", REG_ERR_COUNT, 0, 32'hFFFF, 32'd2);
    check_reg("ERR_FLAGS", REG_ERR_FLAGS, 0, 32'h7F, 32'h40);
    read_reg(REG_ERR_LAST, 0, value);
    if (value[18:16] != ERR_REMOVED || value[5:0] != 6'd21 || value[14:12] != 3'd2) begin
      $display("ERROR ERR_LAST %h after DISARM", value);
      test_errors = test_errors + 1;
    end

    // Both slots work again after re-arm
    arm(20, 64'h3, 8);
    arm(21, 64'h3, 8);
    expect_result(20, 64'h3, 8, 1'b0);
    expect_result(21, 64'h3, 8, 1'b0);
    send_packet(3, 20, 1, 8);
    send_packet(0, 20, 0, 8, 0, 5);
    send_packet(2, 21, 0, 8);
    send_packet(1, 21, 1, 8);
    wait_results(2, 1000);
    check_reg("ERR_COUNT", REG_ERR_COUNT, 0, 32'hFFFF, 32'd2);
  endtask

  // ==========================================================================
  // Result port held off under full traffic
  // ==========================================================================
  task automatic test_backpressure();
    longint stalled_at;
    ready_mode = 1;
    run_workload(32, 16);
    for (int i = 0; i < 3000; i++) begin
      @(negedge clk);
    end
    stalled_at = accepted;
    $display("FIGURE beats_accepted_while_held %0d of %0d", stalled_at, 32 * 16 * 8);
    if (stalled_at >= 32 * 16 * 8) begin
      $display("ERROR every beat was accepted with res_ready low");
      test_errors = test_errors + 1;
    end
    ready_mode = 60;
    wait_results(32, 20000);
    ready_mode = 0;
    check_reg("ERR_COUNT", REG_ERR_COUNT, 0, 32'hFFFF, 32'd0);
  endtask

  // ==========================================================================
  // Missing last followed by a good packet of another operation
  // ==========================================================================
  task automatic test_missing_last();
    arm(30, 64'h1, 4);
    expect_result(30, '0, 4, 1'b1);
    arm(31, 64'h1, 2);
    expect_result(31, 64'h1, 2, 1'b0);
    @(negedge clk);
    for (int l = 0; l < 4; l++) begin
      send_beat(0, 30, 0, l, 1'b0);
    end
    send_packet(0, 31, 0, 2);
    wait_results(2, 1000);
    check_reg("ERR_COUNT", REG_ERR_COUNT, 0, 32'hFFFF, 32'd2);
    check_reg("ERR_FLAGS", REG_ERR_FLAGS, 0, 32'h7F, 32'h02);
  endtask

  // ==========================================================================
  // Head rules 1 to 5 and the error registers
  // ==========================================================================
  task automatic test_rules();
    logic [31:0] value;
    arm(40, 64'h3, 2);
    expect_result(40, 64'h3, 2, 1'b0);
    arm(40, 64'h3, 2, 0, 1'b1);
    arm(41, 64'h0, 2, 0, 1'b1);
    arm(41, 64'h1, 2, 2, 1'b1);
    disarm(41);
    @(negedge clk);
    send_packet(0, 40, 0, 2, 2);
    send_beat(0, 40, 0, 1, 1'b1);
    send_packet(0, 41, 0, 2);
    send_packet(0, 40, 0, 2, 1);
    send_packet(0, 40, 5, 2);
    send_packet(0, 40, 0, 2);
    send_packet(0, 40, 1, 2);
    wait_results(1, 1000);
    check_reg("ERR_COUNT", REG_ERR_COUNT, 0, 32'hFFFF, 32'd5);
    check_reg("ERR_FLAGS", REG_ERR_FLAGS, 0, 32'h7F, 32'h1F);
    read_reg(REG_ERR_LAST, 0, value);
    if (value[18:16] != ERR_RANK || value[5:0] != 6'd40 || value[11:6] != 6'd5 || value[14:12] != 3'd0) begin
      $display("ERROR ERR_LAST %h", value);
      test_errors = test_errors + 1;
    end
    write_reg(REG_ERR_FLAGS, 32'h05);
    check_reg("ERR_FLAGS", REG_ERR_FLAGS, 0, 32'h7F, 32'h1A);
    write_reg(REG_ERR_COUNT, 32'h0);
    check_reg("ERR_COUNT", REG_ERR_COUNT, 0, 32'hFFFF, 32'd0);
    check_reg("OP_STATUS", REG_OP_STATUS, 40, 32'h7F_FF07, 32'd0);
  endtask

  // ==========================================================================
  // Random legal traffic
  // ==========================================================================
  // Random masks, line counts and port assignments that keep the traffic
  // rule, with random gaps and result back-pressure. Every operation must
  // complete unfailed with every rank summed once.
  task automatic test_random();
    int          seed;
    int          operations;
    int          order [$];
    logic [63:0] mask [OPS];
    int          lines [OPS];
    int          dtype [OPS];
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    operations = 40;
    ready_mode = 70;
    for (int op = 0; op < OPS; op++) begin
      order.push_back(op);
    end
    order.shuffle();
    for (int i = 0; i < operations; i++) begin
      int op;
      int count;
      op    = order[i];
      count = $urandom_range(1, 20);
      mask[op] = '0;
      while ($countones(mask[op]) < count) begin
        mask[op][$urandom_range(0, 63)] = 1'b1;
      end
      lines[op] = $urandom_range(1, 8);
      dtype[op] = $urandom_range(0, 1);
      arm(op, mask[op], lines[op], dtype[op]);
      expect_result(op, mask[op], lines[op], 1'b0, dtype[op]);
    end
    @(negedge clk);
    for (int i = 0; i < operations; i++) begin
      int op;
      op = order[i];
      for (int r = 0; r < SOURCES; r++) begin
        if (mask[op][r]) begin
          send_packet($urandom_range(0, PORTS - 1), op, r, lines[op], dtype[op],
                      ($urandom_range(0, 3) == 0) ? $urandom_range(1, 12) : 0);
        end
      end
    end
    wait_results(operations, 40000);
    ready_mode = 0;
    $display("FIGURE random_seed %0d", seed);
    check_reg("ERR_COUNT", REG_ERR_COUNT, 0, 32'hFFFF, 32'd0);
    check_reg("PARK_USED", REG_PARK_USED, 0, 32'h3F, 32'd0);
  endtask

  // ==========================================================================
  // Verdicts on the entry behind the head that go stale
  // ==========================================================================
  // Port a carries a two-beat packet, then rank 0 of operation x. Port b
  // sends rank 0 of x again after a delay that is swept, so that for some
  // of the delays its start or end falls in the cycle in which port a pops
  // the last beat of the first packet and judges the entry behind it.
  // Exactly one copy of rank 0 may be summed, and the other counts one
  // error.
  task automatic race_sweep(input int port_a, input int port_b, input int first_op,
                            input int lines, input int delays);
    for (int d = 0; d < delays; d++) begin
      int op;
      int done_before;
      op          = first_op + d;
      done_before = results_done;
      arm(op, 64'h3, lines);
      arm(op + 32, 64'h1, 2);
      expect_result(op, 64'h3, lines, 1'b0);
      expect_result(op + 32, 64'h1, 2, 1'b0);
      @(negedge clk);
      send_packet(port_a, op + 32, 0, 2);
      send_packet(port_a, op, 0, lines);
      send_packet(port_b, op, 0, lines, 0, d);
      wait_ports_empty(200);
      idle_cycles(30);
      send_packet(port_a, op, 1, lines);
      wait_results(done_before + 2, 1000);
    end
  endtask

  task automatic test_race();
    race_sweep(0, 1, 0, 2, 12);
    race_sweep(3, 2, 12, 1, 12);
    expect_activity("stale verdicts behind the head", stale_verdicts, 2);
    check_reg("ERR_COUNT", REG_ERR_COUNT, 0, 32'hFFFF, 32'd24);
    check_reg("FAILED_LO", REG_FAILED_LO, 0, 32'hFFFF_FFFF, 32'd0);
    check_reg("PARK_USED", REG_PARK_USED, 0, 32'h3F, 32'd0);
  endtask

  // ==========================================================================
  // Random traffic with errors and DISARM
  // ==========================================================================
  // As the random test, with packets of operations that are never armed,
  // malformed copies of packets, and victim operations that miss one rank
  // and are removed by DISARM while their packets are on the way. Every
  // other operation must complete unfailed, and the park buffer must empty.
  task automatic test_random_errors();
    int          seed;
    int          order [$];
    int          victims [$];
    logic [63:0] mask [OPS];
    int          lines [OPS];
    int          missing [OPS];
    int          normal;
    logic [31:0] value;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    normal     = 0;
    ready_mode = 70;
    for (int op = 0; op < OPS; op++) begin
      order.push_back(op);
    end
    order.shuffle();

    // Operations 0 to 29 of the order are summed, 30 to 35 are victims and
    // 36 to 39 are never armed.
    for (int i = 0; i < 36; i++) begin
      int op;
      int count;
      op    = order[i];
      count = $urandom_range(2, 16);
      mask[op] = '0;
      while ($countones(mask[op]) < count) begin
        mask[op][$urandom_range(0, 63)] = 1'b1;
      end
      lines[op]   = $urandom_range(1, 8);
      missing[op] = -1;
      arm(op, mask[op], lines[op]);
      if (i < 30) begin
        expect_result(op, mask[op], lines[op], 1'b0);
        normal = normal + 1;
      end else begin
        do begin
          missing[op] = $urandom_range(0, 63);
        end while (!mask[op][missing[op]]);
        victims.push_back(op);
      end
    end
    @(negedge clk);

    for (int i = 0; i < 40; i++) begin
      int op;
      op = order[i];
      if (i >= 36) begin
        send_packet($urandom_range(0, PORTS - 1), op, $urandom_range(0, 63), $urandom_range(1, 4));
      end else begin
        for (int r = 0; r < SOURCES; r++) begin
          if (mask[op][r] && r != missing[op]) begin
            int port;
            port = $urandom_range(0, PORTS - 1);
            if ($urandom_range(0, 9) == 0) begin
              send_packet(port, op, r, lines[op], 2);
            end
            send_packet(port, op, r, lines[op], 0,
                        ($urandom_range(0, 3) == 0) ? $urandom_range(1, 12) : 0);
          end
        end
      end
    end

    fork
      begin
        foreach (victims[v]) begin
          idle_cycles($urandom_range(20, 400));
          disarm(victims[v]);
        end
      end
      wait_results(normal, 60000);
    join
    wait_ports_empty(2000);
    idle_cycles(100);
    ready_mode = 0;
    $display("FIGURE random_seed %0d", seed);
    check_reg("PARK_USED", REG_PARK_USED, 0, 32'h3F, 32'd0);
    foreach (victims[v]) begin
      check_reg("OP_STATUS", REG_OP_STATUS, victims[v], 32'h3, 32'd0);
    end
    read_reg(REG_ERR_COUNT, 0, value);
    $display("FIGURE errors_counted %0d", value[15:0]);
    if (value[15:0] < 16'd4) begin
      $display("ERROR only %0d errors counted for at least 4 packets of unarmed operations", value[15:0]);
      test_errors = test_errors + 1;
    end
  endtask

  // ==========================================================================
  // DISARM while a packet end waits for its row
  // ==========================================================================
  // A one-beat packet of a fresh operation issues before the operation's
  // row has arrived. A DISARM that follows at a swept distance falls for
  // some distances in the cycles in which the packet end still waits. A
  // DISARM that is refused or comes after the result leaves the result in
  // place; one that is taken must leave no result, no parked packet and an
  // idle operation.
  task automatic test_disarm_race();
    for (int d = 0; d < 16; d++) begin
      int          op;
      logic [63:0] mask;
      logic [31:0] rdata;
      logic        refused;
      op   = 48 + d;
      mask = (d % 2 == 0) ? 64'h3 : 64'h1;
      arm(op, mask, 1);
      expect_result(op, mask, 1, 1'b0);
      @(negedge clk);
      send_packet(d % PORTS, op, 0, 1);
      idle_cycles(d / 2);
      request(CFG_DISARM, 6'h06, 32'd2, op, '0, 1, 0, rdata, refused);
      if (!refused && completed[op] == 0) begin
        expect_valid[op] = 1'b0;
      end
      if (mask == 64'h3 && refused) begin
        $display("ERROR DISARM of operation %0d refused while rank 1 is missing", op);
        test_errors = test_errors + 1;
      end
      idle_cycles(60);
      check_reg("OP_STATUS", REG_OP_STATUS, op, 32'h3, 32'd0);
    end
    check_reg("PARK_USED", REG_PARK_USED, 0, 32'h3F, 32'd0);
  endtask
