// ============================================================================
// rce_crossbar.sv      Issue registers and slice output registers
// ============================================================================

module rce_crossbar
  import rce_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // Port beats granted this cycle
  input  logic [PORTS-1:0]                port_grant,
  input  logic [PORTS-1:0][1:0]           port_slice,
  input  logic [PORTS-1:0][CMD_PULL-1:0]  port_body,

  // Replay beat granted this cycle, data from the park RAM next cycle
  input  logic                            replay_grant,
  input  logic [1:0]                      replay_slice,
  input  logic [CMD_PULL-1:DATA_W]        replay_fields,
  input  logic [DATA_W-1:0]               replay_data,

  // Pulls decided this cycle, at most one
  input  logic [SLICES-1:0]               pull_valid,
  input  logic [ENTRY_W-1:0]              pull_entry,
  input  logic [SLOT_W-1:0]               pull_slot,

  output logic [SLICES-1:0]               out_valid,
  output logic [SLICES-1:0][CMD_W-1:0]    out_cmd
);

  // ==========================================================================
  // Issue registers
  // ==========================================================================
  logic [PORTS-1:0]               issue_valid_q;
  logic [PORTS-1:0][1:0]          issue_slice_q;
  logic [PORTS-1:0][CMD_PULL-1:0] issue_body_q;
  logic [PORTS-1:0]               issue_clk;

  for (genvar p = 0; p < PORTS; p++) begin : g_issue
    rce_clock_gate u_gate (
      .clk         (clk),
      .enable      (port_grant[p]),
      .test_enable (scan_en),
      .gated_clk   (issue_clk[p])
    );

    logic [CMD_PULL-1:0] body_q;

    always_ff @(posedge issue_clk[p]) begin
      body_q <= port_body[p];
    end

    assign issue_body_q[p] = body_q;
  end

  logic                replay_valid_q;
  logic [1:0]          replay_slice_q;
  logic [CMD_PULL-1:0] replay_body_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid_q  <= '0;
      issue_slice_q  <= '0;
      replay_valid_q <= 1'b0;
      replay_slice_q <= '0;
    end else begin
      issue_valid_q  <= port_grant;
      issue_slice_q  <= port_slice;
      replay_valid_q <= replay_grant;
      replay_slice_q <= replay_slice;
    end
  end

  always_ff @(posedge clk) begin
    if (replay_grant) begin
      replay_body_q[CMD_PULL-1:DATA_W] <= replay_fields;
    end
  end

  assign replay_body_q[DATA_W-1:0] = replay_data;

  // ==========================================================================
  // Pull delay of slices 1 and 2
  // ==========================================================================
  // Pulls to slices 1 and 2 wait here for two cycles, so that a pulled line
  // comes back six cycles after the pull decision from every slice. The
  // drain can then pull one line per cycle in line order and still receive
  // one line per cycle. The delayed read of a freed job's last line still
  // comes at least three edges before a new final packet of the same port
  // can capture into that entry.
  logic [1:0][2:1]         inner_pull_q;
  logic [1:0][ENTRY_W-1:0] inner_entry_q;
  logic [1:0][SLOT_W-1:0]  inner_slot_q;
  logic [SLICES-1:0]       send_pull;
  logic [ENTRY_W-1:0]      send_entry [SLICES];
  logic [SLOT_W-1:0]       send_slot [SLICES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inner_pull_q  <= '0;
      inner_entry_q <= '0;
      inner_slot_q  <= '0;
    end else begin
      inner_pull_q  <= {inner_pull_q[0], pull_valid[2:1]};
      inner_entry_q <= {inner_entry_q[0], pull_entry};
      inner_slot_q  <= {inner_slot_q[0], pull_slot};
    end
  end

  always_comb begin
    send_pull     = {pull_valid[3], inner_pull_q[1], pull_valid[0]};
    send_entry[0] = pull_entry;
    send_entry[1] = inner_entry_q[1];
    send_entry[2] = inner_entry_q[1];
    send_entry[3] = pull_entry;
    send_slot[0]  = pull_slot;
    send_slot[1]  = inner_slot_q[1];
    send_slot[2]  = inner_slot_q[1];
    send_slot[3]  = pull_slot;
  end

  // ==========================================================================
  // Output registers
  // ==========================================================================
  logic [SLICES-1:0]               load;
  logic [SLICES-1:0][CMD_PULL-1:0] body;
  logic [SLICES-1:0]               out_clk;
  logic [SLICES-1:0][CMD_PULL-1:0] out_body_q;
  logic [SLICES-1:0]               out_pull_q;
  logic [SLICES-1:0][ENTRY_W-1:0]  out_pull_entry_q;
  logic [SLICES-1:0][SLOT_W-1:0]   out_pull_slot_q;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      load[s] = replay_valid_q && replay_slice_q == 2'(s);
      body[s] = load[s] ? replay_body_q : '0;
      for (int p = 0; p < PORTS; p++) begin
        if (issue_valid_q[p] && issue_slice_q[p] == 2'(s)) begin
          load[s] = 1'b1;
          body[s] = body[s] | issue_body_q[p];
        end
      end
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_out
    rce_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[s]),
      .test_enable (scan_en),
      .gated_clk   (out_clk[s])
    );

    logic [CMD_PULL-1:0] body_q;

    always_ff @(posedge out_clk[s]) begin
      body_q <= body[s];
    end

    assign out_body_q[s] = body_q;

    assign out_cmd[s] = {out_pull_slot_q[s], out_pull_entry_q[s], out_pull_q[s], out_body_q[s]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid        <= '0;
      out_pull_q       <= '0;
      out_pull_entry_q <= '0;
      out_pull_slot_q  <= '0;
    end else begin
      out_valid  <= load;
      out_pull_q <= send_pull;
      for (int s = 0; s < SLICES; s++) begin
        out_pull_entry_q[s] <= send_pull[s] ? send_entry[s] : '0;
        out_pull_slot_q[s]  <= send_pull[s] ? send_slot[s] : '0;
      end
    end
  end

`ifndef SYNTHESIS
  // One source per slice and cycle
  for (genvar s = 0; s < SLICES; s++) begin : g_check
    logic [2:0] sources;
    always_comb begin
      sources = {2'b0, replay_valid_q && replay_slice_q == 2'(s)};
      for (int p = 0; p < PORTS; p++) begin
        sources = sources + {2'b0, issue_valid_q[p] && issue_slice_q[p] == 2'(s)};
      end
    end
    assert_one_source : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) sources <= 3'd1);
  end

  // The two inner slices share one pull delay
  assert_one_pull : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $onehot0(pull_valid));
`endif

endmodule
