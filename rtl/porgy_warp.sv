// Warp position generator for the samples of stats tiles, one sample per STATS_CYCLES cycles.
module porgy_warp
  import porgy_pkg::*;
(
  input  logic               clk,
  input  logic               clear,              // synchronous, drops every tile
  input  logic               advance,            // sample walk enable, the walk holds while low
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

  // A row of a tile crosses at most one node column, so it is one or two segments of one mesh cell each.
  // The setup evaluates the plan's formula at each segment's first sample and also the two possible
  // steps to the next sample. Within a cell fxy grows by q or q + 1 per sample (q = (RECIP * fy) >> 16),
  // so the walk adds D0 = RECIP * b + q * d, or D1 = D0 + d when the low half of fx * fy carries.
  // The sums are kept modulo 2^34, which is all that the position bits need.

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

  // NODE BANK
  // The 3x3 nodes around one tile, held until the setup has finished the tile's last row.
  logic [31:0] nodes [9];
  logic        bank_full;
  logic        bank_release;
  logic [15:0] bank_fx;                        // fx of the tile's first column
  logic [4:0]  bank_cross;                     // first column in the next node column, 16 for none

  // TILE LOADER
  logic        load_busy;
  logic [3:0]  load_step;
  logic        load_wait;
  logic        load_done;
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
  logic [6:0]  first_span;

  assign tile_ready = !load_busy;
  assign divide_bit = 2'(3 - load_step[1:0]);
  assign mult_bit = 3'(4'd10 - load_step);
  assign dividing = load_step < 4'd4;
  assign trial_x = 11'(spacing_x) << divide_bit;
  assign trial_y = 11'(spacing_y) << divide_bit;
  assign load_wait = load_step == 4'd4 && bank_full;
  assign load_done = load_busy && load_step == 4'd11 && return_count == 4'd9;
  assign next_read = read_count + 4'd1;
  assign first_span = spacing_x - rem_x[6:0];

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

  always_ff @(posedge clk) begin
    if (clear) begin
      load_busy <= 1'b0;
      mesh_req <= 1'b0;
    end else if (!load_busy) begin
      if (tile_valid) begin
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
    end else if (!load_wait) begin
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

      // Node reads, once the bank is free
      if (load_step == 4'd4) begin
        mesh_req <= 1'b1;
        mesh_addr <= node_address(node_r, node_c, 4'd0);
      end else if (mesh_req && mesh_gnt) begin
        read_count <= next_read;
        mesh_req <= next_read != 4'd9;
        mesh_addr <= node_address(node_r, node_c, next_read);
      end
      if (mesh_rvalid) begin
        return_count <= return_count + 4'd1;
      end

      if (load_done) begin
        load_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_busy && mesh_rvalid) begin
      for (int k = 0; k < 9; k++) begin
        if (return_count == 4'(k)) begin
          nodes[k] <= mesh_rdata;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      bank_full <= 1'b0;
    end else if (load_done) begin
      bank_full <= 1'b1;
    end else if (bank_release) begin
      bank_full <= 1'b0;
    end
  end

  // SETUP SEQUENCE
  typedef enum logic [1:0] {
    KIND_FY,
    KIND_B,
    KIND_C,
    KIND_D
  } kind_t;

  typedef enum logic [2:0] {
    MUL_RECIP,
    MUL_FY,
    MUL_FX0,
    MUL_FXY0,
    MUL_Q,
    MUL_ONE
  } multiplier_t;

  typedef enum logic [1:0] {
    BASE_ACC,
    BASE_ZERO,
    BASE_A
  } base_t;

  typedef enum logic [3:0] {
    DEST_NONE,
    DEST_G,
    DEST_P,
    DEST_START_X,
    DEST_START_Y,
    DEST_STEP0_X,
    DEST_STEP1_X,
    DEST_STEP0_Y,
    DEST_STEP1_Y
  } dest_t;

  typedef struct packed {
    multiplier_t multiplier;
    kind_t       kind;
    logic        axis;
    logic        column;                       // node column of the segment
    base_t       base;
    dest_t       dest;
  } step_t;

  localparam int STEPS = 22;

  function automatic step_t decode(input logic [4:0] number);
    decode = '{MUL_ONE, KIND_FY, 1'b0, 1'b0, BASE_ACC, DEST_NONE};
    case (number)
      5'd0:  decode = '{MUL_RECIP, KIND_FY, 1'b0, 1'b0, BASE_ZERO, DEST_G};
      5'd1:  decode = '{MUL_FX0, KIND_FY, 1'b0, 1'b0, BASE_ZERO, DEST_P};
      5'd2:  decode = '{MUL_FX0, KIND_B, 1'b0, 1'b0, BASE_A, DEST_NONE};
      5'd3:  decode = '{MUL_FY, KIND_C, 1'b0, 1'b0, BASE_ACC, DEST_NONE};
      5'd4:  decode = '{MUL_FXY0, KIND_D, 1'b0, 1'b0, BASE_ACC, DEST_START_X};
      5'd5:  decode = '{MUL_FX0, KIND_B, 1'b1, 1'b0, BASE_A, DEST_NONE};
      5'd6:  decode = '{MUL_FY, KIND_C, 1'b1, 1'b0, BASE_ACC, DEST_NONE};
      5'd7:  decode = '{MUL_FXY0, KIND_D, 1'b1, 1'b0, BASE_ACC, DEST_START_Y};
      5'd8:  decode = '{MUL_RECIP, KIND_B, 1'b0, 1'b0, BASE_ZERO, DEST_NONE};
      5'd9:  decode = '{MUL_Q, KIND_D, 1'b0, 1'b0, BASE_ACC, DEST_STEP0_X};
      5'd10: decode = '{MUL_ONE, KIND_D, 1'b0, 1'b0, BASE_ACC, DEST_STEP1_X};
      5'd11: decode = '{MUL_RECIP, KIND_B, 1'b1, 1'b0, BASE_ZERO, DEST_NONE};
      5'd12: decode = '{MUL_Q, KIND_D, 1'b1, 1'b0, BASE_ACC, DEST_STEP0_Y};
      5'd13: decode = '{MUL_ONE, KIND_D, 1'b1, 1'b0, BASE_ACC, DEST_STEP1_Y};
      5'd14: decode = '{MUL_FY, KIND_C, 1'b0, 1'b1, BASE_A, DEST_START_X};
      5'd15: decode = '{MUL_FY, KIND_C, 1'b1, 1'b1, BASE_A, DEST_START_Y};
      5'd16: decode = '{MUL_RECIP, KIND_B, 1'b0, 1'b1, BASE_ZERO, DEST_NONE};
      5'd17: decode = '{MUL_Q, KIND_D, 1'b0, 1'b1, BASE_ACC, DEST_STEP0_X};
      5'd18: decode = '{MUL_ONE, KIND_D, 1'b0, 1'b1, BASE_ACC, DEST_STEP1_X};
      5'd19: decode = '{MUL_RECIP, KIND_B, 1'b1, 1'b1, BASE_ZERO, DEST_NONE};
      5'd20: decode = '{MUL_Q, KIND_D, 1'b1, 1'b1, BASE_ACC, DEST_STEP0_Y};
      5'd21: decode = '{MUL_ONE, KIND_D, 1'b1, 1'b1, BASE_ACC, DEST_STEP1_Y};
      default: ;
    endcase
  endfunction

  // Row state of the setup
  logic        setup_active;
  logic [4:0]  setup_step;
  logic [3:0]  setup_row;
  logic [6:0]  setup_j;
  logic [15:0] setup_fy;
  logic        setup_dr;
  logic        setup_entry;
  logic        setup_start;
  logic        setup_end;
  logic [1:0]  entry_busy;
  logic [1:0]  entry_valid;
  logic        walk_entry;
  logic        walk_pop;
  logic [12:0] setup_q;
  logic [15:0] setup_fxy0;
  logic [4:0]  setup_next;
  step_t       next_step;
  step_t       current_step;

  assign setup_start = !setup_active && bank_full && !entry_busy[setup_entry];
  assign setup_end = setup_active && setup_step == 5'(STEPS - 1);
  assign bank_release = setup_end && setup_row == 4'd14;
  assign setup_next = setup_start ? 5'd0 : setup_step + 5'd1;
  assign next_step = decode(setup_next);

  always_ff @(posedge clk) begin
    if (clear) begin
      setup_active <= 1'b0;
      setup_entry <= 1'b0;
      setup_row <= '0;
    end else begin
      if (setup_start) begin
        setup_active <= 1'b1;
        setup_step <= '0;
      end else if (setup_active) begin
        setup_step <= setup_step + 5'd1;
      end
      if (setup_end) begin
        setup_active <= 1'b0;
        setup_entry <= !setup_entry;
        setup_row <= (setup_row == 4'd14) ? 4'd0 : setup_row + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_done) begin
      setup_j <= rem_y[6:0];
      setup_fy <= acc_fy;
      setup_dr <= 1'b0;
      bank_fx <= acc_fx;
      bank_cross <= (first_span < 7'd16) ? 5'(first_span) : 5'd16;
    end else if (setup_end) begin
      if (7'(setup_j + 7'd1) == spacing_y) begin
        setup_j <= '0;
        setup_fy <= '0;
        setup_dr <= 1'b1;
      end else begin
        setup_j <= setup_j + 7'd1;
        setup_fy <= setup_fy + 16'(recip_y);
      end
    end
  end

  // STEP DECODE
  // The step and its node selects are registered a cycle ahead, so the operand stage is only the node
  // mux and the first differences. setup_dr holds from setup_start to setup_end, so the corner is known
  // a cycle early.
  // Select bit 2 * k + axis picks one half of node k.
  logic [3:0]  next_corner;
  logic [3:0]  next_u;
  logic [3:0]  next_v;
  logic [3:0]  next_w;
  logic        next_d;
  logic [17:0] a_select;
  logic [17:0] u_select;
  logic [17:0] v_select;
  logic [17:0] w_select;
  logic [17:0] z_select;

  assign next_corner = 4'(setup_dr ? 3 : 0) + 4'(next_step.column);
  assign next_u = next_corner + ((next_step.kind == KIND_B) ? 4'd1 : (next_step.kind == KIND_C) ? 4'd3 : 4'd4);
  assign next_v = next_corner + ((next_step.kind == KIND_D) ? 4'd1 : 4'd0);
  assign next_w = next_corner + 4'd3;
  assign next_d = next_step.kind == KIND_D;

  always_ff @(posedge clk) begin
    if (setup_start || setup_active) begin
      current_step <= next_step;
      for (int k = 0; k < 9; k++) begin
        for (int axis = 0; axis < 2; axis++) begin
          a_select[2 * k + axis] <= next_corner == 4'(k) && next_step.axis == 1'(axis);
          u_select[2 * k + axis] <= next_u == 4'(k) && next_step.axis == 1'(axis);
          v_select[2 * k + axis] <= next_v == 4'(k) && next_step.axis == 1'(axis);
          w_select[2 * k + axis] <= next_d && next_w == 4'(k) && next_step.axis == 1'(axis);
          z_select[2 * k + axis] <= next_d && next_corner == 4'(k) && next_step.axis == 1'(axis);
        end
      end
    end
  end

  // OPERAND STAGE
  // b = P10 - P00, c = P01 - P00 and d = (P11 - P10) - (P01 - P00), all as (u - v) - (w - z).
  // w and z are zero unless the step is a d step.
  logic [15:0]        a_node;
  logic [15:0]        u_node;
  logic [15:0]        v_node;
  logic [15:0]        w_node;
  logic [15:0]        z_node;
  logic               operand_valid;
  logic               operand_entry;
  step_t              operand_step;
  logic [15:0]        operand_a;
  logic signed [16:0] operand_uv;
  logic signed [16:0] operand_wz;

  always_comb begin
    a_node = '0;
    u_node = '0;
    v_node = '0;
    w_node = '0;
    z_node = '0;
    for (int k = 0; k < 9; k++) begin
      for (int axis = 0; axis < 2; axis++) begin
        a_node = a_node | (a_select[2 * k + axis] ? nodes[k][16 * axis +: 16] : 16'd0);
        u_node = u_node | (u_select[2 * k + axis] ? nodes[k][16 * axis +: 16] : 16'd0);
        v_node = v_node | (v_select[2 * k + axis] ? nodes[k][16 * axis +: 16] : 16'd0);
        w_node = w_node | (w_select[2 * k + axis] ? nodes[k][16 * axis +: 16] : 16'd0);
        z_node = z_node | (z_select[2 * k + axis] ? nodes[k][16 * axis +: 16] : 16'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= setup_active;
    end
  end

  always_ff @(posedge clk) begin
    if (setup_active) begin
      operand_entry <= setup_entry;
      operand_step <= current_step;
      operand_a <= a_node;
      operand_uv <= 17'($signed(u_node)) - 17'($signed(v_node));
      operand_wz <= 17'($signed(w_node)) - 17'($signed(z_node));
    end
  end

  // STAGE 0: MULTIPLIER INPUTS
  // The multiplier is selected here, a cycle after the step, as setup_q and setup_fxy0 are written by
  // stage 2 only just in time for the steps that use them.
  logic signed [17:0] difference;
  logic [15:0]        multiplier;
  logic               s0_valid;
  logic               s0_entry;
  step_t              s0_step;
  logic [15:0]        s0_a;
  logic [15:0]        s0_multiplier;
  logic signed [17:0] s0_multiplicand;

  always_comb begin
    difference = 18'(operand_uv) - 18'(operand_wz);
    case (operand_step.multiplier)
      MUL_RECIP: multiplier = 16'(recip_x);
      MUL_FY:    multiplier = setup_fy;
      MUL_FX0:   multiplier = bank_fx;
      MUL_FXY0:  multiplier = setup_fxy0;
      MUL_Q:     multiplier = 16'(setup_q);
      default:   multiplier = 16'd1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (operand_valid) begin
      s0_entry <= operand_entry;
      s0_step <= operand_step;
      s0_a <= operand_a;
      s0_multiplier <= multiplier;
      s0_multiplicand <= (operand_step.kind == KIND_FY) ? $signed({2'b00, setup_fy}) : difference;
    end
  end

  // STAGE 1: HALF PRODUCTS
  logic               s1_valid;
  logic               s1_entry;
  step_t              s1_step;
  logic [15:0]        s1_a;
  logic signed [25:0] s1_low;
  logic signed [25:0] s1_high;

  always_ff @(posedge clk) begin
    if (clear) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s0_valid) begin
      s1_entry <= s0_entry;
      s1_step <= s0_step;
      s1_a <= s0_a;
      s1_low <= $signed({1'b0, s0_multiplier[7:0]}) * s0_multiplicand;
      s1_high <= $signed({1'b0, s0_multiplier[15:8]}) * s0_multiplicand;
    end
  end

  // STAGE 2: ACCUMULATE
  logic [33:0] accumulator;
  logic [33:0] base;
  logic [33:0] total;

  always_comb begin
    case (s1_step.base)
      BASE_ZERO: base = '0;
      BASE_A:    base = {{2{s1_a[15]}}, s1_a, 16'd8192};
      default:   base = accumulator;
    endcase
    total = base + (34'(s1_high) << 8) + 34'(s1_low);
  end

  // ROW TABLE
  // Two rows: the walk reads one while the setup fills the other.
  logic [33:0] row_start [2][2][2];             // entry, segment, axis
  logic [31:0] row_step0 [2][2][2];
  logic [31:0] row_step1 [2][2][2];
  logic [15:0] row_fraction [2];                // low half of fx * fy at the first sample
  logic [15:0] row_increment [2];               // low half of RECIP * fy
  logic [4:0]  row_cross [2];

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      accumulator <= total;
      if (s1_step.dest == DEST_G) begin
        setup_q <= total[28:16];
      end
      if (s1_step.dest == DEST_P) begin
        setup_fxy0 <= total[31:16];
      end
      for (int e = 0; e < 2; e++) begin
        if (s1_entry == 1'(e)) begin
          if (s1_step.dest == DEST_G) begin
            row_increment[e] <= total[15:0];
            row_cross[e] <= bank_cross;
          end
          if (s1_step.dest == DEST_P) begin
            row_fraction[e] <= total[15:0];
          end
          for (int s = 0; s < 2; s++) begin
            if (s1_step.column == 1'(s)) begin
              if (s1_step.dest == DEST_START_X) row_start[e][s][0] <= total;
              if (s1_step.dest == DEST_START_Y) row_start[e][s][1] <= total;
              if (s1_step.dest == DEST_STEP0_X) row_step0[e][s][0] <= total[31:0];
              if (s1_step.dest == DEST_STEP0_Y) row_step0[e][s][1] <= total[31:0];
              if (s1_step.dest == DEST_STEP1_X) row_step1[e][s][0] <= total[31:0];
              if (s1_step.dest == DEST_STEP1_Y) row_step1[e][s][1] <= total[31:0];
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      entry_busy <= '0;
      entry_valid <= '0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (setup_start && setup_entry == 1'(e)) begin
          entry_busy[e] <= 1'b1;
        end else if (walk_pop && walk_entry == 1'(e)) begin
          entry_busy[e] <= 1'b0;
        end
        if (s1_valid && s1_entry == 1'(e) && s1_step.dest == DEST_STEP1_Y && s1_step.column) begin
          entry_valid[e] <= 1'b1;
        end else if (walk_pop && walk_entry == 1'(e)) begin
          entry_valid[e] <= 1'b0;
        end
      end
    end
  end

  // SAMPLE WALK
  logic [3:0]         col;
  logic [3:0]         row;
  logic [PHASE_W-1:0] phase;
  logic               issue;
  logic               tile_first;
  logic               row_first;
  logic               tile_last;
  logic               segment;
  logic [15:0]        fraction;                // low half of fx * fy at the next sample
  logic               carry;
  logic [31:0]        increment [2];
  logic [33:0]        position [2];

  assign row_first = col == 4'd0;
  assign tile_first = row_first && row == 4'd0;
  assign tile_last = col == 4'd15 && row == 4'd14;
  assign sample_ready = entry_valid[walk_entry] && phase == '0;
  assign sample_row_first = row_first;
  assign sample_tile_first = tile_first;
  assign sample_tile_last = tile_last;
  assign issue = sample_ready && sample_go && advance;
  assign walk_pop = issue && col == 4'd15;

  always_ff @(posedge clk) begin
    if (clear) begin
      walk_entry <= 1'b0;
      col <= '0;
      row <= '0;
      phase <= '0;
    end else if (advance) begin
      phase <= (phase == PHASE_W'(STATS_CYCLES - 1)) ? '0 : phase + 1'b1;
      if (issue) begin
        col <= col + 4'd1;
        if (col == 4'd15) begin
          row <= (row == 4'd14) ? 4'd0 : row + 4'd1;
          walk_entry <= !walk_entry;
        end
      end
    end
  end

  // The fraction is kept one step ahead, so the carry of the next step is a register and the step
  // itself is selected in the cycle after each issue, before the next one.
  // The row's fraction fields are copied every cycle, since a row's first issue comes at least two
  // cycles after its entry was selected.
  logic [15:0] walk_increment;
  logic [15:0] walk_fraction;
  logic [16:0] ahead_sum;
  logic [16:0] first_sum;

  assign ahead_sum = 17'(fraction) + 17'(walk_increment);
  assign first_sum = 17'(walk_fraction) + 17'(walk_increment);

  always_ff @(posedge clk) begin
    walk_increment <= row_increment[walk_entry];
    walk_fraction <= row_fraction[walk_entry];
    for (int axis = 0; axis < 2; axis++) begin
      increment[axis] <= carry ? row_step1[walk_entry][segment][axis] : row_step0[walk_entry][segment][axis];
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      if (row_first) begin
        segment <= 1'b0;
        fraction <= first_sum[15:0];
        carry <= first_sum[16];
        for (int axis = 0; axis < 2; axis++) begin
          position[axis] <= row_start[walk_entry][0][axis];
        end
      end else if (5'(col) == row_cross[walk_entry]) begin
        segment <= 1'b1;
        fraction <= walk_increment;
        carry <= 1'b0;
        for (int axis = 0; axis < 2; axis++) begin
          position[axis] <= row_start[walk_entry][1][axis];
        end
      end else begin
        fraction <= ahead_sum[15:0];
        carry <= ahead_sum[16];
        for (int axis = 0; axis < 2; axis++) begin
          position[axis] <= position[axis] + 34'(signed'(increment[axis]));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      position_valid <= 1'b0;
    end else if (advance) begin
      position_valid <= issue;
    end
  end

  assign position_xi = position[0][33:20];
  assign position_ax = position[0][19:14];
  assign position_yi = position[1][33:20];
  assign position_ay = position[1][19:14];

endmodule
