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
  logic        accept;

  always_ff @(posedge clk) begin
    if (flush) begin
      solver_turn <= 1'b0;
    end else if (next_phase == 2'd0) begin
      solver_turn <= moment_req;
    end
  end

  assign slot_free = !pair_first | !slot_busy[pair_cell[3:0]];
  assign moment_gnt = moment_req & solver_turn & (phase == 2'd0);
  assign pair_ready = (phase == 2'd0) & !solver_turn & slot_free & !reset_q;
  assign accept = pair_valid & pair_ready;

  always_ff @(posedge clk) begin
    if (flush | stats_start) begin
      slot_busy <= '0;
    end else begin
      for (int slot = 0; slot < 16; slot++) begin
        if (accept & pair_first & (pair_cell[3:0] == 4'(slot))) begin
          slot_busy[slot] <= 1'b1;
        end else if (slot_release & (release_slot == 4'(slot))) begin
          slot_busy[slot] <= 1'b0;
        end
      end
    end
  end

  // DATAPATH CLOCK GATE
  logic [4:0] active_count;
  logic       datapath_enable;
  logic       datapath_clk;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      active_count <= '0;
    end else if (accept | moment_gnt) begin
      active_count <= 5'(ACTIVE_CYCLES);
    end else if (active_count != '0) begin
      active_count <= active_count - 5'd1;
    end
  end

  assign datapath_enable = pair_valid | moment_req | (active_count != '0);

  porgy_clock_gate u_datapath_gate (
    .clk     (clk),
    .enable  (datapath_enable),
    .scan_en (scan_en),
    .gclk    (datapath_clk)
  );

  // INPUT STAGE
  logic        in_valid;
  logic [6:0]  in_cell;
  logic        in_inside;
  logic [29:0] in_src;
  logic [29:0] in_ref;
  logic [1:0]  in_bin;

  always_ff @(posedge clk) begin
    if (flush) begin
      in_valid <= 1'b0;
    end else if (phase == 2'd0) begin
      in_valid <= accept;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (accept) begin
      in_cell <= pair_cell;
      in_inside <= pair_inside;
      in_src <= pair_src;
      in_ref <= pair_ref;
    end
  end

  assign in_bin = 2'(({2'b00, in_src[29:20]} + {1'b0, in_src[19:10], 1'b0} + {2'b00, in_src[9:0]}) >> 10);

  // PRODUCTS
  // Product j is computed by multiplier j mod MULTIPLIERS in issue j / MULTIPLIERS, one issue a cycle
  // in the STATS_CYCLES cycles after the input stage loads.
  logic [1:0]  issue;
  logic [1:0]  issue_q;
  logic [9:0]  source [3];
  logic [9:0]  reference [3];
  logic [9:0]  factor_a [MULTIPLIERS];
  logic [9:0]  factor_b [MULTIPLIERS];
  logic [14:0] partial_low_q [MULTIPLIERS];
  logic [14:0] partial_high_q [MULTIPLIERS];
  logic [19:0] product_q [PRODUCTS];

  // The issue number follows the phase one behind, registered to keep the decode off the multipliers.
  always_ff @(posedge clk) begin
    if (reset_q | restart) begin
      issue <= 2'(STATS_CYCLES - 1);
    end else begin
      issue <= phase;
    end
  end

  assign source[0] = in_src[29:20];
  assign source[1] = in_src[19:10];
  assign source[2] = in_src[9:0];
  assign reference[0] = in_ref[29:20];
  assign reference[1] = in_ref[19:10];
  assign reference[2] = in_ref[9:0];

  // RR RG RB GG GB BB, entry k in bits [2k +: 2]
  localparam logic [11:0] SQUARE_FIRST = {2'd2, 2'd1, 2'd1, 2'd0, 2'd0, 2'd0};
  localparam logic [11:0] SQUARE_SECOND = {2'd2, 2'd2, 2'd1, 2'd2, 2'd1, 2'd0};

  always_comb begin
    for (int m = 0; m < MULTIPLIERS; m++) begin
      factor_a[m] = '0;
      factor_b[m] = '0;
      for (int i = 0; i < STATS_CYCLES; i++) begin
        if (issue == 2'(i) && i * MULTIPLIERS + m < 6) begin
          factor_a[m] = source[SQUARE_FIRST[2 * (i * MULTIPLIERS + m) +: 2]];
          factor_b[m] = source[SQUARE_SECOND[2 * (i * MULTIPLIERS + m) +: 2]];
        end else if (issue == 2'(i) && i * MULTIPLIERS + m < PRODUCTS) begin
          factor_a[m] = source[(i * MULTIPLIERS + m - 6) / 3];
          factor_b[m] = reference[(i * MULTIPLIERS + m - 6) % 3];
        end
      end
    end
  end

  always_ff @(posedge datapath_clk) begin
    issue_q <= issue;
    for (int m = 0; m < MULTIPLIERS; m++) begin
      partial_low_q[m] <= factor_a[m] * factor_b[m][4:0];
      partial_high_q[m] <= factor_a[m] * factor_b[m][9:5];
    end
  end

  always_ff @(posedge datapath_clk) begin
    for (int i = 0; i < STATS_CYCLES; i++) begin
      for (int m = 0; m < MULTIPLIERS; m++) begin
        if (issue_q == 2'(i) && i * MULTIPLIERS + m < PRODUCTS) begin
          product_q[i * MULTIPLIERS + m] <= {5'b0, partial_low_q[m]} + {partial_high_q[m], 5'b0};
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
      add_bin <= in_bin;
      add_src <= in_src;
      add_ref <= in_ref;
    end
  end

  // SOLVER READ RESERVATION
  logic       solver_pending;
  logic [3:0] solver_slot;
  logic [1:0] solver_bin;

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
      solver_bin <= moment_bin;
    end
  end

  // SRAM ACCESS
  // Reads take phase 0 and writes any other phase, so the write of a sample lands after the read of
  // the next one and the add stage forwards from the write register instead.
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
        ram_addr[i] <= read_solver ? {solver_slot, solver_bin} : {in_cell[3:0], in_bin};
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

  // READ DATA
  logic [MOMENT_W-1:0] read_word;
  logic               read_mask;
  logic               data_mask;
  logic               rvalid_mask;
  logic [63:0]        word_valid;

  always_ff @(posedge clk) begin
    if (next_phase == 2'd0) begin
      read_mask <= word_valid[{solver_slot, solver_bin}];
    end
    data_mask <= read_mask;
    rvalid_mask <= data_mask;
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

  always_ff @(posedge datapath_clk) begin
    if (data_pair | data_solver) begin
      read_word <= ram_rdata[MOMENT_W-1:0];
    end
  end

  // VALID BITS

  always_ff @(posedge clk) begin
    if (reset_q | restart) begin
      word_valid <= '0;
    end else begin
      for (int slot = 0; slot < 16; slot++) begin
        for (int bin = 0; bin < 4; bin++) begin
          if (accept & pair_first & (pair_cell[3:0] == 4'(slot))) begin
            word_valid[4 * slot + bin] <= 1'b0;
          end else if (add_valid & (add_cell[3:0] == 4'(slot)) & (add_bin == 2'(bin))) begin
            word_valid[4 * slot + bin] <= 1'b1;
          end
        end
      end
    end
  end

  assign moment_rdata = rvalid_mask ? moment_t'(read_word) : '0;

  // ADD AND FORWARD
  // A clear valid bit starts the sums at zero, and a sample on the cell and bin of the sample
  // before it takes the write register, whose word may not be in the SRAM yet. Both selects are
  // registered in the cycle before the add, when the tags and the previous add are already settled.
  // Each group of sums has its own copy of the two selects, because one select register driving all
  // 690 bits of the multiplexer cost more than the add itself after placement.
  localparam int GROUPS = 22;                 // the count, 6 sums and 15 products

  moment_t           sums;
  moment_t           read_moment;
  moment_t           write_moment;
  logic [5:0][24:0]  base_sum;
  logic [14:0][34:0] base_product;
  logic [14:0]       base_count;
  logic [5:0][24:0]  sum_next;
  logic [14:0][34:0] product_next;
  logic [GROUPS-1:0] base_zero;
  logic [GROUPS-1:0] forward;
  logic [5:0][24:0]  read_sum;
  logic [5:0][24:0]  write_sum;
  logic [14:0][34:0] read_product;
  logic [14:0][34:0] write_product;
  logic              zero_next;
  logic              forward_next;

  assign zero_next = !word_valid[{add_cell[3:0], add_bin}];
  assign forward_next = write_tag_valid & (write_cell == add_cell) & (write_bin == add_bin);

  for (genvar group = 0; group < GROUPS; group++) begin : g_select
    logic zero_copy;
    logic forward_copy;

    (* keep *)
    always_ff @(posedge clk) begin
      zero_copy <= zero_next;
      forward_copy <= forward_next;
    end

    assign base_zero[group] = zero_copy;
    assign forward[group] = forward_copy;
  end

  assign read_moment = moment_t'(read_word);
  assign write_moment = moment_t'(write_word);
  assign read_sum = read_moment.sum;
  assign write_sum = write_moment.sum;
  assign read_product = read_moment.product;
  assign write_product = write_moment.product;

  // The members are selected and added through plain arrays, since Icarus cannot index a struct
  // member in a loop.
  always_comb begin
    base_count = base_zero[0] ? '0 : (forward[0] ? write_moment.count : read_moment.count);
    for (int i = 0; i < 6; i++) begin
      base_sum[i] = base_zero[1 + i] ? '0 : (forward[1 + i] ? write_sum[i] : read_sum[i]);
    end
    for (int j = 0; j < PRODUCTS; j++) begin
      base_product[j] = base_zero[7 + j] ? '0 : (forward[7 + j] ? write_product[j] : read_product[j]);
    end
  end

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      sum_next[i] = base_sum[i] + 25'(add_src[10 * (2 - i) +: 10]);
      sum_next[3 + i] = base_sum[3 + i] + 25'(add_ref[10 * (2 - i) +: 10]);
    end
    for (int j = 0; j < PRODUCTS; j++) begin
      product_next[j] = base_product[j] + 35'(product_q[j]);
    end
  end

  always_comb begin
    sums.count = base_count + 15'd1;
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
