// ============================================================================
// tb_reset.sv          Known control outputs after each reset
// ============================================================================

module tb_reset;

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
  // Clocks
  // ==========================================================================
  // sns_clk is offset from pclk, so the two slow domains never share an edge
  always #0.4 clk = ~clk;
  always #5.0 pclk = ~pclk;

  initial begin
    #2.3;
    forever #5.0 sns_clk = ~sns_clk;
  end

  // ==========================================================================
  // Failures
  // ==========================================================================
  int fail_count = 0;

  function automatic void fail(string text);
    fail_count++;
    if (fail_count <= 20) begin
      $display("RESET FAIL at %0.3f ns: %s", $realtime, text);
    end
  endfunction

  // ==========================================================================
  // Unknown-value monitors
  // ==========================================================================
  // Each group is checked from the edge after the one by which the
  // specification has it settled: the fourth clk edge of rst_n for the
  // ports, the third clk edge for alarm and the release of presetn for APB.
  bit core_check  = 1'b0;
  bit alarm_check = 1'b0;
  bit apb_check   = 1'b0;
  int clk_checked = 0;
  int pclk_checked = 0;

  always @(posedge clk) begin
    if (core_check) begin
      clk_checked++;
      if ($isunknown({h_ready, res_valid})) begin
        fail($sformatf("hN_ready %b, res_valid %b", h_ready, res_valid));
      end
    end
    if (alarm_check && $isunknown(alarm)) begin
      fail($sformatf("alarm %b", alarm));
    end
  end

  always @(posedge pclk) begin
    if (apb_check) begin
      pclk_checked++;
      if ($isunknown({apb_ready, apb_slverr})) begin
        fail($sformatf("apb_ready %b, apb_slverr %b", apb_ready, apb_slverr));
      end
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================
  // rst_n is held for 32 clk and 4 pclk cycles, the others for 4 cycles of
  // their clocks. Every release falls between edges.
  task automatic pulse_core_reset();
    @(posedge clk);
    #0.13;
    rst_n = 1'b0;
    fork
      repeat (32) @(posedge clk);
      repeat (4) @(posedge pclk);
    join
    #0.13;
    rst_n = 1'b1;
  endtask

  task automatic pulse_apb_reset();
    @(posedge pclk);
    #1.7;
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    #1.7;
    presetn = 1'b1;
  endtask

  task automatic pulse_sensor_reset();
    @(posedge sns_clk);
    #1.1;
    sns_rst_n = 1'b0;
    repeat (4) @(posedge sns_clk);
    #1.1;
    sns_rst_n = 1'b1;
  endtask

  // ==========================================================================
  // APB master
  // ==========================================================================
  localparam logic [11:0] REG_CAPABILITY  = 12'h000;
  localparam logic [11:0] REG_STATUS      = 12'h004;
  localparam logic [11:0] REG_OP_SELECT   = 12'h008;
  localparam logic [11:0] REG_OP_MASK_LO  = 12'h00C;
  localparam logic [11:0] REG_OP_MASK_HI  = 12'h010;
  localparam logic [11:0] REG_OP_CONFIG   = 12'h014;
  localparam logic [11:0] REG_OP_COMMAND  = 12'h018;
  localparam logic [11:0] REG_ERR_COUNT   = 12'h030;
  localparam logic [11:0] REG_SNS_CONTROL = 12'h040;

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

  // ==========================================================================
  // Traffic
  // ==========================================================================
  // One INT32 operation with a single-beat packet from every port
  task automatic run_traffic(int op, string what);
    logic [31:0] status;
    int          tries = 0;
    int          waits = 0;
    bit          seen  = 1'b0;

    do begin
      reg_read(REG_STATUS, status);
      tries++;
    end while (status[0] !== 1'b0 && tries < 20);
    if (status[0] !== 1'b0) begin
      fail($sformatf("%s: core still in reset", what));
      return;
    end

    reg_read(REG_CAPABILITY, status);
    reg_write(REG_SNS_CONTROL, 32'd1);
    reg_write(REG_OP_SELECT, 32'(op));
    reg_write(REG_OP_MASK_LO, 32'hF);
    reg_write(REG_OP_MASK_HI, 32'h0);
    reg_write(REG_OP_CONFIG, {26'd0, DTYPE_INT32, 4'd0});
    reg_write(REG_OP_COMMAND, 32'd1);

    for (int p = 0; p < 4; p++) begin
      fork
        automatic int port = p;
        begin
          logic [63:0] desc        = '0;
          int          ready_waits = 0;
          desc[DESC_OP_LO +: OP_W]     = OP_W'(op);
          desc[DESC_RANK_LO +: RANK_W] = RANK_W'(port);
          desc[DESC_LAST]              = 1'b1;
          @(negedge clk);
          h_valid[port] = 1'b1;
          h_data[port]  = {16{32'(port + 1)}};
          h_desc[port]  = desc;
          while (h_ready[port] !== 1'b1 && ready_waits < 2000) begin
            @(negedge clk);
            ready_waits++;
          end
          @(negedge clk);
          h_valid[port] = 1'b0;
        end
      join_none
    end
    wait fork;

    while (!seen && waits < 2000) begin
      @(negedge clk);
      waits++;
      seen = res_valid === 1'b1 && res_desc[RES_OP_LO +: OP_W] == OP_W'(op);
    end
    if (!seen) begin
      fail($sformatf("%s: no result for operation %0d", what, op));
    end
    reg_read(REG_ERR_COUNT, status);
    $display("INFO %s: result after %0d cycles, ERR_COUNT %0d", what, waits, status);
  endtask

  // ==========================================================================
  // Unknown input
  // ==========================================================================
  string x_input = "none";

  task automatic force_unknown_input();
    if (x_input == "none") begin
      return;
    end
    $display("INFO driving X on %s for one cycle", x_input);
    @(posedge pclk);
    #1.0;
    case (x_input)
      "h0_valid":  h_valid[0] = 1'bx;
      "res_ready": res_ready  = 1'bx;
      "apb_sel":   apb_sel    = 1'bx;
      "scan_en":   scan_en    = 1'bx;
      default:     fail($sformatf("no input named %s can be driven to X", x_input));
    endcase
    @(posedge pclk);
    #1.0;
    h_valid[0] = 1'b0;
    res_ready  = 1'b1;
    apb_sel    = 1'b0;
    scan_en    = 1'b0;
  endtask

  // ==========================================================================
  // Test
  // ==========================================================================
  initial begin
    void'($value$plusargs("x_input=%s", x_input));

    // The design's assertions see the unknown synchronizer stages of the
    // first edges, so they stay off until the reset has reached every
    // partition.
    $assertoff(0, dut);

    // All three resets from power-up
    fork
      begin
        repeat (3) @(posedge clk);
        #0.1;
        alarm_check = 1'b1;
        @(posedge clk);
        #0.1;
        core_check = 1'b1;
        repeat (4) @(posedge clk);
        $asserton(0, dut);
      end
      begin
        fork
          repeat (32) @(posedge clk);
          repeat (4) @(posedge pclk);
        join
        #0.13;
        rst_n = 1'b1;
      end
      begin
        repeat (4) @(posedge pclk);
        #1.7;
        presetn = 1'b1;
        apb_check = 1'b1;
      end
      begin
        repeat (4) @(posedge sns_clk);
        #1.1;
        sns_rst_n = 1'b1;
      end
    join
    repeat (300) @(posedge clk);
    run_traffic(0, "after power-up");
    force_unknown_input();
    repeat (300) @(posedge clk);

    // Each reset alone
    pulse_core_reset();
    repeat (300) @(posedge clk);
    run_traffic(1, "after rst_n alone");
    repeat (300) @(posedge clk);

    pulse_apb_reset();
    repeat (300) @(posedge clk);
    run_traffic(2, "after presetn alone");
    repeat (300) @(posedge clk);

    pulse_sensor_reset();
    repeat (300) @(posedge clk);
    run_traffic(3, "after sns_rst_n alone");
    repeat (300) @(posedge clk);

    $display("INFO %0d clk and %0d pclk edges checked", clk_checked, pclk_checked);
    if (fail_count == 0) begin
      $display("RESULT reset PASS");
      $finish;
    end else begin
      $display("RESULT reset FAIL, %0d failures", fail_count);
      $fatal(1, "reset check failed");
    end
  end

  // Watchdog
  initial begin
    #500us;
    $display("RESULT reset FAIL, time-out");
    $fatal(1, "reset check timed out");
  end

endmodule
