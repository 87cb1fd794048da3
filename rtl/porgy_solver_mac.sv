// Pipelined 36x36 signed multiply-accumulate with a final shift and saturation.
module porgy_solver_mac (
  input  logic        clk,
  input  logic        flush,

  input  logic        issue,
  input  logic [35:0] factor_a,
  input  logic [35:0] factor_b,
  input  logic        negate,
  input  logic        accumulate,                // add to the previous result instead of the addend
  input  logic [35:0] addend,
  input  logic [4:0]  addend_shift,
  input  logic        round,                     // add half of the last result bit
  input  logic [5:0]  shift,
  input  logic        narrow,                    // saturate to 16 bits instead of 36

  output logic        result_valid,
  output logic [35:0] result
);

  localparam int W = 74;
  localparam int DIGITS = 18;
  localparam int ROW = 38;                       // a partial product, up to twice a

  function automatic logic [2 * W - 1:0] compress(input logic [W-1:0] x, input logic [W-1:0] y,
                                                  input logic [W-1:0] z);
    logic [W-1:0] sum;
    logic [W-1:0] carry;
    sum = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {carry, sum};
  endfunction

  // The sign bit of every partial product is inverted and this constant added once, which
  // replaces sign extension, so the rows stay 38 bits wide and the tree narrows accordingly.
  function automatic logic [W-1:0] sign_constant();
    logic [W-1:0] total;
    total = '0;
    for (int k = 0; k < DIGITS; k++) begin
      total = total - (W'(1) << (ROW - 1 + 2 * k));
    end
    return total;
  endfunction

  localparam logic [W-1:0] SIGN_CONSTANT = sign_constant();

  // OPERAND STAGE
  logic        valid_i;
  logic [35:0] a_i;
  logic [35:0] b_i;
  logic        negate_i;
  logic        accumulate_i;
  logic [35:0] addend_i;
  logic [4:0]  addend_shift_i;
  logic        round_i;
  logic [5:0]  shift_i;
  logic        narrow_i;

  always_ff @(posedge clk) begin
    if (flush) begin
      valid_i <= 1'b0;
    end else begin
      valid_i <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      a_i <= factor_a;
      b_i <= factor_b;
      negate_i <= negate;
      accumulate_i <= accumulate;
      addend_i <= addend;
      addend_shift_i <= addend_shift;
      round_i <= round;
      shift_i <= shift;
      narrow_i <= narrow;
    end
  end

  // BOOTH PARTIAL PRODUCTS
  // Radix-4 digits of b, with the sign of the product folded into each digit. A negative row is
  // inverted and its +1 goes into the correction row together with the sign constant.
  logic [W-1:0]   rows0 [DIGITS + 1];
  logic [ROW-1:0] a_once;
  logic [ROW-1:0] a_twice;

  assign a_once = ROW'(signed'(a_i));
  assign a_twice = a_once << 1;

  always_comb begin
    logic [2:0]     window;
    logic           minus;
    logic [ROW-1:0] magnitude;
    logic [ROW-1:0] selected;
    rows0[DIGITS] = SIGN_CONSTANT;
    for (int k = 0; k < DIGITS; k++) begin
      window = {b_i[2 * k + 1], b_i[2 * k], (k == 0) ? 1'b0 : b_i[2 * k - 1]};
      case (window)
        3'b001, 3'b010, 3'b101, 3'b110: magnitude = a_once;
        3'b011, 3'b100: magnitude = a_twice;
        default: magnitude = '0;
      endcase
      minus = (window[2] & (window != 3'b111)) ^ (negate_i & (window != 3'b000) & (window != 3'b111));
      selected = minus ? ~magnitude : magnitude;
      rows0[k] = W'({~selected[ROW-1], selected[ROW-2:0]}) << (2 * k);
      rows0[DIGITS][2 * k] = minus;
    end
  end

  // REDUCTION TO TWO ROWS (19 -> 13 -> 9 -> 6 -> 4 -> 3 -> 2)
  logic [W-1:0] rows1 [13];
  logic [W-1:0] rows2 [9];
  logic [W-1:0] rows3 [6];
  logic [W-1:0] rows4 [4];
  logic [W-1:0] rows5 [3];
  logic [W-1:0] rows6 [2];
  logic [W-1:0] sum_q;
  logic [W-1:0] carry_q;
  logic         valid_m2;
  logic         accumulate_m2;
  logic [35:0]  addend_m2;
  logic [4:0]   addend_shift_m2;
  logic         round_m2;
  logic [5:0]   shift_m2;
  logic         narrow_m2;

  always_comb begin
    for (int g = 0; g < 6; g++) begin
      {rows1[2 * g + 1], rows1[2 * g]} = compress(rows0[3 * g], rows0[3 * g + 1], rows0[3 * g + 2]);
    end
    rows1[12] = rows0[18];
    for (int g = 0; g < 4; g++) begin
      {rows2[2 * g + 1], rows2[2 * g]} = compress(rows1[3 * g], rows1[3 * g + 1], rows1[3 * g + 2]);
    end
    rows2[8] = rows1[12];
    for (int g = 0; g < 3; g++) begin
      {rows3[2 * g + 1], rows3[2 * g]} = compress(rows2[3 * g], rows2[3 * g + 1], rows2[3 * g + 2]);
    end
    {rows4[1], rows4[0]} = compress(rows3[0], rows3[1], rows3[2]);
    {rows4[3], rows4[2]} = compress(rows3[3], rows3[4], rows3[5]);
    {rows5[1], rows5[0]} = compress(rows4[0], rows4[1], rows4[2]);
    rows5[2] = rows4[3];
    {rows6[1], rows6[0]} = compress(rows5[0], rows5[1], rows5[2]);
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      valid_m2 <= 1'b0;
    end else begin
      valid_m2 <= valid_i;
    end
  end

  always_ff @(posedge clk) begin
    sum_q <= rows6[0];
    carry_q <= rows6[1];
    accumulate_m2 <= accumulate_i;
    addend_m2 <= addend_i;
    addend_shift_m2 <= addend_shift_i;
    round_m2 <= round_i;
    shift_m2 <= shift_i;
    narrow_m2 <= narrow_i;
  end

  // ACCUMULATE
  logic [W-1:0] base;
  logic [W-1:0] half;
  logic [W-1:0] rows7 [2];
  logic [W-1:0] rows8 [2];
  logic [W-1:0] total_q;
  logic         valid_m3;
  logic [5:0]   shift_m3;
  logic         narrow_m3;

  assign base = accumulate_m2 ? total_q : W'(signed'(addend_m2)) << addend_shift_m2;
  assign half = round_m2 ? W'(1) << (shift_m2 - 6'd1) : '0;

  always_comb begin
    {rows7[1], rows7[0]} = compress(sum_q, carry_q, base);
    {rows8[1], rows8[0]} = compress(rows7[0], rows7[1], half);
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      valid_m3 <= 1'b0;
    end else begin
      valid_m3 <= valid_m2;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_m2) begin
      total_q <= rows8[0] + rows8[1];
      shift_m3 <= shift_m2;
      narrow_m3 <= narrow_m2;
    end
  end

  // SHIFT AND SATURATE
  logic signed [W-1:0] shifted;
  logic                high_ones;
  logic                high_zeros;

  assign shifted = signed'(total_q) >>> shift_m3;

  always_comb begin
    if (narrow_m3) begin
      high_ones = &shifted[W-1:15];
      high_zeros = ~|shifted[W-1:15];
    end else begin
      high_ones = &shifted[W-1:35];
      high_zeros = ~|shifted[W-1:35];
    end
    if (high_ones | high_zeros) begin
      result = shifted[35:0];
    end else if (shifted[W-1]) begin
      result = narrow_m3 ? 36'(-32768) : {1'b1, 35'b0};
    end else begin
      result = narrow_m3 ? 36'(32767) : {1'b0, {35{1'b1}}};
    end
  end

  assign result_valid = valid_m3;

endmodule
