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
  typedef enum logic [1:0] {
    OP_MAC,
    OP_DIV,
    OP_END
  } kind_t;

  typedef struct packed {
    kind_t      kind;
    logic [4:0] a;
    logic [4:0] c;                            // read in the second pass, A_ZERO for none
    logic [4:0] b;
    logic [2:0] base;
    logic       negate;
    logic       twice;                        // two passes, upper then lower half of b
    logic       round;
    logic       narrow;
    logic [5:0] shift;
    logic [2:0] shift_var;
    logic [4:0] dest;                         // quotient index for OP_DIV
    logic       sync;                         // first coefficient write, waits for the filter
    logic       moment_done;                  // last read of the moment word
  } op_t;

  // First-factor sources, also the addend.
  localparam logic [4:0] A_REG = 5'd0;
  localparam logic [4:0] A_PRODUCT = 5'd10;   // head of the product queue
  localparam logic [4:0] A_SUM = 5'd11;
  localparam logic [4:0] A_COUNT = 5'd17;
  localparam logic [4:0] A_ZERO = 5'd31;

  // Second-factor sources.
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
  localparam logic [4:0] B_ZERO = 5'd31;

  // Accumulator bases. A second pass always takes the total times 2^18.
  localparam logic [2:0] BASE_ZERO = 3'd0;
  localparam logic [2:0] BASE_ADDEND = 3'd1;    // addend * 64, times 2^18 after the second pass
  localparam logic [2:0] BASE_TOTAL = 3'd2;     // continue the chain
  localparam logic [2:0] BASE_TOTAL16 = 3'd3;   // continue the chain scaled by 16
  localparam logic [2:0] BASE_TOTAL18 = 3'd4;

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

  function automatic op_t operation(input logic [4:0] a, input logic [4:0] c, input logic [4:0] b,
                                    input logic [2:0] base, input logic negate, input logic twice,
                                    input logic round, input logic narrow, input logic [5:0] shift,
                                    input logic [2:0] shift_var, input logic [4:0] dest);
    op_t op;
    op.kind = OP_MAC;
    op.a = a;
    op.c = c;
    op.b = b;
    op.base = base;
    op.negate = negate;
    op.twice = twice;
    op.round = round;
    op.narrow = narrow;
    op.shift = shift;
    op.shift_var = shift_var;
    op.dest = dest;
    op.sync = 1'b0;
    op.moment_done = 1'b0;
    return op;
  endfunction

  function automatic op_t divide(input logic [4:0] a, input logic [4:0] dest);
    op_t op;
    op = operation(a, A_ZERO, B_ZERO, BASE_ZERO, 1'b0, 1'b0, 1'b0, 1'b0, 6'd0, VAR_NONE, dest);
    op.kind = OP_DIV;
    return op;
  endfunction

  function automatic op_t finish();
    op_t op;
    op = operation(A_ZERO, A_ZERO, B_ZERO, BASE_ZERO, 1'b0, 1'b0, 1'b0, 1'b0, 6'd0, VAR_NONE, D_NONE);
    op.kind = OP_END;
    return op;
  endfunction

  // PROGRAM
  // The case table in decode is generated: `python3 model/solver_program/schedule.py FILE` writes it,
  // and model/solver_program/check.py runs the schedule against the solver model. Regenerate it rather
  // than editing it. The schedule is static, with no scoreboard: each operation issues when its operands have landed
  // (a result is readable five cycles after its last pass issues, a quotient sixteen cycles after
  // its divide), and a register is reused once its last reader has issued. The only wait is at the
  // sync operation, and no register written before it is read after it for an older value.
  function automatic op_t decode(input logic [6:0] pc);
    op_t op;
    op = finish();
    case (pc)
      7'd0: op = operation(A_COUNT, A_ZERO, B_COUNT, BASE_ZERO, 1'b0, 1'b0, 1'b0, 1'b0, 6'd0, VAR_NONE, D_REG + 5'd0);  // n2
      7'd1: op = divide(A_COUNT, 5'd3);  // qn
      7'd2: op = operation(A_SUM + 5'd0, A_ZERO, B_SUM + 5'd0, BASE_ZERO, 1'b1, 1'b1, 1'b0, 1'b0, 6'd0, VAR_NONE, D_NONE);
      7'd3: op = operation(A_PRODUCT, A_ZERO, B_COUNT, BASE_TOTAL, 1'b0, 1'b0, 1'b0, 1'b0, 6'd0, VAR_COV, D_NONE);
      7'd4: op = operation(A_REG + 5'd0, A_ZERO, B_LAMBDA, BASE_TOTAL16, 1'b0, 1'b0, 1'b0, 1'b0, 6'd4, VAR_COV, D_REG + 5'd1);  // A[0][0]
      7'd5: op = operation(A_SUM + 5'd0, A_ZERO, B_SUM + 5'd1, BASE_ZERO, 1'b1, 1'b1, 1'b0, 1'b0, 6'd0, VAR_NONE, D_NONE);
      7'd6: op = operation(A_PRODUCT, A_ZERO, B_COUNT, BASE_TOTAL, 1'b0, 1'b0, 1'b0, 1'b0, 6'd0, VAR_COV, D_REG + 5'd2);  // A[0][1]
      7'd7: op = operation(A_SUM + 5'd0, A_ZERO, B_SUM + 5'd2, BASE_ZERO, 1'b1, 1'b1, 1'b0, 1'b0, 6'd0, VAR_NONE, D_NONE);
      7'd8: op = operation(A_PRODUCT, A_ZERO, B_COUNT, BASE_TOTAL, 1'b0, 1'b0, 1'b0, 1'b0, 6'd0, VAR_COV, D_REG + 5'd3);  // A[0][2]
      7'd9: op = operation(A_SUM + 5'd1, A_ZERO, B_SUM + 5'd1, BASE_ZERO, 1'b1, 1'b1, 1'b0, 1'b0, 6'd0, VAR_NONE, D_NONE);
      7'd10: op = operation(A_PRODUCT, A_ZERO, B_COUNT, BASE_TOTAL, 1'b0, 1'b0, 1'b0, 1'b0, 6'd0, VAR_COV, D_NONE);
      7'd11: op = operation(A_REG + 5'd0, A_ZERO, B_LAMBDA, BASE_TOTAL16, 1'b0, 1'b0, 1'b0, 1'b0, 6'd4, VAR_COV, D_REG + 5'd1);  // A[1][1]
      7'd12: op = divide(A_REG + 5'd1, 5'd0);  // q0
      7'd13: op = operation(A_SUM + 5'd1, A_ZERO, B_SUM + 5'd2, BASE_ZERO, 1'b1, 1'b1, 1'b0, 1'b0, 6'd0, VAR_NONE, D_NONE);
      7'd14: op = operation(A_PRODUCT, A_ZERO, B_COUNT, BASE_TOTAL, 1'b0, 1'b0, 1'b0, 1'b0, 6'd0, VAR_COV, D_REG + 5'd4);  // A[1][2]
      7'd15: op = operation(A_SUM + 5'd2, A_ZERO, B_SUM + 5'd2, BASE_ZERO, 1'b1, 1'b1, 1'b0, 1'b0, 6'd0, VAR_NONE, D_NONE);
      7'd16: op = operation(A_PRODUCT, A_ZERO, B_COUNT, BASE_TOTAL, 1'b0, 1'b0, 1'b0, 1'b0, 6'd0, VAR_COV, D_NONE);
      7'd17: op = operation(A_REG + 5'd0, A_ZERO, B_LAMBDA, BASE_TOTAL16, 1'b0, 1'b0, 1'b0, 1'b0, 6'd4, VAR_COV, D_REG + 5'd5);  // A[2][2]
      7'd18: op = operation(A_SUM + 5'd0, A_ZERO, B_SUM + 5'd3, BASE_ZERO, 1'b1, 1'b1, 1'b0, 1'b0, 6'd0, VAR_NONE, D_NONE);
      7'd19: op = operation(A_PRODUCT, A_ZERO, B_COUNT, BASE_TOTAL, 1'b0, 1'b0, 1'b0, 1'b0, 6'd0, VAR_COV, D_NONE);
      7'd20: op = operation(A_REG + 5'd0, A_ZERO, B_LAMBDA, BASE_TOTAL16, 1'b0, 1'b0, 1'b0, 1'b0, 6'd4, VAR_COV, D_REG + 5'd6);  // B[0][0]
      7'd21: op = operation(A_SUM + 5'd0, A_ZERO, B_SUM + 5'd4, BASE_ZERO, 1'b1, 1'b1, 1'b0, 1'b0, 6'd0, VAR_NONE, D_NONE);
      7'd22: op = operation(A_PRODUCT, A_ZERO, B_COUNT, BASE_TOTAL, 1'b0, 1'b0, 1'b0, 1'b0, 6'd0, VAR_COV, D_REG + 5'd7);  // B[0][1]
      7'd23: op = operation(A_SUM + 5'd0, A_ZERO, B_SUM + 5'd5, BASE_ZERO, 1'b1, 1'b1, 1'b0, 1'b0, 6'd0, VAR_NONE, D_NONE);
      7'd24: op = operation(A_PRODUCT, A_ZERO, B_COUNT, BASE_TOTAL, 1'b0, 1'b0, 1'b0, 1'b0, 6'd0, VAR_COV, D_REG + 5'd8);  // B[0][2]
      7'd25: op = operation(A_REG + 5'd2, A_ZERO, B_Q0, BASE_ZERO, 1'b0, 1'b1, 1'b0, 1'b0, 6'd37, VAR_Q0, D_F1);  // f1
      7'd26: op = operation(A_REG + 5'd3, A_ZERO, B_Q0, BASE_ZERO, 1'b0, 1'b1, 1'b0, 1'b0, 6'd37, VAR_Q0, D_F2);  // f2
      7'd27: op = operation(A_SUM + 5'd1, A_ZERO, B_SUM + 5'd3, BASE_ZERO, 1'b1, 1'b1, 1'b0, 1'b0, 6'd0, VAR_NONE, D_NONE);
      7'd28: op = operation(A_PRODUCT, A_ZERO, B_COUNT, BASE_TOTAL, 1'b0, 1'b0, 1'b0, 1'b0, 6'd0, VAR_COV, D_REG + 5'd1);  // B[1][0]
      7'd29: op = operation(A_REG + 5'd2, A_REG + 5'd1, B_F1, BASE_ADDEND, 1'b1, 1'b1, 1'b0, 1'b0, 6'd24, VAR_NONE, D_REG + 5'd2);  // A[1][1] updated
      7'd30: op = operation(A_REG + 5'd3, A_REG + 5'd4, B_F1, BASE_ADDEND, 1'b1, 1'b1, 1'b0, 1'b0, 6'd24, VAR_NONE, D_REG + 5'd2);  // A[1][2] updated
      7'd31: op = operation(A_REG + 5'd3, A_REG + 5'd5, B_F2, BASE_ADDEND, 1'b1, 1'b1, 1'b0, 1'b0, 6'd24, VAR_NONE, D_REG + 5'd3);  // A[2][2] updated
      7'd32: op = divide(A_REG + 5'd2, 5'd1);  // q1
      7'd33: op = operation(A_SUM + 5'd1, A_ZERO, B_SUM + 5'd4, BASE_ZERO, 1'b1, 1'b1, 1'b0, 1'b0, 6'd0, VAR_NONE, D_NONE);
      7'd34: op = operation(A_PRODUCT, A_ZERO, B_COUNT, BASE_TOTAL, 1'b0, 1'b0, 1'b0, 1'b0, 6'd0, VAR_COV, D_NONE);
      7'd35: op = operation(A_REG + 5'd0, A_ZERO, B_LAMBDA, BASE_TOTAL16, 1'b0, 1'b0, 1'b0, 1'b0, 6'd4, VAR_COV, D_REG + 5'd4);  // B[1][1]
      7'd36: op = operation(A_SUM + 5'd1, A_ZERO, B_SUM + 5'd5, BASE_ZERO, 1'b1, 1'b1, 1'b0, 1'b0, 6'd0, VAR_NONE, D_NONE);
      7'd37: op = operation(A_PRODUCT, A_ZERO, B_COUNT, BASE_TOTAL, 1'b0, 1'b0, 1'b0, 1'b0, 6'd0, VAR_COV, D_REG + 5'd5);  // B[1][2]
      7'd38: op = operation(A_SUM + 5'd2, A_ZERO, B_SUM + 5'd3, BASE_ZERO, 1'b1, 1'b1, 1'b0, 1'b0, 6'd0, VAR_NONE, D_NONE);
      7'd39: op = operation(A_PRODUCT, A_ZERO, B_COUNT, BASE_TOTAL, 1'b0, 1'b0, 1'b0, 1'b0, 6'd0, VAR_COV, D_REG + 5'd9);  // B[2][0]
      7'd40: op = operation(A_SUM + 5'd2, A_ZERO, B_SUM + 5'd4, BASE_ZERO, 1'b1, 1'b1, 1'b0, 1'b0, 6'd0, VAR_NONE, D_NONE);
      7'd41: op = operation(A_PRODUCT, A_ZERO, B_COUNT, BASE_TOTAL, 1'b0, 1'b0, 1'b0, 1'b0, 6'd0, VAR_COV, D_REG + 5'd0);  // B[2][1]
      7'd42: op = operation(A_SUM + 5'd2, A_ZERO, B_SUM + 5'd5, BASE_ZERO, 1'b1, 1'b1, 1'b0, 1'b0, 6'd0, VAR_NONE, D_NONE);
      7'd43: op = operation(A_PRODUCT, A_ZERO, B_COUNT, BASE_TOTAL, 1'b0, 1'b0, 1'b0, 1'b0, 6'd0, VAR_COV, D_NONE);
      7'd44: op = operation(A_REG + 5'd0, A_ZERO, B_LAMBDA, BASE_TOTAL16, 1'b0, 1'b0, 1'b0, 1'b0, 6'd4, VAR_COV, D_REG + 5'd1);  // B[2][2]
      7'd45: op = operation(A_REG + 5'd2, A_ZERO, B_Q1, BASE_ZERO, 1'b0, 1'b1, 1'b0, 1'b0, 6'd37, VAR_Q1, D_G);  // g
      7'd46: op = operation(A_REG + 5'd6, A_REG + 5'd1, B_F1, BASE_ADDEND, 1'b1, 1'b1, 1'b0, 1'b0, 6'd24, VAR_NONE, D_REG + 5'd2);  // B[1][0] updated
      7'd47: op = operation(A_REG + 5'd6, A_REG + 5'd9, B_F2, BASE_ADDEND, 1'b1, 1'b1, 1'b0, 1'b0, 6'd24, VAR_NONE, D_REG + 5'd3);  // B[2][0] updated
      7'd48: op = operation(A_REG + 5'd2, A_REG + 5'd3, B_G, BASE_ADDEND, 1'b1, 1'b1, 1'b0, 1'b0, 6'd24, VAR_NONE, D_REG + 5'd0);  // A[2][2] updated again
      7'd49: op = operation(A_REG + 5'd7, A_REG + 5'd4, B_F1, BASE_ADDEND, 1'b1, 1'b1, 1'b0, 1'b0, 6'd24, VAR_NONE, D_REG + 5'd0);  // B[1][1] updated
      7'd50: op = operation(A_REG + 5'd7, A_REG + 5'd0, B_F2, BASE_ADDEND, 1'b1, 1'b1, 1'b0, 1'b0, 6'd24, VAR_NONE, D_REG + 5'd4);  // B[2][1] updated
      7'd51: op = divide(A_REG + 5'd0, 5'd2);  // q2
      7'd52: op = operation(A_REG + 5'd8, A_REG + 5'd5, B_F1, BASE_ADDEND, 1'b1, 1'b1, 1'b0, 1'b0, 6'd24, VAR_NONE, D_REG + 5'd1);  // B[1][2] updated
      7'd53: op = operation(A_REG + 5'd8, A_REG + 5'd1, B_F2, BASE_ADDEND, 1'b1, 1'b1, 1'b0, 1'b0, 6'd24, VAR_NONE, D_REG + 5'd3);  // B[2][2] updated
      7'd54: op = operation(A_REG + 5'd2, A_REG + 5'd3, B_G, BASE_ADDEND, 1'b1, 1'b1, 1'b0, 1'b0, 6'd24, VAR_NONE, D_REG + 5'd3);  // B[2][0] updated again
      7'd55: op = operation(A_REG + 5'd0, A_REG + 5'd4, B_G, BASE_ADDEND, 1'b1, 1'b1, 1'b0, 1'b0, 6'd24, VAR_NONE, D_REG + 5'd2);  // B[2][1] updated again
      7'd56: op = operation(A_REG + 5'd1, A_REG + 5'd3, B_G, BASE_ADDEND, 1'b1, 1'b1, 1'b0, 1'b0, 6'd24, VAR_NONE, D_REG + 5'd0);  // B[2][2] updated again
      7'd57: op = operation(A_REG + 5'd2, A_ZERO, B_Q1, BASE_ZERO, 1'b0, 1'b1, 1'b0, 1'b0, 6'd37, VAR_Q1, D_REG + 5'd1);  // y1[0]
      7'd58: op = operation(A_REG + 5'd0, A_ZERO, B_Q1, BASE_ZERO, 1'b0, 1'b1, 1'b0, 1'b0, 6'd37, VAR_Q1, D_REG + 5'd3);  // y1[1]
      7'd59: op = operation(A_REG + 5'd1, A_ZERO, B_Q1, BASE_ZERO, 1'b0, 1'b1, 1'b0, 1'b0, 6'd37, VAR_Q1, D_REG + 5'd4);  // y1[2]
      7'd60: op = operation(A_REG + 5'd3, A_ZERO, B_Q2, BASE_ZERO, 1'b0, 1'b1, 1'b0, 1'b0, 6'd37, VAR_Q2, D_REG + 5'd5);  // x2[0]
      7'd61: begin
        op = operation(A_ZERO, A_ZERO, B_ZERO, BASE_TOTAL, 1'b0, 1'b0, 1'b1, 1'b1, 6'd49, VAR_Q2, D_COEF + 5'd2);
        op.sync = 1'b1;
      end
      7'd62: op = operation(A_REG + 5'd2, A_ZERO, B_Q2, BASE_ZERO, 1'b0, 1'b1, 1'b0, 1'b0, 6'd37, VAR_Q2, D_REG + 5'd0);  // x2[1]
      7'd63: op = operation(A_ZERO, A_ZERO, B_ZERO, BASE_TOTAL, 1'b0, 1'b0, 1'b1, 1'b1, 6'd49, VAR_Q2, D_COEF + 5'd5);  // coefficient 5
      7'd64: op = operation(A_REG + 5'd0, A_ZERO, B_Q2, BASE_ZERO, 1'b0, 1'b1, 1'b0, 1'b0, 6'd37, VAR_Q2, D_REG + 5'd2);  // x2[2]
      7'd65: op = operation(A_ZERO, A_ZERO, B_ZERO, BASE_TOTAL, 1'b0, 1'b0, 1'b1, 1'b1, 6'd49, VAR_Q2, D_COEF + 5'd8);  // coefficient 8
      7'd66: op = operation(A_REG + 5'd6, A_ZERO, B_Q0, BASE_ZERO, 1'b0, 1'b1, 1'b0, 1'b0, 6'd37, VAR_Q0, D_REG + 5'd6);  // y0[0]
      7'd67: op = operation(A_REG + 5'd7, A_ZERO, B_Q0, BASE_ZERO, 1'b0, 1'b1, 1'b0, 1'b0, 6'd37, VAR_Q0, D_REG + 5'd1);  // y0[1]
      7'd68: op = operation(A_REG + 5'd8, A_ZERO, B_Q0, BASE_ZERO, 1'b0, 1'b1, 1'b0, 1'b0, 6'd37, VAR_Q0, D_REG + 5'd7);  // y0[2]
      7'd69: op = operation(A_REG + 5'd5, A_REG + 5'd1, B_G, BASE_ADDEND, 1'b1, 1'b1, 1'b0, 1'b0, 6'd24, VAR_NONE, D_REG + 5'd3);  // x1[0]
      7'd70: op = operation(A_ZERO, A_ZERO, B_ZERO, BASE_TOTAL, 1'b0, 1'b0, 1'b1, 1'b1, 6'd36, VAR_NONE, D_COEF + 5'd1);  // coefficient 1
      7'd71: op = operation(A_REG + 5'd0, A_REG + 5'd3, B_G, BASE_ADDEND, 1'b1, 1'b1, 1'b0, 1'b0, 6'd24, VAR_NONE, D_REG + 5'd4);  // x1[1]
      7'd72: op = operation(A_ZERO, A_ZERO, B_ZERO, BASE_TOTAL, 1'b0, 1'b0, 1'b1, 1'b1, 6'd36, VAR_NONE, D_COEF + 5'd4);  // coefficient 4
      7'd73: op = operation(A_REG + 5'd2, A_REG + 5'd4, B_G, BASE_ADDEND, 1'b1, 1'b1, 1'b0, 1'b0, 6'd24, VAR_NONE, D_REG + 5'd0);  // x1[2]
      7'd74: op = operation(A_ZERO, A_ZERO, B_ZERO, BASE_TOTAL, 1'b0, 1'b0, 1'b1, 1'b1, 6'd36, VAR_NONE, D_COEF + 5'd7);  // coefficient 7
      7'd75: op = operation(A_REG + 5'd5, A_REG + 5'd6, B_F2, BASE_ADDEND, 1'b1, 1'b1, 1'b0, 1'b0, 6'd24, VAR_NONE, D_REG + 5'd1);  // y0[0] updated
      7'd76: op = operation(A_REG + 5'd0, A_REG + 5'd1, B_F2, BASE_ADDEND, 1'b1, 1'b1, 1'b0, 1'b0, 6'd24, VAR_NONE, D_REG + 5'd1);  // y0[1] updated
      7'd77: op = operation(A_REG + 5'd2, A_REG + 5'd7, B_F2, BASE_ADDEND, 1'b1, 1'b1, 1'b0, 1'b0, 6'd24, VAR_NONE, D_REG + 5'd1);  // y0[2] updated
      7'd78: op = operation(A_REG + 5'd3, A_REG + 5'd1, B_F1, BASE_ADDEND, 1'b1, 1'b1, 1'b1, 1'b1, 6'd36, VAR_NONE, D_COEF + 5'd0);  // coefficient 0
      7'd79: op = operation(A_REG + 5'd4, A_REG + 5'd1, B_F1, BASE_ADDEND, 1'b1, 1'b1, 1'b1, 1'b1, 6'd36, VAR_NONE, D_COEF + 5'd3);  // coefficient 3
      7'd80: op = operation(A_REG + 5'd0, A_REG + 5'd1, B_F1, BASE_ADDEND, 1'b1, 1'b1, 1'b1, 1'b1, 6'd36, VAR_NONE, D_COEF + 5'd6);  // coefficient 6
      7'd81: op = operation(A_SUM + 5'd3, A_ZERO, B_4096, BASE_ZERO, 1'b0, 1'b0, 1'b0, 1'b0, 6'd0, VAR_NONE, D_NONE);
      7'd82: op = operation(A_SUM + 5'd0, A_ZERO, B_COEF + 5'd0, BASE_TOTAL, 1'b1, 1'b0, 1'b0, 1'b0, 6'd0, VAR_NONE, D_NONE);
      7'd83: op = operation(A_SUM + 5'd1, A_ZERO, B_COEF + 5'd1, BASE_TOTAL, 1'b1, 1'b0, 1'b0, 1'b0, 6'd0, VAR_NONE, D_NONE);
      7'd84: op = operation(A_SUM + 5'd2, A_ZERO, B_COEF + 5'd2, BASE_TOTAL, 1'b1, 1'b0, 1'b0, 1'b0, 6'd7, VAR_NONE, D_REG + 5'd0);  // w[0]
      7'd85: op = operation(A_SUM + 5'd4, A_ZERO, B_4096, BASE_ZERO, 1'b0, 1'b0, 1'b0, 1'b0, 6'd0, VAR_NONE, D_NONE);
      7'd86: op = operation(A_SUM + 5'd0, A_ZERO, B_COEF + 5'd3, BASE_TOTAL, 1'b1, 1'b0, 1'b0, 1'b0, 6'd0, VAR_NONE, D_NONE);
      7'd87: op = operation(A_SUM + 5'd1, A_ZERO, B_COEF + 5'd4, BASE_TOTAL, 1'b1, 1'b0, 1'b0, 1'b0, 6'd0, VAR_NONE, D_NONE);
      7'd88: op = operation(A_SUM + 5'd2, A_ZERO, B_COEF + 5'd5, BASE_TOTAL, 1'b1, 1'b0, 1'b0, 1'b0, 6'd7, VAR_NONE, D_REG + 5'd1);  // w[1]
      7'd89: op = operation(A_SUM + 5'd5, A_ZERO, B_4096, BASE_ZERO, 1'b0, 1'b0, 1'b0, 1'b0, 6'd0, VAR_NONE, D_NONE);
      7'd90: op = operation(A_SUM + 5'd0, A_ZERO, B_COEF + 5'd6, BASE_TOTAL, 1'b1, 1'b0, 1'b0, 1'b0, 6'd0, VAR_NONE, D_NONE);
      7'd91: op = operation(A_SUM + 5'd1, A_ZERO, B_COEF + 5'd7, BASE_TOTAL, 1'b1, 1'b0, 1'b0, 1'b0, 6'd0, VAR_NONE, D_NONE);
      7'd92: begin
        op = operation(A_SUM + 5'd2, A_ZERO, B_COEF + 5'd8, BASE_TOTAL, 1'b1, 1'b0, 1'b0, 1'b0, 6'd7, VAR_NONE, D_REG + 5'd0);
        op.moment_done = 1'b1;
      end
      7'd93: op = operation(A_REG + 5'd0, A_ZERO, B_QN, BASE_ZERO, 1'b0, 1'b1, 1'b1, 1'b1, 6'd62, VAR_QN, D_COEF + 5'd9);  // coefficient 9
      7'd94: op = operation(A_REG + 5'd1, A_ZERO, B_QN, BASE_ZERO, 1'b0, 1'b1, 1'b1, 1'b1, 6'd62, VAR_QN, D_COEF + 5'd10);  // coefficient 10
      7'd95: op = operation(A_REG + 5'd0, A_ZERO, B_QN, BASE_ZERO, 1'b0, 1'b1, 1'b1, 1'b1, 6'd62, VAR_QN, D_COEF + 5'd11);  // coefficient 11
      7'd96: op = finish();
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
  logic       product_next;

  // The program reads the products in their order, so they leave through one register.
  always_ff @(posedge datapath_clk) begin
    if (moment_rvalid) begin
      moment_q <= moment_rdata;
    end else if (product_next) begin
      moment_q.product <= moment_q.product >> 35;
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
  logic [5:0]  quotient_shift [4];
  logic [5:0]  cov_shift;
  logic [5:0]  word_cov_shift;

  // OPERAND SOURCES
  // Each port is one multiplexer tree over a dense source index, unused entries reading zero.
  logic [35:0] a_source [32];
  logic [35:0] b_source [32];
  logic [24:0] sum [6];

  for (genvar i = 0; i < 6; i++) begin : g_sum
    assign sum[i] = moment_q.sum[i];
  end

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      a_source[i] = '0;
      b_source[i] = '0;
    end
    for (int i = 0; i < REGISTERS; i++) begin
      a_source[A_REG + 5'(i)] = register[i];
    end
    a_source[A_PRODUCT] = 36'(moment_q.product[0]);
    for (int i = 0; i < 6; i++) begin
      a_source[A_SUM + 5'(i)] = 36'(sum[i]);
      b_source[B_SUM + 5'(i)] = 36'(sum[i]);
    end
    a_source[A_COUNT] = 36'(moment_q.count);
    for (int i = 0; i < 3; i++) begin
      b_source[B_F1 + 5'(i)] = ratio[i];
    end
    b_source[B_LAMBDA] = 36'(cfg_stats.lambda);
    b_source[B_COUNT] = 36'(moment_q.count);
    b_source[B_4096] = 36'd4096;
    for (int i = 0; i < 9; i++) begin
      b_source[B_COEF + 5'(i)] = 36'(signed'(coefficient[i]));
    end
    for (int i = 0; i < 4; i++) begin
      b_source[B_Q0 + 5'(i)] = 36'(quotient[i]);
    end
  end

  // PROGRAM SEQUENCER
  op_t         op;
  logic [6:0]  pc;
  logic        second;                        // second pass of a twice operation
  logic        final_pass;
  logic        coeff_busy;
  logic        result_full;
  logic        hold;
  logic        issue;
  logic        issue_div;
  logic        issue_end;
  logic        check_pivot;
  logic        pivot_positive;
  logic        abort;
  logic        count_low;
  logic        start;
  logic        start_kept;
  logic        moment_read;
  logic        moment_released;
  logic [35:0] held_factor;
  logic [5:0]  shift_total;
  logic [3:0]  count_bits;
  logic [14:0] arriving_count;

  assign final_pass = !op.twice | second;
  assign hold = op.sync & coeff_busy;
  assign issue = running & (op.kind == OP_MAC) & !hold;
  assign issue_div = running & (op.kind == OP_DIV);
  assign issue_end = running & (op.kind == OP_END) & !result_full;

  always_comb begin
    case (op.shift_var)
      VAR_COV: shift_total = op.shift + cov_shift;
      VAR_Q0: shift_total = op.shift - quotient_shift[0];
      VAR_Q1: shift_total = op.shift - quotient_shift[1];
      VAR_Q2: shift_total = op.shift - quotient_shift[2];
      VAR_QN: shift_total = op.shift - quotient_shift[3];
      default: shift_total = op.shift;
    endcase
  end

  // A pivot that is not positive keeps the bin, and so does a count below the minimum. The pivot
  // is checked in the cycle after its divide issues, when it sits in the multiplier's factor register.
  always_ff @(posedge clk) begin
    if (flush) begin
      check_pivot <= 1'b0;
    end else begin
      check_pivot <= issue_div;
    end
  end

  assign pivot_positive = !held_factor[35] & (held_factor != '0);
  assign abort = check_pivot & !pivot_positive;

  assign start = moment_full & !flush
               & ((!running & (!count_low | !result_full)) | (issue_end & !count_low));
  assign start_kept = start & count_low;
  assign product_next = issue & !second & (op.a == A_PRODUCT);
  assign moment_read = (issue | issue_div) & op.moment_done & final_pass;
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

  always_ff @(posedge clk) begin
    if (start) begin
      pc <= 7'd1;
      op <= decode(7'd0);
      second <= 1'b0;
    end else if (issue & op.twice & !second) begin
      second <= 1'b1;
    end else if (issue | issue_div) begin
      pc <= pc + 7'd1;
      op <= decode(pc);
      second <= 1'b0;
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
  logic [35:0] mac_result;
  logic [2:0]  side_valid;
  logic [3:0]  side_write;
  logic [4:0]  side_dest [4];

  porgy_solver_mac u_mac (
    .clk          (datapath_clk),
    .flush        (flush),
    .load_factor  ((issue & !second) | issue_div),
    .load_addend  (issue & second),
    .factor_a     (a_source[second ? op.c : op.a]),
    .issue        (issue),
    .factor_b     (b_source[op.b]),
    .high         (op.twice & !second),
    .negate       (op.negate),
    .base         (second ? BASE_TOTAL18 : op.base),
    .round        (op.round & final_pass),
    .shift        (shift_total),
    .narrow       (op.narrow),
    .held_factor  (held_factor),
    .result_valid (mac_valid),
    .result       (mac_result)
  );

  always_ff @(posedge clk) begin
    if (flush) begin
      side_valid <= '0;
      side_write <= '0;
    end else begin
      side_valid <= {side_valid[1:0], issue};
      side_write <= {side_write[2:0], issue & final_pass & (op.dest != D_NONE)};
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
  logic [25:0] divider_quotient;
  logic [5:0]  divider_shift;
  logic [1:0]  divider_dest;
  logic [1:0]  issue_dest;

  assign divider_start = check_pivot & pivot_positive;

  porgy_solver_divider u_divider (
    .clk      (datapath_clk),
    .flush    (flush | abort),
    .start    (divider_start),
    .value    (held_factor),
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
  logic       write_back;
  logic [4:0] write_dest;

  assign write_back = mac_valid & side_write[3];
  assign write_dest = side_dest[3];

  always_ff @(posedge datapath_clk) begin
    for (int i = 0; i < REGISTERS; i++) begin
      if (write_back & (write_dest == D_REG + 5'(i))) begin
        register[i] <= mac_result;
      end
    end
    for (int i = 0; i < 3; i++) begin
      if (write_back & (write_dest == D_F1 + 5'(i))) begin
        ratio[i] <= mac_result;
      end
    end
    for (int i = 0; i < COEFFS; i++) begin
      if (write_back & (write_dest == D_COEF + 5'(i))) begin
        coefficient[i] <= mac_result[15:0];
      end
    end
    if (divider_done) begin
      quotient[divider_dest] <= divider_quotient;
      quotient_shift[divider_dest] <= divider_shift;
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

  always_ff @(posedge clk) begin
    if (start_kept) begin
      result_fitted <= 1'b0;
      result_cell <= moment_word_cell;
      result_bin <= moment_word_bin;
    end else if (abort | issue_end) begin
      result_fitted <= issue_end;
      result_cell <= bin_cell;
      result_bin <= bin_index;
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
  // equals applied plus the rounded step.
  logic [2:0]       read_slot;
  logic [15:0]      applied_q [2];
  logic [15:0]      fit_q;
  logic [16:0]      difference_q;
  logic [8:0]       weight;
  logic [9:0][27:0] filter_rows;
  logic [27:0]      filter_sum;
  logic [27:0]      filter_carry;
  logic [27:0]      filter_sum_q;
  logic [27:0]      filter_carry_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [27:0]      filtered;                 // bits 23:8 kept, the step wraps like the model's word
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0]      filtered_q;

  assign read_slot = (filter_index > 4'd4) ? 3'd4 : filter_index[2:0];

  always_ff @(posedge clk) begin
    if (filter_issue) begin
      weight <= result_fitted ? cfg_stats.filter_weight : 9'd0;
    end
  end

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      filter_rows[i] = weight[i] ? 28'(signed'(difference_q)) << i : '0;
    end
    filter_rows[9] = {{4{applied_q[1][15]}}, applied_q[1], 8'd128};
  end

  porgy_carry_save #(
    .ROWS  (10),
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
