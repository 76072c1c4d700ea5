// ============================================================================
// tb_rce_sensor_link.sv  Sensor settings, codes, resets and alarm
// ============================================================================

module tb_rce_sensor_link;

  timeunit 1ns;
  timeprecision 1ps;

  import rce_pkg::*;

  // ==========================================================================
  // Timing
  // ==========================================================================
  localparam realtime CLK_HALF     = 0.4ns;
  localparam realtime PCLK_HALF    = 5.0ns;
  localparam realtime PRESETN_MIN  = 40.0ns;
  localparam int      HANG_CYCLES  = 20;

  localparam logic [11:0] ADDR_STATUS      = 12'h004;
  localparam logic [11:0] ADDR_SNS_CONTROL = 12'h040;
  localparam logic [11:0] ADDR_SNS_CONFIG  = 12'h044;
  localparam logic [11:0] ADDR_SNS_CODE    = 12'h048;

  // The sensor clock runs a little off 100 MHz, at a random period per run
  realtime sns_half;
  realtime sns_rst_n_min;
  realtime crossing_limit;

  // ==========================================================================
  // Harness
  // ==========================================================================
  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        sns_clk = 1'b0;
  logic        presetn = 1'b0;
  logic        sns_rst_n = 1'b0;

  logic [11:0] apb_addr = '0;
  logic        apb_sel = 1'b0;
  logic        apb_enable = 1'b0;
  logic        apb_write = 1'b0;
  logic [31:0] apb_wdata = '0;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;

  logic        preset_sync_n;
  logic        sns_reset_sync_n;

  logic        core_request;
  logic [2:0]  core_kind;
  logic [5:0]  core_addr;
  logic [31:0] core_wdata;
  logic [5:0]  core_op;
  logic [63:0] core_mask;
  logic [2:0]  core_lines;
  logic [1:0]  core_dtype;

  logic        sns_enable;
  logic [7:0]  sns_config;
  logic        settings_request;
  logic [8:0]  settings_held;
  logic        settings_acknowledge;
  logic        code_request;
  logic [11:0] code_value;
  logic        code_toggle;
  logic        code_seen;
  logic        code_acknowledge;
  logic        code_strobe;

  logic        sensor_enable;
  logic [7:0]  sensor_config;
  logic [11:0] sensor_code;
  logic        sensor_code_valid;
  logic        sensor_alarm;
  logic        alarm;

  rce_sync u_preset_sync (
    .clk (pclk),
    .d   (presetn),
    .q   (preset_sync_n)
  );

  rce_sync u_sns_reset_sync (
    .clk (sns_clk),
    .d   (sns_rst_n),
    .q   (sns_reset_sync_n)
  );

  rce_apb_block u_apb (
    .pclk             (pclk),
    .preset_sync_n    (preset_sync_n),
    .core_rst_n       (1'b1),
    .core_port_open   (1'b1),
    .sensor_alarm     (sensor_alarm),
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
    .core_acknowledge (1'b0),
    .core_rdata       (32'd0),
    .core_error       (1'b0),
    .sns_enable       (sns_enable),
    .sns_config       (sns_config),
    .code_strobe      (code_strobe),
    .code_value       (code_value),
    .code_toggle      (code_toggle),
    .code_seen        (code_seen)
  );

  rce_handshake_sender #(
    .WIDTH (9)
  ) u_settings_sender (
    .clk          (pclk),
    .reset_sync_n (preset_sync_n),
    .data         ({sns_config, sns_enable}),
    .request      (settings_request),
    .held_data    (settings_held),
    .acknowledge  (settings_acknowledge)
  );

  rce_handshake_receiver u_code_receiver (
    .clk         (pclk),
    .request     (code_request),
    .acknowledge (code_acknowledge),
    .strobe      (code_strobe)
  );

  rce_sensor_if u_sensor_if (
    .sns_clk              (sns_clk),
    .reset_sync_n         (sns_reset_sync_n),
    .settings_request     (settings_request),
    .settings_enable      (settings_held[0]),
    .settings_config      (settings_held[8:1]),
    .settings_acknowledge (settings_acknowledge),
    .code_request         (code_request),
    .code_value           (code_value),
    .code_toggle          (code_toggle),
    .code_seen            (code_seen),
    .code_acknowledge     (code_acknowledge),
    .sensor_enable        (sensor_enable),
    .sensor_config        (sensor_config),
    .sensor_code          (sensor_code),
    .sensor_code_valid    (sensor_code_valid)
  );

  td_sensor u_sensor (
    .ref_clk    (sns_clk),
    .enable     (sensor_enable),
    .\config    (sensor_config),
    .code       (sensor_code),
    .code_valid (sensor_code_valid),
    .alarm      (sensor_alarm)
  );

  rce_sync u_alarm_sync (
    .clk (clk),
    .d   (sensor_alarm),
    .q   (alarm)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================
  initial begin
    sns_half       = $urandom_range(4700, 5300) * 1ps;
    sns_rst_n_min  = 8 * sns_half;
    crossing_limit = 8 * 2 * PCLK_HALF + 8 * 2 * sns_half;
  end

  initial begin
    #($urandom_range(0, 799) * 1ps);
    forever #(CLK_HALF) clk = !clk;
  end

  initial begin
    #($urandom_range(0, 9999) * 1ps);
    forever #(PCLK_HALF) pclk = !pclk;
  end

  initial begin
    #1ps;
    #($urandom_range(0, 9999) * 1ps);
    forever #(sns_half) sns_clk = !sns_clk;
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
  // APB master
  // ==========================================================================
  typedef struct {
    bit          completed;
    logic [31:0] rdata;
    logic        slverr;
    realtime     time_end;
  } result_t;

  task automatic apb_transfer(
    input  logic        write,
    input  logic [11:0] addr,
    input  logic [31:0] wdata,
    output result_t     result
  );
    int waits;
    waits            = 0;
    result.completed = 1'b0;
    result.rdata     = 'x;
    result.slverr    = 'x;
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
        waits++;
        if (waits > HANG_CYCLES) begin
          check(1'b0, $sformatf("APB transfer to %03h hangs", addr));
          break;
        end
      end
    end
    result.time_end = $realtime;
    apb_sel    <= 1'b0;
    apb_enable <= 1'b0;
  endtask

  // ==========================================================================
  // Settings at the sensor pins
  // ==========================================================================
  // The config pins may only show a value that was written, or zero after a
  // reset.
  logic [7:0] written[$];
  realtime    worst_settings;
  realtime    worst_code;

  function automatic bit is_written(input logic [7:0] value);
    if (value == 8'd0) begin
      return 1'b1;
    end
    foreach (written[i]) begin
      if (written[i] == value) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  bit powered_up;

  always @(posedge sns_clk) begin
    if (powered_up) begin
      check(is_written(sensor_config), $sformatf("config pins show a value never written: %02h", sensor_config));
    end
  end

  task automatic write_settings(input logic [8:0] word, output realtime time_written);
    result_t result;
    written.push_back(word[8:1]);
    apb_transfer(1'b1, ADDR_SNS_CONFIG, 32'(word[8:1]), result);
    apb_transfer(1'b1, ADDR_SNS_CONTROL, 32'(word[0]), result);
    check(result.completed && result.slverr === 1'b0, "settings write failed");
    time_written = result.time_end;
  endtask

  // Waits for the pins to show a word and returns the time taken
  task automatic wait_pins(input logic [8:0] word, input realtime since, input string name);
    realtime limit;
    limit = since + crossing_limit;
    while ({sensor_config, sensor_enable} !== word && $realtime < limit) begin
      @(sensor_config or sensor_enable or sns_clk);
    end
    check({sensor_config, sensor_enable} === word,
          $sformatf("%s: pins %03h, expected %03h within %0.1f ns", name, {sensor_config, sensor_enable}, word, crossing_limit));
    if ($realtime - since > worst_settings) begin
      worst_settings = $realtime - since;
    end
  endtask

  // ==========================================================================
  // Codes
  // ==========================================================================
  // Every code that the sensor reports while tracking is on must reach
  // SNS_CODE in order and in time. Codes reported outside tracking may be
  // lost to a reset, but must not appear out of order. Consecutive codes
  // always differ.
  typedef struct {
    logic [11:0] value;
    realtime     time_reported;
    bit          tracked;
  } code_t;

  code_t codes[$];
  bit    code_tracking;
  int    codes_seen;

  always @(posedge sns_clk) begin
    #1ps;
    if (sensor_code_valid === 1'b1) begin
      code_t entry;
      entry.value         = sensor_code;
      entry.time_reported = $realtime;
      entry.tracked       = code_tracking;
      codes.push_back(entry);
      td_sensor_stim::code_value = td_sensor_stim::code_value + 12'($urandom_range(1, 4000));
    end
  end

  always @(u_apb.last_code or u_apb.code_arrived) begin
    if (powered_up && u_apb.code_arrived === 1'b1) begin
      bit found;
      found = 1'b0;
      while (codes.size() != 0 && !found) begin
        code_t entry;
        entry = codes.pop_front();
        if (entry.value === u_apb.last_code) begin
          found = 1'b1;
          if (entry.tracked) begin
            check($realtime - entry.time_reported <= crossing_limit,
                  $sformatf("code %03h took %0.1f ns", entry.value, $realtime - entry.time_reported));
            if ($realtime - entry.time_reported > worst_code) begin
              worst_code = $realtime - entry.time_reported;
            end
            codes_seen++;
          end
        end else begin
          check(!entry.tracked, $sformatf("code %03h lost", entry.value));
        end
      end
      check(found, $sformatf("SNS_CODE shows %03h, which was not reported", u_apb.last_code));
    end
  end

  // Codes reported before a reset may be lost
  function automatic void forgive_codes();
    foreach (codes[i]) begin
      codes[i].tracked = 1'b0;
    end
  endfunction

  task automatic check_codes_drained(input string name);
    int missing;
    #(crossing_limit);
    missing = 0;
    foreach (codes[i]) begin
      if (codes[i].tracked) begin
        missing++;
      end
    end
    check(missing == 0, $sformatf("%s: %0d codes never reached SNS_CODE", name, missing));
  endtask

  // ==========================================================================
  // Scenarios
  // ==========================================================================
  task automatic test_power_up();
    #(PRESETN_MIN + sns_rst_n_min);
    presetn   = 1'b1;
    sns_rst_n = 1'b1;
    repeat (4) @(posedge sns_clk);
    #1ps;
    check(sensor_enable === 1'b0 && sensor_config === 8'd0, "sensor pins unknown or set after reset");
    check(apb_ready === 1'b0, "apb_ready unknown or set after reset");
    check(settings_request !== 1'bx && code_request !== 1'bx, "handshake requests unknown after reset");
    powered_up = 1'b1;
  endtask

  task automatic test_settings();
    for (int i = 0; i < 24; i++) begin
      logic [8:0] word;
      realtime    written_at;
      word = 9'($urandom_range(1, 511));
      #($urandom_range(0, 30000) * 1ps);
      @(posedge pclk);
      write_settings(word, written_at);
      wait_pins(word, written_at, $sformatf("settings %0d", i));
    end
  endtask

  task automatic test_codes();
    realtime written_at;
    code_tracking = 1'b1;
    write_settings(9'h1A7, written_at);
    repeat (40 * 16) @(posedge sns_clk);
    code_tracking = 1'b0;
    check_codes_drained("codes");
    check(codes_seen >= 30, $sformatf("only %0d codes seen", codes_seen));
  endtask

  // Read with the sensor disabled, so that no code arrives meanwhile
  task automatic test_code_read();
    result_t result;
    realtime written_at;
    write_settings(9'h1A6, written_at);
    #(2 * crossing_limit);
    @(posedge pclk);
    apb_transfer(1'b0, ADDR_SNS_CODE, '0, result);
    check(result.rdata[31] === 1'b1 && result.rdata[11:0] === u_apb.last_code && result.rdata[30:12] === '0,
          $sformatf("SNS_CODE read %08h", result.rdata));
  endtask

  // sns_rst_n alone at random phases of the handshakes, with codes flowing
  task automatic test_sns_reset();
    for (int step = 0; step < 32; step++) begin
      logic [8:0] word;
      realtime    written_at;
      realtime    released;
      word = 9'($urandom_range(0, 255)) << 1 | 9'd1;
      write_settings(word, written_at);
      wait_pins(word, written_at, "settings before sns_rst_n");
      code_tracking = 1'b1;
      #($urandom_range(0, 200000) * 1ps);
      code_tracking = 1'b0;
      check_codes_drained($sformatf("sns_rst_n %0d", step));
      forgive_codes();
      sns_rst_n = 1'b0;
      repeat (3) @(posedge sns_clk);
      @(negedge sns_clk);
      #1ps;
      check(sensor_enable === 1'b0, $sformatf("sns_rst_n %0d: enable not forced to 0", step));
      #(sns_rst_n_min + $urandom_range(0, 30000) * 1ps);
      check(sensor_enable === 1'b0, $sformatf("sns_rst_n %0d: enable not held at 0", step));
      sns_rst_n = 1'b1;
      released  = $realtime;
      wait_pins(word, released, $sformatf("sns_rst_n %0d: settings again", step));
      code_tracking = 1'b1;
      repeat (40) @(posedge sns_clk);
      code_tracking = 1'b0;
      check_codes_drained($sformatf("sns_rst_n %0d: codes after", step));
    end
  endtask

  // presetn alone at random phases of the handshakes. The sensor is kept
  // disabled, so that no code can arrive after presetn.
  task automatic test_presetn();
    realtime released;
    for (int step = 0; step < 32; step++) begin
      logic [8:0] word;
      realtime    written_at;
      result_t    result;
      word = 9'($urandom_range(1, 255)) << 1;
      write_settings(word, written_at);
      wait_pins(word, written_at, "settings before presetn");
      #($urandom_range(0, 200000) * 1ps);
      forgive_codes();
      presetn = 1'b0;
      #(PRESETN_MIN + $urandom_range(0, 20000) * 1ps);
      presetn  = 1'b1;
      released = $realtime;
      @(posedge pclk);
      apb_transfer(1'b0, ADDR_SNS_CODE, '0, result);
      check(result.completed && result.rdata === 32'd0, $sformatf("presetn %0d: SNS_CODE %08h after presetn", step, result.rdata));
      apb_transfer(1'b0, ADDR_SNS_CONTROL, '0, result);
      check(result.completed && result.rdata === 32'd0, $sformatf("presetn %0d: SNS_CONTROL not cleared", step));
      wait_pins(9'd0, released, $sformatf("presetn %0d: cleared settings", step));
      apb_transfer(1'b0, ADDR_SNS_CODE, '0, result);
      check(result.completed && result.rdata === 32'd0, $sformatf("presetn %0d: SNS_CODE %08h with no new code", step, result.rdata));
    end

    // A new code after presetn sets bit 31 again
    code_tracking = 1'b1;
    write_settings(9'h0FF, released);
    repeat (40) @(posedge sns_clk);
    code_tracking = 1'b0;
    check_codes_drained("code after presetn");
    test_code_read();
  endtask

  // presetn and sns_rst_n together at their minimum lengths, then a write in
  // the first cycle after both have ended
  task automatic test_both_resets();
    for (int step = 0; step < 16; step++) begin
      logic [8:0] word;
      realtime    written_at;
      realtime    released;
      word = 9'($urandom_range(1, 255)) << 1;
      write_settings(word, written_at);
      wait_pins(word, written_at, "settings before both resets");
      fork
        begin
          #($urandom_range(0, 30000) * 1ps);
          presetn = 1'b0;
          #(PRESETN_MIN);
          presetn = 1'b1;
        end
        begin
          #($urandom_range(0, 30000) * 1ps);
          sns_rst_n = 1'b0;
          #(sns_rst_n_min);
          sns_rst_n = 1'b1;
        end
      join
      released = $realtime;
      @(posedge pclk);
      word = 9'($urandom_range(1, 255)) << 1;
      write_settings(word, written_at);
      wait_pins(word, released, $sformatf("both resets %0d: write in the first cycle after", step));
    end
  endtask

  // Alarm pin and STATUS bit 1 at random phases, in and out of reset
  task automatic test_alarm();
    int worst;
    worst = 0;
    for (int step = 0; step < 300; step++) begin
      int edges;
      logic level;
      #($urandom_range(2000, 9000) * 1ps);
      if (step == 100) begin
        forgive_codes();
        presetn   = 1'b0;
        sns_rst_n = 1'b0;
      end
      if (step == 200) begin
        presetn   = 1'b1;
        sns_rst_n = 1'b1;
      end
      level = !td_sensor_stim::alarm_level;
      td_sensor_stim::alarm_level = level;
      edges = 0;
      while (alarm !== level && edges < 10) begin
        @(posedge clk);
        #1ps;
        edges++;
      end
      // Simulation has no metastability, so the pin follows at the second
      // edge. The third edge allowed by the specification covers a late
      // resolution of the first flop.
      check(edges <= 2, $sformatf("alarm followed at clk edge %0d", edges));
      if (edges > worst) begin
        worst = edges;
      end
    end
    $display("alarm: pin follows by clk edge %0d at the latest", worst);

    repeat (4) @(posedge pclk);
    for (int i = 0; i < 2; i++) begin
      result_t result;
      td_sensor_stim::alarm_level = i[0];
      repeat (3) @(posedge pclk);
      apb_transfer(1'b0, ADDR_STATUS, '0, result);
      check(result.rdata === {30'd0, i[0], 1'b0}, $sformatf("STATUS %08h with alarm %0d", result.rdata, i));
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    #1ps;
    test_power_up();
    test_settings();
    test_codes();
    test_code_read();
    test_sns_reset();
    test_presetn();
    test_both_resets();
    test_alarm();
    $display("sensor clock %0.3f ns, crossing limit %0.1f ns", 2 * sns_half, crossing_limit);
    $display("settings reached the pins within %0.1f ns, codes reached SNS_CODE within %0.1f ns (%0d codes)",
             worst_settings, worst_code, codes_seen);
    $display("%0d passed, %0d failed", passes, failures);
    if (failures != 0) begin
      $fatal(1, "tb_rce_sensor_link failed");
    end
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "tb_rce_sensor_link timed out");
  end

endmodule
