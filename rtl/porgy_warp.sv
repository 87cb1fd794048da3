// Warp position generator for the samples of stats tiles, one sample per STATS_CYCLES cycles.
module porgy_warp
  import porgy_pkg::*;
(
  input  logic               clk,
  input  logic               clear,              // synchronous, drops every tile
  input  logic               advance,            // datapath enable, everything holds while low
  input  logic [3:0]         tiles_x,
  input  logic [3:0]         tiles_y,

  // NEXT TILE
  input  logic               tile_valid,
  output logic               tile_ready,
  input  logic [10:0]        tile_sx,
  input  logic [10:0]        tile_sy,

  // MESH READS
  output logic               mesh_req,
  output logic [7:0]         mesh_addr,
  input  logic               mesh_gnt,
  input  logic               mesh_rvalid,
  input  logic [31:0]        mesh_rdata,

  // SAMPLE ISSUE
  output logic               sample_ready,       // the next sample can be issued in this cycle
  output logic               sample_row_first,
  output logic               sample_tile_first,
  output logic               sample_tile_last,
  input  logic               sample_go,

  // POSITIONS
  output logic               position_valid,
  output logic signed [13:0] position_xi,
  output logic signed [13:0] position_yi,
  output logic [5:0]         position_ax,
  output logic [5:0]         position_ay
);

  // Six terms per sample (fx * b, fy * c, fxy * d for x, then for y) share LANES multipliers.
  localparam int LANES = (6 + STATS_CYCLES - 1) / STATS_CYCLES;
  localparam int PHASES = (6 + LANES - 1) / LANES;
  localparam int FIRST_X = 0;
  localparam int LAST_X = 2 / LANES;
  localparam int FIRST_Y = 3 / LANES;
  localparam int LAST_Y = 5 / LANES;
  localparam int PHASE_W = (STATS_CYCLES > 2) ? 2 : 1;

  function automatic logic [12:0] recip(input logic [3:0] tiles);
    case (tiles)
      4'd1: recip = 13'd5461;
      4'd2: recip = 13'd2730;
      4'd3: recip = 13'd1820;
      4'd4: recip = 13'd1365;
      4'd5: recip = 13'd1092;
      4'd6: recip = 13'd910;
      4'd7: recip = 13'd780;
      4'd8: recip = 13'd682;
      4'd9: recip = 13'd606;
      default: recip = 13'd546;
    endcase
  endfunction

  // NODE SPACING
  logic [6:0]  spacing_x;
  logic [6:0]  spacing_y;
  logic [12:0] recip_x;
  logic [12:0] recip_y;

  assign spacing_x = 7'(({3'd0, tiles_x} << 3) + ({3'd0, tiles_x} << 2));
  assign spacing_y = 7'(({3'd0, tiles_y} << 3) + ({3'd0, tiles_y} << 2));
  assign recip_x = recip(tiles_x);
  assign recip_y = recip(tiles_y);

  // NODE BANKS
  // Each bank holds the 3x3 nodes around one tile and the tile's start state, so the next tile loads while
  // the current one runs.
  logic [31:0] nodes [2][9];
  logic [1:0]  bank_full;
  logic [6:0]  bank_i [2];
  logic [6:0]  bank_j [2];
  logic [15:0] bank_fx [2];
  logic [15:0] bank_fy [2];

  // TILE LOADER
  logic        fill_bank;
  logic        load_busy;
  logic [3:0]  load_step;
  logic [10:0] rem_x;
  logic [10:0] rem_y;
  logic [3:0]  node_c;
  logic [3:0]  node_r;
  logic [15:0] acc_fx;
  logic [15:0] acc_fy;
  logic [3:0]  read_count;
  logic [3:0]  return_count;
  logic [10:0] trial_x;
  logic [10:0] trial_y;
  logic [1:0]  divide_bit;
  logic [2:0]  mult_bit;
  logic        dividing;
  logic [3:0]  next_read;
  logic [3:0]  read_row;
  logic [3:0]  read_col;

  assign tile_ready = !load_busy && !bank_full[fill_bank];
  assign divide_bit = 2'(3 - load_step[1:0]);
  assign mult_bit = 3'(4'd10 - load_step);
  assign dividing = load_step < 4'd4;
  assign trial_x = 11'(spacing_x) << divide_bit;
  assign trial_y = 11'(spacing_y) << divide_bit;

  // Node k of the 3x3 block, clamped to the mesh. A clamped node is never used by a sample.
  function automatic logic [7:0] node_address(input logic [3:0] row0, input logic [3:0] col0,
                                              input logic [3:0] k);
    logic [3:0] row;
    logic [4:0] col;
    row = (k >= 4'd6) ? row0 + 4'd2 : (k >= 4'd3) ? row0 + 4'd1 : row0;
    col = 5'(col0) + ((k == 4'd1 || k == 4'd4 || k == 4'd7) ? 5'd1 : (k == 4'd2 || k == 4'd5 || k == 4'd8) ? 5'd2 : 5'd0);
    if (row > 4'd10) row = 4'd10;
    if (col > 5'd16) col = 5'd16;
    node_address = 8'({row, 4'b0000}) + 8'(row) + 8'(col);
  endfunction

  assign next_read = read_count + 4'd1;
  assign read_row = node_r;
  assign read_col = node_c;

  always_ff @(posedge clk) begin
    if (clear) begin
      load_busy <= 1'b0;
      mesh_req <= 1'b0;
      fill_bank <= 1'b0;
    end else if (!load_busy) begin
      if (tile_valid && tile_ready) begin
        load_busy <= 1'b1;
        load_step <= '0;
        rem_x <= tile_sx;
        rem_y <= tile_sy;
        node_c <= '0;
        node_r <= '0;
        acc_fx <= '0;
        acc_fy <= '0;
        read_count <= '0;
        return_count <= '0;
      end
    end else begin
      // Divide by the node spacing, one quotient bit a step, then multiply the remainders by RECIP.
      if (load_step != 4'd11) begin
        load_step <= load_step + 4'd1;
      end
      if (dividing) begin
        if (rem_x >= trial_x) begin
          rem_x <= rem_x - trial_x;
          node_c[divide_bit] <= 1'b1;
        end
        if (rem_y >= trial_y) begin
          rem_y <= rem_y - trial_y;
          node_r[divide_bit] <= 1'b1;
        end
      end else if (load_step != 4'd11) begin
        acc_fx <= (acc_fx << 1) + (rem_x[4'(mult_bit)] ? 16'(recip_x) : 16'd0);
        acc_fy <= (acc_fy << 1) + (rem_y[4'(mult_bit)] ? 16'(recip_y) : 16'd0);
      end

      // Node reads
      if (load_step == 4'd4) begin
        mesh_req <= 1'b1;
        mesh_addr <= node_address(read_row, read_col, 4'd0);
      end else if (mesh_req && mesh_gnt) begin
        read_count <= next_read;
        mesh_req <= next_read != 4'd9;
        mesh_addr <= node_address(read_row, read_col, next_read);
      end
      if (mesh_rvalid) begin
        nodes[fill_bank][return_count] <= mesh_rdata;
        return_count <= return_count + 4'd1;
      end

      // Bank complete
      if (load_step == 4'd11 && return_count == 4'd9) begin
        load_busy <= 1'b0;
        fill_bank <= !fill_bank;
        bank_i[fill_bank] <= rem_x[6:0];
        bank_j[fill_bank] <= rem_y[6:0];
        bank_fx[fill_bank] <= acc_fx;
        bank_fy[fill_bank] <= acc_fy;
      end
    end
  end

  // SAMPLE WALK
  logic                    run_bank;
  logic [3:0]              col;
  logic [3:0]              row;
  logic                    walk_dc;
  logic [6:0]              walk_i;
  logic [15:0]             walk_fx;
  logic                    walk_dr;
  logic [6:0]              walk_j;
  logic [15:0]             walk_fy;
  logic [PHASE_W-1:0]      phase;
  logic                    issue;
  logic                    tile_first;
  logic                    row_first;
  logic                    tile_last;
  logic                    use_dc;
  logic [6:0]              use_i;
  logic [15:0]             use_fx;
  logic                    use_dr;
  logic [6:0]              use_j;
  logic [15:0]             use_fy;

  assign row_first = col == 4'd0;
  assign tile_first = row_first && row == 4'd0;
  assign tile_last = col == 4'd15 && row == 4'd14;
  assign sample_ready = bank_full[run_bank] && phase == '0;
  assign sample_row_first = row_first;
  assign sample_tile_first = tile_first;
  assign sample_tile_last = tile_last;
  assign issue = sample_ready && sample_go && advance;

  assign use_dc = row_first ? 1'b0 : walk_dc;
  assign use_i = row_first ? bank_i[run_bank] : walk_i;
  assign use_fx = row_first ? bank_fx[run_bank] : walk_fx;
  assign use_dr = tile_first ? 1'b0 : walk_dr;
  assign use_j = tile_first ? bank_j[run_bank] : walk_j;
  assign use_fy = tile_first ? bank_fy[run_bank] : walk_fy;

  always_ff @(posedge clk) begin
    if (clear) begin
      run_bank <= 1'b0;
      col <= '0;
      row <= '0;
      phase <= '0;
    end else if (advance) begin
      phase <= (phase == PHASE_W'(STATS_CYCLES - 1)) ? '0 : phase + 1'b1;
      if (issue) begin
        col <= col + 4'd1;
        if (col == 4'd15) begin
          row <= (row == 4'd14) ? 4'd0 : row + 4'd1;
        end
        if (tile_last) begin
          run_bank <= !run_bank;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && issue) begin
      if (7'(use_i + 7'd1) == spacing_x) begin
        walk_dc <= 1'b1;
        walk_i <= '0;
        walk_fx <= '0;
      end else begin
        walk_dc <= use_dc;
        walk_i <= use_i + 7'd1;
        walk_fx <= use_fx + 16'(recip_x);
      end
      walk_dr <= use_dr;
      walk_j <= use_j;
      walk_fy <= use_fy;
      if (col == 4'd15) begin
        if (7'(use_j + 7'd1) == spacing_y) begin
          walk_dr <= 1'b1;
          walk_j <= '0;
          walk_fy <= '0;
        end else begin
          walk_j <= use_j + 7'd1;
          walk_fy <= use_fy + 16'(recip_y);
        end
      end
    end
  end

  // STAGE 0: ISSUED SAMPLE
  logic        s0_valid;
  logic        s0_last;
  logic        s0_bank;
  logic        s0_dc;
  logic        s0_dr;
  logic [15:0] s0_fx;
  logic [15:0] s0_fy;

  always_ff @(posedge clk) begin
    if (clear) begin
      s0_valid <= 1'b0;
    end else if (advance) begin
      s0_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && issue) begin
      s0_last <= tile_last;
      s0_bank <= run_bank;
      s0_dc <= use_dc;
      s0_dr <= use_dr;
      s0_fx <= use_fx;
      s0_fy <= use_fy;
    end
  end

  // Bank release after its last sample has taken its nodes
  logic release_bank;

  assign release_bank = advance && s0_valid && s0_last;

  always_ff @(posedge clk) begin
    if (clear) begin
      bank_full <= '0;
    end else begin
      if (release_bank) begin
        bank_full[s0_bank] <= 1'b0;
      end
      if (load_busy && load_step == 4'd11 && return_count == 4'd9) begin
        bank_full[fill_bank] <= 1'b1;
      end
    end
  end

  // STAGE 1: CELL COEFFICIENTS AND FXY PARTIAL PRODUCTS
  logic signed [15:0] corner [2][4];           // axis, then P00 P10 P01 P11
  logic [3:0]         node_index [4];

  assign node_index[0] = 4'(3 * s0_dr) + 4'(s0_dc);
  assign node_index[1] = 4'(3 * s0_dr) + 4'(s0_dc) + 4'd1;
  assign node_index[2] = 4'(3 * s0_dr) + 4'(s0_dc) + 4'd3;
  assign node_index[3] = 4'(3 * s0_dr) + 4'(s0_dc) + 4'd4;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      corner[0][k] = nodes[s0_bank][node_index[k]][15:0];
      corner[1][k] = nodes[s0_bank][node_index[k]][31:16];
    end
  end

  logic               s1_valid;
  logic [15:0]        s1_fx;
  logic [15:0]        s1_fy;
  logic signed [15:0] s1_a [2];
  logic signed [17:0] s1_b [2];
  logic signed [17:0] s1_c [2];
  logic signed [17:0] s1_d [2];
  logic [23:0]        s1_fxy_low;
  logic [23:0]        s1_fxy_high;

  always_ff @(posedge clk) begin
    if (clear) begin
      s1_valid <= 1'b0;
    end else if (advance) begin
      s1_valid <= s0_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && s0_valid) begin
      s1_fx <= s0_fx;
      s1_fy <= s0_fy;
      for (int axis = 0; axis < 2; axis++) begin
        s1_a[axis] <= corner[axis][0];
        s1_b[axis] <= 18'(corner[axis][1]) - 18'(corner[axis][0]);
        s1_c[axis] <= 18'(corner[axis][2]) - 18'(corner[axis][0]);
        s1_d[axis] <= (18'(corner[axis][3]) - 18'(corner[axis][1])) - (18'(corner[axis][2]) - 18'(corner[axis][0]));
      end
      s1_fxy_low <= s0_fx[7:0] * s0_fy;
      s1_fxy_high <= s0_fx[15:8] * s0_fy;
    end
  end

  // STAGE 2: LANE OPERANDS
  logic               s2_valid;
  logic [15:0]        s2_fx;
  logic [15:0]        s2_fy;
  logic [15:0]        s2_fxy;
  logic signed [15:0] s2_a [2];
  logic signed [17:0] s2_b [2];
  logic signed [17:0] s2_c [2];
  logic signed [17:0] s2_d [2];
  logic [15:0]        fxy;

  assign fxy = 16'(({s1_fxy_high, 8'd0} + 32'(s1_fxy_low)) >> 16);

  always_ff @(posedge clk) begin
    if (clear) begin
      s2_valid <= 1'b0;
    end else if (advance) begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && s1_valid) begin
      s2_fx <= s1_fx;
      s2_fy <= s1_fy;
      s2_fxy <= fxy;
      s2_a <= s1_a;
      s2_b <= s1_b;
      s2_c <= s1_c;
      s2_d <= s1_d;
    end
  end

  // LANE PHASE
  logic [1:0] phase_count;
  logic       lane_on;
  logic [1:0] lane_phase;

  assign lane_on = s2_valid || phase_count != 2'd0;
  assign lane_phase = s2_valid ? 2'd0 : phase_count;

  always_ff @(posedge clk) begin
    if (clear) begin
      phase_count <= '0;
    end else if (advance) begin
      if (lane_on && lane_phase != 2'(PHASES - 1)) begin
        phase_count <= lane_phase + 2'd1;
      end else begin
        phase_count <= '0;
      end
    end
  end

  // LANE OPERAND SELECT
  logic [15:0]        lane_a [LANES];
  logic signed [17:0] lane_b [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_a[lane] = '0;
      lane_b[lane] = '0;
      for (int p = 0; p < PHASES; p++) begin
        if (lane_phase == 2'(p) && p * LANES + lane < 6) begin
          case ((p * LANES + lane) % 3)
            0: lane_a[lane] = s2_fx;
            1: lane_a[lane] = s2_fy;
            default: lane_a[lane] = s2_fxy;
          endcase
          case (p * LANES + lane)
            0: lane_b[lane] = s2_b[0];
            1: lane_b[lane] = s2_c[0];
            2: lane_b[lane] = s2_d[0];
            3: lane_b[lane] = s2_b[1];
            4: lane_b[lane] = s2_c[1];
            default: lane_b[lane] = s2_d[1];
          endcase
        end
      end
    end
  end

  // LANE MULTIPLY, TWO STAGES
  logic signed [25:0] m1_low [LANES];
  logic signed [25:0] m1_high [LANES];
  logic               m1_valid;
  logic [1:0]         m1_phase;
  logic signed [15:0] m1_init [2];
  logic signed [33:0] m2_product [LANES];
  logic               m2_valid;
  logic [1:0]         m2_phase;
  logic signed [15:0] m2_init [2];

  always_ff @(posedge clk) begin
    if (clear) begin
      m1_valid <= 1'b0;
      m2_valid <= 1'b0;
    end else if (advance) begin
      m1_valid <= lane_on;
      m2_valid <= m1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      if (lane_on) begin
        m1_phase <= lane_phase;
        for (int lane = 0; lane < LANES; lane++) begin
          m1_low[lane] <= $signed({1'b0, lane_a[lane][7:0]}) * lane_b[lane];
          m1_high[lane] <= $signed({1'b0, lane_a[lane][15:8]}) * lane_b[lane];
        end
        if (lane_phase == 2'(FIRST_X)) begin
          m1_init[0] <= s2_a[0];
        end
        if (lane_phase == 2'(FIRST_Y)) begin
          m1_init[1] <= s2_a[1];
        end
      end
      if (m1_valid) begin
        m2_phase <= m1_phase;
        m2_init <= m1_init;
        for (int lane = 0; lane < LANES; lane++) begin
          m2_product[lane] <= (34'(m1_high[lane]) <<< 8) + 34'(m1_low[lane]);
        end
      end
    end
  end

  // ACCUMULATE
  // pos = 4 * a + ((sum + 8192) >> 14) equals (sum + a * 65536 + 8192) >> 14, so a enters as the start value.
  logic signed [36:0] partial [2];
  logic signed [36:0] total [2];
  logic signed [36:0] start [2];
  logic               first [2];
  logic               last [2];
  logic [19:0]        position [2];

  always_comb begin
    first[0] = m2_phase == 2'(FIRST_X);
    first[1] = m2_phase == 2'(FIRST_Y);
    last[0] = m2_phase == 2'(LAST_X);
    last[1] = m2_phase == 2'(LAST_Y);
    for (int axis = 0; axis < 2; axis++) begin
      start[axis] = (37'(m2_init[axis]) <<< 16) + 37'sd8192;
      total[axis] = first[axis] ? start[axis] : partial[axis];
      for (int lane = 0; lane < LANES; lane++) begin
        for (int p = 0; p < PHASES; p++) begin
          if (m2_phase == 2'(p) && p * LANES + lane < 6 && (p * LANES + lane) / 3 == axis) begin
            total[axis] = total[axis] + 37'(m2_product[lane]);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      position_valid <= 1'b0;
    end else if (advance) begin
      position_valid <= m2_valid && last[1];
    end
  end

  always_ff @(posedge clk) begin
    if (advance && m2_valid) begin
      for (int axis = 0; axis < 2; axis++) begin
        if (m2_phase >= 2'(axis == 0 ? FIRST_X : FIRST_Y) && m2_phase <= 2'(axis == 0 ? LAST_X : LAST_Y)) begin
          partial[axis] <= total[axis];
          if (last[axis]) begin
            position[axis] <= total[axis][33:14];
          end
        end
      end
    end
  end

  assign position_xi = position[0][19:6];
  assign position_ax = position[0][5:0];
  assign position_yi = position[1][19:6];
  assign position_ay = position[1][5:0];

endmodule
