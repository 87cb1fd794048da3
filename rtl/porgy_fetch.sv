// Stats fetch: tile walk, reference window of each tile, fabric reads and beat steering.
module porgy_fetch
  import porgy_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n_sync,
  input  logic         scan_en,
  input  logic         restart,

  // FABRIC READ MASTER
  output logic         mem_arvalid,
  input  logic         mem_arready,
  output logic [39:0]  mem_araddr,
  output logic [7:0]   mem_arlen,
  input  logic         mem_rvalid,
  output logic         mem_rready,
  input  logic [255:0] mem_rdata,
  input  logic [1:0]   mem_rresp,
  input  logic         mem_rlast,

  // STATS FRAME
  input  logic         stats_start,
  input  cfg_t         cfg_stats,
  input  logic         stats_abandon,
  output logic         fetch_idle,
  output logic         error_beat,

  // MESH READS
  output logic         mesh_req,
  output logic [7:0]   mesh_addr,
  input  logic         mesh_gnt,
  input  logic         mesh_rvalid,
  input  logic [31:0]  mesh_rdata,

  // TILES AND BEATS TO SAMPLER
  output logic         tile_valid,
  input  logic         tile_ready,
  output tile_t        tile,
  output logic         beat_valid,
  input  logic         beat_ready,
  output logic         beat_ref,
  output logic         beat_row_odd,
  output logic [4:0]   beat_slot,
  output logic [2:0]   beat_index,
  output logic         beat_last,
  output logic [255:0] beat_data,
  input  logic         src_row_free,
  input  logic         ref_slots_free,
  input  logic [4:0]   ref_slots_count
);

  // RESET
  logic reset_q;
  logic clear;
  logic running;
  logic dropping;

  (* keep *)
  always_ff @(posedge clk) begin
    reset_q <= !reset_n_sync;
  end

  assign clear = reset_q || restart || stats_start || stats_abandon;

  // FRAME SIZE
  logic [10:0] width_last;
  logic [10:0] height_last;

  assign width_last = 11'({cfg_stats.tiles_x, 7'd0}) + 11'({cfg_stats.tiles_x, 6'd0}) - 11'd1;
  assign height_last = 11'({cfg_stats.tiles_y, 7'd0}) - 11'({cfg_stats.tiles_y, 3'd0}) - 11'd1;

  // TILE WALK
  logic [3:0]  walk_tile_x;
  logic [3:0]  walk_tile_y;
  logic [3:0]  walk_cell_x;
  logic [6:0]  walk_cell;
  logic [10:0] walk_sx;
  logic [10:0] walk_sy;
  logic [10:0] walk_cell_sx;
  logic [10:0] walk_cell_sy;
  logic        walk_more;
  logic        walk_first;
  logic        walk_last;
  logic        warp_tile_ready;
  logic        walk_take;

  assign walk_first = walk_tile_x == 4'd0 && walk_tile_y == 4'd0;
  assign walk_last = walk_tile_x == cfg_stats.tiles_x - 4'd1 && walk_tile_y == cfg_stats.tiles_y - 4'd1;

  always_ff @(posedge clk) begin
    if (clear) begin
      walk_more <= stats_start && !reset_q && !restart && !stats_abandon;
      walk_tile_x <= '0;
      walk_tile_y <= '0;
      walk_cell_x <= '0;
      walk_cell <= '0;
      walk_sx <= '0;
      walk_sy <= '0;
      walk_cell_sx <= '0;
      walk_cell_sy <= '0;
    end else if (walk_take) begin
      if (walk_tile_x != cfg_stats.tiles_x - 4'd1) begin
        walk_tile_x <= walk_tile_x + 4'd1;
        walk_sx <= walk_sx + 11'd16;
      end else begin
        walk_tile_x <= '0;
        walk_sx <= walk_cell_sx;
        if (walk_tile_y != cfg_stats.tiles_y - 4'd1) begin
          walk_tile_y <= walk_tile_y + 4'd1;
          walk_sy <= walk_sy + 11'd15;
        end else begin
          walk_tile_y <= '0;
          walk_sy <= walk_cell_sy;
          walk_cell <= walk_cell + 7'd1;
          walk_more <= walk_cell != 7'(CELLS - 1);
          if (walk_cell_x != 4'(CELLS_X - 1)) begin
            walk_cell_x <= walk_cell_x + 4'd1;
            walk_cell_sx <= walk_cell_sx + 11'({cfg_stats.tiles_x, 4'd0});
            walk_sx <= walk_cell_sx + 11'({cfg_stats.tiles_x, 4'd0});
          end else begin
            walk_cell_x <= '0;
            walk_cell_sx <= '0;
            walk_sx <= '0;
            walk_cell_sy <= walk_sy + 11'd15;
            walk_sy <= walk_sy + 11'd15;
          end
        end
      end
    end
  end

  // TILE TABLE
  // Tiles wait here from the position pass through the window to the start of their reads.
  typedef struct packed {
    logic [6:0]  cell_index;
    logic        first_of_cell;
    logic        last_of_cell;
    logic [10:0] sx;
    logic [10:0] sy;
    logic        window;
    logic [10:0] xbase;
    logic [10:0] xlast;
    logic [10:0] ybase;
    logic [10:0] ylast;
  } entry_t;

  // The walk and the window pass write an entry's two parts in different cycles, so they are kept apart.
  typedef struct packed {
    logic [6:0]  cell_index;
    logic        first_of_cell;
    logic        last_of_cell;
    logic [10:0] sx;
    logic [10:0] sy;
  } place_t;

  typedef struct packed {
    logic        window;
    logic [10:0] xbase;
    logic [10:0] xlast;
    logic [10:0] ybase;
    logic [10:0] ylast;
  } window_t;

  place_t     table_place [4];
  window_t    table_window [4];
  logic [4:0] table_pairs [4];                 // reference row pairs of the window
  place_t     walk_place;
  window_t    box_window;
  entry_t     issue_entry;
  logic [2:0] table_walk;                      // next tile into the position pass
  logic [2:0] table_box;                       // tile whose window is being found
  logic [2:0] table_issue;                     // tile whose reads are next
  logic       table_space;

  assign table_space = 3'(table_walk - table_issue) != 3'd4;
  assign walk_take = walk_more && table_space && warp_tile_ready;

  // POSITION PASS
  logic               position_valid;
  logic signed [13:0] position_xi;
  logic signed [13:0] position_yi;
  logic [5:0]         position_ax;
  logic [5:0]         position_ay;
  logic               sample_ready;
  logic               sample_row_first;
  logic               sample_tile_first;
  logic               sample_tile_last;

  porgy_warp u_warp (
    .clk               (clk),
    .clear             (clear),
    .advance           (1'b1),
    .tiles_x           (cfg_stats.tiles_x),
    .tiles_y           (cfg_stats.tiles_y),
    .tile_valid        (walk_more && table_space),
    .tile_ready        (warp_tile_ready),
    .tile_sx           (walk_sx),
    .tile_sy           (walk_sy),
    .mesh_req          (mesh_req),
    .mesh_addr         (mesh_addr),
    .mesh_gnt          (mesh_gnt),
    .mesh_rvalid       (mesh_rvalid),
    .mesh_rdata        (mesh_rdata),
    .sample_ready      (sample_ready),
    .sample_row_first  (sample_row_first),
    .sample_tile_first (sample_tile_first),
    .sample_tile_last  (sample_tile_last),
    .sample_go         (1'b1),
    .position_valid    (position_valid),
    .position_xi       (position_xi),
    .position_yi       (position_yi),
    .position_ax       (position_ax),
    .position_ay       (position_ay)
  );

  // BOX OVER THE TILE'S SAMPLES
  logic [7:0]         box_count;
  logic signed [13:0] box_x_min;
  logic signed [13:0] box_x_max;
  logic signed [13:0] box_y_min;
  logic signed [13:0] box_y_max;
  logic               box_done;
  logic               clamp_done;
  logic               window_done;
  window_t            window_held;
  logic [4:0]         window_pairs;
  logic signed [14:0] clamp_x0;
  logic signed [14:0] clamp_x1;
  logic signed [14:0] clamp_y0;
  logic signed [14:0] clamp_y1;
  logic signed [14:0] x_high;
  logic signed [14:0] y_high;
  logic [10:0]        xbase;
  logic [10:0]        ybase;
  logic [10:0]        xbase_end;
  logic [10:0]        ybase_end;
  logic               has_window;

  assign x_high = 15'(box_x_max) + 15'sd1;
  assign y_high = 15'(box_y_max) + 15'sd1;
  assign xbase = {clamp_x0[10:3], 3'b000};
  assign ybase = {clamp_y0[10:1], 1'b0};
  assign xbase_end = xbase + 11'd63;
  assign ybase_end = ybase + 11'd31;
  assign has_window = clamp_x0 <= clamp_x1 && clamp_y0 <= clamp_y1;
  assign window_pairs = window_held.window ? 5'((window_held.ylast - window_held.ybase) >> 1) + 5'd1 : 5'd0;

  always_ff @(posedge clk) begin
    if (clear) begin
      box_count <= '0;
      box_done <= 1'b0;
      clamp_done <= 1'b0;
      window_done <= 1'b0;
      table_box <= '0;
    end else begin
      box_done <= 1'b0;
      clamp_done <= box_done;
      window_done <= clamp_done;
      if (position_valid) begin
        box_count <= (box_count == 8'd239) ? 8'd0 : box_count + 8'd1;
        box_done <= box_count == 8'd239;
      end
      if (window_done) begin
        table_box <= table_box + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (position_valid) begin
      if (box_count == 8'd0 || position_xi < box_x_min) box_x_min <= position_xi;
      if (box_count == 8'd0 || position_xi > box_x_max) box_x_max <= position_xi;
      if (box_count == 8'd0 || position_yi < box_y_min) box_y_min <= position_yi;
      if (box_count == 8'd0 || position_yi > box_y_max) box_y_max <= position_yi;
    end
    if (box_done) begin
      clamp_x0 <= (box_x_min < 0) ? 15'sd0 : 15'(box_x_min);
      clamp_y0 <= (box_y_min < 0) ? 15'sd0 : 15'(box_y_min);
      clamp_x1 <= (x_high > $signed({4'd0, width_last})) ? $signed({4'd0, width_last}) : x_high;
      clamp_y1 <= (y_high > $signed({4'd0, height_last})) ? $signed({4'd0, height_last}) : y_high;
    end
  end

  always_comb begin
    walk_place.cell_index = walk_cell;
    walk_place.first_of_cell = walk_first;
    walk_place.last_of_cell = walk_last;
    walk_place.sx = walk_sx;
    walk_place.sy = walk_sy;
    box_window.window = has_window;
    box_window.xbase = xbase;
    box_window.xlast = (clamp_x1[10:0] < xbase_end) ? clamp_x1[10:0] : xbase_end;
    box_window.ybase = ybase;
    box_window.ylast = (clamp_y1[10:0] < ybase_end) ? clamp_y1[10:0] : ybase_end;
  end

  always_ff @(posedge clk) begin
    if (walk_take) begin
      table_place[table_walk[1:0]] <= walk_place;
    end
    // The window is held a cycle so its row pair count enters the table as a register.
    if (clamp_done) begin
      window_held <= box_window;
    end
    if (window_done) begin
      table_window[table_box[1:0]] <= window_held;
      table_pairs[table_box[1:0]] <= window_pairs;
    end
  end

  // entry_t holds the fields of place_t, then those of window_t
  assign issue_entry = {table_place[table_issue[1:0]], table_window[table_issue[1:0]]};

  // CREDITS
  logic [5:0] src_free;                        // source row slots
  logic [5:0] ref_free;                        // reference row-pair slots
  logic [4:0] src_alloc;
  logic [4:0] ref_alloc;
  logic [4:0] tile_pairs;
  logic [4:0] pairs_here;
  logic [4:0] pairs_after;
  logic [2:0] issue_after;
  logic [5:0] ref_returned;
  logic       src_take;
  logic       tile_begin;

  // ISSUE STATE
  typedef enum logic [2:0] {
    ISSUE_IDLE,
    ISSUE_MULTIPLY,
    ISSUE_BASE,
    ISSUE_REF,
    ISSUE_SRC
  } issue_state_t;

  issue_state_t issue_state;
  entry_t       current;
  logic [3:0]   mult_step;
  logic [21:0]  ref_offset;
  logic [21:0]  src_offset;
  logic [34:0]  ref_row_addr;
  logic [34:0]  src_row_addr;
  logic [4:0]   ref_rows_left;
  logic [3:0]   src_rows_left;
  logic         split_second;
  logic [34:0]  row_addr;
  logic [3:0]   row_beats;
  logic [7:0]   row_room;
  logic         cand_valid;
  logic [34:0]  cand_addr;
  logic [2:0]   cand_len;
  logic         cand_free;
  logic [3:0]   mult_bit;
  logic [10:0]  ref_row;
  logic [10:0]  src_row;
  logic         arvalid_q;

  // TILE QUEUE TO SAMPLER
  tile_t      tile_queue [2];
  logic [1:0] tile_write;
  logic [1:0] tile_read;
  logic       tile_space;

  // RESPONSE QUEUE
  typedef struct packed {
    logic       window;
    logic [4:0] rows_last;                     // window rows minus one
    logic [2:0] beats_last;                    // beats a window row minus one
    logic [4:0] ref_slot;
    logic [4:0] src_slot;
  } response_t;

  response_t  response_queue [4];
  tile_t      issue_tile;
  response_t  issue_response;
  logic [2:0] response_write;
  logic [2:0] response_read;
  logic       response_space;

  assign tile_space = 2'(tile_write - tile_read) != 2'd2;
  assign response_space = 3'(response_write - response_read) != 3'd4;
  assign issue_after = table_issue + 3'd1;
  assign pairs_here = (window_done && table_box[1:0] == table_issue[1:0]) ? window_pairs : table_pairs[table_issue[1:0]];
  assign pairs_after = (window_done && table_box[1:0] == issue_after[1:0]) ? window_pairs : table_pairs[issue_after[1:0]];
  assign tile_begin = issue_state == ISSUE_IDLE && table_issue != table_box && tile_space && response_space
    && ref_free >= 6'(tile_pairs);
  assign cand_free = !cand_valid;
  assign row_addr = (issue_state == ISSUE_REF) ? ref_row_addr : src_row_addr;
  assign row_beats = (issue_state == ISSUE_REF) ? 4'(current.xlast[10:3] - current.xbase[10:3]) + 4'd1 : 4'd2;
  assign row_room = 8'd128 - 8'(row_addr[6:0]);
  assign src_take = issue_state == ISSUE_SRC && cand_free && src_free != 6'd0 && !split_second;
  assign mult_bit = 4'd10 - mult_step;

  // Icarus takes no variable bit select of a struct member, so the multiplier rows are copied out.
  assign ref_row = current.ybase;
  assign src_row = current.sy;

  always_comb begin
    issue_tile.cell_index = issue_entry.cell_index;
    issue_tile.first_of_cell = issue_entry.first_of_cell;
    issue_tile.last_of_cell = issue_entry.last_of_cell;
    issue_tile.sx = issue_entry.sx;
    issue_tile.sy = issue_entry.sy;
    issue_tile.window = issue_entry.window;
    issue_tile.xbase = issue_entry.xbase;
    issue_tile.xlast = issue_entry.xlast;
    issue_tile.ybase = issue_entry.ybase;
    issue_tile.ylast = issue_entry.ylast;
    issue_tile.ref_slot = ref_alloc;
    issue_tile.src_slot = src_alloc;
    issue_response.window = issue_entry.window;
    issue_response.rows_last = 5'(issue_entry.ylast - issue_entry.ybase);
    issue_response.beats_last = 3'(issue_entry.xlast[10:3] - issue_entry.xbase[10:3]);
    issue_response.ref_slot = ref_alloc;
    issue_response.src_slot = src_alloc;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      issue_state <= ISSUE_IDLE;
      table_walk <= '0;
      table_issue <= '0;
      cand_valid <= 1'b0;
      src_alloc <= '0;
      ref_alloc <= '0;
      tile_write <= '0;
      response_write <= '0;
    end else begin
      if (walk_take) begin
        table_walk <= table_walk + 3'd1;
      end
      case (issue_state)
        ISSUE_IDLE: begin
          if (tile_begin) begin
            current <= issue_entry;
            table_issue <= table_issue + 3'd1;
            tile_queue[tile_write[0]] <= issue_tile;
            tile_write <= tile_write + 2'd1;
            response_queue[response_write[1:0]] <= issue_response;
            response_write <= response_write + 3'd1;
            ref_alloc <= ref_alloc + tile_pairs;
            src_alloc <= src_alloc + 5'd15;
            mult_step <= '0;
            ref_offset <= '0;
            src_offset <= '0;
            issue_state <= ISSUE_MULTIPLY;
          end
        end

        // Row offsets y * stride, one bit a step
        ISSUE_MULTIPLY: begin
          ref_offset <= (ref_offset << 1) + (ref_row[mult_bit] ? 22'(cfg_stats.ref_stride) : 22'd0);
          src_offset <= (src_offset << 1) + (src_row[mult_bit] ? 22'(cfg_stats.src_stride) : 22'd0);
          mult_step <= mult_step + 4'd1;
          if (mult_step == 4'd10) begin
            issue_state <= ISSUE_BASE;
          end
        end

        ISSUE_BASE: begin
          ref_row_addr <= cfg_stats.ref_base + 35'(ref_offset) + 35'(current.xbase[10:3]);
          src_row_addr <= cfg_stats.src_base + 35'(src_offset) + 35'(current.sx[10:3]);
          ref_rows_left <= 5'(current.ylast - current.ybase);
          src_rows_left <= 4'd14;
          split_second <= 1'b0;
          if (current.window) begin
            issue_state <= ISSUE_REF;
          end else begin
            issue_state <= ISSUE_SRC;
          end
        end

        // Window rows, then source rows with a row credit each, split where a row would cross 4 KB
        ISSUE_REF, ISSUE_SRC: begin
          if (cand_free && (issue_state == ISSUE_REF || src_free != 6'd0 || split_second)) begin
            cand_valid <= 1'b1;
            if (split_second) begin
              cand_addr <= {row_addr[34:7] + 28'd1, 7'd0};
              cand_len <= 3'(row_beats - 4'(row_room) - 4'd1);
            end else begin
              cand_addr <= row_addr;
              cand_len <= (8'(row_beats) > row_room) ? 3'(row_room - 8'd1) : 3'(row_beats - 4'd1);
            end
            if (!split_second && 8'(row_beats) > row_room) begin
              split_second <= 1'b1;
            end else begin
              split_second <= 1'b0;
              if (issue_state == ISSUE_REF) begin
                ref_row_addr <= ref_row_addr + 35'(cfg_stats.ref_stride);
                ref_rows_left <= ref_rows_left - 5'd1;
                if (ref_rows_left == 5'd0) begin
                  issue_state <= ISSUE_SRC;
                end
              end else begin
                src_row_addr <= src_row_addr + 35'(cfg_stats.src_stride);
                src_rows_left <= src_rows_left - 4'd1;
                if (src_rows_left == 4'd0) begin
                  issue_state <= ISSUE_IDLE;
                end
              end
            end
          end
        end

        default: issue_state <= ISSUE_IDLE;
      endcase

      if (cand_valid && !arvalid_q) begin
        cand_valid <= 1'b0;
      end
    end
  end

  // The row pairs of the tile at table_issue are kept in a register that follows table_issue and the
  // table write, so the credit check does not wait for the table read.
  always_ff @(posedge clk) begin
    tile_pairs <= tile_begin ? pairs_after : pairs_here;
  end

  assign ref_returned = ref_free + (ref_slots_free ? 6'(ref_slots_count) : 6'd0);

  always_ff @(posedge clk) begin
    if (clear) begin
      src_free <= 6'd32;
      ref_free <= 6'd32;
    end else begin
      src_free <= src_free + 6'(src_row_free) - 6'(src_take);
      ref_free <= tile_begin ? ref_returned - 6'(tile_pairs) : ref_returned;
    end
  end

  // TILE QUEUE OUTPUT
  assign tile_valid = tile_write != tile_read;
  assign tile = tile_queue[tile_read[0]];

  always_ff @(posedge clk) begin
    if (clear) begin
      tile_read <= '0;
    end else if (tile_valid && tile_ready) begin
      tile_read <= tile_read + 2'd1;
    end
  end

  // ADDRESS PORT
  // A request on the port stays until it is accepted, also across an abandon. Only the valid register
  // and the accept register see mem_arready: the address loads while the port is empty, so each request
  // leaves one idle cycle after its handshake.
  logic [7:0] outstanding;
  logic       ar_accept_q;
  logic       burst_done;

  assign mem_arvalid = arvalid_q && reset_n_sync;
  assign mem_arlen[7:3] = '0;

  always_ff @(posedge clk) begin
    if (reset_q || restart) begin
      arvalid_q <= 1'b0;
    end else if (arvalid_q) begin
      arvalid_q <= !mem_arready;
    end else begin
      arvalid_q <= cand_valid && !stats_abandon;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q || restart) begin
      ar_accept_q <= 1'b0;
    end else begin
      ar_accept_q <= mem_arvalid && mem_arready;
    end
  end

  always_ff @(posedge clk) begin
    if (!arvalid_q) begin
      mem_araddr <= {cand_addr, 5'd0};
      mem_arlen[2:0] <= cand_len;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q || restart) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 8'(ar_accept_q) - 8'(burst_done);
    end
  end

  // READ DATA SKID BUFFER
  // mem_rready is a register, so two entries take the beat in flight when the buffer fills.
  logic [255:0] skid_data [2];
  logic [1:0]   skid_error;
  logic [1:0]   skid_last;
  logic [1:0]   skid_valid;
  logic         skid_write;
  logic         skid_read;
  logic         skid_push;
  logic         skid_pop;
  logic         rready_q;
  logic [1:0]   skid_count_next;

  assign skid_push = mem_rvalid && rready_q;
  assign skid_count_next = 2'(skid_valid[0]) + 2'(skid_valid[1]) + 2'(skid_push) - 2'(skid_pop);
  assign mem_rready = rready_q && reset_n_sync;

  always_ff @(posedge clk) begin
    if (reset_q || restart) begin
      skid_valid <= '0;
      skid_write <= 1'b0;
      skid_read <= 1'b0;
      rready_q <= 1'b0;
    end else begin
      rready_q <= (skid_count_next <= 2'd1);
      if (skid_push) begin
        skid_valid[skid_write] <= 1'b1;
        skid_write <= !skid_write;
      end
      if (skid_pop) begin
        skid_valid[skid_read] <= 1'b0;
        skid_read <= !skid_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (rready_q && skid_write == 1'(entry)) begin
        skid_data[entry] <= mem_rdata;
        skid_error[entry] <= mem_rresp != 2'b00;
        skid_last[entry] <= mem_rlast;
      end
    end
  end

  // BEAT STEERING
  // Beats come back in issue order, so the response walk repeats the issue walk of each tile.
  response_t  response;
  logic       response_src;                    // the window rows of the tile are done
  logic       response_ref;
  logic [4:0] response_row;
  logic [2:0] response_beat;
  logic       response_row_end;
  logic       response_tile_end;

  assign response = response_queue[response_read[1:0]];
  assign response_ref = response.window && !response_src;
  assign beat_valid = skid_valid[skid_read] && !dropping;
  assign beat_data = skid_data[skid_read];
  assign beat_ref = response_ref;
  assign beat_row_odd = response_ref && response_row[0];
  assign beat_slot = response_ref ? response.ref_slot + response_row[4:1] : response.src_slot + response_row;
  assign beat_index = response_beat;
  assign beat_last = response_row_end;
  assign response_row_end = response_ref ? response_beat == response.beats_last : response_beat == 3'd1;
  assign response_tile_end = !response_ref && response_row_end && response_row == 5'd14;
  assign skid_pop = skid_valid[skid_read] && (dropping || beat_ready);
  assign burst_done = skid_pop && skid_last[skid_read];

  always_ff @(posedge clk) begin
    if (clear) begin
      response_read <= '0;
      response_src <= 1'b0;
      response_row <= '0;
      response_beat <= '0;
    end else if (beat_valid && beat_ready) begin
      response_beat <= response_row_end ? 3'd0 : response_beat + 3'd1;
      if (response_row_end) begin
        response_row <= response_row + 5'd1;
        if (response_ref && response_row == response.rows_last) begin
          response_src <= 1'b1;
          response_row <= '0;
        end
      end
      if (response_tile_end) begin
        response_read <= response_read + 3'd1;
        response_src <= 1'b0;
        response_row <= '0;
      end
    end
  end

  // FRAME STATE
  // error_beat pulses once for every beat with an error response, drained beats included.
  always_ff @(posedge clk) begin
    if (reset_q || restart) begin
      running <= 1'b0;
      dropping <= 1'b0;
      error_beat <= 1'b0;
    end else begin
      error_beat <= skid_pop && skid_error[skid_read];
      if (stats_start) begin
        running <= 1'b1;
      end else if (stats_abandon) begin
        running <= 1'b0;
      end else if (!walk_more && table_issue == table_walk && issue_state == ISSUE_IDLE && !cand_valid) begin
        running <= 1'b0;
      end
      if (stats_abandon) begin
        dropping <= 1'b1;
      end else if (outstanding == 8'd0 && !arvalid_q && !ar_accept_q && skid_valid == 2'b00) begin
        dropping <= 1'b0;
      end
    end
  end

  assign fetch_idle = !running && !dropping && outstanding == 8'd0 && !arvalid_q && !ar_accept_q;

  // Unit clock gating is left to synthesis, so scan_en has no load here.
  logic unused;

  assign unused = &{scan_en, position_ax, position_ay, sample_ready, sample_row_first, sample_tile_first,
                    sample_tile_last};

endmodule
