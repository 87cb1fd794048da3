// Carry-save reduction of several addends to a sum and a carry word.
module porgy_carry_save #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // LEVEL SIZES
  function automatic int reduced(int count);
    return (count / 3) * 2 + count % 3;
  endfunction

  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int i = 0; i < level; i++) begin
      count = reduced(count);
    end
    return count;
  endfunction

  function automatic int levels();
    int count;
    int level;
    count = ROWS;
    level = 0;
    while (count > 2) begin
      count = reduced(count);
      level++;
    end
    return level;
  endfunction

  localparam int LEVELS = levels();

  // FULL ADDER LEVELS
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_at(level);

    logic [COUNT-1:0][WIDTH-1:0] level_rows;

    if (level == 0) begin : g_first
      assign level_rows = rows;
    end else begin : g_reduce
      localparam int GROUPS = rows_at(level - 1) / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_adder
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        logic [WIDTH-1:0] half;
        logic [WIDTH-2:0] majority;

        assign a = g_level[level - 1].level_rows[3 * group];
        assign b = g_level[level - 1].level_rows[3 * group + 1];
        assign c = g_level[level - 1].level_rows[3 * group + 2];
        assign half = a ^ b;

        // The majority reuses the half sum as a select, which maps to fewer gates than the sum of products.
        for (genvar i = 0; i < WIDTH - 1; i++) begin : g_bit
          assign majority[i] = half[i] ? c[i] : a[i];
        end

        assign level_rows[2 * group] = half ^ c;
        assign level_rows[2 * group + 1] = {majority, 1'b0};
      end

      for (genvar row = 3 * GROUPS; row < rows_at(level - 1); row++) begin : g_pass
        assign level_rows[row - GROUPS] = g_level[level - 1].level_rows[row];
      end
    end
  end

  assign sum = g_level[LEVELS].level_rows[0];

  if (rows_at(LEVELS) > 1) begin : g_carry
    assign carry = g_level[LEVELS].level_rows[1];
  end else begin : g_no_carry
    assign carry = '0;
  end

endmodule
