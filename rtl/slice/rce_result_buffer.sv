// ============================================================================
// rce_result_buffer.sv Result lines captured for the drain
// ============================================================================

module rce_result_buffer
  import rce_pkg::*;
#(
  parameter int HALVES = 1
) (
  input  logic                        clk,
  input  logic                        scan_en,

  input  logic                        capture,
  input  logic [ENTRY_W-1:0]          capture_entry,
  input  logic                        capture_half,
  input  logic [DATA_W/HALVES-1:0]    capture_data,

  input  logic [ENTRY_W-1:0]          read_entry,
  output logic [DATA_W-1:0]           read_data
);

  localparam int HALF_W = DATA_W / HALVES;

  // ==========================================================================
  // Storage
  // ==========================================================================
  // Each entry half has its own clock gate. With 8 lanes the two halves of a
  // line are captured on consecutive edges.
  logic [RESULT_ENTRIES-1:0][HALVES-1:0][HALF_W-1:0] storage;

  for (genvar entry = 0; entry < RESULT_ENTRIES; entry++) begin : g_entry
    for (genvar half = 0; half < HALVES; half++) begin : g_half
      logic              enable;
      logic              gated_clk;
      logic [HALF_W-1:0] line;

      assign enable = capture & (capture_entry == ENTRY_W'(entry)) & (capture_half == half[0]);

      rce_clock_gate u_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        line <= capture_data;
      end

      assign storage[entry][half] = line;
    end
  end

  // ==========================================================================
  // Read
  // ==========================================================================
  assign read_data = storage[read_entry];

endmodule
