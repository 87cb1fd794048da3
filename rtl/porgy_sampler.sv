// Stats sampler: source and reference tile memories, warp positions and bilinear reference samples.
module porgy_sampler
  import porgy_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n_sync,
  input  logic             scan_en,
  input  logic             restart,
  input  logic             stats_start,
  input  cfg_t             cfg_stats,
  input  logic             stats_abandon,

  // MESH READS
  output logic             mesh_req,
  output logic [7:0]       mesh_addr,
  input  logic             mesh_gnt,
  input  logic             mesh_rvalid,
  input  logic [31:0]      mesh_rdata,

  // TILES AND BEATS FROM FETCH
  input  logic             tile_valid,
  output logic             tile_ready,
  input  tile_t            tile,
  input  logic             beat_valid,
  output logic             beat_ready,
  input  logic             beat_ref,
  input  logic             beat_row_odd,
  input  logic [4:0]       beat_slot,
  input  logic [2:0]       beat_index,
  input  logic             beat_last,
  input  logic [255:0]     beat_data,
  output logic             src_row_free,
  output logic             ref_slots_free,
  output logic [4:0]       ref_slots_count,

  // PAIRS TO MOMENTS
  output logic             pair_valid,
  input  logic             pair_ready,
  output logic [6:0]       pair_cell,
  output logic             pair_first,
  output logic             pair_last,
  output logic             pair_inside,
  output logic [29:0]      pair_src,
  output logic [29:0]      pair_ref,

  // STATUS
  input  logic             status_sent,
  output logic [15:0]      outside_samples,

  // MEMORY BIST
  input  bist_req_t [1:0]  src_bist_req,
  output logic [1:0]       src_bist_error,
  input  bist_req_t [3:0]  ref_bist_req,
  output logic [3:0]       ref_bist_error
);

  // The datapath runs in two groups. The front (position generator, address stage, SRAM input registers)
  // moves on front_advance, which is the back's advance one cycle early, so that a held read repeats into
  // the macro's output register while the back (capture, bilinear, output queue) holds.

  // RESET
  logic reset_q;
  logic clear;

  (* keep *)
  always_ff @(posedge clk) begin
    reset_q <= !reset_n_sync;
  end

  assign clear = reset_q || restart || stats_start || stats_abandon;

  // TILE QUEUE
  typedef struct packed {
    logic [6:0] cell_index;
    logic       first_of_cell;
    logic       last_of_cell;
    logic       window;
    logic [7:0] xbase_beat;                   // xbase / 8
    logic [5:0] xspan;                        // xlast - xbase
    logic [9:0] ybase_pair;                   // ybase / 2
    logic [4:0] yspan;                        // ylast - ybase
    logic [4:0] ref_slot;
    logic [4:0] src_slot;
  } tile_info_t;

  tile_info_t queue [4];
  tile_info_t push_info;
  tile_info_t issue_info;
  logic [2:0] queue_write;
  logic [2:0] queue_issue;
  logic [2:0] queue_out;
  logic       queue_space;
  logic       warp_tile_ready;
  logic       tile_push;

  assign queue_space = 3'(queue_write - queue_out) != 3'd4;
  assign tile_ready = warp_tile_ready && queue_space;
  assign tile_push = tile_valid && tile_ready;

  always_comb begin
    push_info.cell_index = tile.cell_index;
    push_info.first_of_cell = tile.first_of_cell;
    push_info.last_of_cell = tile.last_of_cell;
    push_info.window = tile.window;
    push_info.xbase_beat = tile.xbase[10:3];
    push_info.xspan = 6'(tile.xlast - tile.xbase);
    push_info.ybase_pair = tile.ybase[10:1];
    push_info.yspan = 5'(tile.ylast - tile.ybase);
    push_info.ref_slot = tile.ref_slot;
    push_info.src_slot = tile.src_slot;
  end

  always_ff @(posedge clk) begin
    if (tile_push) begin
      queue[queue_write[1:0]] <= push_info;
    end
  end

  // ADVANCE
  logic front_advance;
  logic back_advance;

  // POSITION GENERATOR
  logic               sample_ready;
  logic               sample_row_first;
  logic               sample_tile_first;
  logic               sample_tile_last;
  logic               sample_go;
  logic               position_valid;
  logic signed [13:0] position_xi;
  logic signed [13:0] position_yi;
  logic [5:0]         position_ax;
  logic [5:0]         position_ay;

  porgy_warp u_warp (
    .clk               (clk),
    .clear             (clear),
    .advance           (front_advance),
    .tiles_x           (cfg_stats.tiles_x),
    .tiles_y           (cfg_stats.tiles_y),
    .tile_valid        (tile_valid && queue_space),
    .tile_ready        (warp_tile_ready),
    .tile_sx           (tile.sx),
    .tile_sy           (tile.sy),
    .mesh_req          (mesh_req),
    .mesh_addr         (mesh_addr),
    .mesh_gnt          (mesh_gnt),
    .mesh_rvalid       (mesh_rvalid),
    .mesh_rdata        (mesh_rdata),
    .sample_ready      (sample_ready),
    .sample_row_first  (sample_row_first),
    .sample_tile_first (sample_tile_first),
    .sample_tile_last  (sample_tile_last),
    .sample_go         (sample_go),
    .position_valid    (position_valid),
    .position_xi       (position_xi),
    .position_yi       (position_yi),
    .position_ax       (position_ax),
    .position_ay       (position_ay)
  );

  // ROWS RECEIVED
  // A tile's first sample waits for its whole reference window, a row's first sample for its source row.
  logic [6:0] ref_rows_ready;
  logic [5:0] src_rows_ready;
  logic       ref_row_done;
  logic       src_row_done;
  logic [5:0] issue_rows;
  logic       window_ready;
  logic       row_ready;
  logic       issue;

  assign issue_info = queue[queue_issue[1:0]];
  assign issue_rows = issue_info.window ? 6'(issue_info.yspan) + 6'd1 : 6'd0;
  assign window_ready = ref_rows_ready >= 7'(issue_rows);
  assign row_ready = src_rows_ready != 6'd0;
  assign sample_go = (!sample_tile_first || window_ready) && (!sample_row_first || row_ready);
  assign issue = sample_ready && sample_go && front_advance;

  always_ff @(posedge clk) begin
    if (clear) begin
      ref_rows_ready <= '0;
      src_rows_ready <= '0;
      queue_issue <= '0;
    end else begin
      ref_rows_ready <= ref_rows_ready + 7'(ref_row_done) - ((issue && sample_tile_first) ? 7'(issue_rows) : 7'd0);
      src_rows_ready <= src_rows_ready + 6'(src_row_done) - 6'(issue && sample_row_first);
      if (issue && sample_tile_last) begin
        queue_issue <= queue_issue + 3'd1;
      end
    end
  end

  // ADDRESS STAGE
  tile_info_t         out_tile;
  logic [3:0]         out_col;
  logic [3:0]         out_row;
  logic               take;
  logic               out_tile_last;
  logic signed [14:0] dx;
  logic signed [14:0] dy;
  logic               in_window;
  logic [6:0]         offset_x [2];
  logic [5:0]         offset_y [2];
  logic [2:0]         ref_word [2];
  logic [1:0]         ref_lane [2];
  logic [4:0]         ref_pair_slot [2];
  logic [4:0]         src_row_slot;

  assign out_tile = queue[queue_out[1:0]];
  assign take = position_valid && front_advance;
  assign out_tile_last = out_col == 4'd15 && out_row == 4'd14;
  assign dx = 15'(position_xi) - 15'({out_tile.xbase_beat, 3'b000});
  assign dy = 15'(position_yi) - 15'({out_tile.ybase_pair, 1'b0});
  assign in_window = out_tile.window && dx >= 0 && dx < 15'(out_tile.xspan) && dy >= 0 && dy < 15'(out_tile.yspan);
  assign src_row_slot = out_tile.src_slot + 5'(out_row);

  // Bank {q, p} holds the neighbour with y parity q and x parity p, in the row pair and beat word of that pixel.
  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      offset_x[parity] = dx[6:0] + 7'(dx[0] != 1'(parity));
      offset_y[parity] = dy[5:0] + 6'(dy[0] != 1'(parity));
      ref_word[parity] = offset_x[parity][5:3];
      ref_lane[parity] = offset_x[parity][2:1];
      ref_pair_slot[parity] = out_tile.ref_slot + offset_y[parity][5:1];
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      queue_write <= '0;
      queue_out <= '0;
      out_col <= '0;
      out_row <= '0;
    end else begin
      if (tile_push) begin
        queue_write <= queue_write + 3'd1;
      end
      if (take) begin
        out_col <= out_col + 4'd1;
        if (out_col == 4'd15) begin
          out_row <= (out_row == 4'd14) ? 4'd0 : out_row + 4'd1;
        end
        if (out_tile_last) begin
          queue_out <= queue_out + 3'd1;
        end
      end
    end
  end

  // Row credits go back once the last read of the row or window is in the SRAM input registers.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      src_row_free <= 1'b0;
      ref_slots_free <= 1'b0;
    end else begin
      src_row_free <= take && out_col == 4'd15 && !clear;
      ref_slots_free <= take && out_tile_last && out_tile.window && !clear;
    end
  end

  always_ff @(posedge clk) begin
    ref_slots_count <= 5'(out_tile.yspan[4:1]) + 5'd1;
  end

  // OUTSIDE SAMPLES
  always_ff @(posedge clk) begin
    if (reset_q || restart) begin
      outside_samples <= '0;
    end else if (status_sent) begin
      outside_samples <= 16'(take && !in_window);
    end else if (take && !in_window && outside_samples != 16'hFFFF) begin
      outside_samples <= outside_samples + 16'd1;
    end
  end

  // SRAM INPUT REGISTERS
  // Reads take every sample slot, beats are written in the cycles between. A source beat takes two writes.
  logic [3:0]   ref_ce;
  logic [3:0]   ref_we;
  logic [7:0]   ref_addr [4];
  logic [119:0] ref_wdata [2];                 // even x (banks 0 and 2), odd x (banks 1 and 3)
  logic [1:0]   src_ce;
  logic         src_we;
  logic [6:0]   src_addr;
  logic [59:0]  src_wdata [2];
  logic         src_half;
  logic         write_ref;
  logic         write_src;

  assign write_ref = front_advance && !take && beat_valid && beat_ref;
  assign write_src = front_advance && !take && beat_valid && !beat_ref;
  assign beat_ready = front_advance && !take && (beat_ref || src_half);
  assign ref_row_done = write_ref && beat_last;
  assign src_row_done = write_src && src_half && beat_last;

  always_ff @(posedge clk) begin
    if (clear) begin
      ref_ce <= '0;
      src_ce <= '0;
      src_half <= 1'b0;
    end else if (front_advance) begin
      if (take) begin
        ref_ce <= 4'b1111;
        src_ce <= {out_col[1], !out_col[1]};
      end else begin
        ref_ce <= write_ref ? (beat_row_odd ? 4'b1100 : 4'b0011) : 4'b0000;
        src_ce <= write_src ? 2'b11 : 2'b00;
        if (write_src) begin
          src_half <= !src_half;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (front_advance) begin
      if (take) begin
        ref_we <= '0;
        src_we <= 1'b0;
        for (int bank = 0; bank < 4; bank++) begin
          ref_addr[bank] <= {ref_pair_slot[bank / 2], ref_word[bank % 2]};
        end
        src_addr <= {src_row_slot, out_col[3:2]};
      end else begin
        ref_we <= 4'b1111;
        src_we <= 1'b1;
        for (int bank = 0; bank < 4; bank++) begin
          ref_addr[bank] <= {beat_slot, beat_index};
        end
        src_addr <= {beat_slot, beat_index[0], src_half};
        for (int lane = 0; lane < 4; lane++) begin
          ref_wdata[0][30 * lane +: 30] <= beat_data[64 * lane +: 30];
          ref_wdata[1][30 * lane +: 30] <= beat_data[64 * lane + 32 +: 30];
        end
        for (int macro = 0; macro < 2; macro++) begin
          src_wdata[macro][29:0] <= beat_data[128 * src_half + 64 * macro +: 30];
          src_wdata[macro][59:30] <= beat_data[128 * src_half + 64 * macro + 32 +: 30];
        end
      end
    end
  end

  // MACROS
  logic [127:0] ref_rdata [4];
  logic [63:0]  src_rdata [2];

  for (genvar bank = 0; bank < 4; bank++) begin : g_ref
    porgy_sram_256x128 u_ref (
      .clk        (clk),
      .reset      (reset_q),
      .ce         (ref_ce[bank]),
      .we         (ref_we[bank]),
      .addr       (ref_addr[bank]),
      .wdata      ({8'd0, ref_wdata[bank % 2]}),
      .rdata      (ref_rdata[bank]),
      .bist_req   (ref_bist_req[bank]),
      .bist_error (ref_bist_error[bank])
    );
  end

  for (genvar macro = 0; macro < 2; macro++) begin : g_source
    porgy_sram_128x64 u_source (
      .clk        (clk),
      .reset      (reset_q),
      .ce         (src_ce[macro]),
      .we         (src_we),
      .addr       (src_addr),
      .wdata      ({4'd0, src_wdata[macro]}),
      .rdata      (src_rdata[macro]),
      .bist_req   (src_bist_req[macro]),
      .bist_error (src_bist_error[macro])
    );
  end

  // SAMPLE META THROUGH THE SRAM STAGE
  typedef struct packed {
    logic       in_window;
    logic [6:0] cell_index;
    logic       first;
    logic       last;
    logic [5:0] ax;
    logic [5:0] ay;
    logic       odd_x;
    logic       odd_y;
    logic [1:0] lane_even;
    logic [1:0] lane_odd;
    logic       src_macro;
    logic       src_pixel;
  } meta_t;

  meta_t read_meta;
  meta_t hold_meta;
  logic  read_valid;
  logic  hold_valid;

  always_ff @(posedge clk) begin
    if (clear) begin
      read_valid <= 1'b0;
    end else if (front_advance) begin
      read_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      read_meta.in_window <= in_window;
      read_meta.cell_index <= out_tile.cell_index;
      read_meta.first <= out_tile.first_of_cell && out_col == 4'd0 && out_row == 4'd0;
      read_meta.last <= out_tile.last_of_cell && out_tile_last;
      read_meta.ax <= position_ax;
      read_meta.ay <= position_ay;
      read_meta.odd_x <= dx[0];
      read_meta.odd_y <= dy[0];
      read_meta.lane_even <= ref_lane[0];
      read_meta.lane_odd <= ref_lane[1];
      read_meta.src_macro <= out_col[1];
      read_meta.src_pixel <= out_col[0];
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      hold_valid <= 1'b0;
    end else if (back_advance) begin
      hold_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (back_advance) begin
      hold_meta <= read_meta;
    end
  end

  // CAPTURE
  typedef struct packed {
    logic       in_window;
    logic [6:0] cell_index;
    logic       first;
    logic       last;
    logic [29:0] src;
  } pair_meta_t;

  logic [29:0]  capture_ref [4];
  logic         capture_valid;
  logic [5:0]   capture_ax;
  logic [5:0]   capture_ay;
  logic         capture_odd_x;
  logic         capture_odd_y;
  pair_meta_t   capture_meta;

  always_ff @(posedge clk) begin
    if (clear) begin
      capture_valid <= 1'b0;
    end else if (back_advance) begin
      capture_valid <= hold_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (back_advance && hold_valid) begin
      for (int bank = 0; bank < 4; bank += 2) begin
        capture_ref[bank] <= ref_rdata[bank][30 * hold_meta.lane_even +: 30];
        capture_ref[bank + 1] <= ref_rdata[bank + 1][30 * hold_meta.lane_odd +: 30];
      end
      capture_meta.src <= src_rdata[hold_meta.src_macro][30 * hold_meta.src_pixel +: 30];
      capture_meta.in_window <= hold_meta.in_window;
      capture_meta.cell_index <= hold_meta.cell_index;
      capture_meta.first <= hold_meta.first;
      capture_meta.last <= hold_meta.last;
      capture_ax <= hold_meta.ax;
      capture_ay <= hold_meta.ay;
      capture_odd_x <= hold_meta.odd_x;
      capture_odd_y <= hold_meta.odd_y;
    end
  end

  // BILINEAR PASSES
  // The three channels share LANES lanes, one pass a cycle, so a sample takes PASSES cycles of the
  // STATS_CYCLES between samples. The capture registers hold until the next sample arrives.
  localparam int LANES = (3 + STATS_CYCLES - 1) / STATS_CYCLES;
  localparam int PASSES = (3 + LANES - 1) / LANES;

  logic [1:0] pass_count;
  logic       pass_on;
  logic [1:0] pass;
  logic       pass_last;

  assign pass_on = capture_valid || pass_count != 2'd0;
  assign pass = capture_valid ? 2'd0 : pass_count;
  assign pass_last = pass == 2'(PASSES - 1);

  always_ff @(posedge clk) begin
    if (clear) begin
      pass_count <= '0;
    end else if (back_advance) begin
      pass_count <= (pass_on && !pass_last) ? pass + 2'd1 : 2'd0;
    end
  end

  // BILINEAR 1: NEIGHBOURS AND ROW DIFFERENCES
  logic [9:0]         neighbour [4][3];       // p00 p10 p01 p11, channel R G B
  logic [1:0]         lane_channel [LANES];
  logic               b1_valid;
  logic               b1_last;
  logic [1:0]         b1_channel [LANES];
  logic [9:0]         b1_p00 [LANES];
  logic [9:0]         b1_p01 [LANES];
  logic signed [10:0] b1_d0 [LANES];
  logic signed [10:0] b1_d1 [LANES];
  logic [5:0]         b1_ax;
  logic [5:0]         b1_ay;
  pair_meta_t         b1_meta;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int channel = 0; channel < 3; channel++) begin
        neighbour[k][channel] = capture_ref[{capture_odd_y ^ k[1], capture_odd_x ^ k[0]}][20 - 10 * channel +: 10];
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lane_channel[lane] = 2'(pass * 2'(LANES) + 2'(lane));
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      b1_valid <= 1'b0;
    end else if (back_advance) begin
      b1_valid <= pass_on;
    end
  end

  always_ff @(posedge clk) begin
    if (back_advance && pass_on) begin
      b1_last <= pass_last;
      for (int lane = 0; lane < LANES; lane++) begin
        b1_channel[lane] <= lane_channel[lane];
        b1_p00[lane] <= neighbour[0][lane_channel[lane]];
        b1_p01[lane] <= neighbour[2][lane_channel[lane]];
        b1_d0[lane] <= 11'(neighbour[1][lane_channel[lane]]) - 11'(neighbour[0][lane_channel[lane]]);
        b1_d1[lane] <= 11'(neighbour[3][lane_channel[lane]]) - 11'(neighbour[2][lane_channel[lane]]);
      end
      b1_ax <= capture_ax;
      b1_ay <= capture_ay;
      b1_meta <= capture_meta;
    end
  end

  // BILINEAR 2: HORIZONTAL
  logic               b2_valid;
  logic               b2_last;
  logic [1:0]         b2_channel [LANES];
  logic signed [17:0] b2_h0 [LANES];
  logic signed [17:0] b2_h1 [LANES];
  logic [5:0]         b2_ay;
  pair_meta_t         b2_meta;

  always_ff @(posedge clk) begin
    if (clear) begin
      b2_valid <= 1'b0;
    end else if (back_advance) begin
      b2_valid <= b1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (back_advance && b1_valid) begin
      b2_last <= b1_last;
      for (int lane = 0; lane < LANES; lane++) begin
        b2_channel[lane] <= b1_channel[lane];
        b2_h0[lane] <= $signed({2'b00, b1_p00[lane], 6'd0}) + $signed({1'b0, b1_ax}) * b1_d0[lane];
        b2_h1[lane] <= $signed({2'b00, b1_p01[lane], 6'd0}) + $signed({1'b0, b1_ax}) * b1_d1[lane];
      end
      b2_ay <= b1_ay;
      b2_meta <= b1_meta;
    end
  end

  // BILINEAR 3: VERTICAL DIFFERENCE
  logic               b3_valid;
  logic               b3_last;
  logic [1:0]         b3_channel [LANES];
  logic signed [17:0] b3_h0 [LANES];
  logic signed [17:0] b3_dh [LANES];
  logic [5:0]         b3_ay;
  pair_meta_t         b3_meta;

  always_ff @(posedge clk) begin
    if (clear) begin
      b3_valid <= 1'b0;
    end else if (back_advance) begin
      b3_valid <= b2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (back_advance && b2_valid) begin
      b3_last <= b2_last;
      for (int lane = 0; lane < LANES; lane++) begin
        b3_channel[lane] <= b2_channel[lane];
        b3_h0[lane] <= b2_h0[lane];
        b3_dh[lane] <= b2_h1[lane] - b2_h0[lane];
      end
      b3_ay <= b2_ay;
      b3_meta <= b2_meta;
    end
  end

  // BILINEAR 4: VERTICAL PARTIAL PRODUCTS
  logic               b4_valid;
  logic               b4_last;
  logic [1:0]         b4_channel [LANES];
  logic signed [17:0] b4_h0 [LANES];
  logic signed [20:0] b4_low [LANES];        // ay[2:0] * dh
  logic signed [20:0] b4_high [LANES];       // ay[5:3] * dh
  pair_meta_t         b4_meta;

  always_ff @(posedge clk) begin
    if (clear) begin
      b4_valid <= 1'b0;
    end else if (back_advance) begin
      b4_valid <= b3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (back_advance && b3_valid) begin
      b4_last <= b3_last;
      for (int lane = 0; lane < LANES; lane++) begin
        b4_channel[lane] <= b3_channel[lane];
        b4_h0[lane] <= b3_h0[lane];
        b4_low[lane] <= $signed({1'b0, b3_ay[2:0]}) * b3_dh[lane];
        b4_high[lane] <= $signed({1'b0, b3_ay[5:3]}) * b3_dh[lane];
      end
      b4_meta <= b3_meta;
    end
  end

  // BILINEAR 5: VERTICAL SUM
  logic signed [24:0] vertical [LANES];
  logic [29:0]        sample_early;          // channels of the passes before the last
  logic [29:0]        sample;

  always_comb begin
    sample = sample_early;
    for (int lane = 0; lane < LANES; lane++) begin
      vertical[lane] = (25'(b4_h0[lane]) <<< 6) + (25'(b4_high[lane]) <<< 3) + 25'(b4_low[lane]) + 25'sd2048;
      for (int channel = 0; channel < 3; channel++) begin
        if (b4_channel[lane] == 2'(channel)) begin
          sample[20 - 10 * channel +: 10] = vertical[lane][21:12];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (back_advance && b4_valid) begin
      sample_early <= sample;
    end
  end

  // OUTPUT QUEUE
  // Three entries cover the two cycles between the advance decision and the back's last push.
  typedef struct packed {
    logic [6:0]  cell_index;
    logic        first;
    logic        last;
    logic        in_window;
    logic [29:0] src;
    logic [29:0] ref_sample;
  } pair_t;

  localparam int GAP_W = (STATS_CYCLES > 2) ? 2 : 1;

  pair_t              out_queue [3];
  pair_t              push_pair;
  pair_t              head_pair;
  logic [1:0]         out_head;
  logic [1:0]         out_tail;
  logic [1:0]         out_count;
  logic [1:0]         out_count_next;
  logic               out_push;
  logic               out_pop;
  logic [GAP_W-1:0]   gap;
  logic               advance_early;
  logic               advance_late;

  assign out_push = back_advance && b4_valid && b4_last;
  assign out_pop = pair_valid && pair_ready;
  assign out_count_next = out_count + 2'(out_push) - 2'(out_pop);
  assign front_advance = advance_early;
  assign back_advance = advance_late;

  always_ff @(posedge clk) begin
    if (clear) begin
      out_head <= '0;
      out_tail <= '0;
      out_count <= '0;
      gap <= '0;
      advance_early <= 1'b1;
      advance_late <= 1'b1;
    end else begin
      out_count <= out_count_next;
      advance_early <= (out_count_next <= 2'd1);
      advance_late <= advance_early;
      if (out_push) begin
        out_tail <= (out_tail == 2'd2) ? 2'd0 : out_tail + 2'd1;
      end
      if (out_pop) begin
        out_head <= (out_head == 2'd2) ? 2'd0 : out_head + 2'd1;
        gap <= GAP_W'(STATS_CYCLES - 1);
      end else if (gap != '0) begin
        gap <= gap - 1'b1;
      end
    end
  end

  always_comb begin
    push_pair.cell_index = b4_meta.cell_index;
    push_pair.first = b4_meta.first;
    push_pair.last = b4_meta.last;
    push_pair.in_window = b4_meta.in_window;
    push_pair.src = b4_meta.src;
    push_pair.ref_sample = sample;
  end

  always_ff @(posedge clk) begin
    if (out_push) begin
      out_queue[out_tail] <= push_pair;
    end
  end

  assign head_pair = out_queue[out_head];
  assign pair_valid = out_count != 2'd0 && gap == '0;
  assign pair_cell = head_pair.cell_index;
  assign pair_first = head_pair.first;
  assign pair_last = head_pair.last;
  assign pair_inside = head_pair.in_window;
  assign pair_src = head_pair.src;
  assign pair_ref = head_pair.ref_sample;

  // Unit clock gating is left to synthesis, so scan_en has no load here.
  logic unused;

  assign unused = scan_en;

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (!clear) begin
      assert (!(out_push && out_count == 2'd3 && !out_pop))
        else $error("sampler output queue overflow");
    end
  end

endmodule
