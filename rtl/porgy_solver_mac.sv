// Pipelined 36x18 signed multiply-accumulate, two passes for a 36x36 product, with shift and saturation.
module porgy_solver_mac (
  input  logic        clk,
  input  logic        flush,

  input  logic        load_factor,               // take factor_a for the next pass
  input  logic        load_addend,               // take factor_a as the addend of the previous pass
  input  logic [35:0] factor_a,
  input  logic        issue,
  input  logic [18:0] window,                    // Booth window of the second factor
  input  logic        negate,
  input  logic [2:0]  base,                      // zero, addend * 64, total, total * 16, total * 2^18
  input  logic        round,                     // add half of the last result bit
  input  logic [5:0]  shift,
  input  logic [5:0]  shift_offset,              // added to shift, modulo 64
  input  logic        narrow,                    // saturate to 16 bits instead of 36

  output logic        result_valid,
  output logic [35:0] result,
  output logic [35:0] forward                    // the result again, for an operand read at issue
);

  localparam int W = 72;
  localparam int DIGITS = 9;
  localparam int ROW = 37;                       // a partial product, up to twice a
  localparam int LANES = 4;                      // copies of the accumulate selects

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
  // The digits are encoded here, with the sign of the product folded in, so that the next stage
  // only selects. Each digit's controls are registered twice, one copy for each half of its row,
  // since a single flop would need a buffer tree ahead of the partial products.
  logic [DIGITS-1:0] one;
  logic [DIGITS-1:0] two;
  logic [DIGITS-1:0] minus;

  always_comb begin
    logic [2:0] digit;
    for (int k = 0; k < DIGITS; k++) begin
      digit = window[2 * k +: 3];
      one[k] = digit[0] ^ digit[1];
      two[k] = (digit == 3'b011) | (digit == 3'b100);
      minus[k] = (one[k] | two[k]) & (digit[2] ^ negate);
    end
  end

  logic              valid_i;
  logic [35:0]       addend_i;
  logic [DIGITS-1:0] minus_i;
  logic [3:0]        base_i;
  logic              round_i;
  logic [5:0]        shift_i;
  logic [5:0]        shift_offset_i;
  logic              narrow_i;

  always_ff @(posedge clk) begin
    if (flush) begin
      valid_i <= 1'b0;
    end else begin
      valid_i <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (load_addend) begin
      addend_i <= factor_a;
    end
    if (issue) begin
      minus_i <= minus;
      base_i <= {base == BASE_TOTAL18, base == BASE_TOTAL16, base == BASE_TOTAL, base == BASE_ADDEND};
      round_i <= round;
      shift_i <= shift;
      shift_offset_i <= shift_offset;
      narrow_i <= narrow;
    end
  end

  logic [1:0][DIGITS-1:0] one_half;
  logic [1:0][DIGITS-1:0] two_half;
  logic [1:0][DIGITS-1:0] minus_half;

  for (genvar half = 0; half < 2; half++) begin : g_digit_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (issue) begin
        one_half[half] <= one;
        two_half[half] <= two;
        minus_half[half] <= minus;
      end
    end
  end

  // The factor feeds eighteen partial-product bits, so each half of the rows has its own copy.
  logic [1:0][35:0] a_half;

  for (genvar half = 0; half < 2; half++) begin : g_factor_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (load_factor) begin
        a_half[half] <= factor_a;
      end
    end
  end

  // BOOTH PARTIAL PRODUCTS
  // A negative row is inverted, and its +1 sits in the empty low bits of the next row. The +1 of
  // the last row, the sign constant and the half for rounding join in the accumulate stage. The
  // nine rows are reduced to three here, and the last full-adder level runs in the accumulate
  // stage, where it is off the feedback path.
  localparam int LOW = 19;                       // bits of a row taken from the first control copy
  localparam int FIRST_HALF = 5;                 // rows built from the first factor copy

  logic [DIGITS-1:0][W-1:0] rows;
  logic [1:0][ROW-1:0]      a_once;
  logic [1:0][ROW-1:0]      a_twice;

  for (genvar half = 0; half < 2; half++) begin : g_multiple
    assign a_once[half] = ROW'(signed'(a_half[half]));
    assign a_twice[half] = a_once[half] << 1;
  end

  for (genvar k = 0; k < DIGITS; k++) begin : g_row
    localparam int COPY = (k < FIRST_HALF) ? 0 : 1;

    logic [ROW-1:0] selected;

    for (genvar j = 0; j < ROW; j++) begin : g_bit
      localparam int LANE = (j < LOW) ? 0 : 1;

      assign selected[j] = ((one_half[LANE][k] & a_once[COPY][j]) | (two_half[LANE][k] & a_twice[COPY][j]))
                         ^ minus_half[LANE][k];
    end

    if (k == 0) begin : g_first
      assign rows[k] = W'({~selected[ROW-1], selected[ROW-2:0]});
    end else begin : g_next
      assign rows[k] = (W'({~selected[ROW-1], selected[ROW-2:0]}) << (2 * k)) | (W'(minus_i[k - 1]) << (2 * k - 2));
    end
  end

  // Three levels of full adders: nine rows to six, to four, to three.
  logic [5:0][W-1:0] level1;
  logic [3:0][W-1:0] level2;
  logic [2:0][W-1:0] tree;

  for (genvar group = 0; group < 3; group++) begin : g_level1
    porgy_carry_save #(
      .ROWS  (3),
      .WIDTH (W)
    ) u_add (
      .rows  (rows[3 * group +: 3]),
      .sum   (level1[2 * group]),
      .carry (level1[2 * group + 1])
    );
  end

  for (genvar group = 0; group < 2; group++) begin : g_level2
    porgy_carry_save #(
      .ROWS  (3),
      .WIDTH (W)
    ) u_add (
      .rows  (level1[3 * group +: 3]),
      .sum   (level2[2 * group]),
      .carry (level2[2 * group + 1])
    );
  end

  porgy_carry_save #(
    .ROWS  (3),
    .WIDTH (W)
  ) u_level3 (
    .rows  (level2[2:0]),
    .sum   (tree[0]),
    .carry (tree[1])
  );

  assign tree[2] = level2[3];

  // PRODUCT STAGE
  // The shift is added up here, where the control has time, and the position of the rounding half
  // is registered as two one-hot groups of eight.
  logic         valid_p;
  logic [2:0][W-1:0] product_q;
  logic [7:0]   half_high_p;
  logic [7:0]   half_low_p;
  logic         minus_last_p;
  logic [5:0]   shift_p;
  logic         narrow_p;
  logic [5:0]   shift_sum;
  logic [5:0]   half_position;

  assign shift_sum = shift_i + shift_offset_i;
  assign half_position = shift_sum - 6'd1;

  always_ff @(posedge clk) begin
    if (flush) begin
      valid_p <= 1'b0;
    end else begin
      valid_p <= valid_i;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_i) begin
      product_q <= tree;
      for (int i = 0; i < 8; i++) begin
        half_high_p[i] <= round_i & (half_position[5:3] == 3'(i));
        half_low_p[i] <= half_position[2:0] == 3'(i);
      end
      minus_last_p <= minus_i[DIGITS - 1];
      shift_p <= shift_sum;
      narrow_p <= narrow_i;
    end
  end

  // ACCUMULATE
  // The total stays in carry-save form, so that a chain of passes adds one pass a cycle without a
  // carry-propagate add in the loop. Shifting both words scales the total modulo 2^72. The base
  // selects are registered once for each lane of 18 bits, to keep a buffer tree off the loop.
  localparam int LANE = W / LANES;

  logic [LANES-1:0][3:0] base_lane;
  logic [W-1:0]          total_sum;
  logic [W-1:0]          total_carry;
  logic [W-1:0]          total_s;
  logic [W-1:0]          total_c;
  logic [W-1:0]          addend_row;
  logic [W-1:0]          total_s16;
  logic [W-1:0]          total_c16;
  logic [W-1:0]          total_s18;
  logic [W-1:0]          total_c18;
  logic                  valid_a;
  logic [5:0]            shift_a;
  logic [6:0]            limit_a;               // lowest total bit that must equal the sign
  logic                  narrow_a;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_base_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (valid_i) begin
        base_lane[lane] <= base_i;
      end
    end
  end

  assign addend_row = W'(signed'(addend_i)) << 6;
  assign total_s16 = total_s << 4;
  assign total_c16 = total_c << 4;
  assign total_s18 = total_s << 18;
  assign total_c18 = total_c << 18;

  // The product rows meet the sign constant while the feedback words are selected.
  logic [W-1:0]      constant_row;
  logic [W-1:0]      half_row;
  logic [W-1:0]      feedback_sum;
  logic [W-1:0]      feedback_carry;
  logic [1:0][W-1:0] product_rows;
  logic [1:0][W-1:0] early_rows;
  logic [1:0][W-1:0] late_rows;
  logic [1:0][W-1:0] merged_rows;

  always_comb begin
    logic [3:0] select;
    constant_row = SIGN_CONSTANT;
    constant_row[2 * DIGITS - 2] = minus_last_p;
    for (int j = 0; j < W; j++) begin
      select = base_lane[j / LANE];
      half_row[j] = (j < 64) & half_high_p[j / 8 % 8] & half_low_p[j % 8];
      feedback_sum[j] = (select[0] & addend_row[j]) | (select[1] & total_s[j]) | (select[2] & total_s16[j])
                      | (select[3] & total_s18[j]);
      feedback_carry[j] = (select[1] & total_c[j]) | (select[2] & total_c16[j]) | (select[3] & total_c18[j]);
    end
  end

  porgy_carry_save #(
    .ROWS  (3),
    .WIDTH (W)
  ) u_product (
    .rows  (product_q),
    .sum   (product_rows[0]),
    .carry (product_rows[1])
  );

  porgy_carry_save #(
    .ROWS  (3),
    .WIDTH (W)
  ) u_constant (
    .rows  ({constant_row, product_rows}),
    .sum   (early_rows[0]),
    .carry (early_rows[1])
  );

  porgy_carry_save #(
    .ROWS  (3),
    .WIDTH (W)
  ) u_feedback (
    .rows  ({feedback_carry, feedback_sum, half_row}),
    .sum   (late_rows[0]),
    .carry (late_rows[1])
  );

  porgy_carry_save #(
    .ROWS  (3),
    .WIDTH (W)
  ) u_merge (
    .rows  ({late_rows[0], early_rows}),
    .sum   (merged_rows[0]),
    .carry (merged_rows[1])
  );

  porgy_carry_save #(
    .ROWS  (3),
    .WIDTH (W)
  ) u_accumulate (
    .rows  ({late_rows[1], merged_rows}),
    .sum   (total_sum),
    .carry (total_carry)
  );

  always_ff @(posedge clk) begin
    if (flush) begin
      valid_a <= 1'b0;
    end else begin
      valid_a <= valid_p;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_p) begin
      total_s <= total_sum;
      total_c <= total_carry;
      shift_a <= shift_p;
      limit_a <= {1'b0, shift_p} + (narrow_p ? 7'd15 : 7'd35);
      narrow_a <= narrow_p;
    end
  end

  // TOTAL
  // The shift and the range check are decoded beside the add. The shifter takes three levels of
  // four with one-hot selects, and the check looks at whole bytes above the limit byte.
  logic [W-1:0] total_q;
  logic         valid_t;
  logic [2:0]   sign_t;                         // copies of the total's sign for the range check
  logic [2:0][3:0] coarse_t;                    // shift by 16 times 0 to 3, one copy a third of the bits
  logic [3:0]   middle_t;                       // shift by 4 times 0 to 3
  logic [3:0]   fine_t;                         // shift by 0 to 3
  logic [8:0]   above_t;                        // bytes wholly above the limit
  logic [8:0]   limit_byte_t;                   // byte holding the limit
  logic [7:0]   limit_bits_t;                   // bits of that byte from the limit up
  logic         narrow_t;
  logic [W-1:0] total;

  assign total = total_s + total_c;

  always_ff @(posedge clk) begin
    if (flush) begin
      valid_t <= 1'b0;
    end else begin
      valid_t <= valid_a;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_a) begin
      total_q <= total;
      for (int i = 0; i < 4; i++) begin
        middle_t[i] <= shift_a[3:2] == 2'(i);
        fine_t[i] <= shift_a[1:0] == 2'(i);
      end
      for (int i = 0; i < 9; i++) begin
        above_t[i] <= limit_a[6:3] < 4'(i);
        limit_byte_t[i] <= limit_a[6:3] == 4'(i);
      end
      for (int i = 0; i < 8; i++) begin
        limit_bits_t[i] <= limit_a[2:0] <= 3'(i);
      end
      narrow_t <= narrow_a;
    end
  end

  for (genvar copy = 0; copy < 3; copy++) begin : g_total_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (valid_a) begin
        sign_t[copy] <= total[W-1];
        for (int i = 0; i < 4; i++) begin
          coarse_t[copy][i] <= shift_a[5:4] == 2'(i);
        end
      end
    end
  end

  // SHIFT AND RANGE CHECK
  // The range check masks the total itself, so that it runs beside the shifter instead of after it.
  // The result register holds the shifted total with the check's outcome, and saturation follows
  // it, where the write back and the forwarded operands have time for it.
  localparam int COARSE = 36 + 15;              // bits left after the coarse shift
  localparam int MIDDLE = 36 + 3;

  logic [COARSE-1:0] coarse_shifted;
  logic [MIDDLE-1:0] middle_shifted;
  logic [35:0]       shifted;
  logic [W-1:0]      outside;
  logic [8:0]        byte_outside;
  logic              overflow;

  for (genvar j = 0; j < COARSE; j++) begin : g_coarse
    logic [3:0] taps;

    for (genvar i = 0; i < 4; i++) begin : g_tap
      if (j + 16 * i < W) begin : g_inside
        assign taps[i] = total_q[j + 16 * i];
      end else begin : g_sign
        assign taps[i] = total_q[W-1];
      end
    end

    assign coarse_shifted[j] = |(coarse_t[j / 17] & taps);
  end

  always_comb begin
    for (int j = 0; j < MIDDLE; j++) begin
      middle_shifted[j] = 1'b0;
      for (int i = 0; i < 4; i++) begin
        middle_shifted[j] = middle_shifted[j] | (middle_t[i] & coarse_shifted[j + 4 * i]);
      end
    end
    for (int j = 0; j < 36; j++) begin
      shifted[j] = 1'b0;
      for (int i = 0; i < 4; i++) begin
        shifted[j] = shifted[j] | (fine_t[i] & middle_shifted[j + i]);
      end
    end
  end

  always_comb begin
    outside = total_q ^ {{24{sign_t[2]}}, {24{sign_t[1]}}, {24{sign_t[0]}}};
    for (int i = 0; i < 9; i++) begin
      byte_outside[i] = (above_t[i] & (|outside[8 * i +: 8]))
                      | (limit_byte_t[i] & (|(outside[8 * i +: 8] & limit_bits_t)));
    end
    overflow = |byte_outside;
  end

  // RESULT
  // The result register has a second copy, which feeds only the operands forwarded at issue, so that
  // they do not wait behind the buffering of the register file's load.
  localparam int FLAGS = 4;                     // copies of the saturation flags, nine bits each

  logic [1:0][35:0]       shifted_r;
  logic [1:0][FLAGS-1:0]  overflow_r;
  logic [1:0][FLAGS-1:0]  negative_r;
  logic [1:0][FLAGS-1:0]  narrow_r;
  logic [1:0][35:0]       saturated;

  always_ff @(posedge clk) begin
    if (flush) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= valid_t;
    end
  end

  for (genvar copy = 0; copy < 2; copy++) begin : g_result_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (valid_t) begin
        shifted_r[copy] <= shifted;
      end
    end

    for (genvar flag = 0; flag < FLAGS; flag++) begin : g_flag_copy
      (* keep *)
      always_ff @(posedge clk) begin
        if (valid_t) begin
          overflow_r[copy][flag] <= overflow;
          negative_r[copy][flag] <= sign_t[0];
          narrow_r[copy][flag] <= narrow_t;
        end
      end
    end

    // A saturated result is the most negative or most positive value of 36 or 16 bits.
    always_comb begin
      logic [35:0]      value;
      logic [FLAGS-1:0] beyond;
      logic [FLAGS-1:0] negative;
      logic [FLAGS-1:0] short;
      value = shifted_r[copy];
      beyond = overflow_r[copy];
      negative = negative_r[copy];
      short = narrow_r[copy];
      for (int j = 0; j < 36; j++) begin
        if (beyond[j / 9]) begin
          value[j] = (j == 35 || (j >= 15 && short[j / 9])) ? negative[j / 9] : !negative[j / 9];
        end
      end
      saturated[copy] = value;
    end
  end

  assign result = saturated[0];
  assign forward = saturated[1];

endmodule
