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
  logic walk_advance;                         // copies of front_advance for the walk, the reads and the writes
  logic take_advance;
  logic beat_advance;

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
    .advance           (walk_advance),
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

  // HEAD TILES
  // The entries at queue_issue and queue_out are copied into registers a cycle behind the pointers,
  // with the bounds and bases that the address stage needs. A pointer moves with a tile's last sample,
  // the next tile's first sample comes at least STATS_CYCLES cycles later, and a tile is pushed long
  // before its first sample, so a copy is always current when it is used.
  typedef struct packed {
    logic [6:0]  cell_index;
    logic        first_of_cell;
    logic        last_of_cell;
    logic        window;
    logic [10:0] x_low;                       // xbase
    logic [11:0] x_high;                      // xbase + xspan
    logic [10:0] y_low;                       // ybase
    logic [11:0] y_high;                      // ybase + yspan
    logic [2:0]  word_base;                   // -xbase / 8, modulo 8
    logic [4:0]  slot_base;                   // ref_slot - ybase / 2, modulo 32
    logic [4:0]  src_slot;
  } head_t;

  tile_info_t out_tile;
  logic [3:0] out_slot [4];                   // one-hot queue_out, a copy for each quarter of the entry bits
  head_t      head;
  logic [5:0] issue_rows;
  logic [6:0] issue_rows_less;                // issue_rows - 1

  assign issue_info = queue[queue_issue[1:0]];

  always_comb begin
    for (int j = 0; j < $bits(tile_info_t); j++) begin
      out_tile[j] = 1'b0;
      for (int slot = 0; slot < 4; slot++) begin
        out_tile[j] = out_tile[j] | (out_slot[j * 4 / $bits(tile_info_t)][slot] & queue[slot][j]);
      end
    end
  end

  logic               take;
  logic               out_tile_last;

  (* keep *)
  always_ff @(posedge clk) begin
    for (int copy = 0; copy < 4; copy++) begin
      if (clear) begin
        out_slot[copy] <= 4'b0001;
      end else if (take && out_tile_last) begin
        out_slot[copy] <= {out_slot[copy][2:0], out_slot[copy][3]};
      end
    end
  end

  always_ff @(posedge clk) begin
    issue_rows <= issue_info.window ? 6'(issue_info.yspan) + 6'd1 : 6'd0;
    issue_rows_less <= issue_info.window ? 7'(issue_info.yspan) : 7'h7F;
    head.cell_index <= out_tile.cell_index;
    head.first_of_cell <= out_tile.first_of_cell;
    head.last_of_cell <= out_tile.last_of_cell;
    head.window <= out_tile.window;
    head.x_low <= {out_tile.xbase_beat, 3'b000};
    head.x_high <= {1'b0, out_tile.xbase_beat, 3'b000} + 12'(out_tile.xspan);
    head.y_low <= {out_tile.ybase_pair, 1'b0};
    head.y_high <= {1'b0, out_tile.ybase_pair, 1'b0} + 12'(out_tile.yspan);
    head.word_base <= 3'(-out_tile.xbase_beat[2:0]);
    head.slot_base <= out_tile.ref_slot - out_tile.ybase_pair[4:0];
    head.src_slot <= out_tile.src_slot;
  end

  // ROWS RECEIVED
  // A tile's first sample waits for its whole reference window, a row's first sample for its source row.
  // The rows that an issue uses are taken off the counts a cycle later. The counts are compared only at
  // the next tile's or row's first sample, which is many samples later.
  logic [6:0] ref_rows_ready;
  logic [5:0] src_rows_ready;
  logic       ref_row_done;
  logic       src_row_done;
  logic [6:0] window_taken;                   // rows of the window taken in the last cycle
  logic [6:0] window_taken_less;              // the same less one
  logic       row_taken;
  logic [6:0] ref_rows_kept;                  // ref_rows_ready after the taken window
  logic [6:0] ref_rows_grown;                 // the same with one more row
  logic       window_ready;
  logic       row_ready;
  logic       issue;

  assign window_ready = ref_rows_ready >= 7'(issue_rows);
  assign row_ready = src_rows_ready != 6'd0;
  assign sample_go = (!sample_tile_first || window_ready) && (!sample_row_first || row_ready);
  assign issue = sample_ready && sample_go && walk_advance;
  assign ref_rows_kept = ref_rows_ready - window_taken;
  assign ref_rows_grown = ref_rows_ready - window_taken_less;

  always_ff @(posedge clk) begin
    if (clear) begin
      ref_rows_ready <= '0;
      src_rows_ready <= '0;
      window_taken <= '0;
      window_taken_less <= 7'h7F;
      row_taken <= 1'b0;
      queue_issue <= '0;
    end else begin
      window_taken <= (issue && sample_tile_first) ? 7'(issue_rows) : 7'd0;
      window_taken_less <= (issue && sample_tile_first) ? issue_rows_less : 7'h7F;
      row_taken <= issue && sample_row_first;
      ref_rows_ready <= ref_row_done ? ref_rows_grown : ref_rows_kept;
      if (src_row_done && !row_taken) begin
        src_rows_ready <= src_rows_ready + 6'd1;
      end else if (!src_row_done && row_taken) begin
        src_rows_ready <= src_rows_ready - 6'd1;
      end
      if (issue && sample_tile_last) begin
        queue_issue <= queue_issue + 3'd1;
      end
    end
  end

  // ADDRESS STAGE
  // With xbase a multiple of 8 and ybase even, the window offsets dx and dy keep the low bits of the
  // position, and the rest of the offset is folded into the bases of the head copy.
  logic [3:0]         out_col;
  logic [3:0]         out_row;
  logic signed [14:0] x_wide;
  logic signed [14:0] y_wide;
  logic               in_window;
  logic               x_odd;
  logic               y_odd;
  logic [2:0]         ref_word [2];
  logic [1:0]         ref_lane [2];
  logic [4:0]         ref_pair_slot [2];
  logic [4:0]         src_row_slot;

  assign take = position_valid && take_advance;
  assign out_tile_last = out_col == 4'd15 && out_row == 4'd14;
  assign x_wide = 15'(position_xi);
  assign y_wide = 15'(position_yi);
  assign in_window = head.window && x_wide >= $signed({4'd0, head.x_low}) && x_wide < $signed({3'd0, head.x_high})
                     && y_wide >= $signed({4'd0, head.y_low}) && y_wide < $signed({3'd0, head.y_high});
  assign x_odd = position_xi[0];
  assign y_odd = position_yi[0];
  assign src_row_slot = head.src_slot + 5'(out_row);

  // Bank {q, p} holds the neighbour with y parity q and x parity p, in the row pair and beat word of that pixel.
  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      ref_lane[parity] = 2'((3'(position_xi[2:0]) + 3'(x_odd != 1'(parity))) >> 1);
    end
    ref_word[0] = position_xi[5:3] + head.word_base + 3'(position_xi[2:0] == 3'd7);
    ref_word[1] = position_xi[5:3] + head.word_base;
    ref_pair_slot[0] = head.slot_base + 5'(position_yi[5:1]) + 5'(y_odd);
    ref_pair_slot[1] = head.slot_base + 5'(position_yi[5:1]);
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
      ref_slots_free <= take && out_tile_last && head.window && !clear;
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

  assign write_ref = beat_advance && !position_valid && beat_valid && beat_ref;
  assign write_src = beat_advance && !position_valid && beat_valid && !beat_ref;
  assign beat_ready = beat_advance && !position_valid && (beat_ref || src_half);
  assign ref_row_done = write_ref && beat_last;
  assign src_row_done = write_src && src_half && beat_last;

  always_ff @(posedge clk) begin
    if (clear) begin
      ref_ce <= '0;
      src_ce <= '0;
      src_half <= 1'b0;
    end else if (take_advance) begin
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
    if (take_advance) begin
      if (position_valid) begin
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
      read_meta.cell_index <= head.cell_index;
      read_meta.first <= head.first_of_cell && out_col == 4'd0 && out_row == 4'd0;
      read_meta.last <= head.last_of_cell && out_tile_last;
      read_meta.ax <= position_ax;
      read_meta.ay <= position_ay;
      read_meta.odd_x <= x_odd;
      read_meta.odd_y <= y_odd;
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

  // CARRY-SAVE ADDERS
  // The bilinear sums are kept modulo 2^22, which holds every result in full.
  typedef struct packed {
    logic [21:0] carry;
    logic [21:0] sum;
  } carry_save_t;

  function automatic carry_save_t compress(input logic [21:0] x, input logic [21:0] y, input logic [21:0] z);
    compress.sum = x ^ y ^ z;
    compress.carry = ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // Radix-4 Booth digits of an unsigned weight: digit k is -2 * w[2k+1] + w[2k] + w[2k-1], and the
  // top digit is never negative.
  typedef struct packed {
    logic [6:0] one;                          // digit is +1 or -1
    logic [6:0] two;                          // digit is +2 or -2
    logic [6:0] negative;
  } digits_t;

  // The digits are formed in plain vectors, since Icarus cannot index a struct member in a loop.
  function automatic digits_t booth(input logic [11:0] weight);
    logic [14:0] bits;
    logic [6:0]  one;
    logic [6:0]  two;
    logic [6:0]  negative;
    bits = {2'b00, weight, 1'b0};
    for (int k = 0; k < 7; k++) begin
      one[k] = bits[2 * k + 1] ^ bits[2 * k];
      two[k] = (bits[2 * k + 2] && !bits[2 * k + 1] && !bits[2 * k])
               || (!bits[2 * k + 2] && bits[2 * k + 1] && bits[2 * k]);
      negative[k] = bits[2 * k + 2];
    end
    booth = {one, two, negative};
  endfunction

  // Booth rows of digits times a signed value, shifted left by shift + 2k. A negative row is the
  // complement, and its +1 goes into the next row's empty low bits.
  function automatic logic [21:0] booth_row(input digits_t digits, input logic signed [11:0] value,
                                            input int k, input int shift);
    logic [21:0] multiple;
    logic [6:0]  one;
    logic [6:0]  two;
    logic [6:0]  negative;
    one = digits.one;
    two = digits.two;
    negative = digits.negative;
    multiple = (one[k] ? 22'(value) : 22'd0) | (two[k] ? 22'(value) << 1 : 22'd0);
    booth_row = (multiple ^ {22{negative[k]}}) << (shift + 2 * k);
    if (k > 0) begin
      booth_row = booth_row | (22'(negative[k - 1]) << (shift + 2 * k - 2));
    end
  endfunction

  // SAMPLE WEIGHTS
  // The bilinear sum is taken as 4096 p00 + 64 ax d0 + 64 ay e + ax ay f + 2048, with d0 = p10 - p00,
  // e = p01 - p00 and f = p11 - p10 - p01 + p00, which is the separable form expanded. The weight
  // ax * ay is multiplied out in carry-save form in the hold stage and resolved in the capture stage.
  logic [11:0] weight_rows [6];
  logic [5:0]  meta_ay;                        // read_meta.ay, which Icarus cannot index in a loop
  carry_save_t       weight_first0;
  carry_save_t       weight_first1;
  carry_save_t       weight_second;
  carry_save_t       weight_third;
  logic [11:0] hold_weight_sum;
  logic [11:0] hold_weight_carry;

  always_comb begin
    meta_ay = read_meta.ay;
    for (int i = 0; i < 6; i++) begin
      weight_rows[i] = meta_ay[i] ? 12'(read_meta.ax) << i : 12'd0;
    end
    weight_first0 = compress(22'(weight_rows[0]), 22'(weight_rows[1]), 22'(weight_rows[2]));
    weight_first1 = compress(22'(weight_rows[3]), 22'(weight_rows[4]), 22'(weight_rows[5]));
    weight_second = compress(weight_first0.sum, weight_first0.carry, weight_first1.sum);
    weight_third = compress(weight_second.sum, weight_second.carry, weight_first1.carry);
  end

  always_ff @(posedge clk) begin
    if (back_advance) begin
      hold_meta <= read_meta;
      hold_weight_sum <= weight_third.sum[11:0];
      hold_weight_carry <= weight_third.carry[11:0];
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
  digits_t      capture_ax;
  digits_t      capture_ay;
  digits_t      capture_axy;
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
      capture_ax <= booth(12'(hold_meta.ax));
      capture_ay <= booth(12'(hold_meta.ay));
      capture_axy <= booth(hold_weight_sum + hold_weight_carry);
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
  logic [1:0] next_pass;
  logic       next_odd_x;
  logic       next_odd_y;

  assign pass_on = capture_valid || pass_count != 2'd0;
  assign pass = capture_valid ? 2'd0 : pass_count;
  assign pass_last = pass == 2'(PASSES - 1);
  assign next_pass = hold_valid ? 2'd0 : (pass_on && !pass_last) ? pass + 2'd1 : 2'd0;
  assign next_odd_x = hold_valid ? hold_meta.odd_x : capture_odd_x;
  assign next_odd_y = hold_valid ? hold_meta.odd_y : capture_odd_y;

  always_ff @(posedge clk) begin
    if (clear) begin
      pass_count <= '0;
    end else if (back_advance) begin
      pass_count <= (pass_on && !pass_last) ? pass + 2'd1 : 2'd0;
    end
  end

  // NEIGHBOUR SELECTS
  // One select bit for each neighbour, bank and channel, registered with the pass that uses it, so
  // that the first bilinear stage is a single AND-OR ahead of its subtracters. Several are equal, and
  // are kept apart to split the loads.
  logic [11:0] neighbour_select [LANES][4];   // bit 3 * bank + channel

  (* keep *)
  always_ff @(posedge clk) begin
    if (back_advance) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int k = 0; k < 4; k++) begin
          for (int bank = 0; bank < 4; bank++) begin
            for (int channel = 0; channel < 3; channel++) begin
              neighbour_select[lane][k][3 * bank + channel] <=
                2'(bank) == {next_odd_y ^ 1'(k / 2), next_odd_x ^ 1'(k % 2)}
                && 2'(channel) == 2'(next_pass * 2'(LANES) + 2'(lane));
            end
          end
        end
      end
    end
  end

  // BILINEAR 1: NEIGHBOURS AND FIRST DIFFERENCES
  logic [9:0]         neighbour [LANES][4];   // p00 p10 p01 p11
  logic [1:0]         lane_channel [LANES];
  logic               b1_valid;
  logic               b1_last;
  logic [1:0]         b1_channel [LANES];
  logic [9:0]         b1_p00 [LANES];
  logic signed [10:0] b1_d0 [LANES];          // p10 - p00
  logic signed [10:0] b1_e [LANES];           // p01 - p00
  logic signed [10:0] b1_d1 [LANES];          // p11 - p01
  digits_t            b1_ax;
  digits_t            b1_ay;
  digits_t            b1_axy;
  pair_meta_t         b1_meta;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_channel[lane] = 2'(pass * 2'(LANES) + 2'(lane));
      for (int k = 0; k < 4; k++) begin
        neighbour[lane][k] = '0;
        for (int bank = 0; bank < 4; bank++) begin
          for (int channel = 0; channel < 3; channel++) begin
            if (neighbour_select[lane][k][3 * bank + channel]) begin
              neighbour[lane][k] = neighbour[lane][k] | capture_ref[bank][20 - 10 * channel +: 10];
            end
          end
        end
      end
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
        b1_p00[lane] <= neighbour[lane][0];
        b1_d0[lane] <= 11'(neighbour[lane][1]) - 11'(neighbour[lane][0]);
        b1_e[lane] <= 11'(neighbour[lane][2]) - 11'(neighbour[lane][0]);
        b1_d1[lane] <= 11'(neighbour[lane][3]) - 11'(neighbour[lane][2]);
      end
      b1_ax <= capture_ax;
      b1_ay <= capture_ay;
      b1_axy <= capture_axy;
      b1_meta <= capture_meta;
    end
  end

  // BILINEAR 2: SECOND DIFFERENCE AND THE ax AND ay PRODUCTS
  // Rows: p00 * 4096 + 2048, four rows of 64 ax d0 and four of 64 ay e, reduced to four.
  logic [21:0]        linear_rows [LANES][9];
  carry_save_t        linear_step;             // one adder's result, split into the plain arrays below
  logic [21:0]        linear_first_sum [LANES][3];
  logic [21:0]        linear_first_carry [LANES][3];
  logic [21:0]        linear_second_sum [LANES][2];
  logic [21:0]        linear_second_carry [LANES][2];
  logic               b2_valid;
  logic               b2_last;
  logic [1:0]         b2_channel [LANES];
  logic signed [11:0] b2_f [LANES];
  logic [21:0]        b2_partial [LANES][4];
  digits_t            b2_axy;
  pair_meta_t         b2_meta;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      linear_rows[lane][0] = {b1_p00[lane], 1'b1, 11'd0};
      for (int k = 0; k < 4; k++) begin
        linear_rows[lane][1 + k] = booth_row(b1_ax, 12'(b1_d0[lane]), k, 6);
        linear_rows[lane][5 + k] = booth_row(b1_ay, 12'(b1_e[lane]), k, 6);
      end
      for (int g = 0; g < 3; g++) begin
        linear_step = compress(linear_rows[lane][3 * g], linear_rows[lane][3 * g + 1],
                               linear_rows[lane][3 * g + 2]);
        linear_first_sum[lane][g] = linear_step.sum;
        linear_first_carry[lane][g] = linear_step.carry;
      end
      linear_step = compress(linear_first_sum[lane][0], linear_first_carry[lane][0], linear_first_sum[lane][1]);
      linear_second_sum[lane][0] = linear_step.sum;
      linear_second_carry[lane][0] = linear_step.carry;
      linear_step = compress(linear_first_carry[lane][1], linear_first_sum[lane][2], linear_first_carry[lane][2]);
      linear_second_sum[lane][1] = linear_step.sum;
      linear_second_carry[lane][1] = linear_step.carry;
    end
  end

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
        b2_f[lane] <= 12'(b1_d1[lane]) - 12'(b1_d0[lane]);
        b2_partial[lane][0] <= linear_second_sum[lane][0];
        b2_partial[lane][1] <= linear_second_carry[lane][0];
        b2_partial[lane][2] <= linear_second_sum[lane][1];
        b2_partial[lane][3] <= linear_second_carry[lane][1];
      end
      b2_axy <= b1_axy;
      b2_meta <= b1_meta;
    end
  end

  // BILINEAR 3: THE ax ay PRODUCT
  // Seven rows of ax ay f join the four partial sums, which are first reduced to three. The adders'
  // results are kept as {carry, sum} vectors, since Icarus cannot take a member of an array element.
  logic [21:0]        cross_rows [LANES][7];
  logic [43:0]        cross_early [LANES];
  logic [43:0]        cross_first [LANES][3];
  logic [43:0]        cross_second [LANES][2];
  logic               b3_valid;
  logic               b3_last;
  logic [1:0]         b3_channel [LANES];
  logic [21:0]        b3_partial [LANES][5];
  pair_meta_t         b3_meta;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int k = 0; k < 7; k++) begin
        cross_rows[lane][k] = booth_row(b2_axy, b2_f[lane], k, 0);
      end
      cross_early[lane] = compress(b2_partial[lane][0], b2_partial[lane][1], b2_partial[lane][2]);
      cross_first[lane][0] = compress(cross_rows[lane][0], cross_rows[lane][1], cross_rows[lane][2]);
      cross_first[lane][1] = compress(cross_rows[lane][3], cross_rows[lane][4], cross_rows[lane][5]);
      cross_first[lane][2] = compress(cross_rows[lane][6], cross_early[lane][21:0], cross_early[lane][43:22]);
      cross_second[lane][0] = compress(cross_first[lane][0][21:0], cross_first[lane][0][43:22], cross_first[lane][1][21:0]);
      cross_second[lane][1] = compress(cross_first[lane][1][43:22], cross_first[lane][2][21:0],
                                       cross_first[lane][2][43:22]);
    end
  end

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
        b3_partial[lane][0] <= cross_second[lane][0][21:0];
        b3_partial[lane][1] <= cross_second[lane][0][43:22];
        b3_partial[lane][2] <= cross_second[lane][1][21:0];
        b3_partial[lane][3] <= cross_second[lane][1][43:22];
        b3_partial[lane][4] <= b2_partial[lane][3];
      end
      b3_meta <= b2_meta;
    end
  end

  // BILINEAR 4: REDUCTION TO TWO
  logic [43:0]        final_first [LANES];
  logic [43:0]        final_second [LANES];
  logic [43:0]        final_third [LANES];
  logic               b4_valid;
  logic               b4_last;
  logic [1:0]         b4_channel [LANES];
  logic [21:0]        b4_sum [LANES];
  logic [21:0]        b4_carry [LANES];
  pair_meta_t         b4_meta;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      final_first[lane] = compress(b3_partial[lane][0], b3_partial[lane][1], b3_partial[lane][2]);
      final_second[lane] = compress(final_first[lane][21:0], final_first[lane][43:22], b3_partial[lane][3]);
      final_third[lane] = compress(final_second[lane][21:0], final_second[lane][43:22], b3_partial[lane][4]);
    end
  end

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
        b4_sum[lane] <= final_third[lane][21:0];
        b4_carry[lane] <= final_third[lane][43:22];
      end
      b4_meta <= b3_meta;
    end
  end

  // BILINEAR 5: SUM
  logic [21:0]        vertical [LANES];
  logic [29:0]        sample_early;          // channels of the passes before the last
  logic [29:0]        sample;

  always_comb begin
    sample = sample_early;
    for (int lane = 0; lane < LANES; lane++) begin
      vertical[lane] = b4_sum[lane] + b4_carry[lane];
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

  // Copies of advance_early, each for one group of loads
  (* keep *)
  always_ff @(posedge clk) begin
    if (clear) begin
      walk_advance <= 1'b1;
      take_advance <= 1'b1;
      beat_advance <= 1'b1;
    end else begin
      walk_advance <= (out_count_next <= 2'd1);
      take_advance <= (out_count_next <= 2'd1);
      beat_advance <= (out_count_next <= 2'd1);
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
  // Registers start at any value, so the checks wait until a clear has acted. The initial value serves
  // simulation only, and synthesis removes these flops with the assertions.
  logic checks_armed = 1'b0;
  logic out_moved;
  logic issue_moved;

  always_ff @(posedge clk) begin
    if (clear) begin
      checks_armed <= 1'b1;
    end
    out_moved <= (take && out_tile_last) || (tile_push && queue_write[1:0] == queue_out[1:0]);
    issue_moved <= (issue && sample_tile_last) || (tile_push && queue_write[1:0] == queue_issue[1:0]);
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !clear) begin
      assert (!(out_push && out_count == 2'd3 && !out_pop))
        else $error("sampler output queue overflow");
      assert (!(take && out_moved))
        else $error("sampler take from a stale head copy");
      assert (!(issue && sample_tile_first && issue_moved))
        else $error("sampler window check on a stale row count");
      assert (out_slot[0] == 4'b0001 << queue_out[1:0])
        else $error("sampler head select out of step");
    end
  end

endmodule
