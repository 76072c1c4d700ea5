// ============================================================================
// rce_tb_pkg.sv        Testbench arithmetic, descriptors and register map
// ============================================================================

package rce_tb_pkg;

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [11:0] REG_CAPABILITY  = 12'h000;
  localparam logic [11:0] REG_STATUS      = 12'h004;
  localparam logic [11:0] REG_OP_SELECT   = 12'h008;
  localparam logic [11:0] REG_OP_MASK_LO  = 12'h00C;
  localparam logic [11:0] REG_OP_MASK_HI  = 12'h010;
  localparam logic [11:0] REG_OP_CONFIG   = 12'h014;
  localparam logic [11:0] REG_OP_COMMAND  = 12'h018;
  localparam logic [11:0] REG_OP_STATUS   = 12'h01C;
  localparam logic [11:0] REG_FAILED_LO   = 12'h020;
  localparam logic [11:0] REG_FAILED_HI   = 12'h024;
  localparam logic [11:0] REG_ERR_FLAGS   = 12'h028;
  localparam logic [11:0] REG_ERR_LAST    = 12'h02C;
  localparam logic [11:0] REG_ERR_COUNT   = 12'h030;
  localparam logic [11:0] REG_PARK_USED   = 12'h034;
  localparam logic [11:0] REG_SNS_CONTROL = 12'h040;
  localparam logic [11:0] REG_SNS_CONFIG  = 12'h044;
  localparam logic [11:0] REG_SNS_CODE    = 12'h048;

  localparam logic [31:0] CMD_ARM    = 32'd1;
  localparam logic [31:0] CMD_DISARM = 32'd2;

  localparam int STATE_IDLE      = 0;
  localparam int STATE_ARMED     = 1;
  localparam int STATE_DRAINING  = 2;
  localparam int STATE_DISARMING = 3;

  localparam int DT_INT32 = 0;
  localparam int DT_FP32  = 1;

  localparam int E_MALFORMED = 0;
  localparam int E_SEQUENCE  = 1;
  localparam int E_NOT_ARMED = 2;
  localparam int E_DTYPE     = 3;
  localparam int E_RANK      = 4;
  localparam int E_DUPLICATE = 5;
  localparam int E_REMOVED   = 6;

  localparam int PARK_SOURCE = 4;

  // ==========================================================================
  // Descriptors
  // ==========================================================================
  function automatic logic [63:0] make_desc(int op, int rank, int line, bit last, int dtype);
    logic [63:0] desc;
    desc = '0;
    desc[5:0]   = op[5:0];
    desc[11:6]  = rank[5:0];
    desc[14:12] = line[2:0];
    desc[15]    = last;
    desc[17:16] = dtype[1:0];
    return desc;
  endfunction

  function automatic logic [31:0] err_last_word(int kind, int op, int rank, int source);
    logic [31:0] word;
    word = '0;
    word[5:0]   = op[5:0];
    word[11:6]  = rank[5:0];
    word[14:12] = source[2:0];
    word[18:16] = kind[2:0];
    return word;
  endfunction

  // ==========================================================================
  // Arithmetic
  // ==========================================================================
  // Exact sum in units of 2^-149, then one rounding to nearest even. The
  // adders are kept out of line, because Verilator otherwise copies them into
  // every caller and the bench takes hours to compile.
  function automatic logic [31:0] fp32_add(logic [31:0] a, logic [31:0] b);
    /*verilator no_inline_task*/
    logic         sign_a;
    logic         sign_b;
    logic         sign;
    logic [7:0]   exp_a;
    logic [7:0]   exp_b;
    logic [279:0] mag_a;
    logic [279:0] mag_b;
    logic [279:0] mag;
    logic [279:0] rest;
    logic [279:0] half;
    logic [24:0]  mantissa;
    int           top;
    int           shift;
    int           exponent;

    sign_a = a[31];
    sign_b = b[31];
    exp_a  = a[30:23];
    exp_b  = b[30:23];

    // Specials
    if ((exp_a == 8'hFF && a[22:0] != 0) || (exp_b == 8'hFF && b[22:0] != 0)) begin
      return 32'h7FC00000;
    end
    if (exp_a == 8'hFF && exp_b == 8'hFF) begin
      return (sign_a == sign_b) ? a : 32'h7FC00000;
    end
    if (exp_a == 8'hFF) begin
      return a;
    end
    if (exp_b == 8'hFF) begin
      return b;
    end

    // Exact magnitudes
    mag_a = '0;
    mag_b = '0;
    if (exp_a == 0) begin
      mag_a[22:0] = a[22:0];
    end else begin
      mag_a[23:0] = {1'b1, a[22:0]};
      mag_a = mag_a << (exp_a - 1);
    end
    if (exp_b == 0) begin
      mag_b[22:0] = b[22:0];
    end else begin
      mag_b[23:0] = {1'b1, b[22:0]};
      mag_b = mag_b << (exp_b - 1);
    end

    if (sign_a == sign_b) begin
      mag  = mag_a + mag_b;
      sign = sign_a;
    end else if (mag_a > mag_b) begin
      mag  = mag_a - mag_b;
      sign = sign_a;
    end else begin
      mag  = mag_b - mag_a;
      sign = sign_b;
    end
    if (mag == 0) begin
      return {sign_a & sign_b, 31'd0};
    end

    top = 0;
    for (int i = 279; i >= 0; i--) begin
      if (mag[i]) begin
        top = i;
        break;
      end
    end

    // Subnormal results are exact
    if (top < 23) begin
      return {sign, 8'd0, mag[22:0]};
    end

    shift    = top - 23;
    mantissa = 25'(mag >> shift);
    if (shift > 0) begin
      rest = mag & ((280'd1 << shift) - 1);
      half = 280'd1 << (shift - 1);
      if (rest > half || (rest == half && mantissa[0])) begin
        mantissa = mantissa + 1;
      end
    end
    exponent = shift + 1;
    if (mantissa[24]) begin
      mantissa = mantissa >> 1;
      exponent = exponent + 1;
    end
    if (exponent >= 255) begin
      return {sign, 8'hFF, 23'd0};
    end
    return {sign, exponent[7:0], mantissa[22:0]};
  endfunction

  function automatic logic [511:0] line_add(int dtype, logic [511:0] left, logic [511:0] right);
    /*verilator no_inline_task*/
    logic [511:0] total;
    for (int e = 0; e < 16; e++) begin
      if (dtype == DT_FP32) begin
        total[32*e +: 32] = fp32_add(left[32*e +: 32], right[32*e +: 32]);
      end else begin
        total[32*e +: 32] = left[32*e +: 32] + right[32*e +: 32];
      end
    end
    return total;
  endfunction

  // ==========================================================================
  // Random values
  // ==========================================================================
  function automatic logic [63:0] random_step(logic [63:0] state);
    /*verilator no_inline_task*/
    logic [63:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 7);
    next = next ^ (next << 17);
    return next;
  endfunction

  // Shapes random bits into an element. Ranges: 0 moderate, 1 any exponent,
  // 2 subnormal, 3 moderate with specials, 4 few mantissa bits over close
  // exponents, which gives exact ties and cancellations.
  function automatic logic [31:0] shape_element(int dtype, int range, logic [31:0] bits, logic [31:0] extra);
    /*verilator no_inline_task*/
    logic [31:0] value;

    value = bits;
    if (dtype != DT_FP32) begin
      return value;
    end
    case (range)
      4: begin
        value[30:23] = 8'(114 + extra % 26);
        value[22:0]  = '0;
        value[int'(bits[4:0]) % 23] = bits[22:20] != 0;
        if (bits[5]) begin
          value[int'(bits[10:6]) % 23] = 1'b1;
        end
        if (bits[11]) begin
          value[int'(bits[16:12]) % 23] = 1'b1;
        end
      end
      0: value[30:23] = 8'(112 + extra % 32);
      1: value[30:23] = 8'(extra % 255);
      2: value[30:23] = 8'(extra % 3);
      default: begin
        value[30:23] = 8'(118 + extra % 20);
        if (extra[31:24] < 8'd10) begin
          case (extra[23:21])
            3'd0: value = 32'h00000000;
            3'd1: value = 32'h80000000;
            3'd2: value = {value[31], 31'h7F800000};
            3'd3: value = 32'h7FC00000 | (value & 32'h803FFFFF);
            3'd4: value = {value[31], 8'h00, value[22:0]};
            3'd5: value = {value[31], 31'h7F7FFFFF};
            3'd6: value = {value[31], 8'hFE, value[22:0]};
            default: value = {value[31], 8'h01, value[22:0]};
          endcase
        end
      end
    endcase
    return value;
  endfunction

  // ==========================================================================
  // FP32 corner pairs
  // ==========================================================================
  localparam int CANCEL_CASES = 254;
  localparam int NEAR_CASES   = 39;
  localparam int STICKY_CASES = 168;
  localparam int CORNER_CASES = CANCEL_CASES + NEAR_CASES + STICKY_CASES;

  // Pair k as the stored sum and the added contribution. Cancellations
  // cover every exponent, so that the normalization limit of each is met
  // with a result of one or a few units in the last place. Sticky cases put
  // the lowest set bit of the smaller significand just past the round bit,
  // where it alone decides a tie, once for every position of that bit.
  function automatic void corner_pair(int k, output logic [31:0] stored, output logic [31:0] data);
    logic [63:0] hash;
    logic [22:0] fraction;
    logic [23:0] lesser;
    logic        sign;
    int          exponent;
    int          low;
    int          variant;

    hash = random_step(64'h2545F4914F6CDD1D ^ 64'(k + 1));
    hash = random_step(hash);
    sign = hash[40];

    // Same exponent, one unit apart
    if (k < CANCEL_CASES) begin
      exponent = k + 1;
      fraction = hash[22:0] & 23'h7FFFFE;
      stored   = {sign, 8'(exponent), fraction};
      data     = {~sign, 8'(exponent), fraction + 23'd1};
      return;
    end

    // Exponents one apart, a few units left over
    k -= CANCEL_CASES;
    if (k < NEAR_CASES) begin
      exponent = k + 2;
      stored   = {sign, 8'(exponent), 23'd0};
      data     = {~sign, 8'(exponent - 1), 23'h7FFFFF - 23'(k % 4)};
      return;
    end

    // Sticky bit at distance low + 4, with both parities and signs, and the
    // smaller operand on either side
    k        -= NEAR_CASES;
    low       = k / 8;
    variant   = k % 8;
    lesser    = 24'(hash[63:32]) & ~((24'd1 << (low + 4)) - 1);
    lesser    = lesser | (24'd1 << (low + 3)) | (24'd1 << low) | 24'h800000;
    exponent  = 100 + int'(hash[5:0]);
    stored    = {sign, 8'(exponent + low + 4), 23'h400000 | 23'(variant % 2)};
    data      = {sign ^ (variant / 2 % 2 == 1), 8'(exponent), lesser[22:0]};
    if (variant >= 4) begin
      {stored, data} = {data, stored};
    end
  endfunction

  function automatic int popcount64(logic [63:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 64; i++) begin
      count += int'(value[i]);
    end
    return count;
  endfunction

  function automatic int lowest_rank(logic [63:0] value);
    for (int i = 0; i < 64; i++) begin
      if (value[i]) begin
        return i;
      end
    end
    return 0;
  endfunction

endpackage
