// ============================================================================
// tb_rce_apb.sv        APB block, core handshake and resets
// ============================================================================

module tb_rce_apb;

  timeunit 1ns;
  timeprecision 1ps;

  import rce_pkg::*;

  // ==========================================================================
  // Timing
  // ==========================================================================
  localparam realtime CLK_HALF       = 0.4ns;
  localparam realtime PCLK_HALF      = 5.0ns;
  localparam realtime RST_N_MIN      = 40.0ns;
  localparam realtime PRESETN_MIN    = 40.0ns;
  localparam int      HANG_CYCLES    = 400;
  localparam int      SWEEP_STEPS    = 48;

  localparam logic [11:0] ADDR_CAPABILITY  = 12'h000;
  localparam logic [11:0] ADDR_STATUS      = 12'h004;
  localparam logic [11:0] ADDR_OP_SELECT   = 12'h008;
  localparam logic [11:0] ADDR_OP_MASK_LO  = 12'h00C;
  localparam logic [11:0] ADDR_OP_MASK_HI  = 12'h010;
  localparam logic [11:0] ADDR_OP_CONFIG   = 12'h014;
  localparam logic [11:0] ADDR_OP_COMMAND  = 12'h018;
  localparam logic [11:0] ADDR_OP_STATUS   = 12'h01C;
  localparam logic [11:0] ADDR_FAILED_LO   = 12'h020;
  localparam logic [11:0] ADDR_ERR_FLAGS   = 12'h028;
  localparam logic [11:0] ADDR_ERR_COUNT   = 12'h030;
  localparam logic [11:0] ADDR_PARK_USED   = 12'h034;
  localparam logic [11:0] ADDR_SNS_CONTROL = 12'h040;
  localparam logic [11:0] ADDR_SNS_CONFIG  = 12'h044;
  localparam logic [11:0] ADDR_SNS_CODE    = 12'h048;

  // ==========================================================================
  // Harness
  // ==========================================================================
  logic               clk = 1'b0;
  logic               pclk = 1'b0;
  logic               rst_n = 1'b0;
  logic               presetn = 1'b0;

  logic [11:0]        apb_addr = '0;
  logic               apb_sel = 1'b0;
  logic               apb_enable = 1'b0;
  logic               apb_write = 1'b0;
  logic [31:0]        apb_wdata = '0;
  logic [31:0]        apb_rdata;
  logic               apb_ready;
  logic               apb_slverr;

  logic               core_reset_sync_n;
  logic               partition_rst_n;
  logic               port_open;
  logic               preset_sync_n;

  logic               core_request;
  logic [2:0]         core_kind;
  logic [5:0]         core_addr;
  logic [31:0]        core_wdata;
  logic [OP_W-1:0]    core_op;
  logic [SOURCES-1:0] core_mask;
  logic [LINE_W-1:0]  core_lines;
  logic [1:0]         core_dtype;
  logic               core_acknowledge;
  logic [31:0]        core_rdata;
  logic               core_error;

  logic               cfg_valid;
  logic [2:0]         cfg_kind;
  logic [5:0]         cfg_addr;
  logic [31:0]        cfg_wdata;
  logic [OP_W-1:0]    cfg_op;
  logic [SOURCES-1:0] cfg_mask;
  logic [LINE_W-1:0]  cfg_lines;
  logic [1:0]         cfg_dtype;
  logic               cfg_done = 1'b0;
  logic [31:0]        cfg_rdata = '0;
  logic               cfg_error = 1'b0;

  logic               sns_enable;
  logic [7:0]         sns_config;

  rce_core_reset #(.RESET_COPIES(1), .OPEN_COPIES(1)) u_core_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .reset_sync_n    (core_reset_sync_n),
    .partition_rst_n (partition_rst_n),
    .port_open       (port_open)
  );

  rce_sync u_preset_sync (
    .clk (pclk),
    .d   (presetn),
    .q   (preset_sync_n)
  );

  rce_apb_block u_apb (
    .pclk             (pclk),
    .preset_sync_n    (preset_sync_n),
    .core_rst_n       (rst_n),
    .core_port_open   (port_open),
    .sensor_alarm     (1'b0),
    .apb_addr         (apb_addr),
    .apb_sel          (apb_sel),
    .apb_enable       (apb_enable),
    .apb_write        (apb_write),
    .apb_wdata        (apb_wdata),
    .apb_rdata        (apb_rdata),
    .apb_ready        (apb_ready),
    .apb_slverr       (apb_slverr),
    .core_request     (core_request),
    .core_kind        (core_kind),
    .core_addr        (core_addr),
    .core_wdata       (core_wdata),
    .core_op          (core_op),
    .core_mask        (core_mask),
    .core_lines       (core_lines),
    .core_dtype       (core_dtype),
    .core_acknowledge (core_acknowledge),
    .core_rdata       (core_rdata),
    .core_error       (core_error),
    .sns_enable       (sns_enable),
    .sns_config       (sns_config),
    .code_strobe      (1'b0),
    .code_value       (12'd0),
    .code_toggle      (1'b0),
    .code_seen        (1'b0)
  );

  rce_cfg_bridge u_cfg_bridge (
    .clk            (clk),
    .reset_sync_n   (core_reset_sync_n),
    .port_open      (port_open),
    .request        (core_request),
    .request_kind   (core_kind),
    .request_addr   (core_addr),
    .request_wdata  (core_wdata),
    .request_op     (core_op),
    .request_mask   (core_mask),
    .request_lines  (core_lines),
    .request_dtype  (core_dtype),
    .acknowledge    (core_acknowledge),
    .response_rdata (core_rdata),
    .response_error (core_error),
    .cfg_valid      (cfg_valid),
    .cfg_kind       (cfg_kind),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_op         (cfg_op),
    .cfg_mask       (cfg_mask),
    .cfg_lines      (cfg_lines),
    .cfg_dtype      (cfg_dtype),
    .cfg_done       (cfg_done),
    .cfg_rdata      (cfg_rdata),
    .cfg_error      (cfg_error)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================
  initial begin
    #($urandom_range(0, 799) * 1ps);
    forever #(CLK_HALF) clk = !clk;
  end

  initial begin
    #($urandom_range(0, 9999) * 1ps);
    forever #(PCLK_HALF) pclk = !pclk;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  int passes;
  int failures;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passes++;
    end else begin
      failures++;
      $display("FAIL %0t: %s", $realtime, message);
    end
  endtask

  // ==========================================================================
  // Configuration responder in place of the sequencer
  // ==========================================================================
  // Reads return the register in bits 23:0 and a response serial in 31:24,
  // so a stale acknowledge shows as a wrong serial.
  typedef struct {
    realtime     time_valid;
    logic [2:0]  kind;
    logic [5:0]  addr;
    logic [31:0] wdata;
    logic [5:0]  op;
    logic [63:0] mask;
    logic [2:0]  lines;
    logic [1:0]  dtype;
    bit          answered;
    logic [31:0] rdata;
    logic        error;
  } record_t;

  record_t     records[$];
  logic [31:0] responder_regs [0:63];
  logic [63:0] responder_armed;
  bit          responder_busy;
  int          responder_delay;
  int          responder_serial;
  int          max_response_delay = 12;

  always @(posedge clk) begin
    cfg_done <= 1'b0;
    if (!partition_rst_n) begin
      check(!cfg_valid, "cfg_valid while the sequencer is in reset");
      responder_busy  = 1'b0;
      responder_armed = '0;
      foreach (responder_regs[i]) begin
        responder_regs[i] = '0;
      end
    end else if (cfg_valid) begin
      record_t entry;
      check(!responder_busy, "cfg_valid before cfg_done of the previous request");
      check(port_open, "cfg_valid while the ports are closed");
      entry.time_valid = $realtime;
      entry.kind       = cfg_kind;
      entry.addr       = cfg_addr;
      entry.wdata      = cfg_wdata;
      entry.op         = cfg_op;
      entry.mask       = cfg_mask;
      entry.lines      = cfg_lines;
      entry.dtype      = cfg_dtype;
      entry.answered   = 1'b0;
      records.push_back(entry);
      responder_busy  = 1'b1;
      responder_delay = $urandom_range(0, max_response_delay);
    end else if (responder_busy) begin
      if (responder_delay == 0) begin
        record_t entry;
        entry = records[$];
        responder_serial++;
        entry.error = 1'b0;
        entry.rdata = '0;
        case (entry.kind)
          CFG_READ: begin
            entry.rdata = {responder_serial[7:0], responder_regs[entry.addr][23:0]};
          end
          CFG_WRITE: begin
            responder_regs[entry.addr] = entry.wdata;
          end
          CFG_ARM: begin
            entry.error = entry.mask == '0 || entry.dtype[1] || responder_armed[entry.op];
            if (!entry.error) begin
              responder_armed[entry.op] = 1'b1;
            end
          end
          default: begin
            responder_armed[entry.op] = 1'b0;
          end
        endcase
        entry.answered = 1'b1;
        records[$]     = entry;
        cfg_done  <= 1'b1;
        cfg_rdata <= entry.rdata;
        cfg_error <= entry.error;
        responder_busy = 1'b0;
      end else begin
        responder_delay--;
      end
    end
  end

  // ==========================================================================
  // Port gate timing
  // ==========================================================================
  // The slices register port_open into hN_ready, one edge later. The
  // specification allows hN_ready to fall by the fourth clk edge after rst_n
  // falls and to rise within 24 cycles after rst_n rises.
  int close_edges_max;
  int open_edges_max;

  initial begin
    forever begin
      int edges;
      @(negedge rst_n);
      edges = 0;
      while (port_open === 1'b1 && rst_n === 1'b0) begin
        @(posedge clk);
        #1ps;
        edges++;
      end
      if (edges > close_edges_max) begin
        close_edges_max = edges;
      end
      check(edges + 1 <= 4, $sformatf("hN_ready would fall at edge %0d after rst_n", edges + 1));
    end
  end

  initial begin
    forever begin
      int edges;
      @(posedge rst_n);
      edges = 0;
      while (port_open !== 1'b1 && rst_n === 1'b1 && edges < 100) begin
        @(posedge clk);
        #1ps;
        edges++;
      end
      if (rst_n === 1'b1) begin
        if (edges > open_edges_max) begin
          open_edges_max = edges;
        end
        check(edges + 1 <= 24, $sformatf("hN_ready would rise %0d cycles after rst_n", edges + 1));
        check(partition_rst_n === 1'b1, "ports open before the partitions leave reset");
      end
    end
  end

  // ==========================================================================
  // APB master
  // ==========================================================================
  typedef struct {
    bit          completed;
    logic [31:0] rdata;
    logic        slverr;
    int          waits;
    realtime     time_start;
    realtime     time_end;
  } result_t;

  // presetn resets the master too: it drops the transfer at the first edge
  // that finds presetn low.
  task automatic apb_transfer(
    input  logic        write,
    input  logic [11:0] addr,
    input  logic [31:0] wdata,
    output result_t     result
  );
    result.completed  = 1'b0;
    result.rdata      = 'x;
    result.slverr     = 'x;
    result.waits      = 0;
    result.time_start = $realtime;
    apb_addr   <= addr;
    apb_write  <= write;
    apb_wdata  <= wdata;
    apb_sel    <= 1'b1;
    apb_enable <= 1'b0;
    @(posedge pclk);
    if (presetn) begin
      apb_enable <= 1'b1;
      forever begin
        @(posedge pclk);
        if (!presetn) begin
          break;
        end
        if (apb_ready === 1'b1) begin
          result.completed = 1'b1;
          result.rdata     = apb_rdata;
          result.slverr    = apb_slverr;
          break;
        end
        result.waits++;
        if (result.waits > HANG_CYCLES) begin
          check(1'b0, $sformatf("APB transfer to %03h hangs", addr));
          break;
        end
      end
    end
    result.time_end = $realtime;
    apb_sel    <= 1'b0;
    apb_enable <= 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] addr, output result_t result);
    apb_transfer(1'b0, addr, '0, result);
  endtask

  task automatic apb_write_word(input logic [11:0] addr, input logic [31:0] data, output result_t result);
    apb_transfer(1'b1, addr, data, result);
  endtask

  // Records of core requests made after a given time
  function automatic int records_after(input realtime since);
    int count;
    count = 0;
    foreach (records[i]) begin
      if (records[i].time_valid > since) begin
        count++;
      end
    end
    return count;
  endfunction

  // A completed core access matches exactly one answered request
  task automatic check_core_result(input result_t result, input string name);
    check(result.completed, {name, ": not completed"});
    if (result.completed) begin
      int count;
      count = records_after(result.time_start);
      check(count == 1, $sformatf("%s: %0d core requests", name, count));
      if (count == 1) begin
        check(records[$].answered, {name, ": request not answered"});
        check(result.rdata === records[$].rdata, $sformatf("%s: rdata %08h, core answered %08h", name, result.rdata, records[$].rdata));
        check(result.slverr === records[$].error, {name, ": slverr differs from the core's answer"});
      end
    end
  endtask

  task automatic check_local_result(input result_t result, input logic [31:0] rdata, input logic slverr, input string name);
    check(result.completed, {name, ": not completed"});
    check(result.waits == 0, $sformatf("%s: %0d wait states", name, result.waits));
    check(result.rdata === rdata, $sformatf("%s: rdata %08h, expected %08h", name, result.rdata, rdata));
    check(result.slverr === slverr, $sformatf("%s: slverr %b, expected %b", name, result.slverr, slverr));
    check(records_after(result.time_start) == 0, {name, ": made a core request"});
  endtask

  task automatic wait_core_ready();
    result_t result;
    int      polls;
    polls = 0;
    do begin
      apb_read(ADDR_STATUS, result);
      polls++;
    end while (result.rdata[0] !== 1'b0 && polls < 50);
    check(result.rdata[0] === 1'b0, "STATUS bit 0 does not clear");
  endtask

  // ==========================================================================
  // Scenarios
  // ==========================================================================
  task automatic test_power_up();
    result_t result;
    #(RST_N_MIN + 5ns);
    check(apb_ready === 1'b0, "apb_ready unknown or set in presetn");
    check(core_request === 1'b0, "core_request unknown or set in presetn");
    check(port_open === 1'b0, "port_open unknown or set in rst_n");
    check(partition_rst_n === 1'b0, "partition reset unknown or released in rst_n");
    presetn = 1'b1;
    #3.1ns;
    rst_n = 1'b1;
    repeat (3) @(posedge pclk);
    wait_core_ready();
    check(apb_slverr !== 1'bx && apb_rdata !== 'x, "APB outputs unknown after reset");
  endtask

  task automatic test_registers();
    result_t result;
    logic [31:0] capability;
    capability = {8'd64, 8'd32, 8'd4, 8'(LANES)};
    apb_read(ADDR_CAPABILITY, result);
    check_local_result(result, capability, 1'b0, "CAPABILITY");
    apb_read(ADDR_STATUS, result);
    check_local_result(result, 32'd0, 1'b0, "STATUS");
    apb_read(ADDR_OP_SELECT, result);
    check_local_result(result, 32'd0, 1'b0, "OP_SELECT reset");
    apb_read(ADDR_SNS_CODE, result);
    check_local_result(result, 32'd0, 1'b0, "SNS_CODE reset");

    apb_write_word(ADDR_OP_SELECT, 32'hFFFF_FFE5, result);
    check_local_result(result, 32'd0, 1'b0, "OP_SELECT write");
    apb_read(ADDR_OP_SELECT, result);
    check_local_result(result, 32'h0000_0025, 1'b0, "OP_SELECT");
    apb_write_word(ADDR_OP_MASK_LO, 32'hDEAD_BEEF, result);
    apb_write_word(ADDR_OP_MASK_HI, 32'h0123_4567, result);
    apb_read(ADDR_OP_MASK_LO, result);
    check_local_result(result, 32'hDEAD_BEEF, 1'b0, "OP_MASK_LO");
    apb_read(ADDR_OP_MASK_HI, result);
    check_local_result(result, 32'h0123_4567, 1'b0, "OP_MASK_HI");
    apb_write_word(ADDR_OP_CONFIG, 32'hFFFF_FFFF, result);
    apb_read(ADDR_OP_CONFIG, result);
    check_local_result(result, 32'h0000_0037, 1'b0, "OP_CONFIG");
    apb_write_word(ADDR_SNS_CONTROL, 32'hFFFF_FFFF, result);
    apb_read(ADDR_SNS_CONTROL, result);
    check_local_result(result, 32'h0000_0001, 1'b0, "SNS_CONTROL");
    apb_write_word(ADDR_SNS_CONFIG, 32'h1234_56A5, result);
    apb_read(ADDR_SNS_CONFIG, result);
    check_local_result(result, 32'h0000_00A5, 1'b0, "SNS_CONFIG");
    check(sns_enable === 1'b1 && sns_config === 8'hA5, "sensor settings not at the crossing");

    apb_write_word(ADDR_CAPABILITY, 32'h0, result);
    check_local_result(result, 32'd0, 1'b0, "CAPABILITY write");
    apb_read(ADDR_CAPABILITY, result);
    check_local_result(result, capability, 1'b0, "CAPABILITY after write");
    apb_write_word(ADDR_SNS_CODE, 32'hFFFF_FFFF, result);
    apb_read(ADDR_SNS_CODE, result);
    check_local_result(result, 32'd0, 1'b0, "SNS_CODE after write");

    apb_read(12'h038, result);
    check_local_result(result, 32'd0, 1'b1, "unlisted 0x038");
    apb_write_word(12'h04C, 32'h1, result);
    check_local_result(result, 32'd0, 1'b1, "unlisted 0x04C write");
    apb_read(12'h009, result);
    check_local_result(result, 32'd0, 1'b1, "unaligned 0x009");
    apb_read(12'h808, result);
    check_local_result(result, 32'd0, 1'b1, "unlisted 0x808");
  endtask

  task automatic test_core_access();
    result_t result;
    apb_write_word(ADDR_ERR_COUNT, 32'h0000_5A5A, result);
    check_core_result(result, "ERR_COUNT write");
    check(records[$].kind == CFG_WRITE && records[$].addr == 6'h0C && records[$].wdata == 32'h5A5A, "ERR_COUNT write request fields");
    apb_read(ADDR_ERR_COUNT, result);
    check_core_result(result, "ERR_COUNT read");
    check(records[$].kind == CFG_READ && records[$].addr == 6'h0C, "ERR_COUNT read request fields");
    check(result.rdata[23:0] == 24'h5A5A, "ERR_COUNT read data");
    apb_write_word(ADDR_ERR_FLAGS, 32'h7F, result);
    check_core_result(result, "ERR_FLAGS write");
    apb_read(ADDR_OP_STATUS, result);
    check_core_result(result, "OP_STATUS read");
    check(records[$].addr == 6'h07, "OP_STATUS read address");
    apb_read(ADDR_PARK_USED, result);
    check_core_result(result, "PARK_USED read");

    apb_write_word(ADDR_OP_SELECT, 32'd9, result);
    apb_write_word(ADDR_OP_MASK_LO, 32'h8000_0001, result);
    apb_write_word(ADDR_OP_MASK_HI, 32'h4000_0002, result);
    apb_write_word(ADDR_OP_CONFIG, 32'h0000_0013, result);
    apb_write_word(ADDR_OP_COMMAND, 32'd1, result);
    check_core_result(result, "ARM");
    check(result.slverr === 1'b0, "ARM refused");
    check(records[$].kind == CFG_ARM && records[$].addr == 6'h06, "ARM kind");
    check(records[$].op == 6'd9 && records[$].mask == 64'h4000_0002_8000_0001, "ARM operation and mask");
    check(records[$].lines == 3'd3 && records[$].dtype == 2'd1, "ARM lines and dtype");
    apb_write_word(ADDR_OP_COMMAND, 32'd1, result);
    check_core_result(result, "second ARM");
    check(result.slverr === 1'b1, "second ARM not refused");
    apb_write_word(ADDR_OP_COMMAND, 32'd2, result);
    check_core_result(result, "DISARM");
    check(records[$].kind == CFG_DISARM, "DISARM kind");

    apb_write_word(ADDR_OP_COMMAND, 32'd3, result);
    check_local_result(result, 32'd0, 1'b1, "OP_COMMAND 3");
    apb_write_word(ADDR_OP_COMMAND, 32'd0, result);
    check_local_result(result, 32'd0, 1'b1, "OP_COMMAND 0");
    apb_write_word(ADDR_OP_COMMAND, 32'h1_0001, result);
    check_local_result(result, 32'd0, 1'b1, "OP_COMMAND 0x10001");
    apb_read(ADDR_OP_COMMAND, result);
    check_local_result(result, 32'd0, 1'b0, "OP_COMMAND read");
    apb_write_word(ADDR_OP_STATUS, 32'hFFFF_FFFF, result);
    check_local_result(result, 32'd0, 1'b0, "OP_STATUS write");
    apb_write_word(ADDR_FAILED_LO, 32'hFFFF_FFFF, result);
    check_local_result(result, 32'd0, 1'b0, "FAILED_LO write");

    // Back-to-back core accesses with the slowest answers
    max_response_delay = 40;
    for (int i = 0; i < 8; i++) begin
      apb_write_word(ADDR_ERR_COUNT, 32'(i * 3 + 1), result);
      check_core_result(result, "back-to-back write");
      apb_read(ADDR_ERR_COUNT, result);
      check_core_result(result, "back-to-back read");
      check(result.rdata[23:0] == 24'(i * 3 + 1), "back-to-back read data");
    end
    max_response_delay = 12;
  endtask

  // Core registers while rst_n is held
  task automatic test_core_in_reset();
    result_t result;
    apb_write_word(ADDR_ERR_COUNT, 32'h77, result);
    #1.37ns;
    rst_n = 1'b0;
    repeat (3) @(posedge pclk);
    apb_read(ADDR_STATUS, result);
    check_local_result(result, 32'd1, 1'b0, "STATUS in rst_n");
    apb_read(ADDR_ERR_COUNT, result);
    check_local_result(result, 32'd0, 1'b1, "core read in rst_n");
    apb_write_word(ADDR_OP_COMMAND, 32'd1, result);
    check_local_result(result, 32'd0, 1'b1, "ARM in rst_n");
    apb_write_word(ADDR_OP_STATUS, 32'd1, result);
    check_local_result(result, 32'd0, 1'b1, "read-only core write in rst_n");
    apb_read(ADDR_OP_COMMAND, result);
    check_local_result(result, 32'd0, 1'b1, "OP_COMMAND read in rst_n");
    apb_write_word(ADDR_OP_SELECT, 32'd17, result);
    check_local_result(result, 32'd0, 1'b0, "OP_SELECT write in rst_n");
    apb_read(ADDR_OP_SELECT, result);
    check_local_result(result, 32'd17, 1'b0, "OP_SELECT read in rst_n");
    #1us;
    rst_n = 1'b1;

    // First access after rst_n: refused until STATUS bit 0 clears
    @(posedge pclk);
    apb_read(ADDR_ERR_COUNT, result);
    check_local_result(result, 32'd0, 1'b1, "core read in the first cycle after rst_n");
    wait_core_ready();
    apb_read(ADDR_ERR_COUNT, result);
    check_core_result(result, "core read after rst_n");
    check(result.rdata[23:0] == 24'd0, "ERR_COUNT not cleared by rst_n");
  endtask

  // rst_n alone at every phase of a core access
  task automatic test_rst_n_sweep();
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      result_t result;
      result_t probe;
      realtime offset;
      realtime fall;
      bit      write;
      write  = step[0];
      offset = step * 1.9ns + $urandom_range(0, 999) * 1ps;
      max_response_delay = (step % 3 == 0) ? 40 : 12;
      @(posedge pclk);
      fork
        begin
          if (write) begin
            apb_write_word(ADDR_ERR_COUNT, 32'(step), result);
          end else begin
            apb_read(ADDR_ERR_COUNT, result);
          end
        end
        begin
          #(offset);
          fall  = $realtime;
          rst_n = 1'b0;
          #(RST_N_MIN);
          rst_n = 1'b1;
        end
      join
      check(result.completed, $sformatf("rst_n sweep %0d: access not completed", step));
      if (result.completed && result.slverr === 1'b0) begin
        check_core_result(result, $sformatf("rst_n sweep %0d", step));
      end
      // An answer at or after the fourth pclk edge from the fall must be an error
      if (result.time_end > fall + 3 * 2 * PCLK_HALF) begin
        check(result.slverr === 1'b1, $sformatf("rst_n sweep %0d: access completed during rst_n", step));
      end
      wait_core_ready();
      apb_read(ADDR_ERR_COUNT, probe);
      check_core_result(probe, $sformatf("rst_n sweep %0d: access after recovery", step));
      check(probe.rdata[23:0] == 24'd0, $sformatf("rst_n sweep %0d: ERR_COUNT not cleared", step));
    end
    max_response_delay = 12;
  endtask

  // presetn alone at every phase of a core access, then an access in the
  // first cycle after the release
  task automatic test_presetn_sweep();
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      result_t result;
      result_t probe;
      realtime offset;
      logic [31:0] value;
      value  = 32'(step + 100);
      offset = step * 1.3ns + $urandom_range(0, 999) * 1ps;
      max_response_delay = (step % 2 == 0) ? 100 : 6;
      @(posedge pclk);
      fork
        begin
          apb_write_word(ADDR_ERR_COUNT, value, result);
        end
        begin
          #(offset);
          presetn = 1'b0;
          #(PRESETN_MIN);
          presetn = 1'b1;
        end
      join
      if (result.completed) begin
        check_core_result(result, $sformatf("presetn sweep %0d", step));
      end
      wait (presetn === 1'b1);
      @(posedge pclk);
      apb_read(ADDR_ERR_COUNT, probe);
      check_core_result(probe, $sformatf("presetn sweep %0d: first access after presetn", step));
      // The write is carried out if it reached the core
      if (records.size() >= 2 && records[records.size() - 2].kind == CFG_WRITE
          && records[records.size() - 2].time_valid > result.time_start) begin
        check(probe.rdata[23:0] == value[23:0], $sformatf("presetn sweep %0d: crossed write lost", step));
      end
      apb_read(ADDR_OP_SELECT, probe);
      check_local_result(probe, 32'd0, 1'b0, $sformatf("presetn sweep %0d: OP_SELECT not cleared", step));
      apb_write_word(ADDR_OP_SELECT, 32'd5, probe);
    end
    max_response_delay = 12;
  endtask

  // Both resets at their minimum lengths, at random offsets
  task automatic test_both_resets();
    for (int step = 0; step < 16; step++) begin
      result_t result;
      result_t probe;
      realtime offset_core;
      realtime offset_apb;
      offset_core = $urandom_range(0, 60000) * 1ps;
      offset_apb  = $urandom_range(0, 60000) * 1ps;
      @(posedge pclk);
      fork
        begin
          apb_write_word(ADDR_ERR_COUNT, 32'(step + 7), result);
        end
        begin
          #(offset_core);
          rst_n = 1'b0;
          #(RST_N_MIN);
          rst_n = 1'b1;
        end
        begin
          #(offset_apb);
          presetn = 1'b0;
          #(PRESETN_MIN);
          presetn = 1'b1;
        end
      join
      if (result.completed && result.slverr === 1'b0) begin
        check_core_result(result, $sformatf("both resets %0d", step));
      end
      wait (presetn === 1'b1);
      @(posedge pclk);
      wait_core_ready();
      apb_read(ADDR_ERR_COUNT, probe);
      check_core_result(probe, $sformatf("both resets %0d: access after recovery", step));
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    test_power_up();
    test_registers();
    test_core_access();
    test_core_in_reset();
    test_rst_n_sweep();
    test_presetn_sweep();
    test_both_resets();
    $display("port gate: closes %0d edges after rst_n falls, opens %0d cycles after it rises", close_edges_max, open_edges_max);
    $display("core requests: %0d", records.size());
    $display("%0d passed, %0d failed", passes, failures);
    if (failures != 0) begin
      $fatal(1, "tb_rce_apb failed");
    end
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "tb_rce_apb timed out");
  end

endmodule
