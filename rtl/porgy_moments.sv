// Moment accumulator: luma bin, products and read-modify-write of the moment sums.
module porgy_moments
  import porgy_pkg::*;
(
  input  logic            clk,
  input  logic            reset_n_sync,
  input  logic            scan_en,
  input  logic            restart,
  input  logic            stats_start,
  input  logic            stats_abandon,

  input  logic            pair_valid,
  output logic            pair_ready,
  input  logic [6:0]      pair_cell,
  input  logic            pair_first,
  input  logic            pair_last,
  input  logic            pair_inside,
  input  logic [29:0]     pair_src,
  input  logic [29:0]     pair_ref,

  output logic            slot_closed,
  output logic [6:0]      closed_cell,
  output logic [3:0]      closed_slot,
  input  logic            moment_req,
  input  logic [3:0]      moment_slot,
  input  logic [1:0]      moment_bin,
  output logic            moment_gnt,
  output logic            moment_rvalid,
  output moment_t         moment_rdata,
  input  logic            slot_release,
  input  logic [3:0]      release_slot,

  input  bist_req_t [2:0] bist_req,
  output logic [2:0]      bist_error
);

  localparam int PRODUCTS = 15;
  localparam int MULTIPLIERS = (PRODUCTS + STATS_CYCLES - 1) / STATS_CYCLES;
  localparam int MOMENT_W = $bits(moment_t);
  localparam int CLOSE_DELAY = STATS_CYCLES + 4; // accept to slot_closed, after the last write
  localparam int ACTIVE_CYCLES = 2 * STATS_CYCLES + 8;

  // RESET
  logic reset_q;
  logic flush;

  (* keep *)
  always_ff @(posedge clk) begin
    reset_q <= !reset_n_sync;
  end

  assign flush = reset_q | restart | stats_abandon;

  // SLOT PHASE
  // Pairs are accepted and the SRAM is read only in phase 0, so the pipeline keeps a fixed schedule.
  logic [1:0] phase;
  logic [1:0] next_phase;

  assign next_phase = (phase == 2'(STATS_CYCLES - 1)) ? 2'd0 : phase + 2'd1;

  always_ff @(posedge clk) begin
    if (reset_q | restart) begin
      phase <= '0;
    end else begin
      phase <= next_phase;
    end
  end

  // SLOT RING
  // A waiting solver read takes the next phase-0 slot. The choice is registered a cycle ahead, so
  // that the solver's request does not reach pair_ready through logic.
  logic [15:0] slot_busy;
  logic        slot_free;
  logic        solver_turn;
  logic        solver_turn_next;
  logic        phase_zero_next;
  logic        pair_turn;
  logic        accept;
  logic [15:0] slot_open;

  assign phase_zero_next = reset_q | restart | (next_phase == 2'd0);
  assign solver_turn_next = !flush & ((next_phase == 2'd0) ? moment_req : solver_turn);

  // The pair's turn is registered from the next phase and solver turn, so pair_ready waits on the
  // slot lookup alone.
  always_ff @(posedge clk) begin
    solver_turn <= solver_turn_next;
    pair_turn <= phase_zero_next & !solver_turn_next & reset_n_sync;
  end

  assign slot_free = !pair_first | !slot_busy[pair_cell[3:0]];
  assign moment_gnt = moment_req & solver_turn & (phase == 2'd0);
  assign pair_ready = pair_turn & slot_free;
  assign accept = pair_valid & pair_ready;

  // A first pair opens its slot when that slot is free. Each slot tests its own busy bit, so the
  // opening does not wait for the busy bit selected by pair_cell.
  always_comb begin
    for (int slot = 0; slot < 16; slot++) begin
      slot_open[slot] = pair_valid & pair_first & pair_turn & !slot_busy[slot] & (pair_cell[3:0] == 4'(slot));
    end
  end

  always_ff @(posedge clk) begin
    if (flush | stats_start) begin
      slot_busy <= '0;
    end else begin
      for (int slot = 0; slot < 16; slot++) begin
        if (slot_open[slot]) begin
          slot_busy[slot] <= 1'b1;
        end else if (slot_release & (release_slot == 4'(slot))) begin
          slot_busy[slot] <= 1'b0;
        end
      end
    end
  end

  // DATAPATH CLOCK GATE
  logic       accepted;
  logic [4:0] active_count;
  logic       datapath_enable;
  logic       datapath_clk;

  // The count loads a cycle after an accepted pair, one lower, so the accept does not reach the
  // counter. The registered accept holds the enable in between.
  always_ff @(posedge clk) begin
    accepted <= accept;
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      active_count <= '0;
    end else if (moment_gnt) begin
      active_count <= 5'(ACTIVE_CYCLES);
    end else if (accepted) begin
      active_count <= 5'(ACTIVE_CYCLES - 1);
    end else if (active_count != '0) begin
      active_count <= active_count - 5'd1;
    end
  end

  assign datapath_enable = pair_valid | moment_req | accepted | (active_count != '0);

  porgy_clock_gate u_datapath_gate (
    .clk     (clk),
    .enable  (datapath_enable),
    .scan_en (scan_en),
    .gclk    (datapath_clk)
  );

  // INPUT STAGE
  logic        in_valid;
  logic [6:0]  in_cell;
  logic [15:0] in_slot_select;                // one-hot in_cell[3:0]
  logic        in_inside;
  logic [29:0] in_src;
  logic [29:0] in_ref;
  logic [11:0] pair_luma_sum;
  logic [11:0] pair_luma_carry;
  logic [11:0] in_luma_sum;                   // R + 2G + B of the source, in carry-save form
  logic [11:0] in_luma_carry;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] in_luma;                       // only the bin bits are kept
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]  in_bin;
  logic [1:0]  in_bin_q;
  logic [1:0]  read_bin;

  always_ff @(posedge clk) begin
    if (flush) begin
      in_valid <= 1'b0;
    end else if (phase == 2'd0) begin
      in_valid <= accept;
    end
  end

  // The luma's first adder level is taken on the way in, so the bin needs only the final add.
  porgy_carry_save #(
    .ROWS  (3),
    .WIDTH (12)
  ) u_luma (
    .rows  ({12'(pair_src[9:0]), 12'({pair_src[19:10], 1'b0}), 12'(pair_src[29:20])}),
    .sum   (pair_luma_sum),
    .carry (pair_luma_carry)
  );

  always_ff @(posedge datapath_clk) begin
    if (accept) begin
      in_cell <= pair_cell;
      in_slot_select <= 16'(1) << pair_cell[3:0];
      in_inside <= pair_inside;
      in_src <= pair_src;
      in_ref <= pair_ref;
      in_luma_sum <= pair_luma_sum;
      in_luma_carry <= pair_luma_carry;
    end
  end

  assign in_luma = in_luma_sum + in_luma_carry;
  assign in_bin = in_luma[11:10];

  // The bin is registered a cycle after the input stage, which keeps the luma adder off the SRAM
  // address and the forward decision. With two cycles a pair the read address loads in that cycle,
  // so it takes the bin unregistered.
  always_ff @(posedge datapath_clk) begin
    in_bin_q <= in_bin;
  end

  assign read_bin = (STATS_CYCLES > 2) ? in_bin_q : in_bin;

  // PRODUCTS
  // Product j is computed by multiplier j mod MULTIPLIERS in issue j / MULTIPLIERS, one issue a cycle
  // in the STATS_CYCLES cycles after the input stage loads. Each multiplier's factors are registered
  // in the cycle before its issue, those of issue 0 from the pair being accepted, so the multipliers
  // start from registers.
  logic [1:0]                   issue;
  logic [1:0]                   issue_q;
  logic [5:0][9:0]              pair_operand; // R G B of the source, then of the reference
  logic [5:0][9:0]              in_operand;
  logic [MULTIPLIERS-1:0][19:0] partial_sum;
  logic [MULTIPLIERS-1:0][19:0] partial_carry;
  logic [19:0]                  product_q [PRODUCTS];

  always_ff @(posedge clk) begin
    if (reset_q | restart) begin
      issue <= 2'(STATS_CYCLES - 1);
    end else begin
      issue <= phase;
    end
  end

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      pair_operand[k] = pair_src[10 * (2 - k) +: 10];
      pair_operand[3 + k] = pair_ref[10 * (2 - k) +: 10];
      in_operand[k] = in_src[10 * (2 - k) +: 10];
      in_operand[3 + k] = in_ref[10 * (2 - k) +: 10];
    end
  end

  // RR RG RB GG GB BB, entry k in bits [2k +: 2]
  localparam logic [11:0] SQUARE_FIRST = {2'd2, 2'd1, 2'd1, 2'd0, 2'd0, 2'd0};
  localparam logic [11:0] SQUARE_SECOND = {2'd2, 2'd2, 2'd1, 2'd2, 2'd1, 2'd0};

  function automatic int first_operand(int product);
    if (product < 6) begin
      return int'(SQUARE_FIRST[2 * product +: 2]);
    end
    return (product - 6) / 3;
  endfunction

  function automatic int second_operand(int product);
    if (product < 6) begin
      return int'(SQUARE_SECOND[2 * product +: 2]);
    end
    return 3 + (product - 6) % 3;
  endfunction

  for (genvar m = 0; m < MULTIPLIERS; m++) begin : g_multiplier
    logic [STATS_CYCLES-1:0] load_issue;      // one-hot, the issue whose factors load
    logic [9:0]              factor_a_next;
    logic [9:0]              factor_b_next;
    logic [9:0]              factor_a;
    logic [9:0]              factor_b;
    logic [9:0][19:0]        rows;
    logic [19:0]             row_sum;
    logic [19:0]             row_carry;
    logic [19:0]             sum_q;
    logic [19:0]             carry_q;

    // Each multiplier has its own copy of the issue select, which reaches only its 20 factor bits.
    (* keep *)
    always_ff @(posedge clk) begin
      if (reset_q | restart) begin
        load_issue <= STATS_CYCLES'(1);
      end else begin
        load_issue <= STATS_CYCLES'(1) << next_phase;
      end
    end

    always_comb begin
      factor_a_next = '0;
      factor_b_next = '0;
      for (int i = 0; i < STATS_CYCLES; i++) begin
        if (i == 0) begin
          factor_a_next = factor_a_next | ({10{load_issue[i]}} & pair_operand[first_operand(m)]);
          factor_b_next = factor_b_next | ({10{load_issue[i]}} & pair_operand[second_operand(m)]);
        end else if (i * MULTIPLIERS + m < PRODUCTS) begin
          factor_a_next = factor_a_next | ({10{load_issue[i]}} & in_operand[first_operand(i * MULTIPLIERS + m)]);
          factor_b_next = factor_b_next | ({10{load_issue[i]}} & in_operand[second_operand(i * MULTIPLIERS + m)]);
        end
      end
    end

    always_comb begin
      for (int k = 0; k < 10; k++) begin
        rows[k] = factor_b[k] ? 20'(factor_a) << k : '0;
      end
    end

    // The issue cycle reduces the ten rows to a sum and a carry word, and the next one adds them.
    porgy_carry_save #(
      .ROWS  (10),
      .WIDTH (20)
    ) u_rows (
      .rows  (rows),
      .sum   (row_sum),
      .carry (row_carry)
    );

    always_ff @(posedge datapath_clk) begin
      factor_a <= factor_a_next;
      factor_b <= factor_b_next;
      sum_q <= row_sum;
      carry_q <= row_carry;
    end

    assign partial_sum[m] = sum_q;
    assign partial_carry[m] = carry_q;
  end

  always_ff @(posedge datapath_clk) begin
    issue_q <= issue;
    for (int i = 0; i < STATS_CYCLES; i++) begin
      for (int m = 0; m < MULTIPLIERS; m++) begin
        if (issue_q == 2'(i) && i * MULTIPLIERS + m < PRODUCTS) begin
          product_q[i * MULTIPLIERS + m] <= partial_sum[m] + partial_carry[m];
        end
      end
    end
  end

  // ADD STAGE TAGS
  logic [6:0]  add_cell;
  logic [1:0]  add_bin;
  logic [29:0] add_src;
  logic [29:0] add_ref;

  always_ff @(posedge datapath_clk) begin
    if (phase == 2'd0) begin
      add_cell <= in_cell;
      add_bin <= in_bin_q;
      add_src <= in_src;
      add_ref <= in_ref;
    end
  end

  // SOLVER READ RESERVATION
  logic        solver_pending;
  logic [3:0]  solver_slot;
  logic [15:0] solver_slot_select;            // one-hot solver_slot
  logic [1:0]  solver_bin;

  always_ff @(posedge clk) begin
    if (flush) begin
      solver_pending <= 1'b0;
    end else if (moment_gnt) begin
      solver_pending <= 1'b1;
    end else if (next_phase == 2'd0) begin
      solver_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (moment_gnt) begin
      solver_slot <= moment_slot;
      solver_slot_select <= 16'(1) << moment_slot;
      solver_bin <= moment_bin;
    end
  end

  // SRAM ACCESS
  // Reads take phase 0 and writes any other phase, so the write of a sample lands after the read of
  // the next one, which takes the write register instead.
  logic               add_valid;
  logic               write_pending;
  logic               write_now;
  logic               read_pair;
  logic               read_solver;
  logic [2:0]         ram_ce;
  logic [2:0]         ram_we;
  logic [5:0]         ram_addr [3];
  logic               read_owner_solver;
  logic               data_pair;
  logic               data_solver;
  logic [MOMENT_W-1:0] write_word;
  logic [6:0]         write_cell;
  logic [1:0]         write_bin;
  logic               write_tag_valid;
  logic [767:0]       ram_wdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [767:0]       ram_rdata;                // bits above the moment word are not kept
  /* verilator lint_on UNUSEDSIGNAL */

  assign read_pair = in_valid & in_inside & !solver_pending;
  assign read_solver = solver_pending;
  assign write_now = (add_valid | write_pending) & (next_phase != 2'd0);

  always_ff @(posedge clk) begin
    if (flush) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= (add_valid | write_pending) & (next_phase == 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      ram_ce <= '0;
      ram_we <= '0;
      read_owner_solver <= 1'b0;
    end else if (next_phase == 2'd0) begin
      ram_ce <= {3{read_pair | read_solver}};
      ram_we <= '0;
      read_owner_solver <= read_solver;
    end else begin
      ram_ce <= {3{write_now & !flush}};
      ram_we <= {3{write_now & !flush}};
      read_owner_solver <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (next_phase == 2'd0) begin
        ram_addr[i] <= read_solver ? {solver_slot, solver_bin} : {in_cell[3:0], read_bin};
      end else if (add_valid) begin
        ram_addr[i] <= {add_cell[3:0], add_bin};
      end else begin
        ram_addr[i] <= {write_cell[3:0], write_bin};
      end
    end
  end

  assign ram_wdata = {{(768 - MOMENT_W){1'b0}}, write_word};

  porgy_sram_64x256 u_moment0 (
    .clk        (clk),
    .reset      (reset_q),
    .ce         (ram_ce[0]),
    .we         (ram_we[0]),
    .addr       (ram_addr[0]),
    .wdata      (ram_wdata[255:0]),
    .rdata      (ram_rdata[255:0]),
    .bist_req   (bist_req[0]),
    .bist_error (bist_error[0])
  );

  porgy_sram_64x256 u_moment1 (
    .clk        (clk),
    .reset      (reset_q),
    .ce         (ram_ce[1]),
    .we         (ram_we[1]),
    .addr       (ram_addr[1]),
    .wdata      (ram_wdata[511:256]),
    .rdata      (ram_rdata[511:256]),
    .bist_req   (bist_req[1]),
    .bist_error (bist_error[1])
  );

  porgy_sram_64x256 u_moment2 (
    .clk        (clk),
    .reset      (reset_q),
    .ce         (ram_ce[2]),
    .we         (ram_we[2]),
    .addr       (ram_addr[2]),
    .wdata      (ram_wdata[767:512]),
    .rdata      (ram_rdata[767:512]),
    .bist_req   (bist_req[2]),
    .bist_error (bist_error[2])
  );

  // VALID LOOKUPS
  // The slots are also registered one-hot, so that each lookup is an AND-OR of the valid bits
  // instead of a 64-way multiplexer, and the bin selects last among the slot's four bits.
  logic [63:0] word_valid;
  logic [3:0]  solver_bins;
  logic [3:0]  in_bins;
  logic        solver_word_valid;
  logic        in_lookup;
  logic        in_busy;

  always_comb begin
    solver_bins = '0;
    in_bins = '0;
    in_busy = 1'b0;
    for (int slot = 0; slot < 16; slot++) begin
      solver_bins = solver_bins | ({4{solver_slot_select[slot]}} & word_valid[4 * slot +: 4]);
      in_bins = in_bins | ({4{in_slot_select[slot]}} & word_valid[4 * slot +: 4]);
      in_busy = in_busy | (in_slot_select[slot] & slot_busy[slot]);
    end
  end

  assign solver_word_valid = solver_bins[solver_bin];
  assign in_lookup = in_bins[in_bin_q];

  // READ DATA
  logic read_mask;

  always_ff @(posedge clk) begin
    if (next_phase == 2'd0) begin
      read_mask <= solver_word_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      data_pair <= 1'b0;
      data_solver <= 1'b0;
      add_valid <= 1'b0;
      moment_rvalid <= 1'b0;
    end else begin
      data_pair <= ram_ce[0] & !ram_we[0] & !read_owner_solver;
      data_solver <= ram_ce[0] & !ram_we[0] & read_owner_solver;
      add_valid <= data_pair;
      moment_rvalid <= data_solver;
    end
  end

  // VALID BITS

  always_ff @(posedge clk) begin
    if (reset_q | restart) begin
      word_valid <= '0;
    end else begin
      for (int slot = 0; slot < 16; slot++) begin
        for (int bin = 0; bin < 4; bin++) begin
          if (slot_open[slot]) begin
            word_valid[4 * slot + bin] <= 1'b0;
          end else if (add_valid & (add_cell[3:0] == 4'(slot)) & (add_bin == 2'(bin))) begin
            word_valid[4 * slot + bin] <= 1'b1;
          end
        end
      end
    end
  end

  // FORWARD DECISION
  // A clear valid bit starts the sums at zero, and a sample on the cell and bin of the last sample
  // added takes the write register, whose word may not be in the SRAM yet. The choice is made as the
  // read data is registered, so the adders start from a register. It is decided in the SRAM read
  // cycle from the valid bits and write tags as they will stand a cycle later, when the input stage's
  // tags have moved to the add stage. A flush is left out, since it also drops the read that the
  // selects would serve.
  logic       add_now;
  logic [5:0] in_word;
  logic [5:0] add_word;
  logic       in_opened;
  logic       in_set;
  logic       in_word_valid;
  logic [6:0] last_cell;
  logic [1:0] last_bin;
  logic       last_valid;
  logic       in_forward;
  logic       keep_read_next;
  logic       keep_write_next;

  // With two cycles a pair the previous sample is added in the read cycle, so its tags bypass the
  // write register. With more, adds fall in a later phase and the bypass is left out.
  assign add_now = (STATS_CYCLES == 2) & add_valid;

  assign in_word = {in_cell[3:0], in_bin_q};
  assign add_word = {add_cell[3:0], add_bin};
  assign in_opened = pair_valid & pair_first & pair_turn & !in_busy & (pair_cell[3:0] == in_cell[3:0]);
  assign in_set = add_now & (add_word == in_word);
  assign in_word_valid = !in_opened & (in_lookup | in_set);

  assign last_cell = add_now ? add_cell : write_cell;
  assign last_bin = add_now ? add_bin : write_bin;
  assign last_valid = !stats_start & (add_now | write_tag_valid);
  assign in_forward = last_valid & (last_cell == in_cell) & (last_bin == in_bin_q);

  // A solver read keeps the word only when its valid bit is set, so the solver sees zero sums
  // otherwise.
  assign keep_read_next = read_owner_solver ? read_mask : in_word_valid & !in_forward;
  assign keep_write_next = !read_owner_solver & in_word_valid & in_forward;

  // BASE WORD
  // Each group of 115 bits has its own copy of the two selects, which keeps their fan-out trees short
  // on both sides of the copies.
  localparam int KEEP_COPIES = 6;
  localparam int KEEP_BITS = MOMENT_W / KEEP_COPIES;

  logic [MOMENT_W-1:0] keep_read;
  logic [MOMENT_W-1:0] keep_write;
  logic [MOMENT_W-1:0] base_word;

  for (genvar copy = 0; copy < KEEP_COPIES; copy++) begin : g_keep
    logic keep_read_copy;
    logic keep_write_copy;

    (* keep *)
    always_ff @(posedge clk) begin
      keep_read_copy <= keep_read_next;
      keep_write_copy <= keep_write_next;
    end

    assign keep_read[KEEP_BITS * copy +: KEEP_BITS] = {KEEP_BITS{keep_read_copy}};
    assign keep_write[KEEP_BITS * copy +: KEEP_BITS] = {KEEP_BITS{keep_write_copy}};
  end

  always_ff @(posedge datapath_clk) begin
    if (data_pair | data_solver) begin
      base_word <= (ram_rdata[MOMENT_W-1:0] & keep_read) | (write_word & keep_write);
    end
  end

  assign moment_rdata = moment_t'(base_word);

  // ADD
  moment_t           sums;
  moment_t           base_moment;
  logic [5:0][24:0]  base_sum;
  logic [14:0][34:0] base_product;
  logic [5:0][24:0]  sum_next;
  logic [14:0][34:0] product_next;
  logic [5:0][9:0]   sum_addend;

  // The members are added through plain arrays, since Icarus cannot index a struct member in a loop.
  assign base_moment = moment_t'(base_word);
  assign base_sum = base_moment.sum;
  assign base_product = base_moment.product;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      sum_addend[i] = add_src[10 * (2 - i) +: 10];
      sum_addend[3 + i] = add_ref[10 * (2 - i) +: 10];
    end
  end

  // Each add is split at the width of its addend, and the kept carry holds the mapper to that split,
  // which leaves the upper bits an increment.
  for (genvar i = 0; i < 6; i++) begin : g_sum
    logic [10:0] low;
    (* keep *) logic carry;

    assign low = {1'b0, base_sum[i][9:0]} + {1'b0, sum_addend[i]};
    assign carry = low[10];
    assign sum_next[i] = {base_sum[i][24:10] + 15'(carry), low[9:0]};
  end

  for (genvar j = 0; j < PRODUCTS; j++) begin : g_product_add
    logic [20:0] low;
    (* keep *) logic carry;

    assign low = {1'b0, base_product[j][19:0]} + {1'b0, product_q[j]};
    assign carry = low[20];
    assign product_next[j] = {base_product[j][34:20] + 15'(carry), low[19:0]};
  end

  always_comb begin
    sums.count = base_moment.count + 15'd1;
    sums.sum = sum_next;
    sums.product = product_next;
  end

  always_ff @(posedge datapath_clk) begin
    if (add_valid) begin
      write_word <= sums;
      write_cell <= add_cell;
      write_bin <= add_bin;
    end
  end

  always_ff @(posedge clk) begin
    if (flush | stats_start) begin
      write_tag_valid <= 1'b0;
    end else if (add_valid) begin
      write_tag_valid <= 1'b1;
    end
  end

  // SLOT CLOSE
  logic [CLOSE_DELAY-1:0] close_line;

  always_ff @(posedge clk) begin
    if (flush) begin
      close_line <= '0;
    end else begin
      close_line <= {close_line[CLOSE_DELAY-2:0], accept & pair_last};
    end
  end

  always_ff @(posedge clk) begin
    if (accept & pair_last) begin
      closed_cell <= pair_cell;
    end
  end

  assign slot_closed = close_line[CLOSE_DELAY-1];
  assign closed_slot = closed_cell[3:0];

endmodule
