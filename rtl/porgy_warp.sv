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
  // Registered here, away from the configuration registers. The tile counts change only with a stats
  // start, which also clears this unit, and the first tile is divided two cycles later at the earliest.
  logic [6:0]  spacing_x;
  logic [6:0]  spacing_y;
  logic [12:0] recip_x;
  logic [12:0] recip_y;

  always_ff @(posedge clk) begin
    spacing_x <= 7'(({3'd0, tiles_x} << 3) + ({3'd0, tiles_x} << 2));
    spacing_y <= 7'(({3'd0, tiles_y} << 3) + ({3'd0, tiles_y} << 2));
    recip_x <= recip(tiles_x);
    recip_y <= recip(tiles_y);
  end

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
  logic [10:0] trial_x;                        // spacing shifted to the quotient bit of the step
  logic [10:0] trial_y;
  logic [11:0] reduced_x;                      // rem_x - trial_x, with the borrow in bit 11
  logic [11:0] reduced_y;
  logic        dividing;                       // load_step is 0 to 3
  logic        multiply_step;                  // load_step is 4 to 10
  logic        read_step;                      // load_step is 4
  logic        multiplying;
  logic [3:0]  next_read;
  logic [6:0]  first_span;

  assign tile_ready = !load_busy;
  assign load_wait = read_step && bank_full;
  assign load_done = load_busy && load_step == 4'd11 && return_count == 4'd9;
  assign next_read = read_count + 4'd1;
  assign first_span = spacing_x - rem_x[6:0];
  assign reduced_x = {1'b0, rem_x} - {1'b0, trial_x};
  assign reduced_y = {1'b0, rem_y} - {1'b0, trial_y};

  // NODE READ ADDRESSES
  // The 3x3 block is read row by row, clamped to the mesh. A clamped node is never used by a sample.
  // Its rows and columns are registered with the first read, so that a later address is one add.
  logic [3:0] read_rows [3];
  logic [4:0] read_columns [3];
  logic [1:0] read_row;
  logic [1:0] read_column;
  logic [1:0] next_row;
  logic [1:0] next_column;
  logic [3:0] first_row;

  function automatic logic [3:0] clamp_row(input logic [3:0] row);
    clamp_row = (row > 4'd10) ? 4'd10 : row;
  endfunction

  function automatic logic [4:0] clamp_column(input logic [4:0] column);
    clamp_column = (column > 5'd16) ? 5'd16 : column;
  endfunction

  // Row times 17, for a clamped row
  function automatic logic [7:0] node_address(input logic [3:0] row, input logic [4:0] column);
    node_address = {row, row} + 8'(column);
  endfunction

  // read_row and read_column index the read after the one in flight. The row index stops at 2, so the
  // address after the last read repeats the block's last row.
  assign next_column = (read_column == 2'd2) ? 2'd0 : read_column + 2'd1;
  assign next_row = (read_column == 2'd2 && read_row != 2'd2) ? read_row + 2'd1 : read_row;
  assign first_row = clamp_row(node_r);
  assign multiplying = multiply_step && !load_wait;

  // Divide by the node spacing, one quotient bit a step, then multiply the remainders by RECIP.
  // The multiply steps rotate the low seven remainder bits left, so that the next multiplier bit is
  // always bit 6. The seventh rotation restores them for the row state.
  always_ff @(posedge clk) begin
    if (!load_busy) begin
      rem_x <= tile_sx;
      rem_y <= tile_sy;
      trial_x <= 11'(spacing_x) << 3;
      trial_y <= 11'(spacing_y) << 3;
      acc_fx <= '0;
      acc_fy <= '0;
    end else if (dividing) begin
      rem_x <= reduced_x[11] ? rem_x : reduced_x[10:0];
      rem_y <= reduced_y[11] ? rem_y : reduced_y[10:0];
      node_c <= {node_c[2:0], !reduced_x[11]};
      node_r <= {node_r[2:0], !reduced_y[11]};
      trial_x <= trial_x >> 1;
      trial_y <= trial_y >> 1;
    end else if (multiplying) begin
      acc_fx <= (acc_fx << 1) + (rem_x[6] ? 16'(recip_x) : 16'd0);
      acc_fy <= (acc_fy << 1) + (rem_y[6] ? 16'(recip_y) : 16'd0);
      rem_x[6:0] <= {rem_x[5:0], rem_x[6]};
      rem_y[6:0] <= {rem_y[5:0], rem_y[6]};
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      load_busy <= 1'b0;
      mesh_req <= 1'b0;
    end else if (!load_busy) begin
      if (tile_valid) begin
        load_busy <= 1'b1;
        load_step <= '0;
        dividing <= 1'b1;
        multiply_step <= 1'b0;
        read_step <= 1'b0;
        read_count <= '0;
        return_count <= '0;
      end
    end else if (!load_wait) begin
      if (load_step != 4'd11) begin
        load_step <= load_step + 4'd1;
        dividing <= load_step < 4'd3;
        multiply_step <= load_step >= 4'd3 && load_step < 4'd10;
        read_step <= load_step == 4'd3;
      end

      // Node reads, once the bank is free
      if (read_step) begin
        mesh_req <= 1'b1;
        mesh_addr <= node_address(first_row, 5'(node_c));
        for (int j = 0; j < 3; j++) begin
          read_rows[j] <= clamp_row(node_r + 4'(j));
          read_columns[j] <= clamp_column(5'(node_c) + 5'(j));
        end
      end else if (mesh_req && mesh_gnt) begin
        read_count <= next_read;
        mesh_req <= next_read != 4'd9;
        mesh_addr <= node_address(read_rows[read_row], read_columns[read_column]);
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
    if (!load_busy) begin
      read_row <= '0;
      read_column <= 2'd1;
    end else if (mesh_req && mesh_gnt && !read_step) begin
      read_row <= next_row;
      read_column <= next_column;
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

  // The second segment's starts (steps 2 and 3) need neither q nor fxy0. They come early, so that
  // step 6, the first to multiply by fxy0, follows step 1 by the five cycles that the pipeline needs.
  function automatic step_t decode(input logic [4:0] number);
    decode = '{MUL_ONE, KIND_FY, 1'b0, 1'b0, BASE_ACC, DEST_NONE};
    case (number)
      5'd0:  decode = '{MUL_RECIP, KIND_FY, 1'b0, 1'b0, BASE_ZERO, DEST_G};
      5'd1:  decode = '{MUL_FX0, KIND_FY, 1'b0, 1'b0, BASE_ZERO, DEST_P};
      5'd2:  decode = '{MUL_FY, KIND_C, 1'b0, 1'b1, BASE_A, DEST_START_X};
      5'd3:  decode = '{MUL_FY, KIND_C, 1'b1, 1'b1, BASE_A, DEST_START_Y};
      5'd4:  decode = '{MUL_FX0, KIND_B, 1'b0, 1'b0, BASE_A, DEST_NONE};
      5'd5:  decode = '{MUL_FY, KIND_C, 1'b0, 1'b0, BASE_ACC, DEST_NONE};
      5'd6:  decode = '{MUL_FXY0, KIND_D, 1'b0, 1'b0, BASE_ACC, DEST_START_X};
      5'd7:  decode = '{MUL_FX0, KIND_B, 1'b1, 1'b0, BASE_A, DEST_NONE};
      5'd8:  decode = '{MUL_FY, KIND_C, 1'b1, 1'b0, BASE_ACC, DEST_NONE};
      5'd9:  decode = '{MUL_FXY0, KIND_D, 1'b1, 1'b0, BASE_ACC, DEST_START_Y};
      5'd10: decode = '{MUL_RECIP, KIND_B, 1'b0, 1'b0, BASE_ZERO, DEST_NONE};
      5'd11: decode = '{MUL_Q, KIND_D, 1'b0, 1'b0, BASE_ACC, DEST_STEP0_X};
      5'd12: decode = '{MUL_ONE, KIND_D, 1'b0, 1'b0, BASE_ACC, DEST_STEP1_X};
      5'd13: decode = '{MUL_RECIP, KIND_B, 1'b1, 1'b0, BASE_ZERO, DEST_NONE};
      5'd14: decode = '{MUL_Q, KIND_D, 1'b1, 1'b0, BASE_ACC, DEST_STEP0_Y};
      5'd15: decode = '{MUL_ONE, KIND_D, 1'b1, 1'b0, BASE_ACC, DEST_STEP1_Y};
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
  logic [4:0]  setup_ahead;                    // number of the step after the one decoded in this cycle
  logic [3:0]  setup_row;
  logic [6:0]  setup_j;
  logic        setup_j_last;                   // setup_j is the last row of the node cell
  logic [15:0] setup_fy;
  logic        setup_dr;
  logic        setup_entry;
  logic        setup_start;
  logic        setup_end;
  logic [1:0]  entry_busy;
  logic [1:0]  entry_valid;
  logic        walk_ready;                     // entry_valid[walk_entry]
  logic        walk_entry;
  logic        walk_pop;
  logic [12:0] setup_q;
  logic [15:0] setup_fxy0;
  step_t       current_step;

  assign setup_start = !setup_active && bank_full && !entry_busy[setup_entry];
  assign setup_end = setup_active && setup_ahead == 5'(STEPS + 1);
  assign bank_release = setup_end && setup_row == 4'd14;

  always_ff @(posedge clk) begin
    if (clear) begin
      setup_active <= 1'b0;
      setup_ahead <= 5'd1;
      setup_entry <= 1'b0;
      setup_row <= '0;
    end else begin
      if (setup_start) begin
        setup_active <= 1'b1;
        setup_ahead <= 5'd2;
      end else if (setup_end) begin
        setup_active <= 1'b0;
        setup_ahead <= 5'd1;
        setup_entry <= !setup_entry;
        setup_row <= (setup_row == 4'd14) ? 4'd0 : setup_row + 4'd1;
      end else if (setup_active) begin
        setup_ahead <= setup_ahead + 5'd1;
      end
    end
  end

  // setup_j changes only with load_done or setup_end, at least a row setup before the next setup_end.
  always_ff @(posedge clk) begin
    setup_j_last <= 7'(setup_j + 7'd1) == spacing_y;
  end

  always_ff @(posedge clk) begin
    if (load_done) begin
      setup_j <= rem_y[6:0];
      setup_fy <= acc_fy;
      setup_dr <= 1'b0;
      bank_fx <= acc_fx;
      bank_cross <= (first_span < 7'd16) ? 5'(first_span) : 5'd16;
    end else if (setup_end) begin
      if (setup_j_last) begin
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
  // The step after the current one is decoded a cycle early. Its node selects are one-hot rows and
  // columns of the node that each operand reads (a, u, v, w, z). A row's first step is decoded while
  // the setup is idle. setup_dr holds from setup_start to setup_end.
  // Select bit 2 * k + axis picks one half of node k.
  typedef struct packed {
    logic [4:0][2:0] rows;
    logic [4:0][2:0] columns;
  } places_t;

  function automatic logic [2:0] one_hot(input logic [1:0] index);
    one_hot = 3'b001 << index;
  endfunction

  // b = P10 - P00 reads (u, v) = (P10, P00), c reads (P01, P00), d reads (P11, P10, P01, P00).
  // An fy step reads no node, as fy itself goes into u.
  function automatic places_t node_places(input step_t step, input logic dr);
    logic [1:0] row;
    logic [1:0] column;
    logic       d;
    logic       fy;
    row = 2'(dr);
    column = 2'(step.column);
    d = step.kind == KIND_D;
    fy = step.kind == KIND_FY;
    node_places.rows[0] = one_hot(row);
    node_places.columns[0] = one_hot(column);
    node_places.rows[1] = fy ? 3'd0 : one_hot(row + 2'(step.kind != KIND_B));
    node_places.columns[1] = one_hot(column + 2'(step.kind != KIND_C));
    node_places.rows[2] = fy ? 3'd0 : one_hot(row);
    node_places.columns[2] = one_hot(column + 2'(d));
    node_places.rows[3] = d ? one_hot(row + 2'd1) : 3'd0;
    node_places.columns[3] = one_hot(column);
    node_places.rows[4] = d ? one_hot(row) : 3'd0;
    node_places.columns[4] = one_hot(column);
  endfunction

  step_t       ahead_step;
  step_t       next_step;
  places_t     next_places;
  logic [14:0] next_rows;                      // next_places flattened, bit 3 * operand + place
  logic [14:0] next_columns;
  logic [89:0] node_select;                    // a u v w z, bit 18 * operand + 2 * k + axis

  always_ff @(posedge clk) begin
    ahead_step <= decode(setup_ahead);
  end

  assign next_step = setup_active ? ahead_step : decode(5'd0);
  assign next_places = node_places(next_step, setup_dr);
  assign next_rows = next_places.rows;
  assign next_columns = next_places.columns;

  always_ff @(posedge clk) begin
    if (setup_start || setup_active) begin
      current_step <= next_step;
      for (int operand = 0; operand < 5; operand++) begin
        for (int k = 0; k < 9; k++) begin
          for (int axis = 0; axis < 2; axis++) begin
            node_select[18 * operand + 2 * k + axis] <= next_rows[3 * operand + k / 3]
                                                         && next_columns[3 * operand + k % 3]
                                                  && next_step.axis == 1'(axis);
          end
        end
      end
    end
  end

  // NODE STAGE
  // b = P10 - P00, c = P01 - P00 and d = (P11 - P10) - (P01 - P00), all as (u - v) - (w - z).
  // w and z are zero unless the step is a d step. An fy step has u = fy and v = 0, which is unsigned.
  logic [15:0] a_node;
  logic [15:0] u_node;
  logic [15:0] v_node;
  logic [15:0] w_node;
  logic [15:0] z_node;
  logic        node_valid;
  logic        node_entry;
  step_t       node_step;
  logic [15:0] node_a;
  logic [15:0] node_u;
  logic        node_u_sign;
  logic [15:0] node_v;
  logic [15:0] node_w;
  logic [15:0] node_z;
  logic [5:0]  node_multiplier;                // one-hot multiplier_t

  always_comb begin
    a_node = '0;
    u_node = '0;
    v_node = '0;
    w_node = '0;
    z_node = '0;
    for (int k = 0; k < 9; k++) begin
      for (int axis = 0; axis < 2; axis++) begin
        a_node = a_node | (node_select[2 * k + axis] ? nodes[k][16 * axis +: 16] : 16'd0);
        u_node = u_node | (node_select[18 + 2 * k + axis] ? nodes[k][16 * axis +: 16] : 16'd0);
        v_node = v_node | (node_select[36 + 2 * k + axis] ? nodes[k][16 * axis +: 16] : 16'd0);
        w_node = w_node | (node_select[54 + 2 * k + axis] ? nodes[k][16 * axis +: 16] : 16'd0);
        z_node = z_node | (node_select[72 + 2 * k + axis] ? nodes[k][16 * axis +: 16] : 16'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      node_valid <= 1'b0;
    end else begin
      node_valid <= setup_active;
    end
  end

  always_ff @(posedge clk) begin
    if (setup_active) begin
      node_entry <= setup_entry;
      node_step <= current_step;
      node_a <= a_node;
      node_u <= u_node | ((current_step.kind == KIND_FY) ? setup_fy : 16'd0);
      node_u_sign <= u_node[15];
      node_v <= v_node;
      node_w <= w_node;
      node_z <= z_node;
      node_multiplier <= 6'b000001 << current_step.multiplier;
    end
  end

  // OPERAND STAGE
  logic               operand_valid;
  logic               operand_entry;
  step_t              operand_step;
  logic [15:0]        operand_a;
  logic signed [16:0] operand_uv;
  logic signed [16:0] operand_wz;
  logic [5:0]         operand_multiplier;

  always_ff @(posedge clk) begin
    if (clear) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= node_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (node_valid) begin
      operand_entry <= node_entry;
      operand_step <= node_step;
      operand_a <= node_a;
      operand_uv <= $signed({node_u_sign, node_u}) - 17'($signed(node_v));
      operand_wz <= 17'($signed(node_w)) - 17'($signed(node_z));
      operand_multiplier <= node_multiplier;
    end
  end

  // STAGE 0: MULTIPLIER INPUTS
  // The multiplier is selected here, as setup_q and setup_fxy0 are written only just in time for the
  // steps that use them. It leaves this stage as radix-4 Booth digits: digit k of the unsigned 16-bit
  // multiplier is -2 * m[2k+1] + m[2k] + m[2k-1], with one select bit for each of +1, +2, -1 and -2.
  // The top digit, m[15], is never negative. The selects have a copy for each half of the row, and the
  // multiplicand one for each two rows, to split their loads.
  localparam int DIGITS = 9;

  logic signed [17:0] difference;
  logic [15:0]        multiplier;
  logic [18:0]        multiplier_bits;         // multiplier with zeros below and above
  logic               s0_valid;
  logic               s0_entry;
  step_t              s0_step;
  logic [15:0]        s0_a;
  logic [DIGITS-1:0]  s0_plus_one [2];
  logic [DIGITS-1:0]  s0_plus_two [2];
  logic [DIGITS-1:0]  s0_minus_one [2];
  logic [DIGITS-1:0]  s0_minus_two [2];
  logic signed [17:0] s0_multiplicand [5];     // copies for each two rows

  always_comb begin
    difference = 18'(operand_uv) - 18'(operand_wz);
    multiplier = (operand_multiplier[MUL_RECIP] ? 16'(recip_x) : 16'd0)
                 | (operand_multiplier[MUL_FY] ? setup_fy : 16'd0)
                 | (operand_multiplier[MUL_FX0] ? bank_fx : 16'd0)
                 | (operand_multiplier[MUL_FXY0] ? setup_fxy0 : 16'd0)
                 | (operand_multiplier[MUL_Q] ? 16'(setup_q) : 16'd0)
                 | (operand_multiplier[MUL_ONE] ? 16'd1 : 16'd0);
    multiplier_bits = {2'b00, multiplier, 1'b0};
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
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (operand_valid) begin
      for (int group = 0; group < 5; group++) begin
        s0_multiplicand[group] <= difference;
      end
      for (int half = 0; half < 2; half++) begin
        for (int k = 0; k < DIGITS; k++) begin
          s0_plus_one[half][k] <= !multiplier_bits[2 * k + 2] && (multiplier_bits[2 * k + 1] ^ multiplier_bits[2 * k]);
          s0_plus_two[half][k] <= !multiplier_bits[2 * k + 2] && multiplier_bits[2 * k + 1] && multiplier_bits[2 * k];
          s0_minus_one[half][k] <= multiplier_bits[2 * k + 2] && (multiplier_bits[2 * k + 1] ^ multiplier_bits[2 * k]);
          s0_minus_two[half][k] <= multiplier_bits[2 * k + 2] && !multiplier_bits[2 * k + 1] && !multiplier_bits[2 * k];
        end
      end
    end
  end

  // CARRY-SAVE ADDERS
  // Sums modulo 2^34 are all that the position bits need.
  typedef struct packed {
    logic [33:0] carry;
    logic [33:0] sum;
  } carry_save_t;

  function automatic carry_save_t compress(input logic [33:0] x, input logic [33:0] y, input logic [33:0] z);
    compress.sum = x ^ y ^ z;
    compress.carry = ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // STAGE 1: PARTIAL PRODUCTS
  // Nine Booth rows, reduced to four. A negative row is the complement, and its +1 goes into the next
  // row's empty low bits. The rows are 19 bits wide, not sign-extended: each carries its inverted sign
  // bit and a constant one above it, and row 0 the pattern ~s s s, which together add the extension.
  logic [18:0] multiplicand [5];
  logic [18:0] double [5];
  logic [18:0] multiple [DIGITS];
  logic [33:0] product_rows [DIGITS];
  carry_save_t       first_level0;
  carry_save_t       first_level1;
  carry_save_t       first_level2;
  carry_save_t       second_level0;
  carry_save_t       second_level1;
  logic        s1_valid;
  logic        s1_entry;
  step_t       s1_step;
  logic [1:0]  s1_accumulate;                  // copies for the sum and carry halves
  logic [33:0] s1_base;
  logic [33:0] s1_partial [4];

  always_comb begin
    for (int group = 0; group < 5; group++) begin
      multiplicand[group] = 19'(s0_multiplicand[group]);
      double[group] = multiplicand[group] << 1;
    end
    for (int k = 0; k < DIGITS; k++) begin
      for (int j = 0; j < 19; j++) begin
        multiple[k][j] = (s0_plus_one[j / 10][k] && multiplicand[k / 2][j])
                         || (s0_plus_two[j / 10][k] && double[k / 2][j])
                         || (s0_minus_one[j / 10][k] && !multiplicand[k / 2][j])
                         || (s0_minus_two[j / 10][k] && !double[k / 2][j]);
      end
    end
    product_rows[0] = 34'({!multiple[0][18], multiple[0][18], multiple[0]});
    for (int k = 1; k < DIGITS; k++) begin
      product_rows[k] = 34'({1'b1, !multiple[k][18], multiple[k][17:0]}) << (2 * k);
      product_rows[k][2 * k - 2] = s0_minus_one[0][k - 1] || s0_minus_two[0][k - 1];
    end
    first_level0 = compress(product_rows[0], product_rows[1], product_rows[2]);
    first_level1 = compress(product_rows[3], product_rows[4], product_rows[5]);
    first_level2 = compress(product_rows[6], product_rows[7], product_rows[8]);
    second_level0 = compress(first_level0.sum, first_level0.carry, first_level1.sum);
    second_level1 = compress(first_level1.carry, first_level2.sum, first_level2.carry);
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (s0_valid) begin
      s1_accumulate[0] <= s0_step.base == BASE_ACC;
      s1_accumulate[1] <= s0_step.base == BASE_ACC;
    end
  end

  always_ff @(posedge clk) begin
    if (s0_valid) begin
      s1_entry <= s0_entry;
      s1_step <= s0_step;
      s1_base <= (s0_step.base == BASE_A) ? {{2{s0_a[15]}}, s0_a, 16'd8192} : 34'd0;
      s1_partial[0] <= second_level0.sum;
      s1_partial[1] <= second_level0.carry;
      s1_partial[2] <= second_level1.sum;
      s1_partial[3] <= second_level1.carry;
    end
  end

  // STAGE 2: ACCUMULATE
  // The accumulator stays in carry-save form, so that a step that adds to the one before it is three
  // carry-save adders away from it.
  logic [33:0] base_sum;
  logic [33:0] base_carry;
  carry_save_t       product_level;
  carry_save_t       base_level;
  carry_save_t       mixed_level;
  carry_save_t       total_level;
  logic        s2_valid;
  logic        s2_entry;
  step_t       s2_step;
  logic [33:0] accumulator_sum;
  logic [33:0] accumulator_carry;

  always_comb begin
    base_sum = s1_accumulate[0] ? accumulator_sum : s1_base;
    base_carry = s1_accumulate[1] ? accumulator_carry : 34'd0;
    product_level = compress(s1_partial[0], s1_partial[1], s1_partial[2]);
    base_level = compress(s1_partial[3], base_sum, base_carry);
    mixed_level = compress(product_level.sum, product_level.carry, base_level.sum);
    total_level = compress(mixed_level.sum, mixed_level.carry, base_level.carry);
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_entry <= s1_entry;
      s2_step <= s1_step;
      accumulator_sum <= total_level.sum;
      accumulator_carry <= total_level.carry;
    end
  end

  // STAGE 3: TOTAL
  logic        s3_valid;
  logic        s3_entry;
  step_t       s3_step;
  logic [33:0] total;

  always_ff @(posedge clk) begin
    if (clear) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_entry <= s2_entry;
      s3_step <= s2_step;
      total <= accumulator_sum + accumulator_carry;
    end
  end

  // ROW TABLE
  // Two rows: the walk reads one while the setup fills the other.
  logic [33:0] row_start [2][2][2];             // entry, segment, axis
  logic [31:0] row_step0 [2][2][2];
  logic [31:0] row_step1 [2][2][2];
  logic [15:0] row_increment [2];               // low half of RECIP * fy
  logic [16:0] row_first_fraction [2];          // low half of fx * fy at the first sample, plus the above
  logic [4:0]  row_cross [2];

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      if (s3_step.dest == DEST_G) begin
        setup_q <= total[28:16];
      end
      if (s3_step.dest == DEST_P) begin
        setup_fxy0 <= total[31:16];
      end
      for (int e = 0; e < 2; e++) begin
        if (s3_entry == 1'(e)) begin
          if (s3_step.dest == DEST_G) begin
            row_increment[e] <= total[15:0];
            row_cross[e] <= bank_cross;
          end
          if (s3_step.dest == DEST_P) begin
            row_first_fraction[e] <= 17'(total[15:0]) + 17'(row_increment[e]);
          end
          for (int s = 0; s < 2; s++) begin
            if (s3_step.column == 1'(s)) begin
              if (s3_step.dest == DEST_START_X) row_start[e][s][0] <= total;
              if (s3_step.dest == DEST_START_Y) row_start[e][s][1] <= total;
              if (s3_step.dest == DEST_STEP0_X) row_step0[e][s][0] <= total[31:0];
              if (s3_step.dest == DEST_STEP0_Y) row_step0[e][s][1] <= total[31:0];
              if (s3_step.dest == DEST_STEP1_X) row_step1[e][s][0] <= total[31:0];
              if (s3_step.dest == DEST_STEP1_Y) row_step1[e][s][1] <= total[31:0];
            end
          end
        end
      end
    end
  end

  // A row is marked valid by stage 0 of its last step, three cycles before the last table writes land.
  // Those are the second segment's steps, which the walk reads for its third sample at the earliest,
  // 2 * STATS_CYCLES - 1 cycles after the first, so a valid row is always complete in time.
  // walk_ready follows entry_valid[walk_entry], so that an issue waits on a register.
  logic [1:0] entry_set;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      entry_set[e] = s0_valid && s0_entry == 1'(e) && s0_step.dest == DEST_STEP1_Y && s0_step.column;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      entry_busy <= '0;
      entry_valid <= '0;
      walk_ready <= 1'b0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (setup_start && setup_entry == 1'(e)) begin
          entry_busy[e] <= 1'b1;
        end else if (walk_pop && walk_entry == 1'(e)) begin
          entry_busy[e] <= 1'b0;
        end
        if (entry_set[e]) begin
          entry_valid[e] <= 1'b1;
        end else if (walk_pop && walk_entry == 1'(e)) begin
          entry_valid[e] <= 1'b0;
        end
      end
      if (walk_pop) begin
        walk_ready <= entry_set[!walk_entry] || entry_valid[!walk_entry];
      end else begin
        walk_ready <= entry_set[walk_entry] || walk_ready;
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
  logic               phase_zero;
  logic               at_first;                // the sample at col is the row's first
  logic               at_cross;                // the sample at col starts the second segment
  logic [15:0]        fraction;                // low half of fx * fy at the next sample
  logic [31:0]        increment [2];
  logic [33:0]        position [2];
  logic [33:0]        position_sum [2];        // position + increment
  logic [1:0]         start_entry;             // copies of walk_entry for the start positions, by axis
  logic [19:0]        position_out [2];        // copy of position bits 33 to 14 for the ports

  assign row_first = col == 4'd0;
  assign tile_first = row_first && row == 4'd0;
  assign tile_last = col == 4'd15 && row == 4'd14;
  assign sample_ready = walk_ready && phase_zero;
  assign sample_row_first = row_first;
  assign sample_tile_first = tile_first;
  assign sample_tile_last = tile_last;
  assign issue = sample_ready && sample_go && advance;
  assign walk_pop = issue && col == 4'd15;

  (* keep *)
  always_ff @(posedge clk) begin
    if (clear) begin
      start_entry <= '0;
    end else if (advance && walk_pop) begin
      start_entry <= ~start_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      walk_entry <= 1'b0;
      col <= '0;
      row <= '0;
      phase <= '0;
      phase_zero <= 1'b1;
    end else if (advance) begin
      phase <= (phase == PHASE_W'(STATS_CYCLES - 1)) ? '0 : phase + 1'b1;
      phase_zero <= phase == PHASE_W'(STATS_CYCLES - 1);
      if (issue) begin
        col <= col + 4'd1;
        if (col == 4'd15) begin
          row <= (row == 4'd14) ? 4'd0 : row + 4'd1;
          walk_entry <= !walk_entry;
        end
      end
    end
  end

  // The fraction is kept one step ahead, so the carry of the next step is known at each issue, which
  // loads the step for the next one. The sums for the next issue are registered in the cycle between.
  // The row's fraction fields are copied every cycle, since a row's first issue comes at least two
  // cycles after its entry was selected. The position selects at_first and at_cross are registered in
  // the same way, as col and walk_entry change only with an issue.
  logic [15:0] walk_increment;
  logic [16:0] walk_first;
  logic [16:0] ahead_sum;

  logic        next_segment;
  logic [15:0] next_fraction;
  logic        next_carry;
  logic [33:0] next_position [2];

  always_comb begin
    if (at_first) begin
      next_segment = 1'b0;
      next_fraction = walk_first[15:0];
      next_carry = walk_first[16];
      for (int axis = 0; axis < 2; axis++) begin
        next_position[axis] = row_start[start_entry[axis]][0][axis];
      end
    end else if (at_cross) begin
      next_segment = 1'b1;
      next_fraction = walk_increment;
      next_carry = 1'b0;
      for (int axis = 0; axis < 2; axis++) begin
        next_position[axis] = row_start[start_entry[axis]][1][axis];
      end
    end else begin
      next_segment = segment;
      next_fraction = ahead_sum[15:0];
      next_carry = ahead_sum[16];
      for (int axis = 0; axis < 2; axis++) begin
        next_position[axis] = position_sum[axis];
      end
    end
  end

  always_ff @(posedge clk) begin
    walk_increment <= row_increment[walk_entry];
    walk_first <= row_first_fraction[walk_entry];
    ahead_sum <= 17'(fraction) + 17'(walk_increment);
    at_first <= col == 4'd0;
    at_cross <= 5'(col) == row_cross[walk_entry];
    for (int axis = 0; axis < 2; axis++) begin
      position_sum[axis] <= position[axis] + 34'(signed'(increment[axis]));
    end
  end

  // The ports read a copy of the position, so that their loads stay off the adders.
  (* keep *)
  always_ff @(posedge clk) begin
    if (issue) begin
      for (int axis = 0; axis < 2; axis++) begin
        position_out[axis] <= next_position[axis][33:14];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      segment <= next_segment;
      fraction <= next_fraction;
      for (int axis = 0; axis < 2; axis++) begin
        position[axis] <= next_position[axis];
      end
      for (int axis = 0; axis < 2; axis++) begin
        increment[axis] <= next_carry ? row_step1[walk_entry][next_segment][axis]
                                      : row_step0[walk_entry][next_segment][axis];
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

  // ASSERTIONS
  // Registers start at any value, so the checks wait until a clear has acted. The initial value serves
  // simulation only, and synthesis removes this flop with the assertions.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (clear) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !clear) begin
      assert (walk_ready == entry_valid[walk_entry])
        else $error("warp walk_ready out of step");
    end
  end

  assign position_xi = position_out[0][19:6];
  assign position_ax = position_out[0][5:0];
  assign position_yi = position_out[1][19:6];
  assign position_ay = position_out[1][5:0];

endmodule
