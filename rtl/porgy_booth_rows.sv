// Radix-4 Booth partial product rows of a signed multiplicand, ready for a carry-save reduction.
module porgy_booth_rows #(
  parameter int DIGITS = 7,
  parameter int WIDTH = 17,                   // signed multiplicand
  parameter int OUT = 29,                     // row width, the sum wraps at 2^OUT
  parameter logic [OUT-1:0] ADD = '0          // constant added to the product
) (
  input  logic [DIGITS-1:0]          one,     // digit magnitude 1
  input  logic [DIGITS-1:0]          two,     // digit magnitude 2
  input  logic [DIGITS-1:0]          negative,
  input  logic [WIDTH-1:0]           multiplicand,
  output logic [DIGITS:0][OUT-1:0]   rows     // one row a digit, then the correction row
);

  // SIGN CORRECTION
  // Each row carries its sign bit inverted, so the sign extensions fold into one constant. The
  // negation's +1 of every digit sits at even bits below WIDTH, where the constant has no bits.
  function automatic logic [OUT-1:0] correction();
    logic [OUT-1:0] value;
    value = ADD;
    for (int digit = 0; digit < DIGITS; digit++) begin
      value = value - (OUT'(1) << (WIDTH + 2 * digit));
    end
    return value;
  endfunction

  localparam logic [OUT-1:0] CORRECTION = correction();

  logic [OUT-1:0] negative_bits;

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [WIDTH:0] shifted;
    logic [WIDTH:0] selected;
    logic [WIDTH:0] signed_row;

    assign shifted = two[digit] ? {multiplicand, 1'b0} : {multiplicand[WIDTH-1], multiplicand};
    assign selected = shifted & {(WIDTH + 1){one[digit] | two[digit]}};
    assign signed_row = selected ^ {(WIDTH + 1){negative[digit]}};
    assign rows[digit] = OUT'({~signed_row[WIDTH], signed_row[WIDTH-1:0]}) << (2 * digit);
  end

  always_comb begin
    negative_bits = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      negative_bits[2 * digit] = negative[digit];
    end
  end

  assign rows[DIGITS] = CORRECTION | negative_bits;

endmodule
