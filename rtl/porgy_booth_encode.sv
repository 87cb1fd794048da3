// Radix-4 Booth digits of an unsigned multiplier.
module porgy_booth_encode #(
  parameter int BITS = 12,
  parameter int DIGITS = BITS / 2 + 1
) (
  input  logic [BITS-1:0]   multiplier,
  output logic [DIGITS-1:0] one,
  output logic [DIGITS-1:0] two,
  output logic [DIGITS-1:0] negative
);

  logic [2*DIGITS:0] extended;                // zero below and above the multiplier

  assign extended = {{(2 * DIGITS - BITS){1'b0}}, multiplier, 1'b0};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [2:0] group;

    assign group = extended[2 * digit +: 3];
    assign one[digit] = group[0] ^ group[1];
    assign two[digit] = (group == 3'b011) | (group == 3'b100);
    assign negative[digit] = group[2] & ~(group[1] & group[0]);
  end

endmodule
