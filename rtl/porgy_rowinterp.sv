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
  output logic [63:0]      row_wdata,
  output logic [10:0]      column_start_q,
  output logic [11:0]      column_start_r,
  output logic [10:0]      column_step_q,
  output logic [11:0]      column_step_r
);

  localparam int LANES = 4;                   // coefficients of one row macro word
  localparam logic [3:0] LAST_COLUMN = 4'd11;
  localparam logic [3:0] WRITE_SETTLE = 4'd4; // cycles from the last row write to line_ready

  // RESET
  logic reset;

  (* keep *)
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
  logic        fetch_active;                  // state is FETCH or DRAIN, without its decode
  logic        fetch_next;
  logic        drained;
  logic        issue_done;
  logic        position_ready;
  logic        in_setup;                      // state is SETUP, without its decode
  logic        line_zero;                     // line is 0, without its compare

  logic line0_waiting;                        // line 0 is prepared or in preparation and not started

  assign line0_waiting = target_valid & line_zero & (state != NEXT) & ~(state == READY & line_start);
  assign abort = restart | prep_line0 | (line0_stale & line0_waiting);
  assign drained = (outstanding == 4'd0) & ~lanes_busy & ~width_busy;
  assign fetch_next = ~abort & (((state == DIVIDE) & position_ready) | (fetch_active & ~((state == DRAIN) & drained)));

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      target_valid <= 1'b0;
      line <= '0;
      line_zero <= 1'b1;
      line_ready <= 1'b0;
      in_setup <= 1'b0;
    end else if (abort) begin
      state <= FLUSH;
      target_valid <= ~restart;
      line <= '0;
      line_zero <= 1'b1;
      line_ready <= 1'b0;
      in_setup <= 1'b0;
    end else begin
      in_setup <= 1'b0;
      case (state)
        FLUSH: begin
          if (outstanding == 4'd0) begin
            if (target_valid) begin
              state <= WAIT;
            end else begin
              state <= IDLE;
            end
          end
        end
        WAIT: begin
          if (!busy[line[0]]) begin
            state <= SETUP;
            in_setup <= 1'b1;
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
          if (drained) begin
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
            line_zero <= line == 12'hFFF;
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

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_active <= 1'b0;
    end else begin
      fetch_active <= fetch_next;
    end
  end

  // Line 0 takes its fields from the shadow registers, which become active with the frame's first word.
  always_ff @(posedge clk) begin
    if (state == WAIT) begin
      if (line_zero) begin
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
  logic        divide_end;                    // busy with a zero count, registered ahead
  logic [16:0] numerator;

  assign numerator = {1'b0, line, 4'b1000} - {5'd0, height};
  assign trial = {remainder, bits[14]} - {1'b0, divisor};

  always_comb begin
    divide_start = 1'b0;
    divide_job = JOB_LINE;
    divide_first = {1'b0, numerator[15:4]};
    divide_low = {numerator[3:0], 11'd0};
    divide_divisor = {1'b0, height};
    if (in_setup) begin
      divide_start = 1'b1;
    end else if (divide_end && job == JOB_LINE && line_zero) begin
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
      divide_end <= 1'b0;
    end else if (divide_start) begin
      divide_busy <= 1'b1;
      divide_end <= (divide_job == JOB_LINE) & numerator[16];
    end else begin
      if (divide_end) begin
        divide_busy <= 1'b0;
      end
      divide_end <= divide_busy & (divide_count == 4'd1);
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
    end else if (position_ready && line_zero) begin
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
  // Node columns go from 11 down to 0, so that the last write of a line is word 2 of bin 3 in column 0.
  // Each bin pair takes a read of row r0 and one of row r1, then four free cycles, so that the r0 word
  // of the next pair arrives as the lanes take the last group of this pair.
  typedef enum logic [1:0] {
    READ_LOW,
    READ_HIGH,
    READ_GAP
  } read_t;

  read_t      read_step;
  logic [3:0] read_column;
  logic       read_half;                      // bins 2 and 3
  logic [1:0] read_gap;
  logic       read_final;

  assign read_final = (read_column == 4'd0) & read_half;
  assign issue_done = (read_step == READ_GAP) & read_final & ~grid_req;

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      grid_req <= 1'b0;
      grid_addr <= '0;
      read_step <= READ_LOW;
      read_column <= LAST_COLUMN;
      read_half <= 1'b0;
      read_gap <= '0;
    end else if (in_setup) begin
      read_step <= READ_LOW;
      read_column <= LAST_COLUMN;
      read_half <= 1'b0;
    end else if (state == FETCH && (!grid_req || grid_gnt)) begin
      case (read_step)
        READ_LOW: begin
          grid_req <= 1'b1;
          grid_addr <= base0 + {3'd0, read_column, read_half};
          read_step <= READ_HIGH;
        end
        READ_HIGH: begin
          grid_req <= 1'b1;
          grid_addr <= base1 + {3'd0, read_column, read_half};
          read_step <= READ_GAP;
          read_gap <= 2'd3;
        end
        default: begin
          grid_req <= 1'b0;
          if (read_gap != 2'd0) begin
            read_gap <= read_gap - 2'd1;
          end else if (!read_final) begin
            read_step <= READ_LOW;
            read_half <= ~read_half;
            if (read_half) begin
              read_column <= read_column - 4'd1;
            end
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
  // A word pair feeds the lanes in six groups of four coefficients. Group g is bits 64g to 64g + 63 of
  // both words: bin 2p + g / 3, row macro word g % 3.
  logic                   accept;
  logic                   return_high;        // the next word returned is of row r1
  logic [3:0]             return_column;
  logic                   return_half;
  logic [2:0]             groups_left;
  logic [2:0]             feed_group;
  logic [3:0]             group_column;
  logic                   group_half;
  logic                   feed_first;
  logic                   feed;
  logic [383:0]           low_word;           // row r0
  logic [383:64]          high_rest;          // row r1, groups 1 to 5

  assign accept = grid_rvalid & fetch_active;
  assign feed_first = accept & return_high;
  assign feed = feed_first | (groups_left != 3'd0);
  assign feed_group = feed_first ? 3'd0 : 3'd6 - groups_left;

  always_ff @(posedge clk) begin
    if (reset || abort || in_setup) begin
      return_high <= 1'b0;
      return_column <= LAST_COLUMN;
      return_half <= 1'b0;
      groups_left <= '0;
      group_column <= '0;
      group_half <= 1'b0;
    end else begin
      if (accept) begin
        return_high <= ~return_high;
      end
      if (feed_first) begin
        return_half <= ~return_half;
        if (return_half) begin
          return_column <= return_column - 4'd1;
        end
        groups_left <= 3'd5;
        group_column <= return_column;
        group_half <= return_half;
      end else if (groups_left != 3'd0) begin
        groups_left <= groups_left - 3'd1;
      end
    end
  end

  // Each 64-bit group captures under its own copies of fetch_active and return_high, which carry keep
  // so that synthesis leaves them apart.
  for (genvar group = 0; group < 6; group++) begin : g_capture
    logic active;
    logic high;

    (* keep *) always_ff @(posedge clk) begin
      if (reset) begin
        active <= 1'b0;
      end else begin
        active <= fetch_next;
      end
      if (reset || abort || in_setup) begin
        high <= 1'b0;
      end else if (accept) begin
        high <= ~high;
      end
    end

    always_ff @(posedge gclk) begin
      if (grid_rvalid && active && !high) begin
        low_word[64 * group +: 64] <= grid_rdata[64 * group +: 64];
      end
    end

    if (group > 0) begin : g_high
      always_ff @(posedge gclk) begin
        if (grid_rvalid && active && high) begin
          high_rest[64 * group +: 64] <= grid_rdata[64 * group +: 64];
        end
      end
    end
  end

  // OPERANDS
  // Lane 0 carries m00, m11 or m22, the only coefficients whose identity value is not 0.
  // The operand muxes take a one-hot group select registered ahead, which rotates with every group fed
  // and rests on group 0, so neither the state decode nor grid_rvalid reaches them. Group 0 of row r1
  // comes straight from the read data. Each lane has its own copies of the select, one for each row,
  // kept because synthesis would otherwise merge the copies. The selected words are registered before
  // the subtractions, so a mux and a subtraction don't share a cycle.
  logic                   operand_valid;
  logic [3:0]             operand_column;
  logic [1:0]             operand_bin;
  logic [1:0]             operand_word;
  logic [LANES-1:0][15:0] operand_low;        // g0
  logic [LANES-1:0][15:0] operand_high;       // g1

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= feed;
    end
  end

  always_ff @(posedge gclk) begin
    operand_column <= feed_first ? return_column : group_column;
    operand_bin <= {feed_first ? return_half : group_half, feed_group >= 3'd3};
    operand_word <= (feed_group >= 3'd3) ? 2'(feed_group - 3'd3) : feed_group[1:0];
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_operand
    logic [5:0]  select_low;                  // one-hot group
    logic [5:0]  select_high;
    logic [15:0] low;
    logic [15:0] high;

    (* keep *) always_ff @(posedge clk) begin
      if (reset || abort || in_setup) begin
        select_low <= 6'b000001;
        select_high <= 6'b000001;
      end else if (feed) begin
        select_low <= {select_low[4:0], select_low[5]};
        select_high <= {select_high[4:0], select_high[5]};
      end
    end

    always_comb begin
      low = '0;
      high = {16{select_high[0]}} & grid_rdata[16 * lane +: 16];
      for (int group = 0; group < 6; group++) begin
        low = low | ({16{select_low[group]}} & low_word[64 * group + 16 * lane +: 16]);
      end
      for (int group = 1; group < 6; group++) begin
        high = high | ({16{select_high[group]}} & high_rest[64 * group + 16 * lane +: 16]);
      end
    end

    always_ff @(posedge gclk) begin
      operand_low[lane] <= low;
      operand_high[lane] <= high;
    end
  end

  // DIFFERENCES
  logic                   difference_valid;
  logic [3:0]             difference_column;
  logic [1:0]             difference_bin;
  logic [1:0]             difference_word;
  logic [LANES-1:0][16:0] offset;             // g0 minus identity
  logic [LANES-1:0][16:0] delta;              // g1 minus g0

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      difference_valid <= 1'b0;
    end else begin
      difference_valid <= operand_valid;
    end
  end

  always_ff @(posedge gclk) begin
    difference_column <= operand_column;
    difference_bin <= operand_bin;
    difference_word <= operand_word;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_difference
    logic [15:0] low;
    logic [15:0] high;

    assign low = operand_low[lane];
    assign high = operand_high[lane];

    always_ff @(posedge gclk) begin
      offset[lane] <= {low[15], low} - ((lane == 0) ? 17'(MATRIX_ONE) : 17'd0);
      delta[lane] <= {high[15], high} - {low[15], low};
    end
  end

  // VERTICAL PRODUCTS
  // Booth digits of the line fraction times delta, the offset and the rounding constant in carry-save
  // form. Only bits 28:12 of the total are kept, so the words are 29 bits wide and wrap. The fraction
  // and the ramp are settled before the first word returns, so their digits are registered on the
  // datapath clock, one copy per lane.
  localparam int VDIGITS = 7;
  localparam int RDIGITS = 5;

  logic [VDIGITS-1:0]     fraction_one;
  logic [VDIGITS-1:0]     fraction_two;
  logic [VDIGITS-1:0]     fraction_negative;
  logic [LANES-1:0][VDIGITS-1:0] vone;
  logic [LANES-1:0][VDIGITS-1:0] vtwo;
  logic [LANES-1:0][VDIGITS-1:0] vnegative;
  logic                   vproduct_valid;
  logic [3:0]             vproduct_column;
  logic [1:0]             vproduct_bin;
  logic [1:0]             vproduct_word;
  logic [LANES-1:0][28:0] vproduct_sum;
  logic [LANES-1:0][28:0] vproduct_carry;

  porgy_booth_encode #(
    .BITS (12)
  ) u_fraction_digits (
    .multiplier (fraction),
    .one        (fraction_one),
    .two        (fraction_two),
    .negative   (fraction_negative)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_vertical
    logic [VDIGITS:0][28:0] rows;
    logic [28:0]            sum;
    logic [28:0]            carry;

    (* keep *) always_ff @(posedge gclk) begin
      vone[lane] <= fraction_one;
      vtwo[lane] <= fraction_two;
      vnegative[lane] <= fraction_negative;
    end

    porgy_booth_rows #(
      .DIGITS (VDIGITS),
      .WIDTH  (17),
      .OUT    (29)
    ) u_rows (
      .one          (vone[lane]),
      .two          (vtwo[lane]),
      .negative     (vnegative[lane]),
      .multiplicand (delta[lane]),
      .rows         (rows[VDIGITS-1:0])
    );

    assign rows[VDIGITS] = {offset[lane], 1'b1, 11'd0};

    porgy_carry_save #(
      .ROWS  (VDIGITS + 1),
      .WIDTH (29)
    ) u_carry_save (
      .rows  (rows),
      .sum   (sum),
      .carry (carry)
    );

    always_ff @(posedge gclk) begin
      vproduct_sum[lane] <= sum;
      vproduct_carry[lane] <= carry;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      vproduct_valid <= 1'b0;
    end else begin
      vproduct_valid <= difference_valid;
    end
  end

  always_ff @(posedge gclk) begin
    vproduct_column <= difference_column;
    vproduct_bin <= difference_bin;
    vproduct_word <= difference_word;
  end

  // VERTICAL SUM
  logic                   vertical_valid;
  logic [3:0]             vertical_column;
  logic [1:0]             vertical_bin;
  logic [1:0]             vertical_word;
  logic [LANES-1:0][16:0] vertical;           // v minus identity
  logic [28:0]            vertical_sum [LANES];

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
    vertical_column <= vproduct_column;
    vertical_bin <= vproduct_bin;
    vertical_word <= vproduct_word;
    for (int lane = 0; lane < LANES; lane++) begin
      vertical[lane] <= vertical_sum[lane][28:12];
    end
  end

  // RAMP PRODUCTS
  logic [RDIGITS-1:0]     ramp_one;
  logic [RDIGITS-1:0]     ramp_two;
  logic [RDIGITS-1:0]     ramp_negative;
  logic [LANES-1:0][RDIGITS-1:0] rone;
  logic [LANES-1:0][RDIGITS-1:0] rtwo;
  logic [LANES-1:0][RDIGITS-1:0] rnegative;
  logic                   rproduct_valid;
  logic [3:0]             rproduct_column;
  logic [1:0]             rproduct_bin;
  logic [1:0]             rproduct_word;
  logic [LANES-1:0][23:0] rproduct_sum;
  logic [LANES-1:0][23:0] rproduct_carry;

  porgy_booth_encode #(
    .BITS (9)
  ) u_ramp_digits (
    .multiplier (ramp),
    .one        (ramp_one),
    .two        (ramp_two),
    .negative   (ramp_negative)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_ramp
    logic [RDIGITS:0][23:0] rows;
    logic [23:0]            sum;
    logic [23:0]            carry;

    (* keep *) always_ff @(posedge gclk) begin
      rone[lane] <= ramp_one;
      rtwo[lane] <= ramp_two;
      rnegative[lane] <= ramp_negative;
    end

    porgy_booth_rows #(
      .DIGITS (RDIGITS),
      .WIDTH  (17),
      .OUT    (24)
    ) u_rows (
      .one          (rone[lane]),
      .two          (rtwo[lane]),
      .negative     (rnegative[lane]),
      .multiplicand (vertical[lane]),
      .rows         (rows[RDIGITS-1:0])
    );

    assign rows[RDIGITS] = (lane == 0) ? 24'(MATRIX_ONE * 256 + 128) : 24'd128;

    porgy_carry_save #(
      .ROWS  (RDIGITS + 1),
      .WIDTH (24)
    ) u_carry_save (
      .rows  (rows),
      .sum   (sum),
      .carry (carry)
    );

    always_ff @(posedge gclk) begin
      rproduct_sum[lane] <= sum;
      rproduct_carry[lane] <= carry;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      rproduct_valid <= 1'b0;
    end else begin
      rproduct_valid <= vertical_valid;
    end
  end

  always_ff @(posedge gclk) begin
    rproduct_column <= vertical_column;
    rproduct_bin <= vertical_bin;
    rproduct_word <= vertical_word;
  end

  // RAMP SUM AND ROW WRITE
  // The write bus crosses the die, so it leaves from these registers with no logic behind them.
  logic [23:0]            ramp_total [LANES];
  logic [63:0]            row_next;
  logic [3:0]             write_count;        // cycles since the last write, up to the line_ready delay

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      ramp_total[lane] = rproduct_sum[lane] + rproduct_carry[lane];
      row_next[16 * lane +: 16] = ramp_total[lane][23:8];
    end
  end

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      row_we <= '0;
      row_addr <= '0;
      write_count <= WRITE_SETTLE;
    end else begin
      row_we <= rproduct_valid ? 4'(1 << rproduct_bin) : 4'b0000;
      row_addr <= {line[0], {rproduct_column, 1'b0} + {2'b00, rproduct_column} + {4'd0, rproduct_word}};
      if (rproduct_valid) begin
        write_count <= '0;
      end else if (write_count != WRITE_SETTLE) begin
        write_count <= write_count + 4'd1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    row_wdata <= row_next;
  end

  assign lanes_busy = (groups_left != 3'd0) | operand_valid | difference_valid | vproduct_valid | vertical_valid
                    | rproduct_valid | (write_count != WRITE_SETTLE);

  // PROTOCOL CHECKS
  // Grid words return in order at a fixed latency after the grant, so returns keep the issue spacing.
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
      assert (!(feed_first && groups_left != 3'd0))
        else $error("row r1 word returned before the previous pair left the lanes");
      assert (!(accept && !return_high && groups_left > 3'd1))
        else $error("row r0 word returned while the previous pair still reads it");
      assert (!(line_start && state != READY))
        else $error("line started before it was ready");
      assert (fetch_active == (state == FETCH || state == DRAIN))
        else $error("fetch flag disagrees with the state");
    end
  end

endmodule
