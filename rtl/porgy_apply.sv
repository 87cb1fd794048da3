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
  logic [12:0] frame_wrap;                    // step remainder minus width, negative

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
    frame_wrap <= {1'b0, frame_step_r} - frame_width;
  end

  // LINE STATE
  logic first;                                // first pixel of a line
  logic line_open;
  logic line_open_next;
  logic line_odd;                             // row buffer of the open line
  logic pixel_odd;
  logic done_sent;

  assign first = in_sof | ~line_open;
  assign pixel_odd = in_sof ? 1'b0 : line_odd;

  // COLUMN POSITION
  // q_pos and r_pos hold floor(24576 * (2x + 1) / width) - 2048 and its remainder for the next pixel x.
  // Pixel 0 always lies left of the first node column, so the walk starts at pixel 1 with the frame's
  // start values, one cycle after frame_wrap has settled.
  logic [16:0] q_pos;
  logic [11:0] r_pos;
  logic        q_negative;
  logic        q_right;                       // at or beyond the last node column
  logic [3:0]  pixel_column;
  logic [11:0] pixel_fraction;
  logic [11:0] r_sum;
  logic [12:0] r_wrapped;
  logic        carry;
  logic [16:0] q_step;
  logic [16:0] q_step_carry;

  assign q_negative = q_pos[16];
  assign q_right = ~q_negative & (q_pos[15:12] >= LAST_COLUMN);
  assign r_sum = r_pos + frame_step_r;
  assign r_wrapped = {1'b0, r_pos} + frame_wrap;
  assign carry = ~r_wrapped[12];
  assign q_step = q_pos + {6'd0, frame_step_q};
  assign q_step_carry = q_pos + {6'd0, frame_step_q} + 17'd1;

  always_comb begin
    if (first || q_negative) begin
      pixel_column = 4'd0;
      pixel_fraction = 12'd0;
    end else if (q_right) begin
      pixel_column = LAST_COLUMN;
      pixel_fraction = 12'd0;
    end else begin
      pixel_column = q_pos[15:12];
      pixel_fraction = q_pos[11:0];
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      if (first) begin
        q_pos <= {6'b111111, frame_start_q};
        r_pos <= frame_start_r;
      end else if (!q_right) begin
        q_pos <= carry ? q_step_carry : q_step;
        r_pos <= carry ? r_wrapped[11:0] : r_sum[11:0];
      end
    end
  end

  // LUMA POSITION
  logic [11:0] luma_sum;
  logic [9:0]  luma;
  logic [10:0] luma_above;                    // luma minus 128
  logic [1:0]  pixel_bin;
  logic [8:0]  pixel_weight;

  assign luma_sum = {2'b00, in_data[29:20]} + {1'b0, in_data[19:10], 1'b0} + {2'b00, in_data[9:0]};
  assign luma = 10'(luma_sum >> 2);
  assign luma_above = {1'b0, luma} - 11'd128;

  always_comb begin
    if (luma_above[10]) begin
      pixel_bin = 2'd0;
      pixel_weight = 9'd0;
    end else if (luma_above[9:8] == 2'd3) begin
      pixel_bin = 2'd2;
      pixel_weight = 9'd256;
    end else begin
      pixel_bin = luma_above[9:8];
      pixel_weight = {1'b0, luma_above[7:0]};
    end
  end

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
  logic       read_last;                      // word 2 of node column 11
  logic       data_valid;
  logic [1:0] data_word;
  logic       data_column1;
  logic       data_last;
  logic [3:0][63:0] read_data;
  logic       final_read;
  logic [3:0] current_column;
  logic       load_line;
  logic       shift;
  logic [5:0] next_word;

  assign load_line = in_valid & first;
  assign shift = in_valid & ~first & (pixel_column != current_column);
  assign line_start_read = load_line & ~in_eol;
  assign next_read = shift & (pixel_column < 4'd10) & ~in_eol;
  assign fetch_cancel = (in_valid & in_eol) | in_frame_end;
  assign preload_start = preload_pending & ~fetched_busy & ~sequence_active & ~line_start_read & ~next_read;
  assign next_word = {pixel_column + 4'd2, 1'b0} + {2'b00, pixel_column + 4'd2};

  always_comb begin
    issue = 1'b1;
    issue_preload = 1'b0;
    issue_line = 1'b0;
    issue_word = 2'd0;
    issue_left = 3'd2;
    issue_addr = {pixel_odd, next_word};
    if (line_start_read) begin
      issue_line = 1'b1;
      issue_left = 3'd5;
      issue_addr = {pixel_odd, 6'd3};
    end else if (next_read) begin
      issue = 1'b1;
    end else if (sequence_active && !(fetch_cancel && !sequence_preload)) begin
      issue_preload = sequence_preload;
      issue_line = sequence_line;
      issue_word = sequence_word;
      issue_left = sequence_left;
      issue_addr = sequence_addr;
    end else if (preload_start) begin
      issue_preload = 1'b1;
      issue_addr = {preload_odd, 6'd0};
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
      end else if (fetch_cancel || (shift && pixel_column >= 4'd10)) begin
        fetched_busy <= 1'b0;
      end
      read_en <= issue;
      read_valid <= issue;
      data_valid <= read_valid & ~(fetch_cancel & ~read_preload);
    end
  end

  always_ff @(posedge clk) begin
    sequence_preload <= issue_preload;
    sequence_addr <= issue_addr + 7'd1;
    sequence_left <= issue_left - 3'd1;
    sequence_word <= (issue_word == 2'd2) ? 2'd0 : issue_word + 2'd1;
    sequence_line <= issue_line;
    read_addr <= issue_addr;
    read_preload <= issue_preload;
    read_word <= issue_word;
    read_column1 <= issue_column1;
    read_last <= ~issue_preload & (issue_addr[5:0] == 6'd35);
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

  always_ff @(posedge clk) begin
    if (load_line) begin
      current_column <= 4'd0;
    end else if (shift) begin
      current_column <= pixel_column;
    end
  end

  // COLUMN MOVES
  // The column registers take enables decoded a cycle ahead, from pix_valid and the read port. A pixel's
  // position and the current column are settled by then, because pixels are at least two cycles apart.
  // Each 64-bit group has its own copy of the enables, kept because synthesis would otherwise merge the
  // copies.
  localparam int GROUPS = 12;                 // 64-bit groups of a column register

  logic              first_next;
  logic              valid_next;
  logic [3:0]        column_next;
  logic              load_next;
  logic              shift_next;
  logic              advance_next;            // a shift that refills column 1
  logic              complete_next;           // column 1 completed from the read data
  logic [GROUPS-1:0] column_load;
  logic [GROUPS-1:0] column_move;
  logic [GROUPS-1:0] column_advance;
  logic [GROUPS-1:0] column_complete;
  logic [767:0]      fetched_bits;
  logic [767:0]      completed_bits;

  assign fetched_bits = fetched_column;
  assign completed_bits = completed_column;
  assign first_next = pix_sof | ~line_open_next;
  assign valid_next = pix_valid & ~reset;
  assign load_next = valid_next & first_next;
  assign shift_next = valid_next & ~first_next & (column_next != current_column);
  assign advance_next = shift_next & (column_next != LAST_COLUMN);
  assign complete_next = ~reset & ~restart & read_valid & ~(fetch_cancel & ~read_preload) & read_column1;

  always_comb begin
    if (first_next || q_negative) begin
      column_next = 4'd0;
    end else if (q_right) begin
      column_next = LAST_COLUMN;
    end else begin
      column_next = q_pos[15:12];
    end
  end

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
  logic [1:0]              stage2_bin;
  logic [11:0]             stage2_fraction;
  logic [5:2][8:0]         stage_weight;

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
    stage2_fraction <= pixel_fraction;
    stage_weight[2] <= pixel_weight;
    stage_weight[5:3] <= stage_weight[4:2];
  end

  // HORIZONTAL SELECT
  // One set of lanes serves both luma bins: bin b0 of the pixel in stage 2, then bin b0 + 1 in stage 3.
  // The bin select is registered ahead in one copy per lane to keep its fan-out low. The copies carry
  // keep, because synthesis would otherwise merge them.
  logic [11:0][1:0]  select_bin;
  logic [15:0]       left [COEFFS];
  logic [15:0]       right [COEFFS];
  logic [11:0][15:0] select_left;
  logic [11:0][16:0] select_delta;

  for (genvar copy = 0; copy < COEFFS; copy++) begin : g_select_copy
    (* keep *) always_ff @(posedge clk) begin
      if (stage_valid[1]) begin
        select_bin[copy] <= pixel_bin;
      end else begin
        select_bin[copy] <= stage2_bin + 2'd1;
      end
    end
  end

  always_comb begin
    for (int k = 0; k < COEFFS; k++) begin
      left[k] = column0[192 * select_bin[k] + 16 * k +: 16];
      right[k] = column1[192 * select_bin[k] + 16 * k +: 16];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < COEFFS; k++) begin
      select_left[k] <= left[k];
      select_delta[k] <= {right[k][15], right[k]} - {left[k][15], left[k]};
    end
  end

  // HORIZONTAL PRODUCTS
  // Booth digits of the fraction times delta, plus the left coefficient and the rounding constant, in
  // carry-save form modulo 2^29. The digits are registered while the pixel is in stage 2.
  localparam int HDIGITS = 7;

  logic [3:0][HDIGITS-1:0] hone;
  logic [3:0][HDIGITS-1:0] htwo;
  logic [3:0][HDIGITS-1:0] hnegative;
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

  for (genvar copy = 0; copy < 4; copy++) begin : g_fraction_copy
    (* keep *) always_ff @(posedge clk) begin
      if (stage_valid[2]) begin
        hone[copy] <= fraction_one;
        htwo[copy] <= fraction_two;
        hnegative[copy] <= fraction_negative;
      end
    end
  end

  for (genvar k = 0; k < COEFFS; k++) begin : g_horizontal
    logic [HDIGITS+1:0][28:0] rows;
    logic [28:0]              sum;
    logic [28:0]              carry;

    porgy_booth_rows #(
      .DIGITS (HDIGITS),
      .WIDTH  (17),
      .OUT    (29),
      .ADD    (29'd2048)
    ) u_rows (
      .one          (hone[k / 3]),
      .two          (htwo[k / 3]),
      .negative     (hnegative[k / 3]),
      .multiplicand (select_delta[k]),
      .rows         (rows[HDIGITS:0])
    );

    assign rows[HDIGITS+1] = {select_left[k][15], select_left[k], 12'd0};

    porgy_carry_save #(
      .ROWS  (HDIGITS + 2),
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
  // returns the bin difference h1 - h0 in 17 bits. Both fit the 29-bit wrap exactly.
  logic [3:0]        second_sum;
  logic [11:0][16:0] horizontal;              // h0, then h1 - h0
  logic [11:0][15:0] h0_held;

  for (genvar copy = 0; copy < 4; copy++) begin : g_sum_copy
    (* keep *) always_ff @(posedge clk) begin
      second_sum[copy] <= stage_valid[4];
    end
  end

  for (genvar k = 0; k < COEFFS; k++) begin : g_horizontal_sum
    logic [2:0][28:0] rows;
    logic [28:0]      sum;
    logic [28:0]      carry;
    logic [28:0]      total;

    assign rows[0] = hproduct_sum[k];
    assign rows[1] = hproduct_carry[k];
    assign rows[2] = second_sum[k / 3] ? {~horizontal[k], 12'hFFF} : 29'd0;

    porgy_carry_save #(
      .ROWS  (3),
      .WIDTH (29)
    ) u_carry_save (
      .rows  (rows),
      .sum   (sum),
      .carry (carry)
    );

    assign total = sum + {carry[28:1], second_sum[k / 3]};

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
  // second in stage 7. The groups are chosen so that the transform can start on the first.
  localparam int LDIGITS = 5;
  localparam int LANES = 6;
  localparam logic [23:0] FIRST_GROUP = {4'd9, 4'd4, 4'd3, 4'd2, 4'd1, 4'd0};     // lane l in [4l +: 4]
  localparam logic [23:0] SECOND_GROUP = {4'd11, 4'd10, 4'd5, 4'd8, 4'd7, 4'd6};

  logic [1:0][LDIGITS-1:0] lone;
  logic [1:0][LDIGITS-1:0] ltwo;
  logic [1:0][LDIGITS-1:0] lnegative;
  logic [1:0]              second_group;
  logic [LDIGITS-1:0]       weight_one;
  logic [LDIGITS-1:0]       weight_two;
  logic [LDIGITS-1:0]       weight_negative;
  logic [LANES-1:0][16:0]   difference_held;
  logic [LANES-1:0][23:0]   lproduct_sum;
  logic [LANES-1:0][23:0]   lproduct_carry;
  logic [LANES-1:0][15:0]   blended;          // first group, then second group

  porgy_booth_encode #(
    .BITS (9)
  ) u_weight_digits (
    .multiplier (stage_weight[5]),
    .one        (weight_one),
    .two        (weight_two),
    .negative   (weight_negative)
  );

  for (genvar copy = 0; copy < 2; copy++) begin : g_weight_copy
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
    logic [LDIGITS+1:0][23:0] rows;
    logic [16:0]              difference;
    logic [15:0]              low;
    logic [23:0]              sum;
    logic [23:0]              carry;

    assign difference = second_group[lane / 3] ? difference_held[lane] : horizontal[FIRST_GROUP[4 * lane +: 4]];
    assign low = second_group[lane / 3] ? h0_held[SECOND_GROUP[4 * lane +: 4]] : h0_held[FIRST_GROUP[4 * lane +: 4]];

    porgy_booth_rows #(
      .DIGITS (LDIGITS),
      .WIDTH  (17),
      .OUT    (24),
      .ADD    (24'd128)
    ) u_rows (
      .one          (lone[lane / 3]),
      .two          (ltwo[lane / 3]),
      .negative     (lnegative[lane / 3]),
      .multiplicand (difference),
      .rows         (rows[LDIGITS:0])
    );

    assign rows[LDIGITS+1] = {low, 8'd0};

    porgy_carry_save #(
      .ROWS  (LDIGITS + 2),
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
  logic [23:0] luma_total [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      luma_total[lane] = lproduct_sum[lane] + lproduct_carry[lane];
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      blended[lane] <= luma_total[lane][23:8];
    end
  end

  // TRANSFORM PRODUCTS
  // Five lanes take the first group's products with R G B R G and the second group's with R G B B, so
  // channel 0 completes on the first group and channel 2 on the second. Lanes 0 and 4 add the rounding
  // constant, once to each channel.
  localparam int TDIGITS = 6;
  localparam int PRODUCTS = 5;
  localparam logic [9:0] FIRST_INPUT = {2'd1, 2'd0, 2'd2, 2'd1, 2'd0};   // lane l in [2l +: 2]
  localparam logic [9:0] SECOND_INPUT = {2'd1, 2'd2, 2'd2, 2'd1, 2'd0};

  logic [PRODUCTS-1:0][TDIGITS-1:0] tone;
  logic [PRODUCTS-1:0][TDIGITS-1:0] ttwo;
  logic [PRODUCTS-1:0][TDIGITS-1:0] tnegative;
  logic [PRODUCTS-1:0][25:0]        tproduct;
  logic [15:0]                      offset_first;   // o0, then o2
  logic [15:0]                      offset_second;  // o1

  for (genvar lane = 0; lane < PRODUCTS; lane++) begin : g_transform
    logic [9:0]               first_input;
    logic [9:0]               second_input;
    logic [TDIGITS-1:0]       first_one;
    logic [TDIGITS-1:0]       first_two;
    logic [TDIGITS-1:0]       first_negative;
    logic [TDIGITS-1:0]       second_one;
    logic [TDIGITS-1:0]       second_two;
    logic [TDIGITS-1:0]       second_negative;
    logic [TDIGITS:0][25:0]   rows;
    logic [25:0]              sum;
    logic [25:0]              carry;

    assign first_input = stage_data[7][10 * (2 - int'(FIRST_INPUT[2 * lane +: 2])) +: 10];
    assign second_input = stage_data[8][10 * (2 - int'(SECOND_INPUT[2 * lane +: 2])) +: 10];

    porgy_booth_encode #(
      .BITS (10)
    ) u_first_digits (
      .multiplier (first_input),
      .one        (first_one),
      .two        (first_two),
      .negative   (first_negative)
    );

    porgy_booth_encode #(
      .BITS (10)
    ) u_second_digits (
      .multiplier (second_input),
      .one        (second_one),
      .two        (second_two),
      .negative   (second_negative)
    );

    always_ff @(posedge clk) begin
      if (stage_valid[8]) begin
        tone[lane] <= second_one;
        ttwo[lane] <= second_two;
        tnegative[lane] <= second_negative;
      end else begin
        tone[lane] <= first_one;
        ttwo[lane] <= first_two;
        tnegative[lane] <= first_negative;
      end
    end

    porgy_booth_rows #(
      .DIGITS (TDIGITS),
      .WIDTH  (16),
      .OUT    (26),
      .ADD    ((lane == 0 || lane == 4) ? 26'd2048 : 26'd0)
    ) u_rows (
      .one          (tone[lane]),
      .two          (ttwo[lane]),
      .negative     (tnegative[lane]),
      .multiplicand (blended[lane]),
      .rows         (rows)
    );

    porgy_carry_save #(
      .ROWS  (TDIGITS + 1),
      .WIDTH (26)
    ) u_carry_save (
      .rows  (rows),
      .sum   (sum),
      .carry (carry)
    );

    always_ff @(posedge clk) begin
      tproduct[lane] <= sum + carry;
    end
  end

  always_ff @(posedge clk) begin
    offset_first <= blended[5];
    offset_second <= blended[4];
  end

  // CHANNEL SUMS, ROUND AND CLAMP
  // Sum A gives channel 0 on the first group and channel 2 on the second. Sum B holds R and G of
  // channel 1 on the first group and completes it on the second.
  logic             second_channel;
  logic [27:0]      channel_a;
  logic [27:0]      channel_b;
  logic [27:0]      partial;
  logic [9:0]       clamped_a;
  logic [9:0]       clamped_b;
  logic [9:0]       channel0;

  assign second_channel = stage_valid[10];

  for (genvar unit = 0; unit < 2; unit++) begin : g_channel
    logic [3:0][27:0] rows;
    logic [27:0]      sum;
    logic [27:0]      carry;

    if (unit == 0) begin : g_first
      assign rows[0] = 28'($signed(tproduct[0]));
      assign rows[1] = 28'($signed(tproduct[1]));
      assign rows[2] = 28'($signed(tproduct[2]));
      assign rows[3] = {{4{offset_first[15]}}, offset_first, 8'd0};
    end else begin : g_second
      assign rows[0] = 28'($signed(tproduct[3]));
      assign rows[1] = second_channel ? partial : 28'($signed(tproduct[4]));
      assign rows[2] = second_channel ? {{4{offset_second[15]}}, offset_second, 8'd0} : 28'd0;
      assign rows[3] = 28'd0;
    end

    porgy_carry_save #(
      .ROWS  (4),
      .WIDTH (28)
    ) u_carry_save (
      .rows  (rows),
      .sum   (sum),
      .carry (carry)
    );

    if (unit == 0) begin : g_total_a
      assign channel_a = sum + carry;
    end else begin : g_total_b
      assign channel_b = sum + carry;
    end
  end

  always_comb begin
    if (channel_a[27]) begin
      clamped_a = 10'd0;
    end else if (channel_a[26:22] != 5'd0) begin
      clamped_a = 10'd1023;
    end else begin
      clamped_a = channel_a[21:12];
    end
    if (channel_b[27]) begin
      clamped_b = 10'd0;
    end else if (channel_b[26:22] != 5'd0) begin
      clamped_b = 10'd1023;
    end else begin
      clamped_b = channel_b[21:12];
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[9]) begin
      partial <= channel_b;
      channel0 <= clamped_a;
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
    out_data <= stage_enable[STAGES-1] ? {channel0, clamped_b, clamped_a} : stage_data[STAGES-1];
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
