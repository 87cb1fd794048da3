// Vertical interpolation and fade-out ramp of the applied grid for each output line.
module porgy_rowinterp
  import porgy_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n_sync,
  input  logic             scan_en,
  input  logic             restart,
  input  cfg_t             cfg_shadow,
  input  cfg_t             cfg_active,
  input  logic             prep_line0,
  input  logic             line0_stale,
  input  logic             line_start,
  output logic             line_ready,
  input  logic             line_done,
  output logic             grid_req,
  output logic [7:0]       grid_addr,
  input  logic             grid_gnt,
  input  logic             grid_rvalid,
  input  logic [383:0]     grid_rdata,
  output logic [3:0]       row_we,
  output logic [6:0]       row_addr,
  output logic [3:0][63:0] row_wdata,
  output logic [10:0]      column_start_q,
  output logic [11:0]      column_start_r,
  output logic [10:0]      column_step_q,
  output logic [11:0]      column_step_r
);

  localparam int LANES = 8;                   // two bins by four coefficients
  localparam logic [4:0] LAST_PAIR = 5'd23;   // 12 node columns by two bin pairs

  // RESET
  logic reset;

  always_ff @(posedge clk) begin
    reset <= ~reset_n_sync;
  end

  // SEQUENCE
  typedef enum logic [3:0] {
    IDLE,
    FLUSH,
    WAIT,
    SETUP,
    DIVIDE,
    FETCH,
    DRAIN,
    READY,
    NEXT
  } state_t;

  state_t      state;
  logic        target_valid;                  // a line is to be prepared or is ready
  logic [11:0] line;
  logic [11:0] height;
  logic [8:0]  ramp;
  logic [12:0] width;
  logic [1:0]  busy;                          // row buffers the apply may still read
  logic        oldest;                        // buffer of the oldest started line
  logic [3:0]  outstanding;
  logic        lanes_busy;
  logic        width_busy;
  logic        abort;
  logic        issue_done;
  logic        position_ready;

  logic line0_waiting;                        // line 0 is prepared or in preparation and not started

  assign line0_waiting = target_valid & (line == 12'd0) & (state != NEXT) & ~(state == READY & line_start);
  assign abort = restart | prep_line0 | (line0_stale & line0_waiting);

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      target_valid <= 1'b0;
      line <= '0;
      line_ready <= 1'b0;
    end else if (abort) begin
      state <= FLUSH;
      target_valid <= ~restart;
      line <= '0;
      line_ready <= 1'b0;
    end else begin
      case (state)
        FLUSH: begin
          if (outstanding == 4'd0) begin
            state <= target_valid ? WAIT : IDLE;
          end
        end
        WAIT: begin
          if (!busy[line[0]]) begin
            state <= SETUP;
          end
        end
        SETUP: begin
          state <= DIVIDE;
        end
        DIVIDE: begin
          if (position_ready) begin
            state <= FETCH;
          end
        end
        FETCH: begin
          if (issue_done) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (outstanding == 4'd0 && !lanes_busy && !width_busy) begin
            state <= READY;
            line_ready <= 1'b1;
          end
        end
        READY: begin
          if (line_start) begin
            state <= NEXT;
            line_ready <= 1'b0;
          end
        end
        NEXT: begin
          if ({1'b0, line} + 13'd1 < {1'b0, cfg_active.live_height}) begin
            state <= WAIT;
            line <= line + 12'd1;
          end else begin
            state <= IDLE;
            target_valid <= 1'b0;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Line 0 takes its fields from the shadow registers, which become active with the frame's first word.
  always_ff @(posedge clk) begin
    if (state == WAIT) begin
      if (line == 12'd0) begin
        height <= cfg_shadow.live_height;
        ramp <= cfg_shadow.ramp;
        width <= cfg_shadow.live_width;
      end else begin
        height <= cfg_active.live_height;
        ramp <= cfg_active.ramp;
      end
    end
  end

  // BUFFER RELEASE
  logic [1:0] busy_released;
  logic       oldest_released;

  always_comb begin
    busy_released = busy;
    oldest_released = oldest;
    if (line_done) begin
      busy_released[oldest] = 1'b0;
      oldest_released = ~oldest;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || restart) begin
      busy <= '0;
      oldest <= 1'b0;
    end else begin
      busy <= busy_released;
      oldest <= oldest_released;
      if (line_start) begin
        busy[line[0]] <= 1'b1;
        if (busy_released == 2'b00) begin
          oldest <= line[0];
        end
      end
    end
  end

  // SERIAL DIVIDER
  // Restoring division of {remainder, bits} by the divisor, one quotient bit a cycle, 15 bits.
  typedef enum logic [1:0] {
    JOB_LINE,
    JOB_STEP,
    JOB_START
  } job_t;

  logic        divide_start;
  job_t        divide_job;
  logic [12:0] divide_first;                  // initial partial remainder, below the divisor
  logic [14:0] divide_low;
  logic [12:0] divide_divisor;
  logic        divide_busy;
  job_t        job;
  logic [3:0]  divide_count;
  logic [12:0] remainder;
  logic [14:0] bits;
  logic [14:0] quotient;
  logic [12:0] divisor;
  logic [13:0] trial;                         // within one divisor of zero
  logic        divide_end;
  logic [16:0] numerator;

  assign numerator = {1'b0, line, 4'b1000} - {5'd0, height};
  assign trial = {remainder, bits[14]} - {1'b0, divisor};
  assign divide_end = divide_busy & (divide_count == 4'd0);

  always_comb begin
    divide_start = 1'b0;
    divide_job = JOB_LINE;
    divide_first = {1'b0, numerator[15:4]};
    divide_low = {numerator[3:0], 11'd0};
    divide_divisor = {1'b0, height};
    if (state == SETUP) begin
      divide_start = 1'b1;
    end else if (divide_end && job == JOB_LINE && line == 12'd0) begin
      divide_start = 1'b1;
      divide_job = JOB_STEP;
      divide_first = 13'd1;                   // 49152 = 1 * 2^15 + 16384
      divide_low = 15'd16384;
      divide_divisor = width;
    end else if (divide_end && job == JOB_STEP) begin
      divide_start = 1'b1;
      divide_job = JOB_START;
      divide_first = 13'd2;                   // 73728 = 2 * 2^15 + 8192
      divide_low = 15'd8192;
      divide_divisor = width;
    end
  end

  // A negative numerator puts the line on grid row 0, which a zero quotient also gives.
  always_ff @(posedge clk) begin
    if (reset || abort) begin
      divide_busy <= 1'b0;
    end else if (divide_start) begin
      divide_busy <= 1'b1;
    end else if (divide_end) begin
      divide_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (divide_start) begin
      job <= divide_job;
      divide_count <= 4'd15;
      remainder <= divide_first;
      bits <= divide_low;
      divisor <= divide_divisor;
      quotient <= '0;
      if (divide_job == JOB_LINE && numerator[16]) begin
        divide_count <= 4'd0;
      end
    end else if (divide_count != 4'd0) begin
      divide_count <= divide_count - 4'd1;
      bits <= {bits[13:0], 1'b0};
      if (!trial[13]) begin
        remainder <= trial[12:0];
        quotient <= {quotient[13:0], 1'b1};
      end else begin
        remainder <= {remainder[11:0], bits[14]};
        quotient <= {quotient[13:0], 1'b0};
      end
    end
  end

  // LINE POSITION
  logic [11:0] fraction;
  logic [7:0]  base0;                         // grid word of node (r0, 0)
  logic [7:0]  base1;
  logic [2:0]  row0;
  logic [2:0]  row1;

  assign position_ready = divide_end & (job == JOB_LINE);
  assign row0 = quotient[14:12];
  assign row1 = (row0 == 3'd7) ? 3'd7 : row0 + 3'd1;

  always_ff @(posedge clk) begin
    if (position_ready) begin
      fraction <= (row0 == 3'd7) ? 12'd0 : quotient[11:0];
      base0 <= {row0, 4'd0} + {1'b0, row0, 3'd0};
      base1 <= {row1, 4'd0} + {1'b0, row1, 3'd0};
    end
  end

  // COLUMN STEP FOR THE APPLY
  always_ff @(posedge clk) begin
    if (reset || abort) begin
      width_busy <= 1'b0;
    end else if (position_ready && line == 12'd0) begin
      width_busy <= 1'b1;
    end else if (divide_end && job == JOB_START) begin
      width_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      column_step_q <= 11'd12;                // 49152 / 3840
      column_step_r <= 12'd3072;
      column_start_q <= 11'd19;               // 73728 / 3840
      column_start_r <= 12'd768;
    end else if (divide_end && job == JOB_STEP) begin
      column_step_q <= quotient[10:0];
      column_step_r <= remainder[11:0];
    end else if (divide_end && job == JOB_START) begin
      column_start_q <= quotient[10:0];
      column_start_r <= remainder[11:0];
    end
  end

  // GRID READS
  // Each bin pair takes a read of row r0 and one of row r1, then a free cycle, so that the G0 word of the
  // next pair arrives after the three lane groups of this pair have left it.
  typedef enum logic [1:0] {
    READ_LOW,
    READ_HIGH,
    READ_GAP
  } read_t;

  read_t      read_step;
  logic [4:0] read_pair;

  assign issue_done = (read_step == READ_GAP) & (read_pair == LAST_PAIR) & ~grid_req;

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      grid_req <= 1'b0;
      grid_addr <= '0;
      read_step <= READ_LOW;
      read_pair <= '0;
    end else if (state == SETUP) begin
      read_step <= READ_LOW;
      read_pair <= '0;
    end else if (state == FETCH && (!grid_req || grid_gnt)) begin
      case (read_step)
        READ_LOW: begin
          grid_req <= 1'b1;
          grid_addr <= base0 + {3'd0, read_pair};
          read_step <= READ_HIGH;
        end
        READ_HIGH: begin
          grid_req <= 1'b1;
          grid_addr <= base1 + {3'd0, read_pair};
          read_step <= READ_GAP;
        end
        default: begin
          grid_req <= 1'b0;
          if (read_pair != LAST_PAIR) begin
            read_step <= READ_LOW;
            read_pair <= read_pair + 5'd1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + {3'd0, grid_req & grid_gnt} - {3'd0, grid_rvalid};
    end
  end

  // CLOCK GATE
  logic datapath_enable;
  logic gclk;

  assign datapath_enable = (state == FETCH) | (state == DRAIN);

  porgy_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (datapath_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // RETURNED WORDS
  logic                        accept;
  logic                        return_high;   // the next word returned is of row r1
  logic [4:0]                  return_pair;
  logic [1:0]                  groups_left;
  logic [4:0]                  group_pair;
  logic                        feed_first;
  logic [1:0][11:0][15:0]      low_word;      // row r0, bins 2p and 2p + 1
  logic [1:0][7:0][15:0]       high_rest;     // row r1, coefficients 4 to 11

  assign accept = grid_rvalid & ((state == FETCH) | (state == DRAIN));
  assign feed_first = accept & return_high;

  always_ff @(posedge clk) begin
    if (reset || abort || state == SETUP) begin
      return_high <= 1'b0;
      return_pair <= '0;
      groups_left <= '0;
      group_pair <= '0;
    end else begin
      if (accept) begin
        return_high <= ~return_high;
      end
      if (feed_first) begin
        return_pair <= return_pair + 5'd1;
        groups_left <= 2'd2;
        group_pair <= return_pair;
      end else if (groups_left != 2'd0) begin
        groups_left <= groups_left - 2'd1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (accept && !return_high) begin
      low_word <= grid_rdata;
    end
    if (feed_first) begin
      high_rest[0] <= grid_rdata[64 +: 128];
      high_rest[1] <= grid_rdata[256 +: 128];
    end
  end

  // LANE INPUTS
  logic                   in_valid;
  logic [4:0]             in_pair;
  logic [1:0]             in_group;
  logic [LANES-1:0][15:0] in_low;
  logic [LANES-1:0][15:0] in_high;
  logic [1:0]             feed_group;
  logic                   rest_group;         // group 2 rather than group 1 of the stored r1 word

  assign rest_group = (groups_left == 2'd1);
  assign feed_group = feed_first ? 2'd0 : {rest_group, ~rest_group};

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= feed_first | (groups_left != 2'd0);
    end
  end

  always_ff @(posedge gclk) begin
    in_pair <= feed_first ? return_pair : group_pair;
    in_group <= feed_group;
    for (int lane = 0; lane < LANES; lane++) begin
      in_low[lane] <= low_word[lane / 4][4 * feed_group + lane % 4];
      if (feed_first) begin
        in_high[lane] <= grid_rdata[192 * (lane / 4) + 16 * (lane % 4) +: 16];
      end else begin
        in_high[lane] <= high_rest[lane / 4][4 * rest_group + lane % 4];
      end
    end
  end

  // DIFFERENCES
  // Lane 0 of every group carries m00, m11 or m22, the only coefficients whose identity value is not 0.
  logic                   difference_valid;
  logic [4:0]             difference_pair;
  logic [1:0]             difference_group;
  logic [LANES-1:0][16:0] offset;             // g0 minus identity
  logic [LANES-1:0][16:0] delta;              // g1 minus g0

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      difference_valid <= 1'b0;
    end else begin
      difference_valid <= in_valid;
    end
  end

  always_ff @(posedge gclk) begin
    difference_pair <= in_pair;
    difference_group <= in_group;
    for (int lane = 0; lane < LANES; lane++) begin
      offset[lane] <= {in_low[lane][15], in_low[lane]} - ((lane % 4 == 0) ? 17'(MATRIX_ONE) : 17'd0);
      delta[lane] <= {in_high[lane][15], in_high[lane]} - {in_low[lane][15], in_low[lane]};
    end
  end

  // VERTICAL PRODUCTS
  // Fraction times delta, the offset and the rounding constant, reduced to carry-save form. Only bits
  // 28:12 of the total are kept, so the words are 29 bits wide and wrap.
  logic                   vproduct_valid;
  logic [4:0]             vproduct_pair;
  logic [1:0]             vproduct_group;
  logic [LANES-1:0][28:0] vproduct_sum;
  logic [LANES-1:0][28:0] vproduct_carry;
  logic [LANES-1:0][28:0] vertical_sum_rows;
  logic [LANES-1:0][28:0] vertical_carry_rows;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_vertical
    logic [13:0][28:0] rows;

    for (genvar j = 0; j < 12; j++) begin : g_row
      assign rows[j] = fraction[j] ? 29'({{12{delta[lane][16]}}, delta[lane]} << j) : 29'd0;
    end
    assign rows[12] = {offset[lane], 12'd0};
    assign rows[13] = 29'd2048;

    porgy_carry_save #(
      .ROWS  (14),
      .WIDTH (29)
    ) u_carry_save (
      .rows  (rows),
      .sum   (vertical_sum_rows[lane]),
      .carry (vertical_carry_rows[lane])
    );
  end

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      vproduct_valid <= 1'b0;
    end else begin
      vproduct_valid <= difference_valid;
    end
  end

  always_ff @(posedge gclk) begin
    vproduct_pair <= difference_pair;
    vproduct_group <= difference_group;
    vproduct_sum <= vertical_sum_rows;
    vproduct_carry <= vertical_carry_rows;
  end

  // VERTICAL SUM
  logic                   vertical_valid;
  logic [4:0]             vertical_pair;
  logic [1:0]             vertical_group;
  logic [LANES-1:0][16:0] vertical;           // v minus identity
  logic [LANES-1:0][28:0] vertical_sum;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      vertical_sum[lane] = vproduct_sum[lane] + vproduct_carry[lane];
    end
  end

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      vertical_valid <= 1'b0;
    end else begin
      vertical_valid <= vproduct_valid;
    end
  end

  always_ff @(posedge gclk) begin
    vertical_pair <= vproduct_pair;
    vertical_group <= vproduct_group;
    for (int lane = 0; lane < LANES; lane++) begin
      vertical[lane] <= vertical_sum[lane][28:12];
    end
  end

  // RAMP PRODUCTS
  logic                   rproduct_valid;
  logic [4:0]             rproduct_pair;
  logic [1:0]             rproduct_group;
  logic [LANES-1:0][23:0] rproduct_sum;
  logic [LANES-1:0][23:0] rproduct_carry;
  logic [LANES-1:0][23:0] ramp_sum_rows;
  logic [LANES-1:0][23:0] ramp_carry_rows;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_ramp
    logic [10:0][23:0] rows;

    for (genvar j = 0; j < 9; j++) begin : g_row
      assign rows[j] = ramp[j] ? 24'({{7{vertical[lane][16]}}, vertical[lane]} << j) : 24'd0;
    end
    assign rows[9] = (lane % 4 == 0) ? 24'(MATRIX_ONE * 256) : 24'd0;
    assign rows[10] = 24'd128;

    porgy_carry_save #(
      .ROWS  (11),
      .WIDTH (24)
    ) u_carry_save (
      .rows  (rows),
      .sum   (ramp_sum_rows[lane]),
      .carry (ramp_carry_rows[lane])
    );
  end

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      rproduct_valid <= 1'b0;
    end else begin
      rproduct_valid <= vertical_valid;
    end
  end

  always_ff @(posedge gclk) begin
    rproduct_pair <= vertical_pair;
    rproduct_group <= vertical_group;
    rproduct_sum <= ramp_sum_rows;
    rproduct_carry <= ramp_carry_rows;
  end

  // RAMP SUM AND ROW WRITE
  // The write bus crosses the die, so it leaves from these registers with no logic behind them.
  // Bins 2 and 3 take the same words as bins 0 and 1, and the write enables pick the pair.
  logic [LANES-1:0][23:0] ramp_sum;
  logic [5:0]             column_word;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      ramp_sum[lane] = rproduct_sum[lane] + rproduct_carry[lane];
    end
  end

  assign column_word = {rproduct_pair[4:1], 1'b0} + {2'b00, rproduct_pair[4:1]} + {4'd0, rproduct_group};

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      row_we <= '0;
      row_addr <= '0;
    end else begin
      row_we <= rproduct_valid ? (rproduct_pair[0] ? 4'b1100 : 4'b0011) : 4'b0000;
      row_addr <= {line[0], column_word};
    end
  end

  always_ff @(posedge gclk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      row_wdata[lane / 4][16 * (lane % 4) +: 16] <= ramp_sum[lane][23:8];
      row_wdata[2 + lane / 4][16 * (lane % 4) +: 16] <= ramp_sum[lane][23:8];
    end
  end

  assign lanes_busy = (groups_left != 2'd0) | in_valid | difference_valid | vproduct_valid | vertical_valid
                    | rproduct_valid;

  // PROTOCOL CHECKS
  // Grid words return in order at a fixed latency after the grant, so returns keep the issue spacing.
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(feed_first && groups_left != 2'd0))
        else $error("row r1 word returned before the previous pair left the lanes");
      assert (!(accept && !return_high && groups_left == 2'd2))
        else $error("row r0 word returned while the previous pair still reads it");
      assert (!(line_start && state != READY))
        else $error("line started before it was ready");
    end
  end

endmodule
