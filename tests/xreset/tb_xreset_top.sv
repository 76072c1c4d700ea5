// ============================================================================
// tb_xreset_top.sv     Known top control outputs after the resets from X
// ============================================================================

module tb_xreset_top;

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
  logic [511:0] h_data [4] = '{default: 'x};
  logic [63:0]  h_desc [4] = '{default: 'x};
  wire  [3:0]   h_ready;

  wire          res_valid;
  logic         res_ready  = 1'b1;
  wire  [511:0] res_data;
  wire  [63:0]  res_desc;

  logic [11:0]  apb_addr   = 'x;
  logic         apb_sel    = 1'b0;
  logic         apb_enable = 1'b0;
  logic         apb_write  = 'x;
  logic [31:0]  apb_wdata  = 'x;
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
  // Control outputs
  // ==========================================================================
  int fail_count   = 0;
  int clk_checked  = 0;
  int pclk_checked = 0;
  bit core_check   = 1'b0;
  bit apb_check    = 1'b0;

  function automatic void unknown(string name, logic value);
    if ($isunknown(value)) begin
      fail_count++;
      if (fail_count <= 20) begin
        $display("XRESET FAIL at %0.3f ns: %s is %b", $realtime, name, value);
      end
    end
  endfunction

  always @(negedge clk) begin
    if (core_check) begin
      clk_checked++;
      for (int port = 0; port < 4; port++) begin
        unknown($sformatf("h%0d_ready", port), h_ready[port]);
      end
      unknown("res_valid", res_valid);
      unknown("alarm", alarm);
    end
  end

  always @(negedge pclk) begin
    if (apb_check) begin
      pclk_checked++;
      unknown("apb_ready", apb_ready);
      unknown("apb_slverr", apb_slverr);
    end
  end

  // ==========================================================================
  // Test
  // ==========================================================================
  // Each reset is held for its minimum from power-up: rst_n for 32 clk and
  // 4 pclk cycles, whichever is longer, the others for 4 cycles of their
  // clocks. Every release falls between edges.
  string x_input = "none";

  initial begin
    void'($value$plusargs("x_input=%s", x_input));

    // The design's assertions see the unknown start, so they wait for the
    // reset to reach every partition.
    $assertoff(0, dut);

    #0.1;
    $display("INFO start: %0d of 8 control outputs unknown",
             $countbits({h_ready, res_valid, alarm, apb_ready, apb_slverr}, 1'bx, 1'bz));

    fork
      begin
        fork
          repeat (32) @(posedge clk);
          repeat (4) @(posedge pclk);
        join
        #0.13;
        rst_n      = 1'b1;
        core_check = 1'b1;
        repeat (8) @(posedge clk);
        $asserton(0, dut);
      end
      begin
        repeat (4) @(posedge pclk);
        #1.7;
        presetn   = 1'b1;
        apb_check = 1'b1;
      end
      begin
        repeat (4) @(posedge sns_clk);
        #1.1;
        sns_rst_n = 1'b1;
      end
    join

    // Fault run only: one pclk cycle of X on a handler valid
    if (x_input != "none") begin
      $display("INFO driving X on %s for one cycle", x_input);
      @(posedge pclk);
      #1.0;
      if (x_input != "h0_valid") begin
        $fatal(1, "no input named %s can be driven to X", x_input);
      end
      h_valid[0] = 1'bx;
      @(posedge pclk);
      #1.0;
      h_valid[0] = 1'b0;
    end

    // Long enough for the ports to reopen and the sensor settings to cross
    repeat (400) @(posedge clk);
    $display("INFO end: h_ready %b, res_valid %b, alarm %b, apb_ready %b, apb_slverr %b",
             h_ready, res_valid, alarm, apb_ready, apb_slverr);
    $display("INFO rce_top: control outputs checked on %0d clk and %0d pclk edges",
             clk_checked, pclk_checked);
    if (fail_count == 0 && clk_checked > 0 && pclk_checked > 0) begin
      $display("RESULT xreset PASS");
      $finish;
    end else begin
      $display("RESULT xreset FAIL, %0d unknown outputs", fail_count);
      $fatal(1, "four-state reset check failed");
    end
  end

endmodule
