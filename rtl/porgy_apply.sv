// Horizontal and luma interpolation of the line coefficients and the 3x4 transform of each pixel.
module porgy_apply
  import porgy_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n_sync,
  input  logic             restart,
  input  cfg_t             cfg_active,
  input  logic             pix_valid,
  input  logic [29:0]      pix_data,
  input  logic             pix_sof,
  input  logic             pix_eol,
  input  logic             pix_frame_end,
  input  logic [3:0]       row_we,
  input  logic [6:0]       row_addr,
  input  logic [63:0]      row_wdata,
  input  logic [10:0]      column_start_q,
  input  logic [11:0]      column_start_r,
  input  logic [10:0]      column_step_q,
  input  logic [11:0]      column_step_r,
  output logic             line_done,
  output logic             out_valid,
  output logic [29:0]      out_data,
  output logic             out_sof,
  output logic             out_eol,
  output logic             out_frame_end,
  input  bist_req_t [3:0]  bist_req,
  output logic [3:0]       bist_error
);

  localparam int STAGES = 11;                 // pix_valid to out_valid
  localparam logic [3:0] LAST_COLUMN = 4'd11;

  typedef logic [3:0][11:0][15:0] column_t;   // bin, coefficient

  // RESET
  logic reset;

  (* keep *)
  always_ff @(posedge clk) begin
    reset <= ~reset_n_sync;
  end

  // STREAM ACROSS THE DIE
  logic        in_valid;
  logic [29:0] in_data;
  logic        in_sof;
  logic        in_eol;
  logic        in_frame_end;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
      in_frame_end <= 1'b0;
    end else begin
      in_valid <= pix_valid;
      in_frame_end <= pix_frame_end;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= pix_data;
    in_sof <= pix_sof;
    in_eol <= pix_eol;
  end

  // FRAME FIELDS
  // The column step comes from the row interpolator, which divides the shadow width while it prepares
  // line 0. That width becomes the active one with the frame's first word.
  logic        frame_enable;
  logic [12:0] frame_width;
  logic [10:0] frame_start_q;
  logic [11:0] frame_start_r;
  logic [10:0] frame_step_q;
  logic [11:0] frame_step_r;

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_enable <= 1'b1;
    end else if (pix_valid && pix_sof) begin
      frame_enable <= cfg_active.apply_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (pix_valid && pix_sof) begin
      frame_width <= cfg_active.live_width;
      frame_start_q <= column_start_q;
      frame_start_r <= column_start_r;
      frame_step_q <= column_step_q;
      frame_step_r <= column_step_r;
    end
  end

  // LINE STATE
  logic valid_next;                           // a pixel offered in stage 0
  logic first_next;
  logic first;                                // first pixel of a line, in stage 1
  logic line_open;
  logic line_open_next;
  logic line_odd;                             // row buffer of the open line
  logic pixel_odd;
  logic done_sent;

  assign valid_next = pix_valid & ~reset;
  assign first_next = pix_sof | ~line_open_next;
  assign first = in_sof | ~line_open;
  assign pixel_odd = in_sof ? 1'b0 : line_odd;

  // COLUMN POSITION
  // q_pos and r_pos hold floor(24576 * (2x + 1) / width) - 2048 and its remainder for the next pixel x.
  // Pixel 0 always lies left of the first node column, so the walk starts at pixel 1 with the frame's
  // start values. The position steps as a pixel is offered, and everything derived from it is
  // registered in the cycle after, which the two-cycle pixel spacing leaves free. The stage 1 column
  // and fraction are taken from these registers as the pixel is offered.
  logic [16:0]      q_pos;
  logic [11:0]      r_pos;
  logic             q_negative;
  logic             q_right;                  // at or beyond the last node column
  logic [3:0]       q_column;
  logic [11:0]      r_sum;
  logic [2:0][12:0] r_rows;
  logic [12:0]      r_rows_sum;
  logic [12:0]      r_rows_carry;
  logic [12:0]      r_wrapped;                // r_pos plus step minus width, negative without a carry
  logic [17:0]      q_step;                   // both operands carry the remainder's carry in bit 0
  logic [3:0]       current_column_next;
  logic             position_right;
  logic [3:0]       position_column;
  logic [11:0]      position_fraction;
  logic             position_moved;           // the position lies in another node column
  logic             step_carry;
  logic [11:0]      step_remainder;
  logic [3:0]       pixel_column;
  logic [11:0]      pixel_fraction;
  logic [3:0]       current_column;

  // CLAMP AND STEP
  assign q_negative = q_pos[16];
  assign q_right = ~q_negative & (q_pos[15:12] >= LAST_COLUMN);
  assign q_column = q_negative ? 4'd0 : q_right ? LAST_COLUMN : q_pos[15:12];
  assign r_sum = r_pos + frame_step_r;
  assign r_rows[0] = {1'b0, r_pos};
  assign r_rows[1] = {1'b0, frame_step_r};
  assign r_rows[2] = ~frame_width;

  porgy_carry_save #(
    .ROWS  (3),
    .WIDTH (13)
  ) u_wrap (
    .rows  (r_rows),
    .sum   (r_rows_sum),
    .carry (r_rows_carry)
  );

  assign r_wrapped = r_rows_sum + {r_rows_carry[12:1], 1'b1};
  assign q_step = {q_pos, step_carry} + {6'd0, frame_step_q, step_carry};

  // DERIVED POSITION
  always_ff @(posedge clk) begin
    position_right <= q_right;
    position_column <= q_column;
    position_fraction <= (q_negative || q_right) ? 12'd0 : q_pos[11:0];
    position_moved <= q_column != current_column_next;
    step_carry <= ~r_wrapped[12];
    step_remainder <= r_wrapped[12] ? r_sum : r_wrapped[11:0];
  end

  // POSITION UPDATE
  always_ff @(posedge clk) begin
    if (valid_next) begin
      if (first_next) begin
        q_pos <= {6'b111111, pix_sof ? column_start_q : frame_start_q};
        r_pos <= pix_sof ? column_start_r : frame_start_r;
      end else if (!position_right) begin
        q_pos <= q_step[17:1];
        r_pos <= step_remainder;
      end
    end
  end

  // STAGE 1 COLUMN
  always_ff @(posedge clk) begin
    pixel_column <= first_next ? 4'd0 : position_column;
    pixel_fraction <= first_next ? 12'd0 : position_fraction;
  end

  // LUMA POSITION
  // The bin goes out one-hot, so that the lanes' operand selects need no decode.
  logic [2:0][11:0] luma_rows;
  logic [11:0]      luma_rows_sum;
  logic [11:0]      luma_rows_carry;
  logic [11:0]      luma_sum;
  logic [9:0]       luma;
  logic [3:0]       pixel_bin;                // one-hot b0

  assign luma_rows[0] = {2'b00, in_data[29:20]};
  assign luma_rows[1] = {1'b0, in_data[19:10], 1'b0};
  assign luma_rows[2] = {2'b00, in_data[9:0]};

  porgy_carry_save #(
    .ROWS  (3),
    .WIDTH (12)
  ) u_luma (
    .rows  (luma_rows),
    .sum   (luma_rows_sum),
    .carry (luma_rows_carry)
  );

  assign luma_sum = luma_rows_sum + luma_rows_carry;
  assign luma = 10'(luma_sum >> 2);
  assign pixel_bin[0] = luma < 10'd384;
  assign pixel_bin[1] = (luma >= 10'd384) & (luma < 10'd640);
  assign pixel_bin[2] = luma >= 10'd640;
  assign pixel_bin[3] = 1'b0;

  // ROW MACRO WRITES
  logic [3:0]  write_en;
  logic [6:0]  write_addr;
  logic [63:0] write_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_en <= '0;
    end else begin
      write_en <= row_we;
    end
  end

  always_ff @(posedge clk) begin
    write_addr <= row_addr;
    write_data <= row_wdata;
  end

  // NEXT LINE
  // The row interpolator writes word 2 of bin 3 last in every line, and raises line_ready a few cycles
  // later. That write marks node column 0 of the next line as ready to be read into the fetch register.
  logic line_written;
  logic preload_pending;
  logic preload_odd;
  logic preload_start;

  assign line_written = write_en[3] & (write_addr[5:0] == 6'd2);

  always_ff @(posedge clk) begin
    if (reset || restart) begin
      preload_pending <= 1'b0;
      preload_odd <= 1'b0;
    end else if (line_written) begin
      preload_pending <= 1'b1;
      preload_odd <= write_addr[6];
    end else if (preload_start) begin
      preload_pending <= 1'b0;
    end
  end

  // COLUMN CROSSINGS
  // A pixel crosses into another node column when its position lies in a column other than the one the
  // column registers hold. Both are settled before the pixel is offered, so the crossing and the reads
  // it starts are decoded in stage 0 and registered for stage 1. The stage 1 copy of the crossing is
  // kept apart from the column enables, which carry the same value.
  logic       load_line;
  logic       shift_next;
  logic       shift;
  logic       near_next;                      // the position lies below column 10, so a crossing prefetches
  logic       near;
  logic       far;                            // a crossing into column 10 or 11
  logic [5:0] near_word;                      // first word of column + 2
  logic [5:0] near_following;

  assign load_line = in_valid & first;
  assign shift_next = valid_next & ~first_next & position_moved;
  assign near_next = position_column < 4'd10;
  assign current_column_next = load_line ? 4'd0 : shift ? pixel_column : current_column;

  (* keep *) always_ff @(posedge clk) begin
    shift <= shift_next;
  end

  always_ff @(posedge clk) begin
    near <= shift_next & near_next;
    far <= shift_next & ~near_next;
    near_word <= {position_column + 4'd2, 1'b0} + {2'b00, position_column + 4'd2};
    near_following <= {position_column + 4'd2, 1'b0} + {2'b00, position_column + 4'd3};
    current_column <= current_column_next;
  end

  // ROW READS
  // A line's first pixel loads node column 0 from the fetch register and reads columns 1 and 2 (words 3
  // to 8) into it. Column 1 is needed from pixel 2 on, since pixels 0 and 1 lie left of the first node
  // column, so its last word goes straight into the column register beside the other two. A pixel that
  // enters node column c < 10 reads column c + 2 into the fetch register.
  logic       line_start_read;
  logic       next_read;
  logic       fetch_cancel;
  logic       fetched_busy;                   // the fetch register holds or awaits a column of the open line
  logic       sequence_active;
  logic       sequence_line;
  logic       sequence_preload;
  logic [6:0] sequence_addr;
  logic [2:0] sequence_left;                  // reads after the next one
  logic [1:0] sequence_word;
  logic       issue;
  logic [6:0] issue_addr;
  logic [6:0] issue_following;                // issue_addr + 1
  logic       issue_last;                     // word 2 of node column 11
  logic [2:0] issue_left;
  logic [1:0] issue_word;
  logic       issue_line;
  logic       issue_column1;                  // the last word of node column 1 at a line start
  logic       issue_preload;
  logic       read_en;                        // macro read port registers
  logic [6:0] read_addr;
  logic       read_valid;
  logic       read_preload;
  logic [1:0] read_word;
  logic       read_column1;
  logic       read_last;
  logic       data_valid;
  logic [1:0] data_word;
  logic       data_column1;
  logic       data_last;
  logic [3:0][63:0] read_data;
  logic       final_read;

  assign line_start_read = load_line & ~in_eol;
  assign next_read = near & ~in_eol;
  assign fetch_cancel = (in_valid & in_eol) | in_frame_end;
  assign preload_start = preload_pending & ~fetched_busy & ~sequence_active & ~line_start_read & ~next_read;

  // The word after the issued one is chosen beside it rather than added behind the select.
  always_comb begin
    issue = 1'b1;
    issue_preload = 1'b0;
    issue_line = 1'b0;
    issue_word = 2'd0;
    issue_left = 3'd2;
    issue_addr = {pixel_odd, near_word};
    issue_following = {pixel_odd, near_following};
    issue_last = 1'b0;
    if (line_start_read) begin
      issue_line = 1'b1;
      issue_left = 3'd5;
      issue_addr = {pixel_odd, 6'd3};
      issue_following = {pixel_odd, 6'd4};
    end else if (next_read) begin
      issue = 1'b1;
    end else if (sequence_active && !(fetch_cancel && !sequence_preload)) begin
      issue_preload = sequence_preload;
      issue_line = sequence_line;
      issue_word = sequence_word;
      issue_left = sequence_left;
      issue_addr = sequence_addr;
      issue_following = sequence_addr + 7'd1;
      issue_last = ~sequence_preload & (sequence_addr[5:0] == 6'd35);
    end else if (preload_start) begin
      issue_preload = 1'b1;
      issue_addr = {preload_odd, 6'd0};
      issue_following = {preload_odd, 6'd1};
    end else begin
      issue = 1'b0;
    end
  end

  assign issue_column1 = issue_line & (issue_left == 3'd3);

  always_ff @(posedge clk) begin
    if (reset || restart) begin
      sequence_active <= 1'b0;
      fetched_busy <= 1'b0;
      read_en <= 1'b0;
      read_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      sequence_active <= issue & (issue_left != 3'd0);
      if (line_start_read || next_read) begin
        fetched_busy <= 1'b1;
      end else if (fetch_cancel || far) begin
        fetched_busy <= 1'b0;
      end
      read_en <= issue;
      read_valid <= issue;
      data_valid <= read_valid & ~(fetch_cancel & ~read_preload);
    end
  end

  always_ff @(posedge clk) begin
    sequence_preload <= issue_preload;
    sequence_addr <= issue_following;
    sequence_left <= issue_left - 3'd1;
    sequence_word <= (issue_word == 2'd2) ? 2'd0 : issue_word + 2'd1;
    sequence_line <= issue_line;
    read_addr <= issue_addr;
    read_preload <= issue_preload;
    read_word <= issue_word;
    read_column1 <= issue_column1;
    read_last <= issue_last;
    data_word <= read_word;
    data_column1 <= read_column1;
    data_last <= read_last;
  end

  assign final_read = data_valid & data_last;

  // ROW MACROS
  for (genvar bin = 0; bin < BINS; bin++) begin : g_row
    porgy_rf_128x64 u_row (
      .clk        (clk),
      .reset      (reset),
      .we         (write_en[bin]),
      .waddr      (write_addr),
      .wdata      (write_data),
      .re         (read_en),
      .raddr      (read_addr),
      .rdata      (read_data[bin]),
      .bist_req   (bist_req[bin]),
      .bist_error (bist_error[bin])
    );
  end

  // COLUMN REGISTERS
  // A pixel in the input stage moves the columns when it crosses a node column. The pixel ahead of it
  // has read them by then, because pixels are at least two cycles apart.
  logic [767:0]         column0;              // column_t, coefficient k of bin b at [192b + 16k +: 16]
  logic [767:0]         column1;
  column_t              fetched_column;
  column_t              completed_column;     // column 1 with its last word from the read data
  logic [2:0][3:0][63:0] fetched;              // word, bin

  for (genvar bin = 0; bin < BINS; bin++) begin : g_column
    for (genvar k = 0; k < COEFFS; k++) begin : g_coefficient
      assign fetched_column[bin][k] = fetched[k / 4][bin][16 * (k % 4) +: 16];
      if (k < 8) begin : g_fetched
        assign completed_column[bin][k] = fetched[k / 4][bin][16 * (k % 4) +: 16];
      end else begin : g_read
        assign completed_column[bin][k] = read_data[bin][16 * (k % 4) +: 16];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int word = 0; word < 3; word++) begin
      if (data_valid && !data_column1 && data_word == 2'(word)) begin
        fetched[word] <= read_data;
      end
    end
  end

  // COLUMN MOVES
  // The column registers take enables decoded in stage 0. Each 64-bit group has its own copy of the
  // enables, kept because synthesis would otherwise merge the copies.
  localparam int GROUPS = 12;                 // 64-bit groups of a column register

  logic              load_next;
  logic              advance_next;            // a crossing that refills column 1
  logic              complete_next;           // column 1 completed from the read data
  logic [GROUPS-1:0] column_load;
  logic [GROUPS-1:0] column_move;
  logic [GROUPS-1:0] column_advance;
  logic [GROUPS-1:0] column_complete;
  logic [767:0]      fetched_bits;
  logic [767:0]      completed_bits;

  assign fetched_bits = fetched_column;
  assign completed_bits = completed_column;
  assign load_next = valid_next & first_next;
  assign advance_next = shift_next & (position_column != LAST_COLUMN);
  assign complete_next = ~reset & ~restart & read_valid & ~(fetch_cancel & ~read_preload) & read_column1;

  for (genvar group = 0; group < GROUPS; group++) begin : g_column_move
    (* keep *) always_ff @(posedge clk) begin
      column_load[group] <= load_next;
      column_move[group] <= shift_next;
      column_advance[group] <= advance_next;
      column_complete[group] <= complete_next;
    end

    always_ff @(posedge clk) begin
      if (column_load[group]) begin
        column0[64 * group +: 64] <= fetched_bits[64 * group +: 64];
      end else if (column_move[group]) begin
        column0[64 * group +: 64] <= column1[64 * group +: 64];
      end
    end

    always_ff @(posedge clk) begin
      if (column_complete[group]) begin
        column1[64 * group +: 64] <= completed_bits[64 * group +: 64];
      end else if (column_advance[group]) begin
        column1[64 * group +: 64] <= fetched_bits[64 * group +: 64];
      end
    end
  end

  // LINE END
  logic line_done_now;

  assign line_done_now = (in_valid & in_eol & (first | ~done_sent))
                       | (in_frame_end & line_open & ~done_sent)
                       | (final_read & line_open & ~done_sent);

  always_comb begin
    line_open_next = line_open;
    if (reset || restart) begin
      line_open_next = 1'b0;
    end else if (in_valid) begin
      line_open_next = ~in_eol;
    end else if (in_frame_end) begin
      line_open_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    line_open <= line_open_next;
  end

  always_ff @(posedge clk) begin
    if (reset || restart) begin
      line_odd <= 1'b0;
      done_sent <= 1'b0;
      line_done <= 1'b0;
    end else begin
      line_done <= line_done_now;
      if (in_valid) begin
        line_odd <= pixel_odd ^ in_eol;
        done_sent <= first ? 1'b0 : done_sent | final_read;
      end else if (final_read && !in_frame_end) begin
        done_sent <= 1'b1;
      end
    end
  end

  // PIXEL PIPELINE CONTROL
  // Stages 1 to 10 of every pixel and of the frame end token. Index 1 is the input stage.
  logic [STAGES-1:1]       stage_valid;
  logic [STAGES-1:1]       stage_sof;
  logic [STAGES-1:1]       stage_eol;
  logic [STAGES-1:1]       stage_frame_end;
  logic [STAGES-1:1]       stage_enable;
  logic [STAGES-1:1][29:0] stage_data;
  logic [STAGES-1:2]       stage_valid_q;
  logic [STAGES-1:2]       stage_sof_q;
  logic [STAGES-1:2]       stage_eol_q;
  logic [STAGES-1:2]       stage_frame_end_q;
  logic [STAGES-1:2]       stage_enable_q;
  logic [STAGES-1:2][29:0] stage_data_q;
  logic [3:0]              stage2_bin;
  logic [9:0]              stage2_luma;
  logic [11:0]             stage2_fraction;
  logic [5:3][8:0]         stage_weight;

  assign stage_valid = {stage_valid_q, in_valid};
  assign stage_sof = {stage_sof_q, in_sof};
  assign stage_eol = {stage_eol_q, in_eol};
  assign stage_frame_end = {stage_frame_end_q, in_frame_end};
  assign stage_enable = {stage_enable_q, frame_enable};
  assign stage_data = {stage_data_q, in_data};

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid_q <= '0;
      stage_frame_end_q <= '0;
    end else begin
      stage_valid_q <= stage_valid[STAGES-2:1];
      stage_frame_end_q <= stage_frame_end[STAGES-2:1];
    end
  end

  always_ff @(posedge clk) begin
    stage_sof_q <= stage_sof[STAGES-2:1];
    stage_eol_q <= stage_eol[STAGES-2:1];
    stage_data_q <= stage_data[STAGES-2:1];
    stage_enable_q <= stage_enable[STAGES-2:1];
    stage2_bin <= pixel_bin;
    stage2_luma <= luma;
    stage2_fraction <= pixel_fraction;
    stage_weight[5:4] <= stage_weight[4:3];
  end

  // LUMA WEIGHT
  always_ff @(posedge clk) begin
    if (stage2_luma < 10'd128) begin
      stage_weight[3] <= 9'd0;
    end else if (stage2_luma >= 10'd896) begin
      stage_weight[3] <= 9'd256;
    end else begin
      stage_weight[3] <= {1'b0, ~stage2_luma[7], stage2_luma[6:0]};
    end
  end

  // HORIZONTAL SELECT
  // One set of lanes serves both luma bins: bin b0 of the pixel in stage 2, then bin b0 + 1 in stage 3.
  // The one-hot bin select is registered ahead in one copy per lane to keep its fan-out low. The copies
  // carry keep, because synthesis would otherwise merge them.
  logic [11:0][3:0]  select_bin;
  logic [15:0]       left [COEFFS];
  logic [15:0]       right [COEFFS];
  logic [11:0][15:0] select_left;
  logic [11:0][16:0] select_delta;

  for (genvar copy = 0; copy < COEFFS; copy++) begin : g_select_copy
    (* keep *) always_ff @(posedge clk) begin
      if (stage_valid[1]) begin
        select_bin[copy] <= pixel_bin;
      end else begin
        select_bin[copy] <= {stage2_bin[2:0], 1'b0};
      end
    end
  end

  for (genvar k = 0; k < COEFFS; k++) begin : g_select
    logic [BINS-1:0][15:0] left_bins;
    logic [BINS-1:0][15:0] right_bins;

    for (genvar bin = 0; bin < BINS; bin++) begin : g_bin
      assign left_bins[bin] = {16{select_bin[k][bin]}} & column0[192 * bin + 16 * k +: 16];
      assign right_bins[bin] = {16{select_bin[k][bin]}} & column1[192 * bin + 16 * k +: 16];
    end

    assign left[k] = left_bins[0] | left_bins[1] | left_bins[2] | left_bins[3];
    assign right[k] = right_bins[0] | right_bins[1] | right_bins[2] | right_bins[3];
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < COEFFS; k++) begin
      select_left[k] <= left[k];
      select_delta[k] <= {right[k][15], right[k]} - {left[k][15], left[k]};
    end
  end

  // HORIZONTAL PRODUCTS
  // Booth digits of the fraction times delta, plus the left coefficient and the rounding constant, in
  // carry-save form modulo 2^29. The digits are registered while the pixel is in stage 2, in one kept
  // copy per lane.
  localparam int HDIGITS = 7;

  logic [11:0][HDIGITS-1:0] hone;
  logic [11:0][HDIGITS-1:0] htwo;
  logic [11:0][HDIGITS-1:0] hnegative;
  logic [HDIGITS-1:0] fraction_one;
  logic [HDIGITS-1:0] fraction_two;
  logic [HDIGITS-1:0] fraction_negative;
  logic [11:0][28:0]  hproduct_sum;
  logic [11:0][28:0]  hproduct_carry;

  porgy_booth_encode #(
    .BITS (12)
  ) u_fraction_digits (
    .multiplier (stage2_fraction),
    .one        (fraction_one),
    .two        (fraction_two),
    .negative   (fraction_negative)
  );

  for (genvar copy = 0; copy < COEFFS; copy++) begin : g_fraction_copy
    (* keep *) always_ff @(posedge clk) begin
      if (stage_valid[2]) begin
        hone[copy] <= fraction_one;
        htwo[copy] <= fraction_two;
        hnegative[copy] <= fraction_negative;
      end
    end
  end

  for (genvar k = 0; k < COEFFS; k++) begin : g_horizontal
    logic [HDIGITS:0][28:0] rows;
    logic [28:0]            sum;
    logic [28:0]            carry;

    porgy_booth_rows #(
      .DIGITS (HDIGITS),
      .WIDTH  (17),
      .OUT    (29)
    ) u_rows (
      .one          (hone[k]),
      .two          (htwo[k]),
      .negative     (hnegative[k]),
      .multiplicand (select_delta[k]),
      .rows         (rows[HDIGITS-1:0])
    );

    assign rows[HDIGITS] = {select_left[k][15], select_left[k], 1'b1, 11'd0};

    porgy_carry_save #(
      .ROWS  (HDIGITS + 1),
      .WIDTH (29)
    ) u_carry_save (
      .rows  (rows),
      .sum   (sum),
      .carry (carry)
    );

    always_ff @(posedge clk) begin
      hproduct_sum[k] <= sum;
      hproduct_carry[k] <= carry;
    end
  end

  // HORIZONTAL SUM
  // The first bin's sum is h0. The second bin subtracts h0, still in the register, so that the lane
  // returns the bin difference h1 - h0 in 17 bits. Both fit the 29-bit wrap exactly. The subtraction
  // touches bits 28:12 only, with its +1 in the free low bit of the carry word, so the low 12 bits
  // go straight into the adder. Each lane has its own kept copy of the second-bin flag.
  logic [11:0]       second_sum;
  logic [11:0][16:0] horizontal;              // h0, then h1 - h0
  logic [11:0][15:0] h0_held;

  for (genvar copy = 0; copy < COEFFS; copy++) begin : g_sum_copy
    (* keep *) always_ff @(posedge clk) begin
      second_sum[copy] <= stage_valid[4];
    end
  end

  for (genvar k = 0; k < COEFFS; k++) begin : g_horizontal_sum
    logic [2:0][16:0] rows;
    logic [16:0]      sum;
    logic [16:0]      carry;
    logic [28:0]      total;

    assign rows[0] = hproduct_sum[k][28:12];
    assign rows[1] = hproduct_carry[k][28:12];
    assign rows[2] = second_sum[k] ? ~horizontal[k] : 17'd0;

    porgy_carry_save #(
      .ROWS  (3),
      .WIDTH (17)
    ) u_carry_save (
      .rows  (rows),
      .sum   (sum),
      .carry (carry)
    );

    assign total = {sum, hproduct_sum[k][11:0]} + {carry[16:1], second_sum[k], hproduct_carry[k][11:0]};

    always_ff @(posedge clk) begin
      horizontal[k] <= total[28:12];
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[5]) begin
      for (int k = 0; k < COEFFS; k++) begin
        h0_held[k] <= 16'(horizontal[k]);
      end
    end
  end

  // LUMA PRODUCTS
  // Six lanes take the coefficients in two groups, the first while the pixel is in stage 6 and the
  // second in stage 7. The first group holds two products of every output channel, the second the third
  // product and the offsets, so that each channel completes one stage after its last product. Each lane
  // has its own kept copies of the weight digits and the group flag.
  localparam int LDIGITS = 5;
  localparam int LANES = 6;
  localparam logic [23:0] FIRST_GROUP = {4'd7, 4'd6, 4'd4, 4'd3, 4'd1, 4'd0};    // lane l in [4l +: 4]
  localparam logic [23:0] SECOND_GROUP = {4'd11, 4'd10, 4'd9, 4'd8, 4'd5, 4'd2};

  logic [LANES-1:0][LDIGITS-1:0] lone;
  logic [LANES-1:0][LDIGITS-1:0] ltwo;
  logic [LANES-1:0][LDIGITS-1:0] lnegative;
  logic [LANES-1:0]              second_group;
  logic [LDIGITS-1:0]            weight_one;
  logic [LDIGITS-1:0]            weight_two;
  logic [LDIGITS-1:0]            weight_negative;
  logic [LANES-1:0][16:0]        difference_held;
  logic [LANES-1:0][23:0]        lproduct_sum;
  logic [LANES-1:0][23:0]        lproduct_carry;
  logic [LANES-1:0][15:0]        blended;     // first group, then second group

  porgy_booth_encode #(
    .BITS (9)
  ) u_weight_digits (
    .multiplier (stage_weight[5]),
    .one        (weight_one),
    .two        (weight_two),
    .negative   (weight_negative)
  );

  for (genvar copy = 0; copy < LANES; copy++) begin : g_weight_copy
    (* keep *) always_ff @(posedge clk) begin
      if (stage_valid[5]) begin
        lone[copy] <= weight_one;
        ltwo[copy] <= weight_two;
        lnegative[copy] <= weight_negative;
      end
      second_group[copy] <= stage_valid[6];
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      difference_held[lane] <= horizontal[SECOND_GROUP[4 * lane +: 4]];
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_luma
    logic [LDIGITS:0][23:0] rows;
    logic [16:0]            difference;
    logic [15:0]            low;
    logic [23:0]            sum;
    logic [23:0]            carry;

    assign difference = second_group[lane] ? difference_held[lane] : horizontal[FIRST_GROUP[4 * lane +: 4]];
    assign low = second_group[lane] ? h0_held[SECOND_GROUP[4 * lane +: 4]] : h0_held[FIRST_GROUP[4 * lane +: 4]];

    porgy_booth_rows #(
      .DIGITS (LDIGITS),
      .WIDTH  (17),
      .OUT    (24)
    ) u_rows (
      .one          (lone[lane]),
      .two          (ltwo[lane]),
      .negative     (lnegative[lane]),
      .multiplicand (difference),
      .rows         (rows[LDIGITS-1:0])
    );

    assign rows[LDIGITS] = {low, 8'd128};

    porgy_carry_save #(
      .ROWS  (LDIGITS + 1),
      .WIDTH (24)
    ) u_carry_save (
      .rows  (rows),
      .sum   (sum),
      .carry (carry)
    );

    always_ff @(posedge clk) begin
      lproduct_sum[lane] <= sum;
      lproduct_carry[lane] <= carry;
    end
  end

  // LUMA SUM
  for (genvar lane = 0; lane < LANES; lane++) begin : g_luma_sum
    logic [23:0] total;

    assign total = lproduct_sum[lane] + lproduct_carry[lane];

    always_ff @(posedge clk) begin
      blended[lane] <= total[23:8];
    end
  end

  // TRANSFORM PRODUCTS
  // The first group's products go to carry-save form, lanes 2c and 2c + 1 of output channel c with R and
  // G. The words are 28 bits wide, as the channel sums are, because a carry-save pair can't be sign
  // extended.
  localparam int TDIGITS = 6;

  logic [LANES-1:0][TDIGITS-1:0] tone;
  logic [LANES-1:0][TDIGITS-1:0] ttwo;
  logic [LANES-1:0][TDIGITS-1:0] tnegative;
  logic [LANES-1:0][27:0]        tproduct_sum;
  logic [LANES-1:0][27:0]        tproduct_carry;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_transform
    logic [9:0]               first_input;
    logic [TDIGITS-1:0]       first_one;
    logic [TDIGITS-1:0]       first_two;
    logic [TDIGITS-1:0]       first_negative;
    logic [TDIGITS-1:0][27:0] rows;
    logic [27:0]              sum;
    logic [27:0]              carry;

    assign first_input = stage_data[7][10 * (2 - lane % 2) +: 10];

    porgy_booth_encode #(
      .BITS (10)
    ) u_first_digits (
      .multiplier (first_input),
      .one        (first_one),
      .two        (first_two),
      .negative   (first_negative)
    );

    always_ff @(posedge clk) begin
      tone[lane] <= first_one;
      ttwo[lane] <= first_two;
      tnegative[lane] <= first_negative;
    end

    porgy_booth_rows #(
      .DIGITS (TDIGITS),
      .WIDTH  (16),
      .OUT    (28)
    ) u_rows (
      .one          (tone[lane]),
      .two          (ttwo[lane]),
      .negative     (tnegative[lane]),
      .multiplicand (blended[lane]),
      .rows         (rows)
    );

    porgy_carry_save #(
      .ROWS  (TDIGITS),
      .WIDTH (28)
    ) u_carry_save (
      .rows  (rows),
      .sum   (sum),
      .carry (carry)
    );

    always_ff @(posedge clk) begin
      tproduct_sum[lane] <= sum;
      tproduct_carry[lane] <= carry;
    end
  end

  // CHANNEL SUMS
  // Channel c adds its two products of the first group, its offset and the rounding constant while the
  // B product of the second group is being formed, and reduces both to a carry-save pair. Each channel
  // has its own kept copy of the B digits.
  logic [2:0][TDIGITS-1:0] bone;
  logic [2:0][TDIGITS-1:0] btwo;
  logic [2:0][TDIGITS-1:0] bnegative;
  logic [TDIGITS-1:0]      blue_one;
  logic [TDIGITS-1:0]      blue_two;
  logic [TDIGITS-1:0]      blue_negative;
  logic [2:0][27:0]        channel_sum;
  logic [2:0][27:0]        channel_carry;

  porgy_booth_encode #(
    .BITS (10)
  ) u_blue_digits (
    .multiplier (stage_data[8][9:0]),
    .one        (blue_one),
    .two        (blue_two),
    .negative   (blue_negative)
  );

  for (genvar channel = 0; channel < 3; channel++) begin : g_channel
    logic [5:0][27:0]         early;
    logic [27:0]              early_sum;
    logic [27:0]              early_carry;
    logic [TDIGITS+1:0][27:0] rows;
    logic [27:0]              sum;
    logic [27:0]              carry;
    logic [15:0]              offset;

    (* keep *) always_ff @(posedge clk) begin
      bone[channel] <= blue_one;
      btwo[channel] <= blue_two;
      bnegative[channel] <= blue_negative;
    end

    assign offset = blended[3 + channel];
    assign early[0] = tproduct_sum[2 * channel];
    assign early[1] = tproduct_carry[2 * channel];
    assign early[2] = tproduct_sum[2 * channel + 1];
    assign early[3] = tproduct_carry[2 * channel + 1];
    assign early[4] = {{4{offset[15]}}, offset, 8'd0};
    assign early[5] = 28'd2048;

    porgy_carry_save #(
      .ROWS  (6),
      .WIDTH (28)
    ) u_early (
      .rows  (early),
      .sum   (early_sum),
      .carry (early_carry)
    );

    porgy_booth_rows #(
      .DIGITS (TDIGITS),
      .WIDTH  (16),
      .OUT    (28)
    ) u_rows (
      .one          (bone[channel]),
      .two          (btwo[channel]),
      .negative     (bnegative[channel]),
      .multiplicand (blended[channel]),
      .rows         (rows[TDIGITS-1:0])
    );

    assign rows[TDIGITS] = early_sum;
    assign rows[TDIGITS+1] = early_carry;

    porgy_carry_save #(
      .ROWS  (TDIGITS + 2),
      .WIDTH (28)
    ) u_carry_save (
      .rows  (rows),
      .sum   (sum),
      .carry (carry)
    );

    always_ff @(posedge clk) begin
      channel_sum[channel] <= sum;
      channel_carry[channel] <= carry;
    end
  end

  // ROUND AND CLAMP
  // Each channel has its own kept copy of the apply enable for its output bits.
  logic [2:0]      output_enable;
  logic [2:0][9:0] clamped;

  for (genvar channel = 0; channel < 3; channel++) begin : g_clamp
    logic [27:0] total;
    logic [15:0] high;

    (* keep *) always_ff @(posedge clk) begin
      output_enable[channel] <= stage_enable[9];
    end

    assign total = channel_sum[channel] + channel_carry[channel];
    assign high = total[27:12];

    always_comb begin
      if (high[15]) begin
        clamped[channel] = 10'd0;
      end else if (high[14:10] != 5'd0) begin
        clamped[channel] = 10'd1023;
      end else begin
        clamped[channel] = high[9:0];
      end
    end
  end

  // OUTPUT
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_frame_end <= 1'b0;
    end else begin
      out_valid <= stage_valid[STAGES-1];
      out_frame_end <= stage_frame_end[STAGES-1];
    end
  end

  always_ff @(posedge clk) begin
    out_sof <= stage_sof[STAGES-1];
    out_eol <= stage_eol[STAGES-1];
    out_data[29:20] <= output_enable[0] ? clamped[0] : stage_data[STAGES-1][29:20];
    out_data[19:10] <= output_enable[1] ? clamped[1] : stage_data[STAGES-1][19:10];
    out_data[9:0] <= output_enable[2] ? clamped[2] : stage_data[STAGES-1][9:0];
  end

  // PROTOCOL CHECKS
  // Registers start at any value, so the checks wait until reset has acted. The initial value serves
  // simulation only, and synthesis removes this flop with the assertions.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !reset) begin
      assert (!(pix_valid && in_valid))
        else $error("pixels in consecutive cycles");
      assert (!(shift && pixel_column != LAST_COLUMN && fetched_busy && (sequence_active || read_valid || data_valid)))
        else $error("node column crossed before its prefetch completed");
      assert (!(load_line && sequence_active && sequence_preload))
        else $error("line started before node column 0 was read");
      assert (column_load[0] == load_line && column_move[0] == shift
              && column_complete[0] == (data_valid && data_column1))
        else $error("column enables decoded ahead disagree with the pixel");
    end
  end

endmodule
