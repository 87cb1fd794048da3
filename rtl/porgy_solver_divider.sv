// Serial radix-4 divider for the normalized reciprocal (2^61 - 1) / (value << shift).
module porgy_solver_divider (
  input  logic        clk,
  input  logic        flush,

  input  logic        start,
  input  logic [35:0] value,                     // positive
  output logic        busy,

  output logic        done,
  output logic [25:0] quotient,
  output logic [5:0]  shift
);

  localparam int STEPS = 13;

  // START
  // The quotient equals (2^(61 - shift) - 1) / value, so the value is divided as it is. The dividend's
  // bits above the last 26 are ones below the value's leading one, which is the first remainder.
  logic [5:0]  leading_zeros;
  logic [35:0] first_remainder;

  always_comb begin
    leading_zeros = 6'd35;
    for (int i = 0; i < 36; i++) begin
      if (value[i]) begin
        leading_zeros = 6'(35 - i);
      end
    end
  end

  always_comb begin
    logic [35:0] smeared;
    smeared = value;
    for (int level = 0; level < 6; level++) begin
      smeared = smeared | (smeared >> (1 << level));
    end
    first_remainder = smeared >> 1;
  end

  // STATE
  logic        prepare;
  logic [3:0]  step;
  logic [35:0] divisor;
  logic [37:0] divisor_triple;
  logic [35:0] remainder;
  logic [23:0] quotient_q;

  always_ff @(posedge clk) begin
    if (flush) begin
      busy <= 1'b0;
      prepare <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      prepare <= 1'b1;
    end else if (prepare) begin
      prepare <= 1'b0;
    end else if (busy & (step == 4'(STEPS - 1))) begin
      busy <= 1'b0;
    end
  end

  // ITERATION
  // Each step shifts in two dividend bits, which are always ones, and subtracts 0 to 3 divisors.
  // The three subtractions run in parallel and the largest non-negative one is kept.
  logic [38:0] partial;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [38:0] minus_one;                     // bits 37:36 are zero whenever the sign is clear
  logic [38:0] minus_two;
  logic [38:0] minus_three;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]  digit;
  logic [35:0] remainder_next;

  assign partial = {1'b0, remainder, 2'b11};
  assign minus_one = partial - {3'b000, divisor};
  assign minus_two = partial - {2'b00, divisor, 1'b0};
  assign minus_three = partial - {1'b0, divisor_triple};

  always_comb begin
    if (!minus_three[38]) begin
      digit = 2'd3;
      remainder_next = minus_three[35:0];
    end else if (!minus_two[38]) begin
      digit = 2'd2;
      remainder_next = minus_two[35:0];
    end else if (!minus_one[38]) begin
      digit = 2'd1;
      remainder_next = minus_one[35:0];
    end else begin
      digit = 2'd0;
      remainder_next = partial[35:0];
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      divisor <= value;
      shift <= leading_zeros;
      remainder <= first_remainder;
      step <= '0;
    end else if (prepare) begin
      divisor_triple <= {2'b00, divisor} + {1'b0, divisor, 1'b0};
      quotient_q <= '0;
    end else if (busy) begin
      remainder <= remainder_next;
      quotient_q <= {quotient_q[21:0], digit};
      step <= step + 4'd1;
    end
  end

  assign done = busy & !prepare & (step == 4'(STEPS - 1));
  assign quotient = {quotient_q, digit};

endmodule
