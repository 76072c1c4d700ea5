// ============================================================================
// rce_apb_block.sv     APB slave, APB-domain registers and core requests
// ============================================================================

module rce_apb_block
  import rce_pkg::*;
(
  input  logic               pclk,
  input  logic               preset_sync_n,
  input  logic               core_rst_n,
  input  logic               core_port_open,
  input  logic               sensor_alarm,

  // APB
  // A transfer starts on apb_sel alone, so apb_enable is not needed.
  input  logic [11:0]        apb_addr,
  input  logic               apb_sel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic               apb_enable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic               apb_write,
  input  logic [31:0]        apb_wdata,
  output logic [31:0]        apb_rdata,
  output logic               apb_ready,
  output logic               apb_slverr,

  // Core request, held while core_request is 1
  output logic               core_request,
  output logic [2:0]         core_kind,
  output logic [5:0]         core_addr,
  output logic [31:0]        core_wdata,
  output logic [OP_W-1:0]    core_op,
  output logic [SOURCES-1:0] core_mask,
  output logic [LINE_W-1:0]  core_lines,
  output logic [1:0]         core_dtype,
  input  logic               core_acknowledge,
  input  logic [31:0]        core_rdata,
  input  logic               core_error,

  // Sensor settings and last code
  output logic               sns_enable,
  output logic [7:0]         sns_config,
  input  logic               code_strobe,
  input  logic [11:0]        code_value,
  input  logic               code_toggle,
  input  logic               code_seen
);

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [11:0] ADDR_CAPABILITY  = 12'h000;
  localparam logic [11:0] ADDR_STATUS      = 12'h004;
  localparam logic [11:0] ADDR_OP_SELECT   = 12'h008;
  localparam logic [11:0] ADDR_OP_MASK_LO  = 12'h00C;
  localparam logic [11:0] ADDR_OP_MASK_HI  = 12'h010;
  localparam logic [11:0] ADDR_OP_CONFIG   = 12'h014;
  localparam logic [11:0] ADDR_OP_COMMAND  = 12'h018;
  localparam logic [11:0] ADDR_OP_STATUS   = 12'h01C;
  localparam logic [11:0] ADDR_FAILED_LO   = 12'h020;
  localparam logic [11:0] ADDR_FAILED_HI   = 12'h024;
  localparam logic [11:0] ADDR_ERR_FLAGS   = 12'h028;
  localparam logic [11:0] ADDR_ERR_LAST    = 12'h02C;
  localparam logic [11:0] ADDR_ERR_COUNT   = 12'h030;
  localparam logic [11:0] ADDR_PARK_USED   = 12'h034;
  localparam logic [11:0] ADDR_SNS_CONTROL = 12'h040;
  localparam logic [11:0] ADDR_SNS_CONFIG  = 12'h044;
  localparam logic [11:0] ADDR_SNS_CODE    = 12'h048;

  localparam logic [31:0] CAPABILITY = {8'(OPS), 8'(PARK_ENTRIES), 8'(SLICES), 8'(LANES)};

  localparam logic [31:0] COMMAND_ARM    = 32'd1;
  localparam logic [31:0] COMMAND_DISARM = 32'd2;

  typedef enum logic [1:0] {
    ACCESS_LOCAL,
    ACCESS_ERROR,
    ACCESS_CORE
  } access_t;

  typedef enum logic {
    STATE_IDLE,
    STATE_CORE
  } state_t;

  state_t      state;
  access_t     access;
  logic [31:0] local_rdata;
  logic [2:0]  access_kind;
  logic        core_space;
  logic        access_start;
  logic        launch;

  logic        core_reset_sync_n;
  logic        port_open_sync;
  logic        core_in_reset;
  logic        alarm_sync;
  logic        acknowledge_sync;

  logic [OP_W-1:0]    op_select;
  logic [SOURCES-1:0] op_mask;
  logic [LINE_W-1:0]  op_lines;
  logic [1:0]         op_dtype;
  logic [11:0]        last_code;
  logic               code_arrived;
  logic               code_primed;
  logic               previous_toggle;
  logic               previous_seen;

  // ==========================================================================
  // Synchronizers
  // ==========================================================================
  rce_sync u_core_reset_sync (
    .clk (pclk),
    .d   (core_rst_n),
    .q   (core_reset_sync_n)
  );

  rce_sync u_port_open_sync (
    .clk (pclk),
    .d   (core_port_open),
    .q   (port_open_sync)
  );

  rce_sync u_alarm_sync (
    .clk (pclk),
    .d   (sensor_alarm),
    .q   (alarm_sync)
  );

  rce_sync u_acknowledge_sync (
    .clk (pclk),
    .d   (core_acknowledge),
    .q   (acknowledge_sync)
  );

  // The flag stays set from the rst_n edge until the partitions have left
  // reset and the ports are open again, because port_open falls within the
  // minimum length of rst_n and rises only after its release.
  assign core_in_reset = !core_reset_sync_n || !port_open_sync;

  // ==========================================================================
  // Decode
  // ==========================================================================
  always_comb begin
    access      = ACCESS_ERROR;
    access_kind = CFG_READ;
    core_space  = 1'b0;
    local_rdata = '0;
    case (apb_addr)
      ADDR_CAPABILITY: begin
        access      = ACCESS_LOCAL;
        local_rdata = CAPABILITY;
      end
      ADDR_STATUS: begin
        access      = ACCESS_LOCAL;
        local_rdata = {30'd0, alarm_sync, core_in_reset};
      end
      ADDR_OP_SELECT: begin
        access      = ACCESS_LOCAL;
        local_rdata = 32'(op_select);
      end
      ADDR_OP_MASK_LO: begin
        access      = ACCESS_LOCAL;
        local_rdata = op_mask[31:0];
      end
      ADDR_OP_MASK_HI: begin
        access      = ACCESS_LOCAL;
        local_rdata = op_mask[63:32];
      end
      ADDR_OP_CONFIG: begin
        access      = ACCESS_LOCAL;
        local_rdata = {26'd0, op_dtype, 1'b0, op_lines};
      end
      ADDR_SNS_CONTROL: begin
        access      = ACCESS_LOCAL;
        local_rdata = {31'd0, sns_enable};
      end
      ADDR_SNS_CONFIG: begin
        access      = ACCESS_LOCAL;
        local_rdata = {24'd0, sns_config};
      end
      ADDR_SNS_CODE: begin
        access      = ACCESS_LOCAL;
        local_rdata = {code_arrived, 19'd0, last_code};
      end
      ADDR_OP_COMMAND: begin
        core_space = 1'b1;
        if (!apb_write) begin
          access = ACCESS_LOCAL;
        end else if (apb_wdata == COMMAND_ARM) begin
          access      = ACCESS_CORE;
          access_kind = CFG_ARM;
        end else if (apb_wdata == COMMAND_DISARM) begin
          access      = ACCESS_CORE;
          access_kind = CFG_DISARM;
        end
      end
      ADDR_OP_STATUS,
      ADDR_FAILED_LO,
      ADDR_FAILED_HI,
      ADDR_ERR_LAST,
      ADDR_PARK_USED: begin
        core_space = 1'b1;
        access     = apb_write ? ACCESS_LOCAL : ACCESS_CORE;
      end
      ADDR_ERR_FLAGS,
      ADDR_ERR_COUNT: begin
        core_space  = 1'b1;
        access      = ACCESS_CORE;
        access_kind = apb_write ? CFG_WRITE : CFG_READ;
      end
      default: begin
        access = ACCESS_ERROR;
      end
    endcase
    if (core_space && core_in_reset) begin
      access = ACCESS_ERROR;
    end
  end

  // ==========================================================================
  // Transfer control
  // ==========================================================================
  // An access starts on its setup phase, or on its access phase when the
  // setup fell in the last cycles of presetn. apb_ready is a register, so
  // an APB-domain access completes without a wait state.
  assign access_start = apb_sel && !apb_ready && state == STATE_IDLE;

  // A new request waits until the acknowledge of the previous one has
  // fallen, so every request gets a handshake of its own.
  assign launch = !core_request && !acknowledge_sync;

  always_ff @(posedge pclk) begin
    if (!preset_sync_n) begin
      state        <= STATE_IDLE;
      apb_ready    <= 1'b0;
      apb_slverr   <= 1'b0;
      apb_rdata    <= '0;
      core_request <= 1'b0;
    end else begin
      if (apb_ready) begin
        apb_ready <= 1'b0;
      end
      case (state)
        STATE_IDLE: begin
          if (access_start) begin
            case (access)
              ACCESS_LOCAL: begin
                apb_ready  <= 1'b1;
                apb_slverr <= 1'b0;
                apb_rdata  <= apb_write ? '0 : local_rdata;
              end
              ACCESS_CORE: begin
                state <= STATE_CORE;
                if (launch) begin
                  core_request <= 1'b1;
                end
              end
              default: begin
                apb_ready  <= 1'b1;
                apb_slverr <= 1'b1;
                apb_rdata  <= '0;
              end
            endcase
          end
        end
        STATE_CORE: begin
          if (core_in_reset) begin
            apb_ready    <= 1'b1;
            apb_slverr   <= 1'b1;
            apb_rdata    <= '0;
            core_request <= 1'b0;
            state        <= STATE_IDLE;
          end else if (core_request && acknowledge_sync) begin
            apb_ready    <= 1'b1;
            apb_slverr   <= core_error;
            apb_rdata    <= core_rdata;
            core_request <= 1'b0;
            state        <= STATE_IDLE;
          end else if (launch) begin
            core_request <= 1'b1;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Request payload, stable while core_request is 1
  always_ff @(posedge pclk) begin
    if (state == STATE_IDLE && access_start && access == ACCESS_CORE) begin
      core_kind  <= access_kind;
      core_addr  <= apb_addr[7:2];
      core_wdata <= apb_wdata;
    end
  end

  assign core_op    = op_select;
  assign core_mask  = op_mask;
  assign core_lines = op_lines;
  assign core_dtype = op_dtype;

  // ==========================================================================
  // APB-domain registers
  // ==========================================================================
  always_ff @(posedge pclk) begin
    if (!preset_sync_n) begin
      op_select  <= '0;
      op_mask    <= '0;
      op_lines   <= '0;
      op_dtype   <= '0;
      sns_enable <= 1'b0;
      sns_config <= '0;
    end else if (access_start && apb_write && access == ACCESS_LOCAL) begin
      case (apb_addr)
        ADDR_OP_SELECT: begin
          op_select <= apb_wdata[OP_W-1:0];
        end
        ADDR_OP_MASK_LO: begin
          op_mask[31:0] <= apb_wdata;
        end
        ADDR_OP_MASK_HI: begin
          op_mask[63:32] <= apb_wdata;
        end
        ADDR_OP_CONFIG: begin
          op_lines <= apb_wdata[2:0];
          op_dtype <= apb_wdata[5:4];
        end
        ADDR_SNS_CONTROL: begin
          sns_enable <= apb_wdata[0];
        end
        ADDR_SNS_CONFIG: begin
          sns_config <= apb_wdata[7:0];
        end
        default: begin
        end
      endcase
    end
  end

  // ==========================================================================
  // Sensor code
  // ==========================================================================
  // The sensor side sends its last code again and again, with a toggle that
  // changes on every new code. The first word after presetn only sets the
  // reference, so that SNS_CODE shows codes that arrived since then.
  always_ff @(posedge pclk) begin
    if (!preset_sync_n) begin
      last_code       <= '0;
      code_arrived    <= 1'b0;
      code_primed     <= 1'b0;
      previous_toggle <= 1'b0;
      previous_seen   <= 1'b0;
    end else if (code_strobe) begin
      code_primed     <= 1'b1;
      previous_toggle <= code_toggle;
      previous_seen   <= code_seen;
      if (code_primed && code_seen && (!previous_seen || code_toggle != previous_toggle)) begin
        last_code    <= code_value;
        code_arrived <= 1'b1;
      end
    end
  end

endmodule
