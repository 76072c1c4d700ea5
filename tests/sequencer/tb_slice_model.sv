// ============================================================================
// tb_slice_model.sv    Ideal bank slice seen from the sequencer pins
// ============================================================================

module tb_slice_model
  import rce_pkg::*;
#(
  parameter int SLICE = 0,
  parameter bit OUTER = 1'b0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  longint             cycle,
  input  logic               cmd_valid,
  input  logic [CMD_W-1:0]   cmd,
  output logic               drain_valid,
  output logic [DRAIN_W-1:0] drain,
  output int                 errors,
  output longint             beats
);

  // Edges from the sequencer output register to S4, and to the result
  // buffer read of a pull, for an inner and an outer slice.
  localparam longint WRITE_DELAY = OUTER ? 6 : 5;
  localparam longint READ_DELAY  = OUTER ? 2 : 1;
  localparam longint DRAIN_DELAY = OUTER ? 3 : 1;
  localparam longint TURNAROUND  = (LANES == 8) ? 4 : 3;

  logic [DATA_W-1:0] line_q [WORDS];
  int                last_rank [WORDS];
  longint            last_edge [WORDS];

  logic [DATA_W-1:0] result_old [RESULT_ENTRIES];
  logic [DATA_W-1:0] result_new [RESULT_ENTRIES];
  longint            result_time [RESULT_ENTRIES];

  logic               return_valid [8];
  logic [DRAIN_W-1:0] return_bundle [8];

  function automatic logic [DATA_W-1:0] lane_add(input logic [DATA_W-1:0] a, input logic [DATA_W-1:0] b);
    logic [DATA_W-1:0] sum;
    for (int e = 0; e < ELEMS; e++) begin
      sum[32*e +: 32] = a[32*e +: 32] + b[32*e +: 32];
    end
    return sum;
  endfunction

  initial begin
    errors = 0;
    beats  = 0;
    for (int w = 0; w < WORDS; w++) begin
      line_q[w]    = '0;
      last_rank[w] = -1;
      last_edge[w] = -100;
    end
    for (int i = 0; i < RESULT_ENTRIES; i++) begin
      result_old[i]  = '0;
      result_new[i]  = '0;
      result_time[i] = 0;
    end
    for (int i = 0; i < 8; i++) begin
      return_valid[i] = 1'b0;
    end
  end

  always @(posedge clk) begin
    int               slot;
    int               word;
    int               rank;
    logic [1:0]       kind;
    logic [2:0]       entry;
    logic [DATA_W-1:0] value;

    slot        = int'(cycle % 8);
    drain_valid <= return_valid[slot];
    drain       <= return_bundle[slot];
    return_valid[slot] = 1'b0;

    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        return_valid[i] = 1'b0;
      end
    end else begin
      // Beat
      if (cmd_valid) begin
        beats = beats + 1;
        word  = int'(cmd[CMD_ADDR_LO +: ADDR_W]);
        kind  = cmd[CMD_KIND_LO +: 2];
        rank  = int'(cmd[2*32 +: 32]);
        if (cycle - last_edge[word] < TURNAROUND) begin
          $display("ERROR slice %0d: word %0d commands %0d cycles apart", SLICE, word, cycle - last_edge[word]);
          errors = errors + 1;
        end
        last_edge[word] = cycle;
        unique case (kind)
          KIND_FIRST: begin
            line_q[word]    = cmd[DATA_W-1:0];
            last_rank[word] = rank;
          end
          KIND_ADD: begin
            if (rank <= last_rank[word]) begin
              $display("ERROR slice %0d: word %0d adds rank %0d after rank %0d", SLICE, word, rank, last_rank[word]);
              errors = errors + 1;
            end
            line_q[word]    = lane_add(line_q[word], cmd[DATA_W-1:0]);
            last_rank[word] = rank;
          end
          KIND_KEEP: begin
          end
          default: begin
            $display("ERROR slice %0d: bad kind", SLICE);
            errors = errors + 1;
          end
        endcase
        if (cmd[CMD_CAPTURE]) begin
          entry = cmd[CMD_ENTRY_LO +: ENTRY_W];
          if (result_time[entry] <= cycle) begin
            result_old[entry] = result_new[entry];
          end
          result_new[entry]  = line_q[word];
          result_time[entry] = cycle + WRITE_DELAY;
        end
      end

      // Pull
      if (cmd[CMD_PULL]) begin
        entry = cmd[CMD_PULL_LO +: ENTRY_W];
        if (result_time[entry] <= cycle + READ_DELAY) begin
          value = result_new[entry];
        end else begin
          value = result_old[entry];
        end
        slot = int'((cycle + DRAIN_DELAY) % 8);
        if (return_valid[slot]) begin
          $display("ERROR slice %0d: drain return collision", SLICE);
          errors = errors + 1;
        end
        return_valid[slot]  = 1'b1;
        return_bundle[slot] = {cmd[CMD_SLOT_LO +: SLOT_W], value};
      end
    end
  end

endmodule
