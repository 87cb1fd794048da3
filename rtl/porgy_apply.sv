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
  input  logic [3:0][63:0] row_wdata,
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
  logic [3:0]       write_en;
  logic [6:0]       write_addr;
  logic [3:0][63:0] write_data;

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

  // NEXT LINE PRELOAD
  // Words 0 to 5 of a buffer hold node columns 0 and 1. They are taken from the write bus, so a line's
  // first pixel finds them whatever the time between line_ready and the pixel. The row interpolator's
  // first write of the following line comes at least 28 cycles after line_start, so the first pixel must
  // reach the input stage within about 23 cycles of its acceptance (the ingress takes at most 3).
  logic [5:0][3:0][63:0] preload;             // word, bin

  always_ff @(posedge clk) begin
    for (int word = 0; word < 6; word++) begin
      for (int bin = 0; bin < BINS; bin++) begin
        if (write_en[bin] && write_addr[5:0] == 6'(word)) begin
          preload[word][bin] <= write_data[bin];
        end
      end
    end
  end

  // PREFETCH
  logic        fetch_start;
  logic        fetch_cancel;
  logic [3:0]  fetch_start_column;
  logic        fetch_active;
  logic [3:0]  fetch_column;
  logic [1:0]  fetch_word;
  logic        fetch_odd;
  logic        read_en;                       // macro read port registers
  logic [6:0]  read_addr;
  logic        read_valid;
  logic [1:0]  read_word;
  logic        read_last;                     // word 2 of node column 11
  logic        data_valid;
  logic [1:0]  data_word;
  logic        data_last;
  logic [3:0][63:0] read_data;
  logic [2:0][3:0][63:0] next_words;          // word, bin
  logic        next_valid;
  logic        final_read;

  always_ff @(posedge clk) begin
    if (reset || restart) begin
      fetch_active <= 1'b0;
      read_en <= 1'b0;
      read_valid <= 1'b0;
      data_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      if (fetch_start) begin
        fetch_active <= 1'b1;
        fetch_column <= fetch_start_column;
        fetch_word <= 2'd0;
        fetch_odd <= pixel_odd;
        next_valid <= 1'b0;
      end else if (fetch_cancel) begin
        fetch_active <= 1'b0;
      end else if (fetch_active) begin
        fetch_word <= fetch_word + 2'd1;
        if (fetch_word == 2'd2) begin
          fetch_active <= 1'b0;
        end
      end
      read_en <= fetch_active & ~fetch_start & ~fetch_cancel;
      read_addr <= {fetch_odd, {fetch_column, 1'b0} + {2'b00, fetch_column} + {4'd0, fetch_word}};
      read_valid <= fetch_active & ~fetch_start & ~fetch_cancel;
      read_word <= fetch_word;
      read_last <= (fetch_column == LAST_COLUMN) & (fetch_word == 2'd2);
      data_valid <= read_valid & ~fetch_start & ~fetch_cancel;
      data_word <= read_word;
      data_last <= read_last;
      if (data_valid && data_word == 2'd2) begin
        next_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid) begin
      next_words[data_word] <= read_data;
    end
  end

  assign final_read = data_valid & data_last;

  // ROW MACROS
  for (genvar bin = 0; bin < BINS; bin++) begin : g_row
    porgy_rf_128x64 u_row (
      .clk        (clk),
      .reset      (reset),
      .we         (write_en[bin]),
      .waddr      (write_addr),
      .wdata      (write_data[bin]),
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
  column_t    column0;
  column_t    column1;
  column_t    preload0;
  column_t    preload1;
  column_t    fetched;
  logic [3:0] current_column;
  logic       load_line;
  logic       shift;

  assign load_line = in_valid & first;
  assign shift = in_valid & ~first & (pixel_column != current_column);
  assign fetch_start = (load_line | (shift & (pixel_column < 4'd10))) & ~in_eol;
  assign fetch_start_column = load_line ? 4'd2 : pixel_column + 4'd2;
  assign fetch_cancel = (in_valid & in_eol) | in_frame_end;

  for (genvar bin = 0; bin < BINS; bin++) begin : g_column
    assign preload0[bin] = {preload[2][bin], preload[1][bin], preload[0][bin]};
    assign preload1[bin] = {preload[5][bin], preload[4][bin], preload[3][bin]};
    assign fetched[bin] = {next_words[2][bin], next_words[1][bin], next_words[0][bin]};
  end

  always_ff @(posedge clk) begin
    if (load_line) begin
      column0 <= preload0;
      column1 <= preload1;
      current_column <= 4'd0;
    end else if (shift) begin
      column0 <= column1;
      if (pixel_column != LAST_COLUMN) begin
        column1 <= fetched;
      end
      current_column <= pixel_column;
    end
  end

  // LINE END
  logic line_done_now;

  assign line_done_now = (in_valid & in_eol & (first | ~done_sent))
                       | (in_frame_end & line_open & ~done_sent)
                       | (final_read & line_open & ~done_sent);

  always_ff @(posedge clk) begin
    if (reset || restart) begin
      line_open <= 1'b0;
      line_odd <= 1'b0;
      done_sent <= 1'b0;
      line_done <= 1'b0;
    end else begin
      line_done <= line_done_now;
      if (in_valid) begin
        line_open <= ~in_eol;
        line_odd <= pixel_odd ^ in_eol;
        done_sent <= first ? 1'b0 : done_sent | final_read;
      end else if (in_frame_end) begin
        line_open <= 1'b0;
      end else if (final_read) begin
        done_sent <= 1'b1;
      end
    end
  end

  // PIXEL PIPELINE CONTROL
  // Stages 1 to 11 of every pixel and of the frame end token. Index 1 is the input stage.
  logic [STAGES:1]        stage_valid;
  logic [STAGES:1]        stage_sof;
  logic [STAGES:1]        stage_eol;
  logic [STAGES:1]        stage_frame_end;
  logic [STAGES:1]        stage_enable;
  logic [STAGES:1][29:0]  stage_data;
  logic [1:0]             stage2_bin;
  logic [8:0]             stage2_weight;
  logic [11:0]            stage2_fraction;
  logic [1:0]             stage3_bin;
  logic [8:0]             stage3_weight;
  logic [11:0]            stage3_fraction;
  logic [8:0]             stage4_weight;
  logic [8:0]             stage5_weight;
  logic [8:0]             stage5_complement;  // 256 - wl
  logic [8:0]             stage6_weight;

  assign stage_valid[1] = in_valid;
  assign stage_sof[1] = in_sof;
  assign stage_eol[1] = in_eol;
  assign stage_frame_end[1] = in_frame_end;
  assign stage_enable[1] = frame_enable;
  assign stage_data[1] = in_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid[STAGES:2] <= '0;
      stage_frame_end[STAGES:2] <= '0;
    end else begin
      stage_valid[STAGES:2] <= stage_valid[STAGES-1:1];
      stage_frame_end[STAGES:2] <= stage_frame_end[STAGES-1:1];
    end
  end

  always_ff @(posedge clk) begin
    stage_sof[STAGES:2] <= stage_sof[STAGES-1:1];
    stage_eol[STAGES:2] <= stage_eol[STAGES-1:1];
    stage_data[STAGES:2] <= stage_data[STAGES-1:1];
    stage_enable[STAGES:2] <= stage_enable[STAGES-1:1];
    stage2_bin <= pixel_bin;
    stage2_weight <= pixel_weight;
    stage2_fraction <= pixel_fraction;
    stage3_bin <= stage2_bin;
    stage3_weight <= stage2_weight;
    stage3_fraction <= stage2_fraction;
    stage4_weight <= stage3_weight;
    stage5_weight <= stage4_weight;
    stage5_complement <= 9'd256 - stage4_weight;
    stage6_weight <= stage5_weight;
  end

  // HORIZONTAL SELECT
  // One set of multipliers serves both luma bins: bin b0 of the pixel in stage 2, then bin b0 + 1 of
  // the same pixel in stage 3. Pixels two cycles apart keep the two uses apart.
  logic                 second_bin;
  logic [1:0]           select_bin;
  logic [11:0][15:0]    left;
  logic [11:0][15:0]    right;
  logic [11:0][15:0]    select_left;
  logic [11:0][16:0]    select_delta;
  logic [11:0]          select_fraction;

  assign second_bin = stage_valid[3];
  assign select_bin = second_bin ? stage3_bin + 2'd1 : stage2_bin;
  assign left = column0[select_bin];
  assign right = column1[select_bin];

  always_ff @(posedge clk) begin
    for (int k = 0; k < COEFFS; k++) begin
      select_left[k] <= left[k];
      select_delta[k] <= {right[k][15], right[k]} - {left[k][15], left[k]};
    end
    select_fraction <= second_bin ? stage3_fraction : stage2_fraction;
  end

  // HORIZONTAL PRODUCTS
  // Fraction times delta, the left coefficient and the rounding constant in carry-save form. Only bits
  // 27:12 of the total are kept, so the words are 28 bits wide and wrap.
  logic [11:0][27:0] hproduct_sum;
  logic [11:0][27:0] hproduct_carry;
  logic [11:0][27:0] horizontal_sum_rows;
  logic [11:0][27:0] horizontal_carry_rows;

  for (genvar k = 0; k < COEFFS; k++) begin : g_horizontal
    logic [13:0][27:0] rows;

    for (genvar j = 0; j < 12; j++) begin : g_row
      assign rows[j] = select_fraction[j] ? 28'({{11{select_delta[k][16]}}, select_delta[k]} << j) : 28'd0;
    end
    assign rows[12] = {select_left[k], 12'd0};
    assign rows[13] = 28'd2048;

    porgy_carry_save #(
      .ROWS  (14),
      .WIDTH (28)
    ) u_carry_save (
      .rows  (rows),
      .sum   (horizontal_sum_rows[k]),
      .carry (horizontal_carry_rows[k])
    );
  end

  always_ff @(posedge clk) begin
    hproduct_sum <= horizontal_sum_rows;
    hproduct_carry <= horizontal_carry_rows;
  end

  // HORIZONTAL SUM
  logic [11:0][27:0] horizontal_sum;
  logic [11:0][15:0] horizontal;

  always_comb begin
    for (int k = 0; k < COEFFS; k++) begin
      horizontal_sum[k] = hproduct_sum[k] + hproduct_carry[k];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < COEFFS; k++) begin
      horizontal[k] <= horizontal_sum[k][27:12];
    end
  end

  // LUMA PRODUCTS
  // h(b0) is in the horizontal register while its pixel is in stage 5 and h(b0 + 1) in stage 6. The first
  // takes 256 - wl with the rounding constant, the second takes wl and adds the first's carry-save words.
  // Only bits 23:8 of the total are kept.
  logic [8:0]        luma_factor;
  logic [11:0][23:0] lproduct_sum;
  logic [11:0][23:0] lproduct_carry;
  logic [11:0][23:0] luma_sum_rows;
  logic [11:0][23:0] luma_carry_rows;

  assign luma_factor = stage_valid[6] ? stage6_weight : stage5_complement;

  for (genvar k = 0; k < COEFFS; k++) begin : g_luma
    logic [10:0][23:0] rows;

    for (genvar j = 0; j < 9; j++) begin : g_row
      assign rows[j] = luma_factor[j] ? 24'({{8{horizontal[k][15]}}, horizontal[k]} << j) : 24'd0;
    end
    assign rows[9] = stage_valid[6] ? lproduct_sum[k] : 24'd128;
    assign rows[10] = stage_valid[6] ? lproduct_carry[k] : 24'd0;

    porgy_carry_save #(
      .ROWS  (11),
      .WIDTH (24)
    ) u_carry_save (
      .rows  (rows),
      .sum   (luma_sum_rows[k]),
      .carry (luma_carry_rows[k])
    );
  end

  always_ff @(posedge clk) begin
    lproduct_sum <= luma_sum_rows;
    lproduct_carry <= luma_carry_rows;
  end

  // LUMA SUM
  logic [11:0][23:0] luma_total;
  logic [11:0][15:0] blended;

  always_comb begin
    for (int k = 0; k < COEFFS; k++) begin
      luma_total[k] = lproduct_sum[k] + lproduct_carry[k];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < COEFFS; k++) begin
      blended[k] <= luma_total[k][23:8];
    end
  end

  // TRANSFORM PRODUCTS
  logic [2:0][9:0]       channel;             // R, G, B
  logic [2:0][2:0][28:0] tproduct_sum;        // output channel, input channel
  logic [2:0][2:0][28:0] tproduct_carry;
  logic [2:0][2:0][28:0] transform_sum_rows;
  logic [2:0][2:0][28:0] transform_carry_rows;
  logic [2:0][15:0]      tproduct_offset;

  assign channel[0] = stage_data[8][29:20];
  assign channel[1] = stage_data[8][19:10];
  assign channel[2] = stage_data[8][9:0];

  for (genvar i = 0; i < 3; i++) begin : g_output
    for (genvar c = 0; c < 3; c++) begin : g_input
      logic [9:0][28:0] rows;

      for (genvar j = 0; j < 10; j++) begin : g_row
        assign rows[j] = channel[c][j] ? 29'({{13{blended[3 * i + c][15]}}, blended[3 * i + c]} << j) : 29'd0;
      end

      porgy_carry_save #(
        .ROWS  (10),
        .WIDTH (29)
      ) u_carry_save (
        .rows  (rows),
        .sum   (transform_sum_rows[i][c]),
        .carry (transform_carry_rows[i][c])
      );
    end
  end

  always_ff @(posedge clk) begin
    tproduct_sum <= transform_sum_rows;
    tproduct_carry <= transform_carry_rows;
    for (int i = 0; i < 3; i++) begin
      tproduct_offset[i] <= blended[9 + i];
    end
  end

  // TRANSFORM PARTIAL SUMS
  logic [2:0][28:0] tsum_sum;
  logic [2:0][28:0] tsum_carry;
  logic [2:0][28:0] channel_sum_rows;
  logic [2:0][28:0] channel_carry_rows;

  for (genvar i = 0; i < 3; i++) begin : g_channel
    logic [7:0][28:0] rows;

    assign rows[0] = tproduct_sum[i][0];
    assign rows[1] = tproduct_carry[i][0];
    assign rows[2] = tproduct_sum[i][1];
    assign rows[3] = tproduct_carry[i][1];
    assign rows[4] = tproduct_sum[i][2];
    assign rows[5] = tproduct_carry[i][2];
    assign rows[6] = {{5{tproduct_offset[i][15]}}, tproduct_offset[i], 8'd0};
    assign rows[7] = 29'd2048;

    porgy_carry_save #(
      .ROWS  (8),
      .WIDTH (29)
    ) u_carry_save (
      .rows  (rows),
      .sum   (channel_sum_rows[i]),
      .carry (channel_carry_rows[i])
    );
  end

  always_ff @(posedge clk) begin
    tsum_sum <= channel_sum_rows;
    tsum_carry <= channel_carry_rows;
  end

  // ROUND, CLAMP AND OUTPUT
  logic [2:0][28:0] accumulator;
  logic [2:0][9:0]  corrected;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      accumulator[i] = tsum_sum[i] + tsum_carry[i];
      if (accumulator[i][28]) begin
        corrected[i] = 10'd0;
      end else if (accumulator[i][27:22] != 6'd0) begin
        corrected[i] = 10'd1023;
      end else begin
        corrected[i] = accumulator[i][21:12];
      end
    end
  end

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
    out_data <= stage_enable[STAGES-1] ? {corrected[0], corrected[1], corrected[2]} : stage_data[STAGES-1];
  end

  // PROTOCOL CHECKS
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(pix_valid && in_valid))
        else $error("pixels in consecutive cycles");
      assert (!(shift && pixel_column != LAST_COLUMN && !next_valid))
        else $error("node column crossed before its prefetch completed");
    end
  end

endmodule
