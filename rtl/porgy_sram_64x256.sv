// Single-port 64x256 SRAM with its BIST mux and comparator.
module porgy_sram_64x256
  import porgy_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata,
  input  bist_req_t    bist_req,
  output logic         bist_error
);

  localparam int WIDTH = 256;
  localparam int GROUP = 16;                  // bits per first-stage compare
  localparam int GROUPS = WIDTH / GROUP;

  // BIST REQUEST BESIDE THE MACRO
  // Every wrapper keeps its own request and expected-data registers. Synthesis would otherwise merge the
  // equal copies of one controller into a single register far from most of its macros.
  logic             bist_select_q;
  logic             bist_ce_q;
  logic             bist_we_q;
  logic [5:0]       bist_addr_q;
  logic             bist_even_q;              // pattern bit of even data bits
  logic             bist_odd_q;               // pattern bit of odd data bits
  logic             bist_check_q;

  (* keep *) always_ff @(posedge clk) begin
    if (reset) begin
      bist_select_q <= 1'b0;
      bist_check_q <= 1'b0;
    end else begin
      bist_select_q <= bist_req.enable;
      bist_check_q <= bist_req.ce & bist_req.check;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    bist_ce_q <= bist_req.ce;
    bist_we_q <= bist_req.we;
    bist_addr_q <= bist_req.addr[5:0];
    bist_even_q <= bist_req.data ^ (bist_req.checkerboard & bist_req.addr[0]);
    bist_odd_q <= bist_req.data ^ (bist_req.checkerboard & ~bist_req.addr[0]);
  end

  // BIST MUX
  logic             macro_ce;
  logic             macro_we;
  logic [5:0]       macro_addr;
  logic [WIDTH-1:0] macro_wdata;

  assign macro_ce = bist_select_q ? bist_ce_q : ce;
  assign macro_we = bist_select_q ? bist_we_q : we;
  assign macro_addr = bist_select_q ? bist_addr_q : addr;
  assign macro_wdata = bist_select_q ? {(WIDTH / 2){bist_odd_q, bist_even_q}} : wdata;

  // MACRO
  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

  // EXPECTED WORD
  logic             compare_q;
  logic             expected_even_q;
  logic             expected_odd_q;
  logic [WIDTH-1:0] expected;

  (* keep *) always_ff @(posedge clk) begin
    if (reset) begin
      compare_q <= 1'b0;
    end else begin
      compare_q <= bist_check_q;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    expected_even_q <= bist_even_q;
    expected_odd_q <= bist_odd_q;
  end

  assign expected = {(WIDTH / 2){expected_odd_q, expected_even_q}};

  // COMPARE
  // The reduction takes two register stages so that only an XOR and a 16-bit OR follow the macro's read data.
  logic [WIDTH-1:0]  difference;
  logic [GROUPS-1:0] mismatch_q;

  assign difference = rdata ^ expected;

  always_ff @(posedge clk) begin
    if (reset) begin
      mismatch_q <= '0;
      bist_error <= 1'b0;
    end else begin
      for (int group = 0; group < GROUPS; group++) begin
        mismatch_q[group] <= compare_q & (|difference[GROUP * group +: GROUP]);
      end
      bist_error <= |mismatch_q;
    end
  end

endmodule
