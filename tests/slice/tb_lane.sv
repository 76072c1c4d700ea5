// ============================================================================
// tb_lane.sv           Vector testbench of one accumulator lane
// ============================================================================

module tb_lane;

  logic        clk = 1'b0;
  logic        fp;
  logic [1:0]  kind;
  logic [31:0] stored;
  logic [31:0] data;
  logic [31:0] result;

  always #5 clk = ~clk;

  rce_lane u_lane (
    .clk    (clk),
    .fp     (fp),
    .kind   (kind),
    .stored (stored),
    .data   (data),
    .result (result)
  );

  // ==========================================================================
  // Vectors
  // ==========================================================================
  logic [31:0] vector_fp[$];
  logic [31:0] vector_kind[$];
  logic [31:0] vector_stored[$];
  logic [31:0] vector_data[$];
  logic [31:0] vector_expected[$];

  task automatic load_vectors();
    string  path;
    integer handle;
    integer fields;
    logic [31:0] word_fp;
    logic [31:0] word_kind;
    logic [31:0] word_stored;
    logic [31:0] word_data;
    logic [31:0] word_expected;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= file given");
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while (!$feof(handle)) begin
      fields = $fscanf(handle, "%h %h %h %h %h\n", word_fp, word_kind, word_stored, word_data, word_expected);
      if (fields != 5) begin
        break;
      end
      vector_fp.push_back(word_fp);
      vector_kind.push_back(word_kind);
      vector_stored.push_back(word_stored);
      vector_data.push_back(word_data);
      vector_expected.push_back(word_expected);
    end
    $fclose(handle);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  // A vector applied before edge c is seen after edge c + 1.
  initial begin
    int count;
    int mismatches;

    load_vectors();
    count = vector_expected.size();
    mismatches = 0;

    for (int cycle = 0; cycle < count + 1; cycle++) begin
      if (cycle < count) begin
        fp     = vector_fp[cycle][0];
        kind   = vector_kind[cycle][1:0];
        stored = vector_stored[cycle];
        data   = vector_data[cycle];
      end
      @(posedge clk);
      @(negedge clk);
      if (cycle >= 1 && result !== vector_expected[cycle-1]) begin
        mismatches++;
        if (mismatches <= 10) begin
          $display("MISMATCH vector %0d fp %0d kind %0d stored %08x data %08x result %08x expected %08x",
                   cycle - 1, vector_fp[cycle-1], vector_kind[cycle-1], vector_stored[cycle-1],
                   vector_data[cycle-1], result, vector_expected[cycle-1]);
        end
      end
    end

    $display("lane vectors %0d mismatches %0d", count, mismatches);
    if (mismatches != 0 || count == 0) begin
      $fatal(1, "lane check failed");
    end
    $finish;
  end

endmodule
