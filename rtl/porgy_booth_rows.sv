// Radix-4 Booth partial product rows of a signed multiplicand, ready for a carry-save reduction.
module porgy_booth_rows #(
  parameter int DIGITS = 7,
  parameter int WIDTH = 17,                   // signed multiplicand
  parameter int OUT = 29                      // row width, the sum wraps at 2^OUT
) (
  input  logic [DIGITS-1:0]          one,     // digit magnitude 1
  input  logic [DIGITS-1:0]          two,     // digit magnitude 2
  input  logic [DIGITS-1:0]          negative,
  input  logic [WIDTH-1:0]           multiplicand,
  output logic [DIGITS-1:0][OUT-1:0] rows     // one row a digit
);

  localparam int SPAN = WIDTH + 2 * DIGITS + OUT;   // wide enough for every shifted row

  // SIGN EXTENSION
  // Each row carries its sign bit inverted, and the constant that corrects this is spread over
  // bits the rows leave free: {~s, s, s} on top of row 0 and {1, ~s} on top of the others, with
  // ones above bit WIDTH + 2 * DIGITS in row 0. The +1 of a negated digit goes into the free bit
  // pair below the next row. The top digit of an unsigned multiplier is never negative, so its
  // +1 needs no place.
  localparam logic [SPAN-1:0] HIGH_ONES = ~((SPAN)'(1) << (WIDTH + 2 * DIGITS)) + 1'b1;

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [WIDTH:0]    shifted;
    logic [WIDTH:0]    selected;
    logic [WIDTH:0]    signed_row;
    logic [SPAN-1:0]   placed;

    assign shifted = two[digit] ? {multiplicand, 1'b0} : {multiplicand[WIDTH-1], multiplicand};
    assign selected = shifted & {(WIDTH + 1){one[digit] | two[digit]}};
    assign signed_row = selected ^ {(WIDTH + 1){negative[digit]}};

    if (digit == 0) begin : g_first
      assign placed = HIGH_ONES
                    | SPAN'({~signed_row[WIDTH], signed_row[WIDTH], signed_row[WIDTH], signed_row[WIDTH-1:0]});
    end else begin : g_next
      assign placed = SPAN'({1'b1, ~signed_row[WIDTH], signed_row[WIDTH-1:0], 1'b0, negative[digit-1]})
                      << (2 * digit - 2);
    end

    assign rows[digit] = placed[OUT-1:0];
  end

endmodule
