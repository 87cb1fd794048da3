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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [6:0]   closed_cell,          // cells close in order, so the fetch counts them
  /* verilator lint_on UNUSEDSIGNAL */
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
  // An entry is one pass of the multiplier, or a divide. An operation of two passes takes the upper
  // half of b first, and its second pass loads the addend instead of the first factor. Operands are
  // read in the cycle before an entry issues, except a result that reaches the result register only
  // in the cycle of issue, which is forwarded.

  // First-factor sources, also the addend.
  localparam int A_SOURCES = 33;
  localparam logic [5:0] A_REG = 6'd0;
  localparam logic [5:0] A_PRODUCT = 6'd10;
  localparam logic [5:0] A_SUM = 6'd25;
  localparam logic [5:0] A_COUNT = 6'd31;
  localparam logic [5:0] A_RESULT = 6'd32;    // the result register
  localparam logic [5:0] A_FORWARD = 6'd62;   // the result register in the cycle of issue
  localparam logic [5:0] A_ZERO = 6'd63;

  // Second-factor sources.
  localparam int B_SOURCES = 27;
  localparam logic [4:0] B_F1 = 5'd0;
  localparam logic [4:0] B_F2 = 5'd1;
  localparam logic [4:0] B_G = 5'd2;
  localparam logic [4:0] B_LAMBDA = 5'd3;
  localparam logic [4:0] B_COUNT = 5'd4;
  localparam logic [4:0] B_4096 = 5'd5;
  localparam logic [4:0] B_SUM = 5'd6;
  localparam logic [4:0] B_COEF = 5'd12;      // m coefficients 0 to 8
  localparam logic [4:0] B_Q0 = 5'd21;
  localparam logic [4:0] B_Q1 = 5'd22;
  localparam logic [4:0] B_Q2 = 5'd23;
  localparam logic [4:0] B_QN = 5'd24;
  localparam logic [4:0] B_RESULT = 5'd25;
  localparam logic [4:0] B_QUOTIENT = 5'd26;  // the divider's output, in the cycle before it is written
  localparam logic [4:0] B_FORWARD = 5'd30;
  localparam logic [4:0] B_ZERO = 5'd31;

  typedef struct packed {
    logic       multiply;                     // one kind flag is set
    logic       divide;
    logic       finish;                       // end of the program
    logic [5:0] a;                            // first factor, the addend in a second pass
    logic [4:0] b;
    logic       forward_a;
    logic       forward_b;
    logic [2:0] base;
    logic       negate;
    logic       high;                         // upper half of b, the first of two passes
    logic       second;                       // second of two passes
    logic       round;
    logic       narrow;
    logic [5:0] shift;
    logic [2:0] shift_var;
    logic [4:0] dest;                         // last pass only, the quotient index of a divide
    logic       first;                        // reads the count at issue
    logic       sync;                         // first coefficient write, waits for the filter
    logic       moment_done;                  // last read of the moment word
  } op_t;

  // Accumulator bases.
  localparam logic [2:0] BASE_ZERO = 3'd0;
  localparam logic [2:0] BASE_ADDEND = 3'd1;    // addend * 64, times 2^18 after the second pass
  localparam logic [2:0] BASE_TOTAL = 3'd2;     // continue the chain
  localparam logic [2:0] BASE_TOTAL16 = 3'd3;   // continue the chain scaled by 16
  localparam logic [2:0] BASE_TOTAL18 = 3'd4;   // second pass

  // Shift offsets added to the base shift.
  localparam logic [2:0] VAR_NONE = 3'd0;
  localparam logic [2:0] VAR_COV = 3'd1;
  localparam logic [2:0] VAR_Q0 = 3'd4;
  localparam logic [2:0] VAR_Q1 = 3'd5;
  localparam logic [2:0] VAR_Q2 = 3'd6;
  localparam logic [2:0] VAR_QN = 3'd7;

  // Destinations.
  localparam int REGISTERS = 10;
  localparam logic [4:0] D_REG = 5'd0;
  localparam logic [4:0] D_F1 = 5'd10;
  localparam logic [4:0] D_F2 = 5'd11;
  localparam logic [4:0] D_G = 5'd12;
  localparam logic [4:0] D_COEF = 5'd16;
  localparam logic [4:0] D_NONE = 5'd31;

  localparam int LAST_CELL = CELLS - 1;

  function automatic op_t operation(input logic [5:0] a, input logic [4:0] b, input logic [2:0] base,
                                    input logic negate, input logic high, input logic second,
                                    input logic round, input logic narrow, input logic [5:0] shift,
                                    input logic [2:0] shift_var, input logic [4:0] dest);
    op_t op;
    op.multiply = 1'b1;
    op.divide = 1'b0;
    op.finish = 1'b0;
    op.a = a;
    op.b = b;
    op.forward_a = a == A_FORWARD;
    op.forward_b = b == B_FORWARD;
    op.base = base;
    op.negate = negate;
    op.high = high;
    op.second = second;
    op.round = round;
    op.narrow = narrow;
    op.shift = shift;
    op.shift_var = shift_var;
    op.dest = dest;
    op.first = 1'b0;
    op.sync = 1'b0;
    op.moment_done = 1'b0;
    return op;
  endfunction

  function automatic op_t divide(input logic [5:0] a, input logic [4:0] dest);
    op_t op;
    op = operation(a, B_ZERO, BASE_ZERO, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 6'd0, VAR_NONE, dest);
    op.multiply = 1'b0;
    op.divide = 1'b1;
    return op;
  endfunction

  function automatic op_t finish();
    op_t op;
    op = operation(A_ZERO, B_ZERO, BASE_ZERO, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 6'd0, VAR_NONE, D_NONE);
    op.multiply = 1'b0;
    op.finish = 1'b1;
    return op;
  endfunction

  // PROGRAM
  // The case table in decode is generated: `python3 model/solver_program/schedule.py FILE` writes it,
  // and model/solver_program/check.py runs the schedule against the solver model. Regenerate it rather
  // than editing it. The schedule is static, with no scoreboard: each operation issues when its operands
  // have landed, and a register is reused once its last reader has issued. A result is in the result
  // register five cycles after its last pass issues and in its register from the next cycle, and a
  // quotient is readable seventeen cycles after its divide. The only wait is at the sync operation, no
  // register written before it is read after it for an older value, and no read of the result register
  // crosses it.
  function automatic op_t decode(input logic [7:0] pc);
    op_t op;
    op = finish();
    case (pc)
      8'd0: begin
        op = operation(A_COUNT, B_COUNT, BASE_ZERO, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 6'd0, VAR_NONE, D_REG + 5'd0);
        op.first = 1'b1;
      end
      8'd1: op = divide(A_COUNT, 5'd3);  // qn
      8'd2: op = operation(A_SUM + 6'd0, B_SUM + 5'd0, BASE_ZERO, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 6'd0, VAR_NONE, D_NONE);
      8'd3: op = operation(A_ZERO, B_SUM + 5'd0, BASE_TOTAL18, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 6'd0, VAR_NONE, D_NONE);
      8'd4: op = operation(A_PRODUCT + 6'd0, B_COUNT, BASE_TOTAL, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 6'd0, VAR_COV, D_NONE);
      8'd5: op = operation(A_FORWARD, B_LAMBDA, BASE_TOTAL16, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 6'd4, VAR_COV, D_REG + 5'd1);  // A[0][0]
      8'd6: op = operation(A_SUM + 6'd0, B_SUM + 5'd1, BASE_ZERO, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 6'd0, VAR_NONE, D_NONE);
      8'd7: op = operation(A_ZERO, B_SUM + 5'd1, BASE_TOTAL18, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 6'd0, VAR_NONE, D_NONE);
      8'd8: op = operation(A_PRODUCT + 6'd1, B_COUNT, BASE_TOTAL, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 6'd0, VAR_COV, D_REG + 5'd2);  // A[0][1]
      8'd9: op = operation(A_SUM + 6'd0, B_SUM + 5'd2, BASE_ZERO, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 6'd0, VAR_NONE, D_NONE);
      8'd10: op = operation(A_ZERO, B_SUM + 5'd2, BASE_TOTAL18, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 6'd0, VAR_NONE, D_NONE);
      8'd11: op = operation(A_PRODUCT + 6'd2, B_COUNT, BASE_TOTAL, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 6'd0, VAR_COV, D_REG + 5'd3);  // A[0][2]
      8'd12: op = operation(A_SUM + 6'd1, B_SUM + 5'd1, BASE_ZERO, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 6'd0, VAR_NONE, D_NONE);
      8'd13: op = operation(A_ZERO, B_SUM + 5'd1, BASE_TOTAL18, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 6'd0, VAR_NONE, D_NONE);
      8'd14: op = operation(A_PRODUCT + 6'd3, B_COUNT, BASE_TOTAL, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 6'd0, VAR_COV, D_NONE);
      8'd15: op = operation(A_REG + 6'd0, B_LAMBDA, BASE_TOTAL16, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 6'd4, VAR_COV, D_REG + 5'd1);  // A[1][1]
      8'd16: op = divide(A_REG + 6'd1, 5'd0);  // q0
      8'd17: op = operation(A_SUM + 6'd1, B_SUM + 5'd2, BASE_ZERO, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 6'd0, VAR_NONE, D_NONE);
      8'd18: op = operation(A_ZERO, B_SUM + 5'd2, BASE_TOTAL18, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 6'd0, VAR_NONE, D_NONE);
      8'd19: op = operation(A_PRODUCT + 6'd4, B_COUNT, BASE_TOTAL, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 6'd0, VAR_COV, D_REG + 5'd4);  // A[1][2]
      8'd20: op = operation(A_SUM + 6'd2, B_SUM + 5'd2, BASE_ZERO, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 6'd0, VAR_NONE, D_NONE);
      8'd21: op = operation(A_ZERO, B_SUM + 5'd2, BASE_TOTAL18, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 6'd0, VAR_NONE, D_NONE);
      8'd22: op = operation(A_PRODUCT + 6'd5, B_COUNT, BASE_TOTAL, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 6'd0, VAR_COV, D_NONE);
      8'd23: op = operation(A_REG + 6'd0, B_LAMBDA, BASE_TOTAL16, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 6'd4, VAR_COV, D_REG + 5'd5);  // A[2][2]
      8'd24: op = operation(A_SUM + 6'd0, B_SUM + 5'd3, BASE_ZERO, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 6'd0, VAR_NONE, D_NONE);
      8'd25: op = operation(A_ZERO, B_SUM + 5'd3, BASE_TOTAL18, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 6'd0, VAR_NONE, D_NONE);
      8'd26: op = operation(A_PRODUCT + 6'd6, B_COUNT, BASE_TOTAL, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 6'd0, VAR_COV, D_NONE);
      8'd27: op = operation(A_REG + 6'd0, B_LAMBDA, BASE_TOTAL16, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 6'd4, VAR_COV, D_REG + 5'd6);  // B[0][0]
      8'd28: op = operation(A_SUM + 6'd0, B_SUM + 5'd4, BASE_ZERO, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 6'd0, VAR_NONE, D_NONE);
      8'd29: op = operation(A_ZERO, B_SUM + 5'd4, BASE_TOTAL18, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 6'd0, VAR_NONE, D_NONE);
      8'd30: op = operation(A_PRODUCT + 6'd7, B_COUNT, BASE_TOTAL, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 6'd0, VAR_COV, D_REG + 5'd7);  // B[0][1]
      8'd31: op = operation(A_SUM + 6'd0, B_SUM + 5'd5, BASE_ZERO, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 6'd0, VAR_NONE, D_NONE);
      8'd32: op = operation(A_ZERO, B_SUM + 5'd5, BASE_TOTAL18, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 6'd0, VAR_NONE, D_NONE);
      8'd33: op = operation(A_PRODUCT + 6'd8, B_COUNT, BASE_TOTAL, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 6'd0, VAR_COV, D_REG + 5'd8);  // B[0][2]
      8'd34: op = operation(A_REG + 6'd2, B_Q0, BASE_ZERO, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 6'd37, VAR_Q0, D_NONE);
      8'd35: op = operation(A_ZERO, B_Q0, BASE_TOTAL18, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 6'd37, VAR_Q0, D_F1);  // f1
      8'd36: op = operation(A_REG + 6'd3, B_Q0, BASE_ZERO, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 6'd37, VAR_Q0, D_NONE);
      8'd37: op = operation(A_ZERO, B_Q0, BASE_TOTAL18, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 6'd37, VAR_Q0, D_F2);  // f2
      8'd38: op = operation(A_SUM + 6'd1, B_SUM + 5'd3, BASE_ZERO, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 6'd0, VAR_NONE, D_NONE);
      8'd39: op = operation(A_ZERO, B_SUM + 5'd3, BASE_TOTAL18, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 6'd0, VAR_NONE, D_NONE);
      8'd40: op = operation(A_PRODUCT + 6'd9, B_COUNT, BASE_TOTAL, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 6'd0, VAR_COV, D_REG + 5'd1);  // B[1][0]
      8'd41: op = operation(A_REG + 6'd2, B_RESULT, BASE_ADDEND, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 6'd24, VAR_NONE, D_NONE);
      8'd42: op = operation(A_REG + 6'd1, B_F1, BASE_TOTAL18, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 6'd24, VAR_NONE, D_REG + 5'd2);  // A[1][1] updated
      8'd43: op = operation(A_REG + 6'd3, B_F1, BASE_ADDEND, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 6'd24, VAR_NONE, D_NONE);
      8'd44: op = operation(A_REG + 6'd4, B_F1, BASE_TOTAL18, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 6'd24, VAR_NONE, D_REG + 5'd2);  // A[1][2] updated
      8'd45: op = operation(A_REG + 6'd3, B_F2, BASE_ADDEND, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 6'd24, VAR_NONE, D_NONE);
      8'd46: op = operation(A_REG + 6'd5, B_F2, BASE_TOTAL18, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 6'd24, VAR_NONE, D_REG + 5'd3);  // A[2][2] updated
      8'd47: op = divide(A_FORWARD, 5'd1);  // q1
      8'd48: op = operation(A_SUM + 6'd1, B_SUM + 5'd4, BASE_ZERO, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 6'd0, VAR_NONE, D_NONE);
      8'd49: op = operation(A_ZERO, B_SUM + 5'd4, BASE_TOTAL18, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 6'd0, VAR_NONE, D_NONE);
      8'd50: op = operation(A_PRODUCT + 6'd10, B_COUNT, BASE_TOTAL, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 6'd0, VAR_COV, D_NONE);
      8'd51: op = operation(A_REG + 6'd0, B_LAMBDA, BASE_TOTAL16, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 6'd4, VAR_COV, D_REG + 5'd4);  // B[1][1]
      8'd52: op = operation(A_SUM + 6'd1, B_SUM + 5'd5, BASE_ZERO, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 6'd0, VAR_NONE, D_NONE);
      8'd53: op = operation(A_ZERO, B_SUM + 5'd5, BASE_TOTAL18, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 6'd0, VAR_NONE, D_NONE);
      8'd54: op = operation(A_PRODUCT + 6'd11, B_COUNT, BASE_TOTAL, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 6'd0, VAR_COV, D_REG + 5'd5);  // B[1][2]
      8'd55: op = operation(A_SUM + 6'd2, B_SUM + 5'd3, BASE_ZERO, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 6'd0, VAR_NONE, D_NONE);
      8'd56: op = operation(A_ZERO, B_SUM + 5'd3, BASE_TOTAL18, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 6'd0, VAR_NONE, D_NONE);
      8'd57: op = operation(A_PRODUCT + 6'd12, B_COUNT, BASE_TOTAL, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 6'd0, VAR_COV, D_REG + 5'd9);  // B[2][0]
      8'd58: op = operation(A_SUM + 6'd2, B_SUM + 5'd4, BASE_ZERO, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 6'd0, VAR_NONE, D_NONE);
      8'd59: op = operation(A_ZERO, B_SUM + 5'd4, BASE_TOTAL18, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 6'd0, VAR_NONE, D_NONE);
      8'd60: op = operation(A_PRODUCT + 6'd13, B_COUNT, BASE_TOTAL, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 6'd0, VAR_COV, D_REG + 5'd0);  // B[2][1]
      8'd61: op = operation(A_SUM + 6'd2, B_SUM + 5'd5, BASE_ZERO, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 6'd0, VAR_NONE, D_NONE);
      8'd62: op = operation(A_ZERO, B_SUM + 5'd5, BASE_TOTAL18, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 6'd0, VAR_NONE, D_NONE);
      8'd63: op = operation(A_PRODUCT + 6'd14, B_COUNT, BASE_TOTAL, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 6'd0, VAR_COV, D_NONE);
      8'd64: op = operation(A_REG + 6'd0, B_LAMBDA, BASE_TOTAL16, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 6'd4, VAR_COV, D_REG + 5'd1);  // B[2][2]
      8'd65: op = operation(A_REG + 6'd2, B_Q1, BASE_ZERO, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 6'd37, VAR_Q1, D_NONE);
      8'd66: op = operation(A_ZERO, B_Q1, BASE_TOTAL18, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 6'd37, VAR_Q1, D_G);  // g
      8'd67: op = operation(A_REG + 6'd6, B_F1, BASE_ADDEND, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 6'd24, VAR_NONE, D_NONE);
      8'd68: op = operation(A_REG + 6'd1, B_F1, BASE_TOTAL18, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 6'd24, VAR_NONE, D_REG + 5'd2);  // B[1][0] updated
      8'd69: op = operation(A_REG + 6'd6, B_F2, BASE_ADDEND, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 6'd24, VAR_NONE, D_NONE);
      8'd70: op = operation(A_REG + 6'd9, B_F2, BASE_TOTAL18, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 6'd24, VAR_NONE, D_REG + 5'd3);  // B[2][0] updated
      8'd71: op = operation(A_REG + 6'd2, B_FORWARD, BASE_ADDEND, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 6'd24, VAR_NONE, D_NONE);
      8'd72: op = operation(A_REG + 6'd3, B_RESULT, BASE_TOTAL18, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 6'd24, VAR_NONE, D_REG + 5'd0);  // A[2][2] updated again
      8'd73: op = operation(A_REG + 6'd7, B_F1, BASE_ADDEND, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 6'd24, VAR_NONE, D_NONE);
      8'd74: op = operation(A_REG + 6'd4, B_F1, BASE_TOTAL18, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 6'd24, VAR_NONE, D_REG + 5'd0);  // B[1][1] updated
      8'd75: op = operation(A_REG + 6'd7, B_F2, BASE_ADDEND, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 6'd24, VAR_NONE, D_NONE);
      8'd76: op = operation(A_REG + 6'd0, B_F2, BASE_TOTAL18, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 6'd24, VAR_NONE, D_REG + 5'd4);  // B[2][1] updated
      8'd77: op = divide(A_FORWARD, 5'd2);  // q2
      8'd78: op = operation(A_REG + 6'd8, B_F1, BASE_ADDEND, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 6'd24, VAR_NONE, D_NONE);
      8'd79: op = operation(A_REG + 6'd5, B_F1, BASE_TOTAL18, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 6'd24, VAR_NONE, D_REG + 5'd1);  // B[1][2] updated
      8'd80: op = operation(A_REG + 6'd8, B_F2, BASE_ADDEND, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 6'd24, VAR_NONE, D_NONE);
      8'd81: op = operation(A_REG + 6'd1, B_F2, BASE_TOTAL18, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 6'd24, VAR_NONE, D_REG + 5'd3);  // B[2][2] updated
      8'd82: op = operation(A_REG + 6'd2, B_G, BASE_ADDEND, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 6'd24, VAR_NONE, D_NONE);
      8'd83: op = operation(A_REG + 6'd3, B_G, BASE_TOTAL18, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 6'd24, VAR_NONE, D_REG + 5'd3);  // B[2][0] updated again
      8'd84: op = operation(A_REG + 6'd0, B_G, BASE_ADDEND, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 6'd24, VAR_NONE, D_NONE);
      8'd85: op = operation(A_REG + 6'd4, B_G, BASE_TOTAL18, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 6'd24, VAR_NONE, D_REG + 5'd2);  // B[2][1] updated again
      8'd86: op = operation(A_REG + 6'd1, B_G, BASE_ADDEND, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 6'd24, VAR_NONE, D_NONE);
      8'd87: op = operation(A_RESULT, B_G, BASE_TOTAL18, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 6'd24, VAR_NONE, D_REG + 5'd0);  // B[2][2] updated again
      8'd88: op = operation(A_REG + 6'd2, B_Q1, BASE_ZERO, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 6'd37, VAR_Q1, D_NONE);
      8'd89: op = operation(A_ZERO, B_Q1, BASE_TOTAL18, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 6'd37, VAR_Q1, D_REG + 5'd1);  // y1[0]
      8'd90: op = operation(A_REG + 6'd0, B_Q1, BASE_ZERO, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 6'd37, VAR_Q1, D_NONE);
      8'd91: op = operation(A_ZERO, B_Q1, BASE_TOTAL18, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 6'd37, VAR_Q1, D_REG + 5'd3);  // y1[1]
      8'd92: op = operation(A_REG + 6'd1, B_Q1, BASE_ZERO, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 6'd37, VAR_Q1, D_NONE);
      8'd93: op = operation(A_ZERO, B_Q1, BASE_TOTAL18, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 6'd37, VAR_Q1, D_REG + 5'd4);  // y1[2]
      8'd94: op = operation(A_REG + 6'd3, B_QUOTIENT, BASE_ZERO, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 6'd37, VAR_Q2, D_NONE);
      8'd95: op = operation(A_ZERO, B_Q2, BASE_TOTAL18, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 6'd37, VAR_Q2, D_REG + 5'd5);  // x2[0]
      8'd96: begin
        op = operation(A_ZERO, B_ZERO, BASE_TOTAL, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1, 6'd49, VAR_Q2, D_COEF + 5'd2);
        op.sync = 1'b1;
      end
      8'd97: op = operation(A_REG + 6'd2, B_Q2, BASE_ZERO, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 6'd37, VAR_Q2, D_NONE);
      8'd98: op = operation(A_ZERO, B_Q2, BASE_TOTAL18, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 6'd37, VAR_Q2, D_REG + 5'd0);  // x2[1]
      8'd99: op = operation(A_ZERO, B_ZERO, BASE_TOTAL, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1, 6'd49, VAR_Q2, D_COEF + 5'd5);  // coefficient 5
      8'd100: op = operation(A_REG + 6'd0, B_Q2, BASE_ZERO, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 6'd37, VAR_Q2, D_NONE);
      8'd101: op = operation(A_ZERO, B_Q2, BASE_TOTAL18, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 6'd37, VAR_Q2, D_REG + 5'd2);  // x2[2]
      8'd102: op = operation(A_ZERO, B_ZERO, BASE_TOTAL, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1, 6'd49, VAR_Q2, D_COEF + 5'd8);  // coefficient 8
      8'd103: op = operation(A_REG + 6'd6, B_Q0, BASE_ZERO, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 6'd37, VAR_Q0, D_NONE);
      8'd104: op = operation(A_ZERO, B_Q0, BASE_TOTAL18, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 6'd37, VAR_Q0, D_REG + 5'd6);  // y0[0]
      8'd105: op = operation(A_REG + 6'd7, B_Q0, BASE_ZERO, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 6'd37, VAR_Q0, D_NONE);
      8'd106: op = operation(A_ZERO, B_Q0, BASE_TOTAL18, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 6'd37, VAR_Q0, D_REG + 5'd1);  // y0[1]
      8'd107: op = operation(A_REG + 6'd8, B_Q0, BASE_ZERO, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 6'd37, VAR_Q0, D_NONE);
      8'd108: op = operation(A_ZERO, B_Q0, BASE_TOTAL18, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 6'd37, VAR_Q0, D_REG + 5'd7);  // y0[2]
      8'd109: op = operation(A_REG + 6'd5, B_G, BASE_ADDEND, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 6'd24, VAR_NONE, D_NONE);
      8'd110: op = operation(A_REG + 6'd1, B_G, BASE_TOTAL18, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 6'd24, VAR_NONE, D_REG + 5'd3);  // x1[0]
      8'd111: op = operation(A_ZERO, B_ZERO, BASE_TOTAL, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1, 6'd36, VAR_NONE, D_COEF + 5'd1);  // coefficient 1
      8'd112: op = operation(A_REG + 6'd0, B_G, BASE_ADDEND, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 6'd24, VAR_NONE, D_NONE);
      8'd113: op = operation(A_REG + 6'd3, B_G, BASE_TOTAL18, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 6'd24, VAR_NONE, D_REG + 5'd4);  // x1[1]
      8'd114: op = operation(A_ZERO, B_ZERO, BASE_TOTAL, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1, 6'd36, VAR_NONE, D_COEF + 5'd4);  // coefficient 4
      8'd115: op = operation(A_REG + 6'd2, B_G, BASE_ADDEND, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 6'd24, VAR_NONE, D_NONE);
      8'd116: op = operation(A_REG + 6'd4, B_G, BASE_TOTAL18, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 6'd24, VAR_NONE, D_REG + 5'd0);  // x1[2]
      8'd117: op = operation(A_ZERO, B_ZERO, BASE_TOTAL, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1, 6'd36, VAR_NONE, D_COEF + 5'd7);  // coefficient 7
      8'd118: op = operation(A_REG + 6'd5, B_F2, BASE_ADDEND, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 6'd24, VAR_NONE, D_NONE);
      8'd119: op = operation(A_REG + 6'd6, B_F2, BASE_TOTAL18, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 6'd24, VAR_NONE, D_REG + 5'd1);  // y0[0] updated
      8'd120: op = operation(A_REG + 6'd0, B_F2, BASE_ADDEND, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 6'd24, VAR_NONE, D_NONE);
      8'd121: op = operation(A_REG + 6'd1, B_F2, BASE_TOTAL18, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 6'd24, VAR_NONE, D_REG + 5'd1);  // y0[1] updated
      8'd122: op = operation(A_REG + 6'd2, B_F2, BASE_ADDEND, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 6'd24, VAR_NONE, D_NONE);
      8'd123: op = operation(A_REG + 6'd7, B_F2, BASE_TOTAL18, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 6'd24, VAR_NONE, D_REG + 5'd1);  // y0[2] updated
      8'd124: op = operation(A_REG + 6'd3, B_F1, BASE_ADDEND, 1'b1, 1'b1, 1'b0, 1'b0, 1'b1, 6'd36, VAR_NONE, D_NONE);
      8'd125: op = operation(A_RESULT, B_F1, BASE_TOTAL18, 1'b1, 1'b0, 1'b1, 1'b1, 1'b1, 6'd36, VAR_NONE, D_COEF + 5'd0);  // coefficient 0
      8'd126: op = operation(A_REG + 6'd4, B_F1, BASE_ADDEND, 1'b1, 1'b1, 1'b0, 1'b0, 1'b1, 6'd36, VAR_NONE, D_NONE);
      8'd127: op = operation(A_RESULT, B_F1, BASE_TOTAL18, 1'b1, 1'b0, 1'b1, 1'b1, 1'b1, 6'd36, VAR_NONE, D_COEF + 5'd3);  // coefficient 3
      8'd128: op = operation(A_REG + 6'd0, B_F1, BASE_ADDEND, 1'b1, 1'b1, 1'b0, 1'b0, 1'b1, 6'd36, VAR_NONE, D_NONE);
      8'd129: op = operation(A_RESULT, B_F1, BASE_TOTAL18, 1'b1, 1'b0, 1'b1, 1'b1, 1'b1, 6'd36, VAR_NONE, D_COEF + 5'd6);  // coefficient 6
      8'd130: op = operation(A_SUM + 6'd3, B_4096, BASE_ZERO, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 6'd0, VAR_NONE, D_NONE);
      8'd131: op = operation(A_SUM + 6'd0, B_RESULT, BASE_TOTAL, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 6'd0, VAR_NONE, D_NONE);
      8'd132: op = operation(A_SUM + 6'd1, B_COEF + 5'd1, BASE_TOTAL, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 6'd0, VAR_NONE, D_NONE);
      8'd133: op = operation(A_SUM + 6'd2, B_COEF + 5'd2, BASE_TOTAL, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 6'd7, VAR_NONE, D_REG + 5'd0);  // w[0]
      8'd134: op = operation(A_SUM + 6'd4, B_4096, BASE_ZERO, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 6'd0, VAR_NONE, D_NONE);
      8'd135: op = operation(A_SUM + 6'd0, B_COEF + 5'd3, BASE_TOTAL, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 6'd0, VAR_NONE, D_NONE);
      8'd136: op = operation(A_SUM + 6'd1, B_COEF + 5'd4, BASE_TOTAL, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 6'd0, VAR_NONE, D_NONE);
      8'd137: op = operation(A_SUM + 6'd2, B_COEF + 5'd5, BASE_TOTAL, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 6'd7, VAR_NONE, D_REG + 5'd1);  // w[1]
      8'd138: op = operation(A_SUM + 6'd5, B_4096, BASE_ZERO, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 6'd0, VAR_NONE, D_NONE);
      8'd139: op = operation(A_SUM + 6'd0, B_COEF + 5'd6, BASE_TOTAL, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 6'd0, VAR_NONE, D_NONE);
      8'd140: op = operation(A_SUM + 6'd1, B_COEF + 5'd7, BASE_TOTAL, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 6'd0, VAR_NONE, D_NONE);
      8'd141: begin
        op = operation(A_SUM + 6'd2, B_COEF + 5'd8, BASE_TOTAL, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 6'd7, VAR_NONE, D_REG + 5'd0);
        op.moment_done = 1'b1;
      end
      8'd142: op = operation(A_REG + 6'd0, B_QN, BASE_ZERO, 1'b0, 1'b1, 1'b0, 1'b0, 1'b1, 6'd62, VAR_QN, D_NONE);
      8'd143: op = operation(A_ZERO, B_QN, BASE_TOTAL18, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 6'd62, VAR_QN, D_COEF + 5'd9);  // coefficient 9
      8'd144: op = operation(A_REG + 6'd1, B_QN, BASE_ZERO, 1'b0, 1'b1, 1'b0, 1'b0, 1'b1, 6'd62, VAR_QN, D_NONE);
      8'd145: op = operation(A_ZERO, B_QN, BASE_TOTAL18, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 6'd62, VAR_QN, D_COEF + 5'd10);  // coefficient 10
      8'd146: op = operation(A_FORWARD, B_QN, BASE_ZERO, 1'b0, 1'b1, 1'b0, 1'b0, 1'b1, 6'd62, VAR_QN, D_NONE);
      8'd147: op = operation(A_ZERO, B_QN, BASE_TOTAL18, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 6'd62, VAR_QN, D_COEF + 5'd11);  // coefficient 11
      8'd148: op = finish();
      8'd149: begin
        op = operation(A_COUNT, B_COUNT, BASE_ZERO, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 6'd0, VAR_NONE, D_REG + 5'd0);
        op.first = 1'b1;
      end
      8'd150: op = divide(A_COUNT, 5'd3);
      default: ;
    endcase
    return op;
  endfunction

  // RESET
  logic reset_q;
  logic flush;

  (* keep *)
  always_ff @(posedge clk) begin
    reset_q <= !reset_n_sync;
  end

  assign flush = reset_q | restart | stats_abandon;

  // CLOSED SLOTS
  logic [15:0]     slot_ready;
  logic [6:0]      fetch_cell;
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

  // MOMENT FETCH
  // The word of the next bin is fetched once the running program has read the previous word for
  // the last time. Slot s holds cell s, s + 16 and so on, in order.
  always_ff @(posedge clk) begin
    if (flush | stats_start) begin
      moment_req <= 1'b0;
      fetch_wait <= 1'b0;
      fetch_slot <= '0;
      fetch_bin <= '0;
      fetch_cell <= '0;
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
          fetch_cell <= fetch_cell + 7'd1;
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
  logic [6:0] moment_word_cell;
  logic [1:0] moment_word_bin;

  always_ff @(posedge datapath_clk) begin
    if (moment_rvalid) begin
      moment_q <= moment_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (moment_rvalid) begin
      moment_word_cell <= fetch_cell;
      moment_word_bin <= fetch_bin;
    end
  end

  // REGISTER FILE
  logic [35:0] register [REGISTERS];
  logic [35:0] ratio [3];                     // f1 f2 g, read only as second factors
  logic [15:0] coefficient [COEFFS];
  logic [25:0] quotient [4];
  logic [5:0]  quotient_offset [4];          // minus the normalization shift of each quotient
  logic [5:0]  cov_shift;
  logic [5:0]  word_cov_shift;
  logic [35:0] mac_result;
  logic [35:0] mac_forward;                   // the same from a copy of the result register
  logic [25:0] divider_quotient;

  // OPERAND SOURCES
  // The program names each product by its index, so the word's products need no queue.
  logic [35:0] a_source [A_SOURCES];
  logic [35:0] b_source [B_SOURCES];
  logic [24:0] sum [6];
  logic [34:0] product [15];

  for (genvar i = 0; i < 6; i++) begin : g_sum
    assign sum[i] = moment_q.sum[i];
  end

  for (genvar i = 0; i < 15; i++) begin : g_product
    assign product[i] = moment_q.product[i];
  end

  always_comb begin
    for (int i = 0; i < REGISTERS; i++) begin
      a_source[int'(A_REG) + i] = register[i];
    end
    for (int i = 0; i < 15; i++) begin
      a_source[int'(A_PRODUCT) + i] = 36'(product[i]);
    end
    for (int i = 0; i < 6; i++) begin
      a_source[int'(A_SUM) + i] = 36'(sum[i]);
      b_source[int'(B_SUM) + i] = 36'(sum[i]);
    end
    a_source[int'(A_COUNT)] = 36'(moment_q.count);
    a_source[int'(A_RESULT)] = mac_result;
    for (int i = 0; i < 3; i++) begin
      b_source[int'(B_F1) + i] = ratio[i];
    end
    b_source[int'(B_LAMBDA)] = 36'(cfg_stats.lambda);
    b_source[int'(B_COUNT)] = 36'(moment_q.count);
    b_source[int'(B_4096)] = 36'd4096;
    for (int i = 0; i < 9; i++) begin
      b_source[int'(B_COEF) + i] = 36'(signed'(coefficient[i]));
    end
    for (int i = 0; i < 4; i++) begin
      b_source[int'(B_Q0) + i] = 36'(quotient[i]);
    end
    b_source[int'(B_RESULT)] = mac_result;
    b_source[int'(B_QUOTIENT)] = 36'(divider_quotient);
  end

  // PROGRAM SEQUENCER
  localparam int PC_HIGH = 10;                // groups of sixteen entries

  // The table is read one entry ahead into next_op, whose operands are read in the same cycle. The
  // final entry is followed by copies of the first two, so that the end of a program leaves the
  // sequencer at the first entry and the next program starts without a load. An abort or a flush
  // sets op to the first entry and the counter to the second, which is fetched in the next cycle,
  // before the next program can start. The first entry reads its operands, the count, at issue,
  // since the word of its bin may arrive after the entry is fetched.
  /* verilator lint_off UNUSEDSIGNAL */
  op_t                  op;                   // sources already read
  op_t                  next_op;              // controls not used before issue
  /* verilator lint_on UNUSEDSIGNAL */
  logic [PC_HIGH-1:0]   pc_high;              // entry after next_op, one-hot in groups of 16
  logic [15:0]          pc_low;
  logic [35:0]          a_operand;
  logic [18:0]          window_operand;
  logic [35:0]          a_read;
  logic [18:0]          window_read;
  logic                 rewind;               // fetch the second entry after an abort or a flush
  logic                 advance;
  logic                 step;
  logic                 coeff_busy;
  logic                 result_full;
  logic                 hold;
  logic                 issue;
  logic                 issue_div;
  logic                 issue_end;
  logic                 check_pivot;
  logic                 pivot_positive;
  logic                 pivot_failed;
  logic                 abort_wait;           // pivot failed, the previous bin's result still held
  logic                 abort;
  logic                 count_low;
  logic                 start;
  logic                 start_kept;
  logic                 moment_read;
  logic                 moment_released;
  logic [35:0]          factor_a;
  logic [18:0]          window;
  logic [5:0]           shift_offset;
  logic [3:0]           count_bits;
  logic [14:0]          arriving_count;

  assign hold = (op.sync & coeff_busy) | abort_wait;
  assign issue = running & op.multiply & !hold;
  assign issue_div = running & op.divide & !abort_wait;
  assign issue_end = running & op.finish & !result_full;
  assign advance = issue | issue_div;
  assign step = advance | issue_end;

  always_ff @(posedge clk) begin
    rewind <= abort | flush;
  end

  function automatic logic [A_SOURCES-1:0] a_onehot(input logic [5:0] index);
    logic [A_SOURCES-1:0] select;
    for (int i = 0; i < A_SOURCES; i++) begin
      select[i] = index == 6'(i);
    end
    return select;
  endfunction

  function automatic logic [B_SOURCES-1:0] b_onehot(input logic [4:0] index);
    logic [B_SOURCES-1:0] select;
    for (int i = 0; i < B_SOURCES; i++) begin
      select[i] = index == 5'(i);
    end
    return select;
  endfunction

  // The table is read as an AND-OR over the one-hot program counter, which keeps it shallow.
  function automatic op_t fetch(input logic [PC_HIGH-1:0] high, input logic [15:0] low);
    op_t entry;
    entry = '0;
    for (int k = 0; k < 16 * PC_HIGH; k++) begin
      if (high[k / 16] & low[k % 16]) begin
        entry = entry | decode(8'(k));
      end
    end
    return entry;
  endfunction

  always_ff @(posedge clk) begin
    if (abort | flush) begin
      op <= decode(8'd0);
    end else if (step) begin
      op <= next_op;
    end
  end

  always_ff @(posedge clk) begin
    if (step | rewind) begin
      next_op <= fetch(pc_high, pc_low);
    end
  end

  always_ff @(posedge clk) begin
    if (abort | flush) begin
      pc_high <= PC_HIGH'(1);
      pc_low <= 16'd2;
    end else if (issue_end) begin
      pc_high <= PC_HIGH'(1);
      pc_low <= 16'd4;
    end else if (advance | rewind) begin
      pc_low <= {pc_low[14:0], pc_low[15]};
      if (pc_low[15]) begin
        pc_high <= pc_high << 1;
      end
    end
  end

  always_comb begin
    logic [A_SOURCES-1:0] a_select;
    logic [B_SOURCES-1:0] b_select;
    a_select = a_onehot(next_op.a);
    b_select = b_onehot(next_op.b);
    a_read = '0;
    for (int i = 0; i < A_SOURCES; i++) begin
      a_read = a_read | ({36{a_select[i]}} & a_source[i]);
    end
    window_read = '0;
    for (int i = 0; i < B_SOURCES; i++) begin
      window_read = window_read | ({19{b_select[i] & next_op.high}} & b_source[i][35:17])
                  | ({19{b_select[i] & !next_op.high}} & {b_source[i][17:0], 1'b0});
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      a_operand <= a_read;
      window_operand <= window_read;
    end
  end

  always_comb begin
    case (op.shift_var)
      VAR_COV: shift_offset = cov_shift;
      VAR_Q0: shift_offset = quotient_offset[0];
      VAR_Q1: shift_offset = quotient_offset[1];
      VAR_Q2: shift_offset = quotient_offset[2];
      VAR_QN: shift_offset = quotient_offset[3];
      default: shift_offset = '0;
    endcase
  end

  // OPERANDS AT ISSUE
  // The choice between the operand read ahead, the forwarded result and the count is registered
  // with the entry, one-hot, and once for each half of the first factor, since the entry's fields
  // would otherwise drive it through a buffer tree. The Booth window of b is b[35:17] in a first
  // pass and b[17:0] with a zero below otherwise.
  function automatic logic [2:0] a_choice_of(input logic forward, input logic first);
    return {!forward & !first, !forward & first, forward};
  endfunction

  function automatic logic [3:0] b_choice_of(input logic forward, input logic first, input logic high);
    return {!forward & !first, !forward & first, forward & !high, forward & high};
  endfunction

  logic [1:0][2:0] a_choice;                  // forwarded, count, read ahead
  logic [3:0]      b_choice;                  // forwarded upper, forwarded lower, count, read ahead
  /* verilator lint_off UNUSEDSIGNAL */
  op_t             first_entry;
  /* verilator lint_on UNUSEDSIGNAL */

  assign first_entry = decode(8'd0);

  for (genvar half = 0; half < 2; half++) begin : g_a_choice
    (* keep *)
    always_ff @(posedge clk) begin
      if (abort | flush) begin
        a_choice[half] <= a_choice_of(first_entry.forward_a, first_entry.first);
      end else if (step) begin
        a_choice[half] <= a_choice_of(next_op.forward_a, next_op.first);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (abort | flush) begin
      b_choice <= b_choice_of(first_entry.forward_b, first_entry.first, first_entry.high);
    end else if (step) begin
      b_choice <= b_choice_of(next_op.forward_b, next_op.first, next_op.high);
    end
  end

  logic [35:0] count;

  assign count = 36'(moment_q.count);

  for (genvar j = 0; j < 36; j++) begin : g_factor_a
    assign factor_a[j] = (a_choice[j / 18][0] & mac_forward[j]) | (a_choice[j / 18][1] & count[j])
                       | (a_choice[j / 18][2] & a_operand[j]);
  end

  assign window = ({19{b_choice[0]}} & mac_forward[35:17]) | ({19{b_choice[1]}} & {mac_forward[17:0], 1'b0})
                | ({19{b_choice[2]}} & {count[17:0], 1'b0}) | ({19{b_choice[3]}} & window_operand);

  // A pivot that is not positive keeps the bin, and so does a count below the minimum. The pivot
  // is checked in the cycle after its divide issues, from a flag registered with the factor.
  always_ff @(posedge clk) begin
    if (flush) begin
      check_pivot <= 1'b0;
    end else begin
      check_pivot <= issue_div;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if ((issue & !op.second) | issue_div) begin
      pivot_positive <= !factor_a[35] & (factor_a != '0);
    end
  end

  // An abort loads the result register, so it waits while the previous bin's result is still
  // held there, with the program stopped.
  assign pivot_failed = (check_pivot & !pivot_positive) | abort_wait;
  assign abort = pivot_failed & !result_full;

  always_ff @(posedge clk) begin
    if (flush) begin
      abort_wait <= 1'b0;
    end else begin
      abort_wait <= pivot_failed & result_full;
    end
  end

  assign start = moment_full & !flush
               & ((!running & (!count_low | !result_full)) | (issue_end & !count_low));
  assign start_kept = start & count_low;
  assign moment_read = advance & op.moment_done;
  assign moment_taken = start_kept | (abort & !moment_released) | moment_read;

  always_ff @(posedge clk) begin
    if (start) begin
      moment_released <= 1'b0;
    end else if (moment_read) begin
      moment_released <= 1'b1;
    end
  end

  // The count checks of a word are registered as it arrives, to keep them off the start path.
  assign arriving_count = moment_rdata.count;

  always_comb begin
    count_bits = '0;
    for (int i = 0; i < 15; i++) begin
      if (arriving_count[i]) begin
        count_bits = 4'(i + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (moment_rvalid) begin
      count_low <= (arriving_count == '0) | ({1'b0, arriving_count} < cfg_stats.min_count);
      word_cov_shift <= (count_bits > 4'd8) ? {1'b0, count_bits, 1'b0} - 6'd16 : 6'd0;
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

  logic [6:0] bin_cell;
  logic [1:0] bin_index;

  always_ff @(posedge clk) begin
    if (start) begin
      bin_cell <= moment_word_cell;
      bin_index <= moment_word_bin;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (start) begin
      cov_shift <= word_cov_shift;
    end
  end

  // MULTIPLY-ACCUMULATE
  logic        mac_valid;
  logic [3:0]  side_valid;
  logic [3:0]  side_write;
  logic [4:0]  side_dest [4];

  porgy_solver_mac u_mac (
    .clk          (datapath_clk),
    .flush        (flush),
    .load_factor  ((issue & !op.second) | issue_div),
    .load_addend  (issue & op.second),
    .factor_a     (factor_a),
    .issue        (issue),
    .window       (window),
    .negate       (op.negate),
    .base         (op.base),
    .round        (op.round),
    .shift        (op.shift),
    .shift_offset (shift_offset),
    .narrow       (op.narrow),
    .result_valid (mac_valid),
    .result       (mac_result),
    .forward      (mac_forward)
  );

  always_ff @(posedge clk) begin
    if (flush) begin
      side_valid <= '0;
      side_write <= '0;
    end else begin
      side_valid <= {side_valid[2:0], issue};
      side_write <= {side_write[2:0], issue & (op.dest != D_NONE)};
    end
  end

  always_ff @(posedge clk) begin
    side_dest[0] <= op.dest;
    for (int i = 1; i < 4; i++) begin
      side_dest[i] <= side_dest[i - 1];
    end
  end

  assign mac_busy = (|side_valid) | mac_valid;

  // DIVIDER
  logic        divider_start;
  logic        divider_done;
  logic [5:0]  divider_shift;
  logic [1:0]  divider_dest;
  logic [1:0]  issue_dest;

  assign divider_start = check_pivot & pivot_positive;

  porgy_solver_divider u_divider (
    .clk      (datapath_clk),
    .flush    (flush | abort),
    .capture  (issue_div),
    .operand  (factor_a),
    .start    (divider_start),
    .busy     (divider_busy),
    .done     (divider_done),
    .quotient (divider_quotient),
    .shift    (divider_shift)
  );

  always_ff @(posedge clk) begin
    if (issue_div) begin
      issue_dest <= op.dest[1:0];
    end
    if (divider_start) begin
      divider_dest <= issue_dest;
    end
  end

  // WRITE BACK
  // The destination is decoded in the cycle before the result register is written to it.
  logic [REGISTERS-1:0] write_register;
  logic [2:0]           write_ratio;
  logic [COEFFS-1:0]    write_coefficient;

  always_ff @(posedge clk) begin
    if (flush) begin
      write_register <= '0;
      write_ratio <= '0;
      write_coefficient <= '0;
    end else begin
      for (int i = 0; i < REGISTERS; i++) begin
        write_register[i] <= side_write[3] & (side_dest[3] == D_REG + 5'(i));
      end
      for (int i = 0; i < 3; i++) begin
        write_ratio[i] <= side_write[3] & (side_dest[3] == D_F1 + 5'(i));
      end
      for (int i = 0; i < COEFFS; i++) begin
        write_coefficient[i] <= side_write[3] & (side_dest[3] == D_COEF + 5'(i));
      end
    end
  end

  always_ff @(posedge datapath_clk) begin
    for (int i = 0; i < REGISTERS; i++) begin
      if (mac_valid & write_register[i]) begin
        register[i] <= mac_result;
      end
    end
    for (int i = 0; i < 3; i++) begin
      if (mac_valid & write_ratio[i]) begin
        ratio[i] <= mac_result;
      end
    end
    for (int i = 0; i < COEFFS; i++) begin
      if (mac_valid & write_coefficient[i]) begin
        coefficient[i] <= mac_result[15:0];
      end
    end
    if (divider_done) begin
      quotient[divider_dest] <= divider_quotient;
      quotient_offset[divider_dest] <= -divider_shift;
    end
  end

  // BIN RESULT
  // The filter takes the coefficients of a fitted bin once the program has ended, and the program
  // of the next bin waits at its first coefficient write until the filter is done with them.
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

  // A kept start comes only while no program runs, and an abort or an end only while one does, so
  // running tells them apart.
  always_ff @(posedge clk) begin
    if (start_kept | abort | issue_end) begin
      result_fitted <= issue_end;
      result_cell <= running ? bin_cell : moment_word_cell;
      result_bin <= running ? bin_index : moment_word_bin;
    end
  end

  assign coeff_busy = result_full & result_fitted;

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
  logic [3:0]   filter_valid;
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
          if (result_full) begin
            word_state <= WORD_FILTER;
            filter_reading <= 1'b1;
            filter_index <= '0;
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

  assign result_done = (word_state == WORD_FILTER) & !filter_reading & (filter_valid == '0);

  assign grid_waddr = grid_addr;
  assign grid_wdata = word;

  // FILTER
  // The word turns by one coefficient as each result returns, so a bin's coefficients pass through
  // a fixed read slot and come back at the top, and two bins turn it once. A read finds its
  // coefficient at slot min(index, 4), the four before it being in the pipeline. A kept bin passes
  // through with weight zero. The sum is (256 * applied + weight * difference + 128) >> 8, which
  // equals applied plus the rounded step. The weight is Booth coded as it is taken, so the product
  // is five rows, and a negative row's +1 sits in the free low bits of the applied row.
  localparam int WEIGHT_DIGITS = 5;

  logic [2:0]                        read_slot;
  logic [15:0]                       applied_q [2];
  logic [15:0]                       fit_q;
  logic [16:0]                       difference_q;
  logic [WEIGHT_DIGITS-1:0]          weight_one;
  logic [WEIGHT_DIGITS-1:0]          weight_two;
  logic [WEIGHT_DIGITS-1:0]          weight_minus;
  logic [1:0][WEIGHT_DIGITS-1:0]     one_copy;  // copies for the low and high bits of the rows
  logic [1:0][WEIGHT_DIGITS-1:0]     two_copy;
  logic [1:0][WEIGHT_DIGITS-1:0]     minus_copy;
  logic [WEIGHT_DIGITS:0][27:0]      filter_rows;
  logic [27:0]                       filter_sum;
  logic [27:0]                       filter_carry;
  logic [27:0]                       filter_sum_q;
  logic [27:0]                       filter_carry_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [27:0]                       filtered;  // bits 23:8 kept, the step wraps like the model's word
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0]                       filtered_q;

  assign read_slot = (filter_index > 4'd4) ? 3'd4 : filter_index[2:0];

  always_comb begin
    logic [10:0] bits;
    logic [2:0]  digit;
    bits = {2'b00, result_fitted ? cfg_stats.filter_weight : 9'd0};
    for (int k = 0; k < WEIGHT_DIGITS; k++) begin
      digit = {bits[2 * k + 1], bits[2 * k], (k == 0) ? 1'b0 : bits[2 * k - 1]};
      weight_one[k] = digit[0] ^ digit[1];
      weight_two[k] = (digit == 3'b011) | (digit == 3'b100);
      weight_minus[k] = digit[2] & (digit != 3'b111);
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_weight_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (filter_issue) begin
        one_copy[half] <= weight_one;
        two_copy[half] <= weight_two;
        minus_copy[half] <= weight_minus;
      end
    end
  end

  logic [27:0] step_once;
  logic [27:0] step_twice;

  assign step_once = 28'(signed'(difference_q));
  assign step_twice = step_once << 1;

  for (genvar k = 0; k < WEIGHT_DIGITS; k++) begin : g_weight_row
    for (genvar j = 0; j < 28; j++) begin : g_bit
      if (j < 2 * k) begin : g_low
        assign filter_rows[k][j] = 1'b0;
      end else begin : g_term
        assign filter_rows[k][j] = ((one_copy[j / 14][k] & step_once[j - 2 * k])
                                    | (two_copy[j / 14][k] & step_twice[j - 2 * k])) ^ minus_copy[j / 14][k];
      end
    end
  end

  logic [27:0] applied_row;

  always_comb begin
    applied_row = {{4{applied_q[1][15]}}, applied_q[1], 8'd128};
    for (int k = 0; k < WEIGHT_DIGITS - 1; k++) begin
      applied_row[2 * k] = minus_copy[0][k];
    end
  end

  assign filter_rows[WEIGHT_DIGITS] = applied_row;

  porgy_carry_save #(
    .ROWS  (WEIGHT_DIGITS + 1),
    .WIDTH (28)
  ) u_filter_sum (
    .rows  (filter_rows),
    .sum   (filter_sum),
    .carry (filter_carry)
  );

  assign filtered = filter_sum_q + filter_carry_q;

  always_ff @(posedge clk) begin
    if (flush | stats_start) begin
      filter_valid <= '0;
    end else begin
      filter_valid <= {filter_valid[2:0], filter_issue};
    end
  end

  always_ff @(posedge clk) begin
    applied_q[0] <= word[16 * read_slot +: 16];
    fit_q <= coefficient[filter_index];
    difference_q <= {fit_q[15], fit_q} - {applied_q[0][15], applied_q[0]};
    applied_q[1] <= applied_q[0];
    filter_sum_q <= filter_sum;
    filter_carry_q <= filter_carry;
    filtered_q <= filtered[23:8];
  end

  always_ff @(posedge clk) begin
    if ((word_state == WORD_WAIT) & grid_rvalid) begin
      word <= grid_rdata;
    end else if (filter_valid[3]) begin
      word <= {filtered_q, word[383:16]};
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
