// Stand-in top whose cor_tlast register has no reset and loads on pixel words only, so it stays unknown.
module porgy (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         src_tvalid,
  output logic         src_tready,
  input  logic [31:0]  src_tdata,
  input  logic [2:0]   src_tuser,
  input  logic         src_tlast,
  output logic         cor_tvalid,
  input  logic         cor_tready,
  output logic [31:0]  cor_tdata,
  output logic [2:0]   cor_tuser,
  output logic         cor_tlast,
  output logic         mem_arvalid,
  input  logic         mem_arready,
  output logic [39:0]  mem_araddr,
  output logic [7:0]   mem_arlen,
  input  logic         mem_rvalid,
  output logic         mem_rready,
  input  logic [255:0] mem_rdata,
  input  logic [1:0]   mem_rresp,
  input  logic         mem_rlast,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic       reset_n_meta;
  logic       reset_n_sync;
  logic       reset_q;
  logic [5:0] read_timer;

  assign scan_out = '0;

  always_ff @(posedge clk) begin
    reset_n_meta <= rst_n;
    reset_n_sync <= reset_n_meta;
    reset_q <= !reset_n_sync;
  end

  // STREAM
  assign src_tready = reset_n_sync & (!cor_tvalid | cor_tready);

  always_ff @(posedge clk) begin
    if (reset_q || !reset_n_sync) begin
      cor_tvalid <= 1'b0;
      cor_tdata <= '0;
      cor_tuser <= '0;
    end else if (src_tready) begin
      cor_tvalid <= src_tvalid;
      cor_tdata <= src_tdata;
      cor_tuser <= src_tuser;
    end
  end

  always_ff @(posedge clk) begin
    if (src_tready && src_tvalid && src_tuser[2:1] == 2'd0) begin
      cor_tlast <= src_tlast;
    end
  end

  // FABRIC
  assign mem_rready = reset_n_sync;
  assign mem_arlen = 8'd0;

  always_ff @(posedge clk) begin
    if (reset_q || !reset_n_sync) begin
      read_timer <= '0;
      mem_arvalid <= 1'b0;
      mem_araddr <= '0;
    end else begin
      read_timer <= read_timer + 6'd1;
      if (mem_arvalid && mem_arready) begin
        mem_arvalid <= 1'b0;
        mem_araddr <= mem_araddr + 40'd32;
      end else if (read_timer == '1) begin
        mem_arvalid <= 1'b1;
      end
    end
  end

endmodule
