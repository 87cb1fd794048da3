// Serial radix-4 divider for the normalized reciprocal (2^61 - 1) / (value << shift).
module porgy_solver_divider (
  input  logic        clk,
  input  logic        flush,

  input  logic        capture,                   // take the operand of a divide as it issues
  input  logic [35:0] operand,
  input  logic        start,                     // the captured value is positive
  output logic        busy,

  output logic        done,
  output logic [25:0] quotient,
  output logic [5:0]  shift
);

  localparam int STEPS = 13;
  localparam int LANES = 4;                      // copies of the remainder selects, nine bits each

  // PREPARE
  // The quotient equals (2^(61 - shift) - 1) / value, so the value is divided as it is. The dividend's
  // bits above the last 26 are ones below the value's leading one, which is the first remainder. The
  // value is captured as its divide issues, and the start cycle forms three times the divisor. The
  // shift and the first remainder take two cycles, over six blocks of six bits, since synthesis
  // would otherwise chain them bit by bit. The compares take their own copies of the divisor.
  localparam int BLOCKS = 6;

  logic [35:0]           value;
  logic [1:0][35:0]      divisor_copy;           // for the first and second compares
  logic [37:0]           divisor_triple;
  logic [BLOCKS-1:0]     block_any;              // a one in the block
  logic [35:0]           block_below;            // a one above the bit, within its block
  logic [BLOCKS-1:0][2:0] block_zeros;           // leading zeros within the block
  logic [5:0]            leading_zeros;
  logic [35:0]           first_remainder;

  always_ff @(posedge clk) begin
    if (capture) begin
      value <= operand;
    end
  end

  function automatic logic [2:0] zeros_of(input logic [5:0] bits);
    logic [2:0] zeros;
    zeros = 3'd5;
    for (int i = 0; i < 6; i++) begin
      if (bits[i]) begin
        zeros = 3'(5 - i);
      end
    end
    return zeros;
  endfunction

  always_ff @(posedge clk) begin
    if (start) begin
      divisor_triple <= {2'b00, value} + {1'b0, value, 1'b0};
      for (int g = 0; g < BLOCKS; g++) begin
        block_any[g] <= |value[6 * g +: 6];
        block_zeros[g] <= zeros_of(value[6 * g +: 6]);
      end
      for (int j = 0; j < 36; j++) begin
        block_below[j] <= |(value[6 * (j / 6) +: 6] >> (j % 6 + 1));
      end
    end
  end

  for (genvar copy = 0; copy < 2; copy++) begin : g_divisor_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (start) begin
        divisor_copy[copy] <= value;
      end
    end
  end

  always_comb begin
    leading_zeros = 6'd35;
    for (int g = 0; g < BLOCKS; g++) begin
      if (block_any[g]) begin
        leading_zeros = 6'(6 * (BLOCKS - 1 - g)) + 6'(block_zeros[g]);
      end
    end
    for (int j = 0; j < 36; j++) begin
      first_remainder[j] = block_below[j] | (|(block_any >> (j / 6 + 1)));
    end
  end

  // STATE
  // The quotient is registered after the last step and leaves in the next cycle, when a following
  // divide may already be loading its divisor.
  logic        iterating;
  logic        prepare;
  logic [3:0]  step;
  logic [25:0] quotient_q;
  logic        last_step;

  assign last_step = iterating & !prepare & (step == 4'(STEPS - 1));

  always_ff @(posedge clk) begin
    if (flush) begin
      iterating <= 1'b0;
      prepare <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= last_step;
      if (start) begin
        iterating <= 1'b1;
        prepare <= 1'b1;
      end else if (prepare) begin
        prepare <= 1'b0;
      end else if (last_step) begin
        iterating <= 1'b0;
      end
    end
  end

  assign busy = iterating | done;

  // ITERATION
  // Each step shifts in two dividend bits, which are always ones, and subtracts 0 to 3 divisors.
  // The three subtractions run in parallel and the largest non-negative one is kept. A step leaves
  // all four candidates and registers which one is right, so the choice is made at the start of
  // the next step from registered selects, and no buffer tree follows the compares.
  logic [3:0][35:0]      candidate;
  logic [LANES-1:0][3:0] select;
  logic [35:0]           remainder;
  logic [38:0]           partial;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [38:0]           minus_one;              // bits 37:36 are zero whenever the sign is clear
  logic [38:0]           minus_two;
  logic [38:0]           minus_three;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]            select_next;
  logic [1:0]            digit;

  for (genvar j = 0; j < 36; j++) begin : g_remainder
    assign remainder[j] = |(select[j / 9] & {candidate[3][j], candidate[2][j], candidate[1][j], candidate[0][j]});
  end

  assign partial = {1'b0, remainder, 2'b11};
  assign minus_one = partial - {3'b000, divisor_copy[0]};
  assign minus_two = partial - {2'b00, divisor_copy[1], 1'b0};
  assign minus_three = partial - {1'b0, divisor_triple};

  assign select_next[3] = !minus_three[38];
  assign select_next[2] = !minus_two[38] & minus_three[38];
  assign select_next[1] = !minus_one[38] & minus_two[38];
  assign select_next[0] = minus_one[38];
  assign digit = {!minus_two[38], !minus_three[38] | (!minus_one[38] & minus_two[38])};

  always_ff @(posedge clk) begin
    if (prepare) begin
      shift <= leading_zeros;
      candidate[0] <= first_remainder;
      step <= '0;
    end else if (iterating) begin
      candidate <= {minus_three[35:0], minus_two[35:0], minus_one[35:0], partial[35:0]};
      quotient_q <= {quotient_q[23:0], digit};
      step <= step + 4'd1;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_select_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (prepare) begin
        select[lane] <= 4'b0001;
      end else if (iterating) begin
        select[lane] <= select_next;
      end
    end
  end

  assign quotient = quotient_q;

endmodule
