// ============================================================================
// rce_park_ram.sv      Park buffer payload and header macros
// ============================================================================

module rce_park_ram
  import rce_pkg::*;
(
  input  logic              clk,

  input  logic              payload_enable,
  input  logic              payload_write,
  input  logic [7:0]        payload_addr,
  input  logic [DATA_W-1:0] payload_write_data,
  output logic [DATA_W-1:0] payload_read_data,

  input  logic              header_enable,
  input  logic              header_write,
  input  logic [4:0]        header_addr,
  input  logic [45:0]       header_write_data,
  output logic [45:0]       header_read_data
);

  localparam int BANKS = DATA_W / 64;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    rce_ram_256x64 u_payload (
      .clk        (clk),
      .enable     (payload_enable),
      .write      (payload_write),
      .addr       (payload_addr),
      .write_data (payload_write_data[64*b +: 64]),
      .read_data  (payload_read_data[64*b +: 64])
    );
  end

  rce_ram_32x46 u_header (
    .clk        (clk),
    .enable     (header_enable),
    .write      (header_write),
    .addr       (header_addr),
    .write_data (header_write_data),
    .read_data  (header_read_data)
  );

endmodule
