// Sequential regularized fit of each closed cell, temporal filter and write of the next grid.
module porgy_solver
  import porgy_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n_sync,
  input  logic         scan_en,
  input  logic         restart,
  input  logic         stats_start,
  /* verilator lint_off UNUSEDSIGNAL */
  input  cfg_t         cfg_stats,            // fit and filter fields only
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         stats_abandon,

  input  logic         slot_closed,
  input  logic [6:0]   closed_cell,
  input  logic [3:0]   closed_slot,
  output logic         moment_req,
  output logic [3:0]   moment_slot,
  output logic [1:0]   moment_bin,
  input  logic         moment_gnt,
  input  logic         moment_rvalid,
  input  moment_t      moment_rdata,
  output logic         slot_release,
  output logic [3:0]   release_slot,

  output logic         grid_req,
  output logic [7:0]   grid_addr,
  input  logic         grid_gnt,
  input  logic         grid_rvalid,
  input  logic [383:0] grid_rdata,
  output logic         grid_we,
  output logic [7:0]   grid_waddr,
  output logic [383:0] grid_wdata,
  input  logic         grid_wgnt,
  output logic         grid_done,

  input  logic         status_sent,
  output logic [7:0]   kept_bins
);

  // PROGRAM FORMAT
  typedef enum logic [1:0] {
    OP_MAC,
    OP_DIV,
    OP_END
  } kind_t;

  typedef struct packed {
    kind_t      kind;
    logic [6:0] a;
    logic [6:0] b;
    logic [6:0] c;                            // SRC_NONE for no addend
    logic       negate;
    logic       accumulate;                   // continue the chain of the previous operation
    logic [4:0] c_shift;
    logic [5:0] shift;
    logic [2:0] shift_var;
    logic       round;
    logic       narrow;
    logic       write;
    logic [5:0] dest;                         // register, or 32 + coefficient; quotient for OP_DIV
  } op_t;

  // Operand sources.
  localparam logic [6:0] SRC_Q = 7'd25;       // Q0 Q1 Q2 QN
  localparam logic [6:0] SRC_LAMBDA = 7'd29;
  localparam logic [6:0] SRC_COUNT = 7'd30;
  localparam logic [6:0] SRC_COUNT16 = 7'd31;
  localparam logic [6:0] SRC_COEF = 7'd32;
  localparam logic [6:0] SRC_SUM = 7'd44;
  localparam logic [6:0] SRC_SUM16 = 7'd50;
  localparam logic [6:0] SRC_KEEP = 7'd53;      // six sums, then the count
  localparam logic [6:0] SRC_PRODUCT = 7'd64;
  localparam logic [6:0] SRC_NONE = 7'd127;

  // Shift offsets added to the base shift.
  localparam logic [2:0] VAR_NONE = 3'd0;
  localparam logic [2:0] VAR_COV = 3'd1;
  localparam logic [2:0] VAR_S0 = 3'd2;
  localparam logic [2:0] VAR_S1 = 3'd3;
  localparam logic [2:0] VAR_S2 = 3'd4;
  localparam logic [2:0] VAR_SN = 3'd5;

  // Registers.
  localparam int REGISTERS = 25;
  localparam logic [5:0] R_N2 = 6'd0;
  localparam logic [5:0] R_A00 = 6'd1;
  localparam logic [5:0] R_A01 = 6'd2;
  localparam logic [5:0] R_A02 = 6'd3;
  localparam logic [5:0] R_A11 = 6'd4;
  localparam logic [5:0] R_A12 = 6'd5;
  localparam logic [5:0] R_A22 = 6'd6;
  localparam logic [5:0] R_B = 6'd7;          // B[i][k] at 7 + 3i + k, later X2, X1 and the offset sums
  localparam logic [5:0] R_F1 = 6'd16;
  localparam logic [5:0] R_F2 = 6'd17;
  localparam logic [5:0] R_G = 6'd18;
  localparam logic [5:0] R_Y0 = 6'd19;
  localparam logic [5:0] R_Y1 = 6'd22;
  localparam logic [5:0] D_COEF = 6'd32;
  localparam logic [5:0] Q0 = 6'd0;
  localparam logic [5:0] Q1 = 6'd1;
  localparam logic [5:0] Q2 = 6'd2;
  localparam logic [5:0] QN = 6'd3;

  localparam logic [6:0] MOMENT_LAST = 7'd37; // last operation that reads the moment word
  localparam int LAST_CELL = CELLS - 1;

  function automatic logic [6:0] r(input logic [5:0] index);
    return {1'b0, index};
  endfunction

  function automatic op_t mac(input logic [6:0] a, input logic [6:0] b, input logic negate,
                              input logic accumulate, input logic [6:0] c, input logic [4:0] c_shift,
                              input logic [5:0] shift, input logic [2:0] shift_var,
                              input logic round, input logic narrow, input logic write,
                              input logic [5:0] dest);
    op_t op;
    op.kind = OP_MAC;
    op.a = a;
    op.b = b;
    op.c = c;
    op.negate = negate;
    op.accumulate = accumulate;
    op.c_shift = c_shift;
    op.shift = shift;
    op.shift_var = shift_var;
    op.round = round;
    op.narrow = narrow;
    op.write = write;
    op.dest = dest;
    return op;
  endfunction

  function automatic op_t product(input logic [6:0] a, input logic [6:0] b, input logic [5:0] shift,
                                  input logic [2:0] shift_var, input logic [5:0] dest);
    return mac(a, b, 1'b0, 1'b0, SRC_NONE, 5'd0, shift, shift_var, 1'b0, 1'b0, 1'b1, dest);
  endfunction

  function automatic op_t rounded(input logic [6:0] a, input logic [6:0] b, input logic [5:0] shift,
                                  input logic [2:0] shift_var, input logic [5:0] dest);
    return mac(a, b, 1'b0, 1'b0, SRC_NONE, 5'd0, shift, shift_var, 1'b1, 1'b1, 1'b1, dest);
  endfunction

  function automatic op_t chain_first(input logic [6:0] a, input logic [6:0] b);
    return mac(a, b, 1'b0, 1'b0, SRC_NONE, 5'd0, 6'd0, VAR_NONE, 1'b0, 1'b0, 1'b0, 6'd0);
  endfunction

  function automatic op_t chain_next(input logic [6:0] a, input logic [6:0] b);
    return mac(a, b, 1'b1, 1'b1, SRC_NONE, 5'd0, 6'd0, VAR_NONE, 1'b0, 1'b0, 1'b0, 6'd0);
  endfunction

  function automatic op_t chain_last(input logic [6:0] a, input logic [6:0] b, input logic negate,
                                     input logic [5:0] shift, input logic [2:0] shift_var,
                                     input logic [5:0] dest);
    return mac(a, b, negate, 1'b1, SRC_NONE, 5'd0, shift, shift_var, 1'b0, 1'b0, 1'b1, dest);
  endfunction

  // c * 2^24 - a * b, in the scale of c or rounded to a coefficient
  function automatic op_t update(input logic [5:0] c, input logic [5:0] a, input logic [5:0] b,
                                 input logic to_coeff, input logic [5:0] dest);
    return mac(r(a), r(b), 1'b1, 1'b0, r(c), 5'd24, to_coeff ? 6'd36 : 6'd24, VAR_NONE, to_coeff,
               to_coeff, 1'b1, dest);
  endfunction

  function automatic op_t divide(input logic [6:0] a, input logic [5:0] dest);
    op_t op;
    op = mac(a, SRC_NONE, 1'b0, 1'b0, SRC_NONE, 5'd0, 6'd0, VAR_NONE, 1'b0, 1'b0, 1'b0, dest);
    op.kind = OP_DIV;
    return op;
  endfunction

  function automatic logic [6:0] coef(input logic [3:0] index);
    return SRC_COEF + {3'b000, index};
  endfunction

  // PROGRAM
  function automatic op_t decode(input logic [6:0] pc);
    op_t op;
    op = divide(SRC_NONE, 6'd0);
    op.kind = OP_END;
    case (pc)
      // Normal equations scaled by count squared, first pivot as early as possible
      7'd0: op = product(SRC_COUNT, SRC_COUNT, 6'd0, VAR_NONE, R_N2);
      7'd1: op = chain_first(SRC_COUNT16, SRC_PRODUCT + 7'd1);
      7'd2: op = chain_last(SRC_SUM16, SRC_SUM + 7'd1, 1'b1, 6'd0, VAR_COV, R_A01);
      7'd3: op = chain_first(SRC_COUNT16, SRC_PRODUCT + 7'd2);
      7'd4: op = chain_last(SRC_SUM16, SRC_SUM + 7'd2, 1'b1, 6'd0, VAR_COV, R_A02);
      7'd5: op = chain_first(SRC_COUNT16, SRC_PRODUCT + 7'd0);
      7'd6: op = chain_next(SRC_SUM16, SRC_SUM);
      7'd7: op = chain_last(SRC_LAMBDA, r(R_N2), 1'b0, 6'd0, VAR_COV, R_A00);
      7'd8: op = chain_first(SRC_COUNT16, SRC_PRODUCT + 7'd4);
      7'd9: op = chain_last(SRC_SUM16 + 7'd1, SRC_SUM + 7'd2, 1'b1, 6'd0, VAR_COV, R_A12);
      7'd10: op = chain_first(SRC_COUNT16, SRC_PRODUCT + 7'd3);
      7'd11: op = chain_next(SRC_SUM16 + 7'd1, SRC_SUM + 7'd1);
      7'd12: op = chain_last(SRC_LAMBDA, r(R_N2), 1'b0, 6'd0, VAR_COV, R_A11);
      7'd13: op = divide(r(R_A00), Q0);
      7'd14: op = chain_first(SRC_COUNT16, SRC_PRODUCT + 7'd5);
      7'd15: op = chain_next(SRC_SUM16 + 7'd2, SRC_SUM + 7'd2);
      7'd16: op = chain_last(SRC_LAMBDA, r(R_N2), 1'b0, 6'd0, VAR_COV, R_A22);
      7'd17: op = chain_first(SRC_COUNT16, SRC_PRODUCT + 7'd6);
      7'd18: op = chain_next(SRC_SUM16, SRC_SUM + 7'd3);
      7'd19: op = chain_last(SRC_LAMBDA, r(R_N2), 1'b0, 6'd0, VAR_COV, R_B);
      7'd20: op = chain_first(SRC_COUNT16, SRC_PRODUCT + 7'd7);
      7'd21: op = chain_last(SRC_SUM16, SRC_SUM + 7'd4, 1'b1, 6'd0, VAR_COV, R_B + 6'd1);
      7'd22: op = chain_first(SRC_COUNT16, SRC_PRODUCT + 7'd8);
      7'd23: op = chain_last(SRC_SUM16, SRC_SUM + 7'd5, 1'b1, 6'd0, VAR_COV, R_B + 6'd2);
      7'd24: op = chain_first(SRC_COUNT16, SRC_PRODUCT + 7'd9);
      7'd25: op = chain_last(SRC_SUM16 + 7'd1, SRC_SUM + 7'd3, 1'b1, 6'd0, VAR_COV, R_B + 6'd3);
      7'd26: op = chain_first(SRC_COUNT16, SRC_PRODUCT + 7'd10);
      7'd27: op = chain_next(SRC_SUM16 + 7'd1, SRC_SUM + 7'd4);
      7'd28: op = chain_last(SRC_LAMBDA, r(R_N2), 1'b0, 6'd0, VAR_COV, R_B + 6'd4);
      7'd29: op = chain_first(SRC_COUNT16, SRC_PRODUCT + 7'd11);
      7'd30: op = chain_last(SRC_SUM16 + 7'd1, SRC_SUM + 7'd5, 1'b1, 6'd0, VAR_COV, R_B + 6'd5);
      7'd31: op = chain_first(SRC_COUNT16, SRC_PRODUCT + 7'd12);
      7'd32: op = chain_last(SRC_SUM16 + 7'd2, SRC_SUM + 7'd3, 1'b1, 6'd0, VAR_COV, R_B + 6'd6);
      7'd33: op = chain_first(SRC_COUNT16, SRC_PRODUCT + 7'd13);
      7'd34: op = chain_last(SRC_SUM16 + 7'd2, SRC_SUM + 7'd4, 1'b1, 6'd0, VAR_COV, R_B + 6'd7);
      7'd35: op = chain_first(SRC_COUNT16, SRC_PRODUCT + 7'd14);
      7'd36: op = chain_next(SRC_SUM16 + 7'd2, SRC_SUM + 7'd5);
      7'd37: op = chain_last(SRC_LAMBDA, r(R_N2), 1'b0, 6'd0, VAR_COV, R_B + 6'd8);

      // First pivot
      7'd38: op = product(r(R_A01), SRC_Q, 6'd37, VAR_S0, R_F1);
      7'd39: op = product(r(R_A02), SRC_Q, 6'd37, VAR_S0, R_F2);
      7'd40: op = product(r(R_B), SRC_Q, 6'd37, VAR_S0, R_Y0);
      7'd41: op = product(r(R_B + 6'd1), SRC_Q, 6'd37, VAR_S0, R_Y0 + 6'd1);
      7'd42: op = product(r(R_B + 6'd2), SRC_Q, 6'd37, VAR_S0, R_Y0 + 6'd2);
      7'd43: op = update(R_A11, R_F1, R_A01, 1'b0, R_A11);
      7'd44: op = update(R_A12, R_F1, R_A02, 1'b0, R_A12);
      7'd45: op = update(R_A22, R_F2, R_A02, 1'b0, R_A22);
      7'd46: op = update(R_B + 6'd3, R_F1, R_B, 1'b0, R_B + 6'd3);
      7'd47: op = update(R_B + 6'd4, R_F1, R_B + 6'd1, 1'b0, R_B + 6'd4);
      7'd48: op = divide(r(R_A11), Q1);
      7'd49: op = update(R_B + 6'd5, R_F1, R_B + 6'd2, 1'b0, R_B + 6'd5);
      7'd50: op = update(R_B + 6'd6, R_F2, R_B, 1'b0, R_B + 6'd6);
      7'd51: op = update(R_B + 6'd7, R_F2, R_B + 6'd1, 1'b0, R_B + 6'd7);
      7'd52: op = update(R_B + 6'd8, R_F2, R_B + 6'd2, 1'b0, R_B + 6'd8);

      // Second pivot
      7'd53: op = product(r(R_A12), SRC_Q + 7'd1, 6'd37, VAR_S1, R_G);
      7'd54: op = product(r(R_B + 6'd3), SRC_Q + 7'd1, 6'd37, VAR_S1, R_Y1);
      7'd55: op = product(r(R_B + 6'd4), SRC_Q + 7'd1, 6'd37, VAR_S1, R_Y1 + 6'd1);
      7'd56: op = product(r(R_B + 6'd5), SRC_Q + 7'd1, 6'd37, VAR_S1, R_Y1 + 6'd2);
      7'd57: op = update(R_A22, R_G, R_A12, 1'b0, R_A22);
      7'd58: op = update(R_B + 6'd6, R_G, R_B + 6'd3, 1'b0, R_B + 6'd6);
      7'd59: op = update(R_B + 6'd7, R_G, R_B + 6'd4, 1'b0, R_B + 6'd7);
      7'd60: op = update(R_B + 6'd8, R_G, R_B + 6'd5, 1'b0, R_B + 6'd8);
      7'd61: op = divide(r(R_A22), Q2);

      // Third pivot and back substitution
      7'd62: op = product(r(R_B + 6'd6), SRC_Q + 7'd2, 6'd37, VAR_S2, R_B);
      7'd63: op = product(r(R_B + 6'd7), SRC_Q + 7'd2, 6'd37, VAR_S2, R_B + 6'd1);
      7'd64: op = product(r(R_B + 6'd8), SRC_Q + 7'd2, 6'd37, VAR_S2, R_B + 6'd2);
      7'd65: op = divide(SRC_KEEP + 7'd6, QN);
      7'd66: op = rounded(r(R_B + 6'd6), SRC_Q + 7'd2, 6'd49, VAR_S2, D_COEF + 6'd2);
      7'd67: op = rounded(r(R_B + 6'd7), SRC_Q + 7'd2, 6'd49, VAR_S2, D_COEF + 6'd5);
      7'd68: op = rounded(r(R_B + 6'd8), SRC_Q + 7'd2, 6'd49, VAR_S2, D_COEF + 6'd8);
      7'd69: op = update(R_Y0, R_F2, R_B, 1'b0, R_Y0);
      7'd70: op = update(R_Y0 + 6'd1, R_F2, R_B + 6'd1, 1'b0, R_Y0 + 6'd1);
      7'd71: op = update(R_Y0 + 6'd2, R_F2, R_B + 6'd2, 1'b0, R_Y0 + 6'd2);
      7'd72: op = update(R_Y1, R_G, R_B, 1'b0, R_B + 6'd3);
      7'd73: op = update(R_Y1 + 6'd1, R_G, R_B + 6'd1, 1'b0, R_B + 6'd4);
      7'd74: op = update(R_Y1 + 6'd2, R_G, R_B + 6'd2, 1'b0, R_B + 6'd5);
      7'd75: op = update(R_Y1, R_G, R_B, 1'b1, D_COEF + 6'd1);
      7'd76: op = update(R_Y1 + 6'd1, R_G, R_B + 6'd1, 1'b1, D_COEF + 6'd4);
      7'd77: op = update(R_Y1 + 6'd2, R_G, R_B + 6'd2, 1'b1, D_COEF + 6'd7);
      7'd78: op = update(R_Y0, R_F1, R_B + 6'd3, 1'b1, D_COEF);
      7'd79: op = update(R_Y0 + 6'd1, R_F1, R_B + 6'd4, 1'b1, D_COEF + 6'd3);
      7'd80: op = update(R_Y0 + 6'd2, R_F1, R_B + 6'd5, 1'b1, D_COEF + 6'd6);

      // Offsets
      7'd81: op = mac(coef(2), SRC_KEEP + 7'd2, 1'b1, 1'b0, SRC_KEEP + 7'd3, 5'd12, 6'd0, VAR_NONE,
                      1'b0, 1'b0, 1'b0, 6'd0);
      7'd82: op = chain_next(coef(1), SRC_KEEP + 7'd1);
      7'd83: op = chain_last(coef(0), SRC_KEEP, 1'b1, 6'd7, VAR_NONE, R_B + 6'd6);
      7'd84: op = mac(coef(5), SRC_KEEP + 7'd2, 1'b1, 1'b0, SRC_KEEP + 7'd4, 5'd12, 6'd0, VAR_NONE,
                      1'b0, 1'b0, 1'b0, 6'd0);
      7'd85: op = chain_next(coef(4), SRC_KEEP + 7'd1);
      7'd86: op = chain_last(coef(3), SRC_KEEP, 1'b1, 6'd7, VAR_NONE, R_B + 6'd7);
      7'd87: op = mac(coef(8), SRC_KEEP + 7'd2, 1'b1, 1'b0, SRC_KEEP + 7'd5, 5'd12, 6'd0, VAR_NONE,
                      1'b0, 1'b0, 1'b0, 6'd0);
      7'd88: op = chain_next(coef(7), SRC_KEEP + 7'd1);
      7'd89: op = chain_last(coef(6), SRC_KEEP, 1'b1, 6'd7, VAR_NONE, R_B + 6'd8);
      7'd90: op = rounded(r(R_B + 6'd6), SRC_Q + 7'd3, 6'd62, VAR_SN, D_COEF + 6'd9);
      7'd91: op = rounded(r(R_B + 6'd7), SRC_Q + 7'd3, 6'd62, VAR_SN, D_COEF + 6'd10);
      7'd92: op = rounded(r(R_B + 6'd8), SRC_Q + 7'd3, 6'd62, VAR_SN, D_COEF + 6'd11);
      default: ;
    endcase
    return op;
  endfunction

  // RESET
  logic reset_q;
  logic flush;

  always_ff @(posedge clk) begin
    reset_q <= !reset_n_sync;
  end

  assign flush = reset_q | restart | stats_abandon;

  // CLOSED SLOTS
  logic [15:0]     slot_ready;
  logic [6:0]      slot_cell [16];
  logic [3:0]      fetch_slot;
  logic [1:0]      fetch_bin;
  logic            fetch_wait;
  logic            moment_full;
  logic            moment_taken;

  always_ff @(posedge clk) begin
    if (flush | stats_start) begin
      slot_ready <= '0;
    end else begin
      for (int slot = 0; slot < 16; slot++) begin
        if (slot_closed & (closed_slot == 4'(slot))) begin
          slot_ready[slot] <= 1'b1;
        end else if (moment_rvalid & (fetch_bin == 2'd3) & (fetch_slot == 4'(slot))) begin
          slot_ready[slot] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot_closed) begin
      slot_cell[closed_slot] <= closed_cell;
    end
  end

  // MOMENT FETCH
  // The word of the next bin is fetched once the running program has read the previous word.
  always_ff @(posedge clk) begin
    if (flush | stats_start) begin
      moment_req <= 1'b0;
      fetch_wait <= 1'b0;
      fetch_slot <= '0;
      fetch_bin <= '0;
      moment_full <= 1'b0;
      slot_release <= 1'b0;
    end else begin
      slot_release <= moment_rvalid & (fetch_bin == 2'd3);
      if (moment_gnt) begin
        moment_req <= 1'b0;
        fetch_wait <= 1'b1;
      end else if (!moment_req & !fetch_wait & !moment_full & slot_ready[fetch_slot]) begin
        moment_req <= 1'b1;
      end
      if (moment_rvalid) begin
        fetch_wait <= 1'b0;
        fetch_bin <= fetch_bin + 2'd1;
        if (fetch_bin == 2'd3) begin
          fetch_slot <= fetch_slot + 4'd1;
        end
      end
      if (moment_rvalid) begin
        moment_full <= 1'b1;
      end else if (moment_taken) begin
        moment_full <= 1'b0;
      end
    end
  end

  assign moment_slot = fetch_slot;
  assign moment_bin = fetch_bin;

  always_ff @(posedge clk) begin
    if (moment_rvalid & (fetch_bin == 2'd3)) begin
      release_slot <= fetch_slot;
    end
  end

  // DATAPATH CLOCK GATE
  logic running;
  logic mac_busy;
  logic divider_busy;
  logic datapath_enable;
  logic datapath_clk;

  assign datapath_enable = running | moment_full | moment_rvalid | mac_busy | divider_busy | flush;

  porgy_clock_gate u_datapath_gate (
    .clk     (clk),
    .enable  (datapath_enable),
    .scan_en (scan_en),
    .gclk    (datapath_clk)
  );

  // MOMENT WORD
  moment_t    moment_q;
  logic [3:0] moment_word_slot;
  logic [1:0] moment_word_bin;

  always_ff @(posedge datapath_clk) begin
    if (moment_rvalid) begin
      moment_q <= moment_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (moment_rvalid) begin
      moment_word_slot <= fetch_slot;
      moment_word_bin <= fetch_bin;
    end
  end

  // REGISTER FILE
  logic [35:0]           register [REGISTERS];
  logic [15:0]           coefficient [COEFFS];
  logic [25:0]           quotient [4];
  logic [5:0]            quotient_shift [4];
  logic [24:0]           keep [6];
  logic [14:0]           keep_count;
  logic [5:0]            cov_shift;
  logic [REGISTERS-1:0]  pending_register;
  logic [COEFFS-1:0]     pending_coeff;
  logic [3:0]            pending_quotient;

  // Each operand reads only the sources that the program gives it, to keep the multiplexers small.
  function automatic logic [35:0] source_a(input logic [6:0] select);
    logic [35:0] value;
    value = '0;
    if (select < 7'(REGISTERS)) begin
      value = register[select[4:0]];
    end else if (select == SRC_LAMBDA) begin
      value = 36'(cfg_stats.lambda);
    end else if (select == SRC_COUNT) begin
      value = 36'(moment_q.count);
    end else if (select == SRC_COUNT16) begin
      value = {17'b0, moment_q.count, 4'b0};
    end else if (select >= SRC_COEF && select < SRC_SUM) begin
      value = 36'(signed'(coefficient[4'(select - SRC_COEF)]));
    end else if (select >= SRC_SUM16 && select < SRC_KEEP) begin
      value = {7'b0, moment_q.sum[3'(select - SRC_SUM16)], 4'b0};
    end else if (select == SRC_KEEP + 7'd6) begin
      value = 36'(keep_count);
    end
    return value;
  endfunction

  function automatic logic [35:0] source_b(input logic [6:0] select);
    logic [35:0] value;
    value = '0;
    if (select < 7'(REGISTERS)) begin
      value = register[select[4:0]];
    end else if (select >= SRC_Q && select < SRC_LAMBDA) begin
      value = 36'(quotient[2'(select - SRC_Q)]);
    end else if (select == SRC_COUNT) begin
      value = 36'(moment_q.count);
    end else if (select >= SRC_SUM && select < SRC_SUM16) begin
      value = 36'(moment_q.sum[3'(select - SRC_SUM)]);
    end else if (select >= SRC_KEEP && select < SRC_KEEP + 7'd3) begin
      value = 36'(keep[3'(select - SRC_KEEP)]);
    end else if (select >= SRC_PRODUCT && select < SRC_PRODUCT + 7'd15) begin
      value = 36'(moment_q.product[4'(select - SRC_PRODUCT)]);
    end
    return value;
  endfunction

  function automatic logic [35:0] source_c(input logic [6:0] select);
    logic [35:0] value;
    value = '0;
    if (select < 7'(REGISTERS)) begin
      value = register[select[4:0]];
    end else if (select >= SRC_KEEP + 7'd3 && select < SRC_KEEP + 7'd6) begin
      value = 36'(keep[3'(select - SRC_KEEP)]);
    end
    return value;
  endfunction

  function automatic logic busy_source(input logic [6:0] select);
    logic busy;
    busy = 1'b0;
    if (select < 7'(REGISTERS)) begin
      busy = pending_register[select[4:0]];
    end else if (select >= SRC_Q && select < SRC_LAMBDA) begin
      busy = pending_quotient[2'(select - SRC_Q)];
    end else if (select >= SRC_COEF && select < SRC_SUM) begin
      busy = pending_coeff[4'(select - SRC_COEF)];
    end
    return busy;
  endfunction

  // PROGRAM SEQUENCER
  op_t         op;
  logic [6:0]  pc;
  logic [6:0]  pc_next;
  logic [6:0]  bin_cell;
  logic [1:0]  bin_index;
  logic        coeff_busy;
  logic        result_full;
  logic        divider_start;
  logic        operands_ready;
  logic        issue_mac;
  logic        issue_div;
  logic        issue_end;
  logic        pivot_positive;
  logic        abort;
  logic        count_low;
  logic        start;
  logic        start_kept;
  logic [35:0] operand_a;
  logic [35:0] operand_b;
  logic [35:0] operand_c;
  logic [5:0]  shift_total;
  logic [3:0]  count_bits;

  assign operand_a = source_a(op.a);
  assign operand_b = source_b(op.b);
  assign operand_c = source_c(op.c);

  always_comb begin
    operands_ready = !busy_source(op.a) & !busy_source(op.b) & !busy_source(op.c);
    case (op.shift_var)
      VAR_S0: operands_ready = operands_ready & !pending_quotient[0];
      VAR_S1: operands_ready = operands_ready & !pending_quotient[1];
      VAR_S2: operands_ready = operands_ready & !pending_quotient[2];
      VAR_SN: operands_ready = operands_ready & !pending_quotient[3];
      default: ;
    endcase
  end

  always_comb begin
    case (op.shift_var)
      VAR_COV: shift_total = op.shift + cov_shift;
      VAR_S0: shift_total = op.shift - quotient_shift[0];
      VAR_S1: shift_total = op.shift - quotient_shift[1];
      VAR_S2: shift_total = op.shift - quotient_shift[2];
      VAR_SN: shift_total = op.shift - quotient_shift[3];
      default: shift_total = op.shift;
    endcase
  end

  // A pivot that is not positive keeps the bin, and so does a count below the minimum.
  assign pivot_positive = !operand_a[35] & (operand_a != '0);
  assign issue_mac = running & (op.kind == OP_MAC) & operands_ready
                   & !(op.write & op.dest[5] & coeff_busy);
  assign issue_div = running & (op.kind == OP_DIV) & operands_ready & !divider_busy
                   & (pivot_positive | !result_full);
  assign divider_start = issue_div & pivot_positive;
  assign abort = issue_div & !pivot_positive;
  assign issue_end = running & (op.kind == OP_END) & !result_full;

  assign count_low = (moment_q.count == '0) | ({1'b0, moment_q.count} < cfg_stats.min_count);
  assign start = moment_full & !flush
               & ((!running & (!count_low | !result_full)) | (issue_end & !count_low));
  assign start_kept = start & count_low;
  assign moment_taken = start_kept | (abort & (pc < MOMENT_LAST)) | (issue_mac & (pc == MOMENT_LAST));

  always_comb begin
    count_bits = '0;
    for (int i = 0; i < 15; i++) begin
      if (moment_q.count[i]) begin
        count_bits = 4'(i + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      running <= 1'b0;
    end else if (start) begin
      running <= !count_low;
    end else if (abort | issue_end) begin
      running <= 1'b0;
    end
  end

  // The program word of the next operation is decoded a cycle ahead.
  always_comb begin
    if (flush | start) begin
      pc_next = '0;
    end else if (issue_mac | issue_div) begin
      pc_next = pc + 7'd1;
    end else begin
      pc_next = pc;
    end
  end

  always_ff @(posedge clk) begin
    pc <= pc_next;
    op <= decode(pc_next);
  end

  always_ff @(posedge clk) begin
    if (start) begin
      bin_cell <= slot_cell[moment_word_slot];
      bin_index <= moment_word_bin;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (start) begin
      for (int i = 0; i < 6; i++) begin
        keep[i] <= moment_q.sum[i];
      end
      keep_count <= moment_q.count;
      cov_shift <= ((count_bits > 4'd8) ? {1'b0, count_bits, 1'b0} - 6'd16 : 6'd0) + 6'd4;
    end
  end

  // MULTIPLY-ACCUMULATE
  logic        mac_valid;
  logic [35:0] mac_result;
  logic [2:0]  side_valid;
  logic [2:0]  side_write;
  logic [5:0]  side_dest [3];

  porgy_solver_mac u_mac (
    .clk          (datapath_clk),
    .flush        (flush),
    .issue        (issue_mac),
    .factor_a     (operand_a),
    .factor_b     (operand_b),
    .negate       (op.negate),
    .accumulate   (op.accumulate),
    .addend       (operand_c),
    .addend_shift (op.c_shift),
    .round        (op.round),
    .shift        (shift_total),
    .narrow       (op.narrow),
    .result_valid (mac_valid),
    .result       (mac_result)
  );

  always_ff @(posedge clk) begin
    if (flush) begin
      side_valid <= '0;
      side_write <= '0;
    end else begin
      side_valid <= {side_valid[1:0], issue_mac};
      side_write <= {side_write[1:0], issue_mac & op.write};
    end
  end

  always_ff @(posedge clk) begin
    side_dest[0] <= op.dest;
    for (int i = 1; i < 3; i++) begin
      side_dest[i] <= side_dest[i - 1];
    end
  end

  assign mac_busy = |side_valid;

  // DIVIDER
  logic        divider_done;
  logic [25:0] divider_quotient;
  logic [5:0]  divider_shift;
  logic [1:0]  divider_dest;

  porgy_solver_divider u_divider (
    .clk      (datapath_clk),
    .flush    (flush),
    .start    (divider_start),
    .value    (operand_a),
    .busy     (divider_busy),
    .done     (divider_done),
    .quotient (divider_quotient),
    .shift    (divider_shift)
  );

  always_ff @(posedge clk) begin
    if (divider_start) begin
      divider_dest <= op.dest[1:0];
    end
  end

  // WRITE BACK
  logic write_back;

  assign write_back = mac_valid & side_write[2];

  always_ff @(posedge datapath_clk) begin
    if (write_back & !side_dest[2][5]) begin
      register[side_dest[2][4:0]] <= mac_result;
    end
    if (write_back & side_dest[2][5]) begin
      coefficient[side_dest[2][3:0]] <= mac_result[15:0];
    end
    if (divider_done) begin
      quotient[divider_dest] <= divider_quotient;
      quotient_shift[divider_dest] <= divider_shift;
    end
  end

  // SCOREBOARD
  always_ff @(posedge clk) begin
    if (flush) begin
      pending_register <= '0;
      pending_coeff <= '0;
      pending_quotient <= '0;
    end else begin
      for (int i = 0; i < REGISTERS; i++) begin
        if (issue_mac & op.write & (op.dest == 6'(i))) begin
          pending_register[i] <= 1'b1;
        end else if (write_back & (side_dest[2] == 6'(i))) begin
          pending_register[i] <= 1'b0;
        end
      end
      for (int i = 0; i < COEFFS; i++) begin
        if (issue_mac & op.write & (op.dest == D_COEF + 6'(i))) begin
          pending_coeff[i] <= 1'b1;
        end else if (write_back & (side_dest[2] == D_COEF + 6'(i))) begin
          pending_coeff[i] <= 1'b0;
        end
      end
      for (int i = 0; i < 4; i++) begin
        if (divider_start & (op.dest[1:0] == 2'(i))) begin
          pending_quotient[i] <= 1'b1;
        end else if (divider_done & (divider_dest == 2'(i))) begin
          pending_quotient[i] <= 1'b0;
        end
      end
    end
  end

  // BIN RESULT
  // The filter takes the coefficients of a fitted bin once their last writes have landed.
  logic       result_fitted;
  logic [6:0] result_cell;
  logic [1:0] result_bin;
  logic       result_done;
  logic       filter_reading;

  always_ff @(posedge clk) begin
    if (flush) begin
      result_full <= 1'b0;
    end else if (start_kept | abort | issue_end) begin
      result_full <= 1'b1;
    end else if (result_done) begin
      result_full <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_kept) begin
      result_fitted <= 1'b0;
      result_cell <= slot_cell[moment_word_slot];
      result_bin <= moment_word_bin;
    end else if (abort | issue_end) begin
      result_fitted <= issue_end;
      result_cell <= bin_cell;
      result_bin <= bin_index;
    end
  end

  assign coeff_busy = (result_full & result_fitted) | filter_reading;

  // GRID WORD
  typedef enum logic [2:0] {
    WORD_EMPTY,
    WORD_READ,
    WORD_WAIT,
    WORD_FULL,
    WORD_FILTER,
    WORD_WRITE
  } word_state_t;

  word_state_t  word_state;
  logic [383:0] word;
  logic [3:0]   filter_index;
  logic         filter_last;
  logic         filter_issue;
  logic [1:0]   filter_valid;
  logic         word_write_done;

  assign filter_issue = (word_state == WORD_FILTER) & filter_reading;
  assign filter_last = filter_issue & (filter_index == 4'(COEFFS - 1));
  assign word_write_done = (word_state == WORD_WRITE) & grid_wgnt;

  always_ff @(posedge clk) begin
    if (flush | stats_start) begin
      word_state <= WORD_EMPTY;
      grid_req <= 1'b0;
      grid_we <= 1'b0;
      filter_reading <= 1'b0;
      filter_index <= '0;
    end else begin
      case (word_state)
        WORD_EMPTY: begin
          if (result_full) begin
            grid_req <= 1'b1;
            word_state <= WORD_READ;
          end
        end
        WORD_READ: begin
          if (grid_gnt) begin
            grid_req <= 1'b0;
            word_state <= WORD_WAIT;
          end
        end
        WORD_WAIT: begin
          if (grid_rvalid) begin
            word_state <= WORD_FULL;
          end
        end
        WORD_FULL: begin
          if (result_full & result_fitted & (pending_coeff == '0)) begin
            word_state <= WORD_FILTER;
            filter_reading <= 1'b1;
            filter_index <= '0;
          end else if (result_full & !result_fitted & result_bin[0]) begin
            grid_we <= 1'b1;
            word_state <= WORD_WRITE;
          end
        end
        WORD_FILTER: begin
          if (filter_issue) begin
            filter_index <= filter_index + 4'd1;
            filter_reading <= !filter_last;
          end
          if (!filter_reading & (filter_valid == '0)) begin
            if (result_bin[0]) begin
              grid_we <= 1'b1;
              word_state <= WORD_WRITE;
            end else begin
              word_state <= WORD_FULL;
            end
          end
        end
        WORD_WRITE: begin
          if (grid_wgnt) begin
            grid_we <= 1'b0;
            word_state <= WORD_EMPTY;
          end
        end
        default: word_state <= WORD_EMPTY;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((word_state == WORD_EMPTY) & result_full) begin
      grid_addr <= {result_cell, result_bin[1]};
    end
  end

  assign result_done = ((word_state == WORD_FULL) & result_full & !result_fitted)
                     | ((word_state == WORD_FILTER) & !filter_reading & (filter_valid == '0));

  assign grid_waddr = grid_addr;
  assign grid_wdata = word;

  // FILTER
  logic [16:0]        difference;
  logic [15:0]        applied;
  logic [8:0]         weight;
  logic signed [16:0] difference_q;
  logic [15:0]        applied_q [2];
  logic [8:0]         position_q [2];
  logic signed [22:0] low_q;
  logic signed [21:0] high_q;
  logic signed [27:0] filtered;
  logic [8:0]         position;

  assign weight = cfg_stats.filter_weight;
  assign position = (result_bin[0] ? 9'd192 : 9'd0) + {1'b0, filter_index, 4'd0};
  assign applied = word[position +: 16];
  assign difference = {coefficient[filter_index][15], coefficient[filter_index]} - {applied[15], applied};
  assign filtered = 28'(low_q) + (28'(high_q) <<< 5) + 28'sd128;

  always_ff @(posedge clk) begin
    if (flush | stats_start) begin
      filter_valid <= '0;
    end else begin
      filter_valid <= {filter_valid[0], filter_issue};
    end
  end

  always_ff @(posedge clk) begin
    difference_q <= signed'(difference);
    applied_q[0] <= applied;
    position_q[0] <= position;
    low_q <= difference_q * signed'({1'b0, weight[4:0]});
    high_q <= difference_q * signed'({1'b0, weight[8:5]});
    applied_q[1] <= applied_q[0];
    position_q[1] <= position_q[0];
  end

  always_ff @(posedge clk) begin
    if ((word_state == WORD_WAIT) & grid_rvalid) begin
      word <= grid_rdata;
    end else if (filter_valid[1]) begin
      // Decoded per coefficient: Yosys's slang reader drops the write of a variable part-select here.
      for (int k = 0; k < 2 * COEFFS; k++) begin
        if (position_q[1] == 9'(16 * k)) begin
          word[16 * k +: 16] <= applied_q[1] + 16'(filtered >>> 8);
        end
      end
    end
  end

  // GRID DONE AND KEPT BINS
  always_ff @(posedge clk) begin
    if (flush) begin
      grid_done <= 1'b0;
    end else begin
      grid_done <= word_write_done & (grid_addr == {7'(LAST_CELL), 1'b1});
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      kept_bins <= '0;
    end else if (status_sent) begin
      kept_bins <= 8'(result_done & !result_fitted);
    end else if (result_done & !result_fitted & (kept_bins != 8'hFF)) begin
      kept_bins <= kept_bins + 8'd1;
    end
  end

endmodule
