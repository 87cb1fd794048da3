// Pipelined 36x18 signed multiply-accumulate, two passes for a 36x36 product, with shift and saturation.
module porgy_solver_mac (
  input  logic        clk,
  input  logic        flush,

  input  logic        load_factor,               // take factor_a for the next pass
  input  logic        load_addend,               // take factor_a as the addend of the previous pass
  input  logic [35:0] factor_a,
  input  logic        issue,
  input  logic [35:0] factor_b,
  input  logic        high,                      // upper half of factor_b, the first of two passes
  input  logic        negate,
  input  logic [2:0]  base,                      // zero, addend * 64, total, total * 16, total * 2^18
  input  logic        round,                     // add half of the last result bit
  input  logic [5:0]  shift,
  input  logic        narrow,                    // saturate to 16 bits instead of 36

  output logic [35:0] held_factor,
  output logic        result_valid,
  output logic [35:0] result
);

  localparam int W = 72;
  localparam int DIGITS = 9;
  localparam int ROW = 37;                       // a partial product, up to twice a

  localparam logic [2:0] BASE_ADDEND = 3'd1;
  localparam logic [2:0] BASE_TOTAL = 3'd2;
  localparam logic [2:0] BASE_TOTAL16 = 3'd3;
  localparam logic [2:0] BASE_TOTAL18 = 3'd4;

  // The sign bit of every partial product is inverted and this constant added once, which
  // replaces sign extension, so the rows stay 37 bits wide.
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
  // A pass takes the Booth window of 19 bits: b[35:17], or b[17:0] with a zero below. Their digits
  // sum to b, so the upper pass followed by the lower one, on its total times 2^18, gives a * b.
  logic        valid_i;
  logic [35:0] a_i;
  logic [35:0] addend_i;
  logic [18:0] window_i;
  logic        negate_i;
  logic [2:0]  base_i;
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
    if (load_factor) begin
      a_i <= factor_a;
    end
    if (load_addend) begin
      addend_i <= factor_a;
    end
    if (issue) begin
      window_i <= high ? factor_b[35:17] : {factor_b[17:0], 1'b0};
      negate_i <= negate;
      base_i <= base;
      round_i <= round;
      shift_i <= shift;
      narrow_i <= narrow;
    end
  end

  assign held_factor = a_i;

  // BOOTH PARTIAL PRODUCTS
  // Radix-4 digits with the sign of the product folded into each digit. A negative row is
  // inverted and its +1 goes into the correction row together with the sign constant. The half
  // for rounding is the last row, so that the accumulate stage adds only three rows.
  logic [DIGITS+1:0][W-1:0] rows;
  logic [ROW-1:0]         a_once;
  logic [ROW-1:0]         a_twice;
  logic [W-1:0]           tree_sum;
  logic [W-1:0]           tree_carry;

  assign a_once = ROW'(signed'(a_i));
  assign a_twice = a_once << 1;

  always_comb begin
    logic [2:0]     digit;
    logic           minus;
    logic [ROW-1:0] magnitude;
    logic [ROW-1:0] selected;
    rows[DIGITS] = SIGN_CONSTANT;
    for (int k = 0; k < DIGITS; k++) begin
      digit = window_i[2 * k +: 3];
      case (digit)
        3'b001, 3'b010, 3'b101, 3'b110: magnitude = a_once;
        3'b011, 3'b100: magnitude = a_twice;
        default: magnitude = '0;
      endcase
      minus = (digit[2] & (digit != 3'b111)) ^ (negate_i & (digit != 3'b000) & (digit != 3'b111));
      selected = minus ? ~magnitude : magnitude;
      rows[k] = W'({~selected[ROW-1], selected[ROW-2:0]}) << (2 * k);
      rows[DIGITS][2 * k] = minus;
    end
    rows[DIGITS + 1] = round_i ? W'(1) << (shift_i - 6'd1) : '0;
  end

  porgy_carry_save #(
    .ROWS  (DIGITS + 2),
    .WIDTH (W)
  ) u_tree (
    .rows  (rows),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  // PRODUCT STAGE
  logic         valid_p;
  logic [W-1:0] sum_q;
  logic [W-1:0] carry_q;
  logic         use_addend_p;                  // base selects, one-hot
  logic         use_total_p;
  logic         use_total16_p;
  logic         use_total18_p;
  logic [5:0]   shift_p;
  logic         narrow_p;

  always_ff @(posedge clk) begin
    if (flush) begin
      valid_p <= 1'b0;
    end else begin
      valid_p <= valid_i;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_i) begin
      sum_q <= tree_sum;
      carry_q <= tree_carry;
      use_addend_p <= base_i == BASE_ADDEND;
      use_total_p <= base_i == BASE_TOTAL;
      use_total16_p <= base_i == BASE_TOTAL16;
      use_total18_p <= base_i == BASE_TOTAL18;
      shift_p <= shift_i;
      narrow_p <= narrow_i;
    end
  end

  // ACCUMULATE
  logic [2:0][W-1:0] terms;
  logic [W-1:0]      total_sum;
  logic [W-1:0]      total_carry;
  logic [W-1:0]      total_q;
  logic              valid_t;
  logic [5:0]        shift_t;
  logic [6:0]        limit_t;                 // lowest total bit that must equal the sign
  logic              narrow_t;

  always_comb begin
    terms[0] = sum_q;
    terms[1] = carry_q;
    if (use_addend_p) begin
      terms[2] = W'(signed'(addend_i)) << 6;
    end else if (use_total_p) begin
      terms[2] = total_q;
    end else if (use_total16_p) begin
      terms[2] = total_q << 4;
    end else if (use_total18_p) begin
      terms[2] = total_q << 18;
    end else begin
      terms[2] = '0;
    end
  end

  porgy_carry_save #(
    .ROWS  (3),
    .WIDTH (W)
  ) u_accumulate (
    .rows  (terms),
    .sum   (total_sum),
    .carry (total_carry)
  );

  always_ff @(posedge clk) begin
    if (flush) begin
      valid_t <= 1'b0;
    end else begin
      valid_t <= valid_p;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_p) begin
      total_q <= total_sum + total_carry;
      shift_t <= shift_p;
      limit_t <= {1'b0, shift_p} + (narrow_p ? 7'd15 : 7'd35);
      narrow_t <= narrow_p;
    end
  end

  // SHIFT AND SATURATE
  // The range check masks the total itself, so that it runs beside the shifter instead of after it.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [W-1:0] shifted;                  // bits above 35 are covered by the range check
  /* verilator lint_on UNUSEDSIGNAL */
  logic [W-1:0]        outside;
  logic                overflow;
  logic [35:0]         saturated;

  assign shifted = signed'(total_q) >>> shift_t;

  always_comb begin
    outside = ({W{1'b1}} << limit_t) & (total_q ^ {W{total_q[W-1]}});
    overflow = |outside;
    if (!overflow) begin
      saturated = shifted[35:0];
    end else if (total_q[W-1]) begin
      saturated = narrow_t ? 36'(-32768) : {1'b1, 35'b0};
    end else begin
      saturated = narrow_t ? 36'(32767) : {1'b0, {35{1'b1}}};
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= valid_t;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_t) begin
      result <= saturated;
    end
  end

endmodule
