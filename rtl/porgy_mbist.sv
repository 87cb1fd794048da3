// March C- memory BIST controller for one group of macros.
module porgy_mbist
  import porgy_pkg::*;
#(
  parameter int MACROS = 4,
  parameter logic [16*MACROS-1:0] DEPTHS = '0
) (
  input  logic                   clk,
  input  logic                   reset_n_sync,
  input  logic                   scan_en,
  input  logic                   start,
  output logic                   done,
  output logic                   fail,
  output bist_req_t [MACROS-1:0] bist_req,
  input  logic [MACROS-1:0]      bist_error
);

  // GROUP DEPTH
  function automatic int group_depth();
    int depth;
    depth = 0;
    for (int i = 0; i < MACROS; i++) begin
      if (int'(DEPTHS[16 * i +: 16]) > depth) begin
        depth = int'(DEPTHS[16 * i +: 16]);
      end
    end
    return depth;
  endfunction

  localparam int DEPTH = group_depth();
  localparam logic [7:0] LAST_ADDRESS = 8'(DEPTH - 1);
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  // A test takes 20 * DEPTH + 9 cycles from the edge that samples start to the edge that raises done.
  localparam logic [2:0] SETTLE_WAIT = 3'd2;  // four idle macro cycles after the select change
  localparam logic [2:0] DRAIN_WAIT = 3'd4;   // last read through the wrapper's registers

  // FREE-RUNNING CLOCK
  logic reset;
  logic request_q;

  (* keep *)
  always_ff @(posedge clk) begin
    reset <= ~reset_n_sync;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      request_q <= 1'b0;
    end else begin
      request_q <= start;
    end
  end

  // CLOCK GATE
  typedef enum logic [1:0] {
    IDLE,
    SETTLE,
    MARCH,
    DRAIN
  } phase_t;

  phase_t phase;
  logic   clock_enable;
  logic   gclk;

  assign clock_enable = reset | request_q | (phase != IDLE);

  porgy_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (clock_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // PHASE
  logic       starting;
  logic       march_end;
  logic [2:0] wait_count;

  assign starting = (phase == IDLE) & request_q;

  always_ff @(posedge gclk) begin
    if (reset) begin
      phase <= IDLE;
    end else begin
      case (phase)
        IDLE: begin
          if (request_q) begin
            phase <= SETTLE;
          end
        end
        SETTLE: begin
          if (wait_count == 3'd0) begin
            phase <= MARCH;
          end
        end
        MARCH: begin
          if (march_end) begin
            phase <= DRAIN;
          end
        end
        DRAIN: begin
          if (wait_count == 3'd0) begin
            phase <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge gclk) begin
    if (phase == IDLE) begin
      wait_count <= SETTLE_WAIT;
    end else if (phase == MARCH) begin
      wait_count <= DRAIN_WAIT;
    end else begin
      wait_count <= wait_count - 3'd1;
    end
  end

  // MARCH SEQUENCE
  // Elements 0 to 5 are {w0} up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) {r0}, run once per background.
  logic       background;                     // 0 solid, 1 checkerboard
  logic [2:0] element;
  logic [7:0] address;
  logic       second;                         // second operation of a two-operation element
  logic       down;
  logic       two_operations;
  logic       last_address;
  logic       step;
  logic       write;
  logic       data;

  assign down = (element == 3'd3) | (element == 3'd4);
  assign two_operations = (element != 3'd0) & (element != LAST_ELEMENT);
  assign last_address = down ? (address == 8'd0) : (address == LAST_ADDRESS);
  assign step = ~two_operations | second;
  assign write = (element == 3'd0) | second;
  assign data = second ? element[0] : two_operations & ~element[0];
  assign march_end = step & last_address & (element == LAST_ELEMENT) & background;

  always_ff @(posedge gclk) begin
    if (phase == IDLE) begin
      background <= 1'b0;
      element <= 3'd0;
      address <= 8'd0;
      second <= 1'b0;
    end else if (phase == MARCH) begin
      if (!step) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        if (!last_address) begin
          address <= down ? address - 8'd1 : address + 8'd1;
        end else if (element != LAST_ELEMENT) begin
          element <= element + 3'd1;
          address <= (element == 3'd2 || element == 3'd3) ? LAST_ADDRESS : 8'd0;
        end else begin
          background <= 1'b1;
          element <= 3'd0;
          address <= 8'd0;
        end
      end
    end
  end

  // REQUEST REGISTERS
  logic [MACROS-1:0] in_range;
  logic              enable_q;
  logic [MACROS-1:0] ce_q;
  logic              we_q;
  logic [7:0]        addr_q;
  logic              data_q;
  logic              checkerboard_q;
  logic              check_q;

  for (genvar i = 0; i < MACROS; i++) begin : g_range
    assign in_range[i] = {8'd0, address} < DEPTHS[16 * i +: 16];
  end

  always_ff @(posedge gclk) begin
    if (reset) begin
      enable_q <= 1'b0;
      ce_q <= '0;
    end else begin
      enable_q <= starting | (phase == SETTLE) | (phase == MARCH);
      ce_q <= (phase == MARCH) ? in_range : '0;
    end
  end

  always_ff @(posedge gclk) begin
    we_q <= write;
    addr_q <= address;
    data_q <= data;
    checkerboard_q <= background;
    check_q <= ~write;
  end

  for (genvar i = 0; i < MACROS; i++) begin : g_request
    assign bist_req[i].enable = enable_q;
    assign bist_req[i].ce = ce_q[i];
    assign bist_req[i].we = we_q;
    assign bist_req[i].addr = addr_q;
    assign bist_req[i].data = data_q;
    assign bist_req[i].checkerboard = checkerboard_q;
    assign bist_req[i].check = check_q;
  end

  // RESULT
  always_ff @(posedge gclk) begin
    if (reset || starting) begin
      done <= 1'b0;
      fail <= 1'b0;
    end else begin
      if (phase == DRAIN && wait_count == 3'd0) begin
        done <= 1'b1;
      end
      fail <= fail | (|bist_error);
    end
  end

endmodule
