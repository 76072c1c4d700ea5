// ============================================================================
// rce_top.sv           Combiner top: partitions, APB block, sensor bay
// ============================================================================

module rce_top
  import rce_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  pclk,
  input  logic                  presetn,
  input  logic                  sns_clk,
  input  logic                  sns_rst_n,

  // Handler ports
  input  logic                  h0_valid,
  output logic                  h0_ready,
  input  logic [DATA_W-1:0]     h0_data,
  input  logic [DESC_W-1:0]     h0_desc,
  input  logic                  h1_valid,
  output logic                  h1_ready,
  input  logic [DATA_W-1:0]     h1_data,
  input  logic [DESC_W-1:0]     h1_desc,
  input  logic                  h2_valid,
  output logic                  h2_ready,
  input  logic [DATA_W-1:0]     h2_data,
  input  logic [DESC_W-1:0]     h2_desc,
  input  logic                  h3_valid,
  output logic                  h3_ready,
  input  logic [DATA_W-1:0]     h3_data,
  input  logic [DESC_W-1:0]     h3_desc,

  // Result port
  output logic                  res_valid,
  input  logic                  res_ready,
  output logic [DATA_W-1:0]     res_data,
  output logic [DESC_W-1:0]     res_desc,

  // APB
  input  logic [11:0]           apb_addr,
  input  logic                  apb_sel,
  input  logic                  apb_enable,
  input  logic                  apb_write,
  input  logic [31:0]           apb_wdata,
  output logic [31:0]           apb_rdata,
  output logic                  apb_ready,
  output logic                  apb_slverr,

  // Power manager
  output logic                  alarm,

  // Scan
  input  logic                  scan_en,
  input  logic                  test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TOP_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TOP_CHAINS-1:0] scan_out
);

  // ==========================================================================
  // Declarations
  // ==========================================================================
  // Resets
  logic core_reset_sync_n;
  logic [4:0] partition_rst_n;
  logic [5:0] port_open;
  logic preset_sync_n;
  logic sns_reset_sync_n;

  // Slice 0 inner edge, slice 1 outer edge
  logic                   slice0_beat_valid;
  logic [BEAT_W-1:0]      slice0_beat;
  logic                   slice0_drain_valid;
  logic [DRAIN_W-1:0]     slice0_drain;
  logic                   slice0_cmd_valid;
  logic [CMD_W-1:0]       slice0_cmd;
  logic                   slice0_credit;

  // Slice 1 inner edge, sequencer west side
  logic                   slice1_beat_valid;
  logic [BEAT_W-1:0]      slice1_beat;
  logic                   slice1_pass_valid;
  logic [BEAT_W-1:0]      slice1_pass;
  logic                   slice1_drain_valid;
  logic [DRAIN_W-1:0]     slice1_drain;
  logic                   slice1_cmd_valid;
  logic [CMD_W-1:0]       slice1_cmd;
  logic                   slice1_cmd_pass_valid;
  logic [CMD_W-1:0]       slice1_cmd_pass;
  logic                   slice1_credit;
  logic                   slice1_credit_pass;

  // Slice 2 inner edge, sequencer east side
  logic                   slice2_beat_valid;
  logic [BEAT_W-1:0]      slice2_beat;
  logic                   slice2_pass_valid;
  logic [BEAT_W-1:0]      slice2_pass;
  logic                   slice2_drain_valid;
  logic [DRAIN_W-1:0]     slice2_drain;
  logic                   slice2_cmd_valid;
  logic [CMD_W-1:0]       slice2_cmd;
  logic                   slice2_cmd_pass_valid;
  logic [CMD_W-1:0]       slice2_cmd_pass;
  logic                   slice2_credit;
  logic                   slice2_credit_pass;

  // Slice 3 inner edge, slice 2 outer edge
  logic                   slice3_beat_valid;
  logic [BEAT_W-1:0]      slice3_beat;
  logic                   slice3_drain_valid;
  logic [DRAIN_W-1:0]     slice3_drain;
  logic                   slice3_cmd_valid;
  logic [CMD_W-1:0]       slice3_cmd;
  logic                   slice3_credit;

  // Scan chains between partitions
  logic [SCAN_CHAINS-1:0] scan_slice0;
  logic [SCAN_CHAINS-1:0] scan_slice1;
  logic [SCAN_CHAINS-1:0] scan_seq;
  logic [SCAN_CHAINS-1:0] scan_slice2;
  logic [SCAN_CHAINS-1:0] scan_slice3;

  // Configuration requests
  logic                   core_request;
  logic [2:0]             core_kind;
  logic [5:0]             core_addr;
  logic [31:0]            core_wdata;
  logic [OP_W-1:0]        core_op;
  logic [SOURCES-1:0]     core_mask;
  logic [LINE_W-1:0]      core_lines;
  logic [1:0]             core_dtype;
  logic                   core_acknowledge;
  logic [31:0]            core_rdata;
  logic                   core_error;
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

  // Sensor settings and code
  logic                   sns_enable;
  logic [7:0]             sns_config;
  logic                   settings_request;
  logic [8:0]             settings_held;
  logic                   settings_acknowledge;
  logic                   code_request;
  logic [11:0]            code_value;
  logic                   code_toggle;
  logic                   code_seen;
  logic                   code_acknowledge;
  logic                   code_strobe;

  // Sensor pins
  logic                   sensor_enable;
  logic [7:0]             sensor_config;
  logic [11:0]            sensor_code;
  logic                   sensor_code_valid;
  logic                   sensor_alarm;

  // ==========================================================================
  // Resets
  // ==========================================================================
  rce_core_reset u_core_reset (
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

  rce_sync u_sns_reset_sync (
    .clk (sns_clk),
    .d   (sns_rst_n),
    .q   (sns_reset_sync_n)
  );

  // ==========================================================================
  // Slices 0 and 1, west
  // ==========================================================================
  // The outer slices leave their passed beats and outer commands open.
  // An outer slice passes no command outward, so its passed-command inputs
  // are idle. Their data bits take the command bus whose pins stand beside
  // them, because tie cells for them sat in the channel and loaded the gap
  // between the slices with vertical wires.
  /* verilator lint_off PINCONNECTEMPTY */
  rce_slice u_slice0 (
    .clk                  (clk),
    .rst_n                (partition_rst_n[0]),
    .port_open            (port_open[0]),
    .h_valid              (h0_valid),
    .h_ready              (h0_ready),
    .h_data               (h0_data),
    .h_desc               (h0_desc),
    .inner_beat_valid     (slice0_beat_valid),
    .inner_beat           (slice0_beat),
    .inner_pass_valid     (),
    .inner_pass           (),
    .inner_drain_valid    (slice0_drain_valid),
    .inner_drain          (slice0_drain),
    .inner_cmd_valid      (slice0_cmd_valid),
    .inner_cmd            (slice0_cmd),
    .inner_cmd_pass_valid (1'b0),
    .inner_cmd_pass       (slice0_cmd),
    .inner_credit         (slice0_credit),
    .inner_credit_pass    (1'b0),
    .outer_beat_valid     (1'b0),
    .outer_beat           ('0),
    .outer_drain_valid    (1'b0),
    .outer_drain          ('0),
    .outer_cmd_valid      (),
    .outer_cmd            (),
    .outer_credit         (),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[SCAN_CHAINS-1:0]),
    .scan_out             (scan_slice0)
  );

  rce_slice u_slice1 (
    .clk                  (clk),
    .rst_n                (partition_rst_n[1]),
    .port_open            (port_open[1]),
    .h_valid              (h1_valid),
    .h_ready              (h1_ready),
    .h_data               (h1_data),
    .h_desc               (h1_desc),
    .inner_beat_valid     (slice1_beat_valid),
    .inner_beat           (slice1_beat),
    .inner_pass_valid     (slice1_pass_valid),
    .inner_pass           (slice1_pass),
    .inner_drain_valid    (slice1_drain_valid),
    .inner_drain          (slice1_drain),
    .inner_cmd_valid      (slice1_cmd_valid),
    .inner_cmd            (slice1_cmd),
    .inner_cmd_pass_valid (slice1_cmd_pass_valid),
    .inner_cmd_pass       (slice1_cmd_pass),
    .inner_credit         (slice1_credit),
    .inner_credit_pass    (slice1_credit_pass),
    .outer_beat_valid     (slice0_beat_valid),
    .outer_beat           (slice0_beat),
    .outer_drain_valid    (slice0_drain_valid),
    .outer_drain          (slice0_drain),
    .outer_cmd_valid      (slice0_cmd_valid),
    .outer_cmd            (slice0_cmd),
    .outer_credit         (slice0_credit),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_slice0),
    .scan_out             (scan_slice1)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================
  rce_sequencer u_seq (
    .clk                 (clk),
    .rst_n               (partition_rst_n[2]),
    .port_open           (port_open[2]),
    .west_beat_valid     (slice1_beat_valid),
    .west_beat           (slice1_beat),
    .west_pass_valid     (slice1_pass_valid),
    .west_pass           (slice1_pass),
    .west_drain_valid    (slice1_drain_valid),
    .west_drain          (slice1_drain),
    .west_cmd_valid      (slice1_cmd_valid),
    .west_cmd            (slice1_cmd),
    .west_cmd_pass_valid (slice1_cmd_pass_valid),
    .west_cmd_pass       (slice1_cmd_pass),
    .west_credit         (slice1_credit),
    .west_credit_pass    (slice1_credit_pass),
    .east_beat_valid     (slice2_beat_valid),
    .east_beat           (slice2_beat),
    .east_pass_valid     (slice2_pass_valid),
    .east_pass           (slice2_pass),
    .east_drain_valid    (slice2_drain_valid),
    .east_drain          (slice2_drain),
    .east_cmd_valid      (slice2_cmd_valid),
    .east_cmd            (slice2_cmd),
    .east_cmd_pass_valid (slice2_cmd_pass_valid),
    .east_cmd_pass       (slice2_cmd_pass),
    .east_credit         (slice2_credit),
    .east_credit_pass    (slice2_credit_pass),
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
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_slice1),
    .scan_out            (scan_seq)
  );

  // ==========================================================================
  // Slices 2 and 3, east (mirrored)
  // ==========================================================================
  rce_slice u_slice2 (
    .clk                  (clk),
    .rst_n                (partition_rst_n[3]),
    .port_open            (port_open[3]),
    .h_valid              (h2_valid),
    .h_ready              (h2_ready),
    .h_data               (h2_data),
    .h_desc               (h2_desc),
    .inner_beat_valid     (slice2_beat_valid),
    .inner_beat           (slice2_beat),
    .inner_pass_valid     (slice2_pass_valid),
    .inner_pass           (slice2_pass),
    .inner_drain_valid    (slice2_drain_valid),
    .inner_drain          (slice2_drain),
    .inner_cmd_valid      (slice2_cmd_valid),
    .inner_cmd            (slice2_cmd),
    .inner_cmd_pass_valid (slice2_cmd_pass_valid),
    .inner_cmd_pass       (slice2_cmd_pass),
    .inner_credit         (slice2_credit),
    .inner_credit_pass    (slice2_credit_pass),
    .outer_beat_valid     (slice3_beat_valid),
    .outer_beat           (slice3_beat),
    .outer_drain_valid    (slice3_drain_valid),
    .outer_drain          (slice3_drain),
    .outer_cmd_valid      (slice3_cmd_valid),
    .outer_cmd            (slice3_cmd),
    .outer_credit         (slice3_credit),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_seq),
    .scan_out             (scan_slice2)
  );

  rce_slice u_slice3 (
    .clk                  (clk),
    .rst_n                (partition_rst_n[4]),
    .port_open            (port_open[4]),
    .h_valid              (h3_valid),
    .h_ready              (h3_ready),
    .h_data               (h3_data),
    .h_desc               (h3_desc),
    .inner_beat_valid     (slice3_beat_valid),
    .inner_beat           (slice3_beat),
    .inner_pass_valid     (),
    .inner_pass           (),
    .inner_drain_valid    (slice3_drain_valid),
    .inner_drain          (slice3_drain),
    .inner_cmd_valid      (slice3_cmd_valid),
    .inner_cmd            (slice3_cmd),
    .inner_cmd_pass_valid (1'b0),
    .inner_cmd_pass       (slice3_cmd),
    .inner_credit         (slice3_credit),
    .inner_credit_pass    (1'b0),
    .outer_beat_valid     (1'b0),
    .outer_beat           ('0),
    .outer_drain_valid    (1'b0),
    .outer_drain          ('0),
    .outer_cmd_valid      (),
    .outer_cmd            (),
    .outer_credit         (),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_slice2),
    .scan_out             (scan_slice3)
  );

  /* verilator lint_on PINCONNECTEMPTY */

  // The pclk and sns_clk chains of the top's own registers are stitched in layout
  // The chains come back from the east end across the whole strip, so
  // test_mode gates them at the west end to keep that path out of mode func.
  assign scan_out[SCAN_CHAINS-1:0] = scan_slice3 & {SCAN_CHAINS{test_mode}};

  assign scan_out[TOP_CHAINS-1:SCAN_CHAINS] = '0;

  // ==========================================================================
  // APB block and configuration crossing
  // ==========================================================================
  rce_apb_block u_apb (
    .pclk             (pclk),
    .preset_sync_n    (preset_sync_n),
    .core_rst_n       (rst_n),
    .core_port_open   (port_open[5]),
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
    .core_acknowledge (core_acknowledge),
    .core_rdata       (core_rdata),
    .core_error       (core_error),
    .sns_enable       (sns_enable),
    .sns_config       (sns_config),
    .code_strobe      (code_strobe),
    .code_value       (code_value),
    .code_toggle      (code_toggle),
    .code_seen        (code_seen)
  );

  rce_cfg_bridge u_cfg_bridge (
    .clk            (clk),
    .reset_sync_n   (core_reset_sync_n),
    .port_open      (port_open[5]),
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
  // Sensor crossings
  // ==========================================================================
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

  // ==========================================================================
  // Sensor and alarm
  // ==========================================================================
  td_sensor u_sensor (
    .ref_clk    (sns_clk),
    .enable     (sensor_enable),
    .\config    (sensor_config),
    .code       (sensor_code),
    .code_valid (sensor_code_valid),
    .alarm      (sensor_alarm)
  );

  // The second flop drives the pin with no logic after it
  rce_sync u_alarm_sync (
    .clk (clk),
    .d   (sensor_alarm),
    .q   (alarm)
  );

endmodule
