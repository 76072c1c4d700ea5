// ============================================================================
// rce_accumulator.sv   Slice accumulate pipeline, S1 to S4
// ============================================================================

module rce_accumulator
  import rce_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     command_valid,
  input  logic [DATA_W-1:0]        command_data,
  input  logic [ADDR_W-1:0]        command_address,
  input  logic                     command_fp,
  input  logic [1:0]               command_kind,
  input  logic                     command_capture,
  input  logic [ENTRY_W-1:0]       command_entry,

  output logic                     capture,
  output logic [ENTRY_W-1:0]       capture_entry,
  output logic                     capture_half,
  output logic [LANES*32-1:0]      result
);

  localparam int HALVES         = ELEMS / LANES;
  localparam int HALF_W         = LANES * 32;
  localparam int FILES          = DATA_W / 64;
  localparam int FILES_PER_HALF = FILES / HALVES;

  // ==========================================================================
  // Issue
  // ==========================================================================
  logic                issue_valid;
  logic                issue_half;
  logic [HALF_W-1:0]   issue_data;
  logic [ADDR_W-1:0]   issue_address;
  logic                issue_fp;
  logic [1:0]          issue_kind;
  logic                issue_capture;
  logic [ENTRY_W-1:0]  issue_entry;

  if (HALVES == 1) begin : g_whole
    assign issue_valid   = command_valid;
    assign issue_half    = 1'b0;
    assign issue_data    = command_data;
    assign issue_address = command_address;
    assign issue_fp      = command_fp;
    assign issue_kind    = command_kind;
    assign issue_capture = command_capture;
    assign issue_entry   = command_entry;
  end else begin : g_split
    // The upper half of a line issues one cycle after the lower half, from
    // a copy of the command. Commands come at most every second cycle.
    logic                upper_valid;
    logic [HALF_W-1:0]   upper_data;
    logic [ADDR_W-1:0]   upper_address;
    logic                upper_fp;
    logic [1:0]          upper_kind;
    logic                upper_capture;
    logic [ENTRY_W-1:0]  upper_entry;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        upper_valid <= 1'b0;
      end else begin
        upper_valid <= command_valid;
      end
    end

    always_ff @(posedge clk) begin
      upper_data    <= command_data[DATA_W-1 -: HALF_W];
      upper_address <= command_address;
      upper_fp      <= command_fp;
      upper_kind    <= command_kind;
      upper_capture <= command_capture;
      upper_entry   <= command_entry;
    end

    assign issue_valid   = command_valid | upper_valid;
    assign issue_half    = upper_valid & ~command_valid;
    assign issue_data    = command_valid ? command_data[HALF_W-1:0] : upper_data;
    assign issue_address = command_valid ? command_address : upper_address;
    assign issue_fp      = command_valid ? command_fp : upper_fp;
    assign issue_kind    = command_valid ? command_kind : upper_kind;
    assign issue_capture = command_valid ? command_capture : upper_capture;
    assign issue_entry   = command_valid ? command_entry : upper_entry;

    command_spacing: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(command_valid && upper_valid));
  end

  // ==========================================================================
  // S1 regfile read
  // ==========================================================================
  logic                s1_valid;
  logic                s1_half;
  logic [HALF_W-1:0]   s1_data;
  logic [ADDR_W-1:0]   s1_address;
  logic                s1_fp;
  logic [1:0]          s1_kind;
  logic                s1_capture;
  logic [ENTRY_W-1:0]  s1_entry;
  logic                forward_hit;

  logic                s3_valid;
  logic                s3_half;
  logic [ADDR_W-1:0]   s3_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_half    <= issue_half;
    s1_data    <= issue_data;
    s1_address <= issue_address;
    s1_fp      <= issue_fp;
    s1_kind    <= issue_kind;
    s1_capture <= issue_capture;
    s1_entry   <= issue_entry;
  end

  // A read on the edge that writes the same word returns the old line, so
  // the operand is taken from the forwarding register instead
  assign forward_hit = s3_valid & (s3_address == issue_address) & (s3_half == issue_half);

  logic [FILES-1:0][63:0] read_data;

  for (genvar file = 0; file < FILES; file++) begin : g_file
    logic        read_enable;
    logic        write_enable;
    logic [63:0] write_data;

    assign read_enable  = issue_valid & (issue_kind != KIND_FIRST) & (issue_half == 1'(file / FILES_PER_HALF));
    assign write_enable = s3_valid & (s3_half == 1'(file / FILES_PER_HALF));
    assign write_data   = result[64*(file % FILES_PER_HALF) +: 64];

    rce_rf_128x64 u_regfile (
      .clk        (clk),
      .read_en    (read_enable),
      .read_addr  (issue_address),
      .read_data  (read_data[file]),
      .write_en   (write_enable),
      .write_addr (s3_address),
      .write_data (write_data),
      .write_mask ({64{1'b1}})
    );
  end

  // ==========================================================================
  // S2 to S4 lanes
  // ==========================================================================
  logic [HALF_W-1:0] forward;

  // Each lane registers its own one-hot operand select, so that the select
  // is a single AND-OR level with no fan-out of its own on the S2 path.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [31:0] lower_word;
    logic [31:0] forward_word;
    logic [31:0] stored;
    logic        take_forward;

    assign lower_word   = read_data[lane / 2][32*(lane % 2) +: 32];
    assign forward_word = forward[32*lane +: 32];

    always_ff @(posedge clk) begin
      take_forward <= forward_hit;
    end

    if (HALVES == 1) begin : g_whole
      logic take_lower;

      always_ff @(posedge clk) begin
        take_lower <= ~forward_hit;
      end

      assign stored = (forward_word & {32{take_forward}}) | (lower_word & {32{take_lower}});
    end else begin : g_split
      logic [31:0] upper_word;
      logic        take_lower;
      logic        take_upper;

      assign upper_word = read_data[FILES_PER_HALF + lane / 2][32*(lane % 2) +: 32];

      always_ff @(posedge clk) begin
        take_lower <= ~forward_hit & ~issue_half;
        take_upper <= ~forward_hit & issue_half;
      end

      assign stored = (forward_word & {32{take_forward}}) | (lower_word & {32{take_lower}})
                    | (upper_word & {32{take_upper}});
    end

    rce_lane u_lane (
      .clk    (clk),
      .fp     (s1_fp),
      .kind   (s1_kind),
      .stored (stored),
      .data   (s1_data[32*lane +: 32]),
      .result (result[32*lane +: 32])
    );
  end

  // ==========================================================================
  // S2 and S3 control
  // ==========================================================================
  logic                s2_valid;
  logic                s2_half;
  logic [ADDR_W-1:0]   s2_address;
  logic                s2_capture;
  logic [ENTRY_W-1:0]  s2_entry;
  logic                s3_capture;
  logic [ENTRY_W-1:0]  s3_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_half    <= s1_half;
    s2_address <= s1_address;
    s2_capture <= s1_capture;
    s2_entry   <= s1_entry;
    s3_half    <= s2_half;
    s3_address <= s2_address;
    s3_capture <= s2_capture;
    s3_entry   <= s2_entry;
  end

  // ==========================================================================
  // S4 write back and forwarding
  // ==========================================================================
  always_ff @(posedge clk) begin
    forward <= result;
  end

  assign capture       = s3_valid & s3_capture;
  assign capture_entry = s3_entry;
  assign capture_half  = s3_half;

endmodule
