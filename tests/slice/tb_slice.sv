// ============================================================================
// tb_slice.sv          Cycle vector testbench of rce_slice
// ============================================================================

module tb_slice
  import rce_pkg::*;
;

  logic                   clk = 1'b0;
  logic                   rst_n;
  logic                   port_open;
  logic                   h_valid;
  logic                   h_ready;
  logic [DATA_W-1:0]      h_data;
  logic [DESC_W-1:0]      h_desc;
  logic                   inner_beat_valid;
  logic [BEAT_W-1:0]      inner_beat;
  logic                   inner_pass_valid;
  logic [BEAT_W-1:0]      inner_pass;
  logic                   inner_drain_valid;
  logic [DRAIN_W-1:0]     inner_drain;
  logic                   inner_cmd_valid;
  logic [CMD_W-1:0]       inner_cmd;
  logic                   inner_cmd_pass_valid;
  logic [CMD_W-1:0]       inner_cmd_pass;
  logic                   inner_credit;
  logic                   inner_credit_pass;
  logic                   outer_beat_valid;
  logic [BEAT_W-1:0]      outer_beat;
  logic                   outer_drain_valid;
  logic [DRAIN_W-1:0]     outer_drain;
  logic                   outer_cmd_valid;
  logic [CMD_W-1:0]       outer_cmd;
  logic                   outer_credit;
  logic [SCAN_CHAINS-1:0] scan_out;

  always #5 clk = ~clk;

  rce_slice u_slice (
    .clk                  (clk),
    .rst_n                (rst_n),
    .port_open            (port_open),
    .h_valid              (h_valid),
    .h_ready              (h_ready),
    .h_data               (h_data),
    .h_desc               (h_desc),
    .inner_beat_valid     (inner_beat_valid),
    .inner_beat           (inner_beat),
    .inner_pass_valid     (inner_pass_valid),
    .inner_pass           (inner_pass),
    .inner_drain_valid    (inner_drain_valid),
    .inner_drain          (inner_drain),
    .inner_cmd_valid      (inner_cmd_valid),
    .inner_cmd            (inner_cmd),
    .inner_cmd_pass_valid (inner_cmd_pass_valid),
    .inner_cmd_pass       (inner_cmd_pass),
    .inner_credit         (inner_credit),
    .inner_credit_pass    (inner_credit_pass),
    .outer_beat_valid     (outer_beat_valid),
    .outer_beat           (outer_beat),
    .outer_drain_valid    (outer_drain_valid),
    .outer_drain          (outer_drain),
    .outer_cmd_valid      (outer_cmd_valid),
    .outer_cmd            (outer_cmd),
    .outer_credit         (outer_credit),
    .scan_en              (1'b0),
    .test_mode            (1'b0),
    .scan_in              ('0),
    .scan_out             (scan_out)
  );

  // ==========================================================================
  // Run
  // ==========================================================================
  string              path;
  integer             handle;
  integer             fields;
  int                 cycles;
  int                 mismatches;
  logic [15:0]        control;
  logic [5:0]         expected_control;
  logic [BEAT_W-1:0]  expected_beat;
  logic [BEAT_W-1:0]  expected_pass;
  logic [DRAIN_W-1:0] expected_drain;
  logic [CMD_W-1:0]   expected_cmd;
  logic [5:0]         seen_control;
  logic               done;
  logic               data_checked;

  // Each line holds the inputs sampled at one edge and the outputs expected
  // after it.
  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= file given");
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s", path);
    end

    cycles = 0;
    mismatches = 0;
    done = 1'b0;
    while (!done) begin
      fields = $fscanf(handle, "%h %h %h %h %h %h %h %h %h %h %h %h\n",
                       control, h_data, h_desc, inner_cmd, inner_cmd_pass, outer_beat, outer_drain,
                       expected_control, expected_beat, expected_pass, expected_drain, expected_cmd);
      if (fields != 12) begin
        done = 1'b1;
      end else begin
        {outer_drain_valid, outer_beat_valid, inner_credit_pass, inner_credit, inner_cmd_pass_valid,
         inner_cmd_valid, h_valid, port_open, rst_n} = control[8:0];

        @(posedge clk);
        #1;

        seen_control = {outer_credit, outer_cmd_valid, inner_drain_valid, inner_pass_valid,
                        inner_beat_valid, h_ready};
        // Data registers have no reset, so the buses are checked from the
        // second edge on. Valids and ready are checked from the first.
        data_checked = (cycles > 0);
        if (seen_control !== expected_control || scan_out !== '0 ||
            (data_checked && (inner_beat !== expected_beat || inner_pass !== expected_pass ||
                              inner_drain !== expected_drain || outer_cmd !== expected_cmd))) begin
          mismatches++;
          if (mismatches <= 10) begin
            $display("MISMATCH edge %0d control %b expected %b beat %0d pass %0d drain %0d cmd %0d",
                     cycles, seen_control, expected_control, inner_beat !== expected_beat,
                     inner_pass !== expected_pass, inner_drain !== expected_drain,
                     outer_cmd !== expected_cmd);
            if (inner_drain !== expected_drain) begin
              $display("  drain    %x", inner_drain);
              $display("  expected %x", expected_drain);
            end
          end
        end
        cycles++;
        #3;
      end
    end
    $fclose(handle);

    $display("slice cycles %0d mismatches %0d", cycles, mismatches);
    if (mismatches != 0 || cycles == 0) begin
      $fatal(1, "slice check failed");
    end
    $finish;
  end

endmodule
