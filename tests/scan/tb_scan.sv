// ============================================================================
// tb_scan.sv           Scan shift through every chain of a level
// ============================================================================

module tb_scan;

  timeunit 1ns;
  timeprecision 10ps;

  import scan_chains::*;

  // Random bits, longer than the longest chain
  localparam int PATTERN = LONGEST + 64;
  localparam int CYCLES  = LONGEST + PATTERN + 1;

  logic              shift_clock = 1'b0;
  logic [CHAINS-1:0] scan_in     = '0;
  wire  [CHAINS-1:0] scan_out;

  scan_dut u_dut (
    .shift_clock (shift_clock),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Shift clock of mode shift, 10 ns
  always #5.0 shift_clock = ~shift_clock;

  bit pattern [CHAINS][PATTERN];
  int mismatches [CHAINS];
  int compared [CHAINS];
  int first_known [CHAINS];

  initial begin
    automatic int total = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < PATTERN; bit_index++) begin
        pattern[chain][bit_index] = 1'($urandom);
      end
      mismatches[chain]  = 0;
      compared[chain]    = 0;
      first_known[chain] = -1;
    end
    $display("INFO %s: %0d chains, longest latency %0d, %0d bits a chain, %0d cycles",
             LEVEL, CHAINS, LONGEST, PATTERN, CYCLES);

    // Sample, then drive, a quarter period after each rising edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge shift_clock);
      #2.5;
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int position = cycle - LATENCY[chain];
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) begin
          first_known[chain] = cycle;
        end
        if (position >= 0 && position < PATTERN) begin
          automatic logic expected = pattern[chain][position] ^ INVERTS[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3) begin
              $display("SCAN MISMATCH chain %0d cycle %0d: scan_out %b, expected %b",
                       chain, cycle, scan_out[chain], expected);
            end
          end
        end
        scan_in[chain] = cycle < PATTERN ? pattern[chain][cycle] : 1'b0;
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN %0d latency %0d inverts %0d compared %0d mismatches %0d first_known %0d",
               chain, LATENCY[chain], INVERTS[chain], compared[chain], mismatches[chain],
               first_known[chain]);
      total += mismatches[chain];
      if (compared[chain] != PATTERN) begin
        total++;
      end
    end
    if (total == 0) begin
      $display("RESULT scan PASS");
      $finish;
    end else begin
      $display("RESULT scan FAIL, %0d mismatches", total);
      $fatal(1, "scan shift failed");
    end
  end

endmodule
