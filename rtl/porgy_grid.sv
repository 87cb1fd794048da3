// Applied and next coefficient sets with identity fill and read arbitration.
module porgy_grid
  import porgy_pkg::*;
(
  input  logic            clk,
  input  logic            reset_n_sync,
  input  logic            grid_applied,
  input  logic            grid_fill,
  output logic            grid_fill_done,

  input  logic            solver_req,
  input  logic [7:0]      solver_addr,
  output logic            solver_gnt,
  output logic            solver_rvalid,
  output logic [383:0]    solver_rdata,
  input  logic            solver_we,
  input  logic [7:0]      solver_waddr,
  input  logic [383:0]    solver_wdata,
  output logic            solver_wgnt,

  input  logic            ri_req,
  input  logic [7:0]      ri_addr,
  output logic            ri_gnt,
  output logic            ri_rvalid,
  output logic [383:0]    ri_rdata,

  input  bist_req_t [5:0] bist_req,
  output logic [5:0]      bist_error
);

  // RESET
  logic reset_q;

  (* keep *)
  always_ff @(posedge clk) begin
    reset_q <= !reset_n_sync;
  end

  // IDENTITY FILL
  logic       fill_active;
  logic [7:0] fill_addr;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      fill_active <= 1'b0;
      fill_addr <= '0;
      grid_fill_done <= 1'b0;
    end else begin
      grid_fill_done <= fill_active & (fill_addr == 8'(GRID_WORDS - 1));
      if (grid_fill) begin
        fill_active <= 1'b1;
        fill_addr <= '0;
      end else if (fill_active) begin
        fill_active <= fill_addr != 8'(GRID_WORDS - 1);
        fill_addr <= fill_addr + 8'd1;
      end
    end
  end

  logic [191:0] identity_bin;
  logic [383:0] identity_word;

  always_comb begin
    identity_bin = '0;
    for (int k = 0; k < 3; k++) begin
      identity_bin[16 * (4 * k) +: 16] = 16'(MATRIX_ONE);
    end
  end

  assign identity_word = {identity_bin, identity_bin};

  // ARBITRATION
  // The row interpolator has priority on the applied set. Writes go to the other set and never wait.
  logic read;

  assign ri_gnt = ri_req & !fill_active & !grid_fill;
  assign solver_gnt = solver_req & !ri_req & !fill_active & !grid_fill;
  assign solver_wgnt = solver_we & !fill_active & !grid_fill;
  assign read = ri_gnt | solver_gnt;

  // MACRO INPUTS BESIDE EACH MACRO
  logic [5:0]   ram_ce;
  logic [5:0]   ram_we;
  logic [7:0]   ram_addr [6];
  logic [127:0] ram_wdata [6];
  logic [127:0] ram_rdata [6];

  always_ff @(posedge clk) begin
    for (int set = 0; set < 2; set++) begin
      for (int i = 0; i < 3; i++) begin
        if (reset_q) begin
          ram_ce[3 * set + i] <= 1'b0;
          ram_we[3 * set + i] <= 1'b0;
        end else if (fill_active) begin
          ram_ce[3 * set + i] <= 1'b1;
          ram_we[3 * set + i] <= 1'b1;
        end else if (grid_applied == 1'(set)) begin
          ram_ce[3 * set + i] <= read;
          ram_we[3 * set + i] <= 1'b0;
        end else begin
          ram_ce[3 * set + i] <= solver_wgnt;
          ram_we[3 * set + i] <= solver_wgnt;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int set = 0; set < 2; set++) begin
      for (int i = 0; i < 3; i++) begin
        if (fill_active) begin
          ram_addr[3 * set + i] <= fill_addr;
          ram_wdata[3 * set + i] <= identity_word[128 * i +: 128];
        end else if (grid_applied == 1'(set)) begin
          ram_addr[3 * set + i] <= ri_gnt ? ri_addr : solver_addr;
        end else begin
          ram_addr[3 * set + i] <= solver_waddr;
          ram_wdata[3 * set + i] <= solver_wdata[128 * i +: 128];
        end
      end
    end
  end

  porgy_sram_256x128 u_grid_a0 (
    .clk        (clk),
    .reset      (reset_q),
    .ce         (ram_ce[0]),
    .we         (ram_we[0]),
    .addr       (ram_addr[0]),
    .wdata      (ram_wdata[0]),
    .rdata      (ram_rdata[0]),
    .bist_req   (bist_req[0]),
    .bist_error (bist_error[0])
  );

  porgy_sram_256x128 u_grid_a1 (
    .clk        (clk),
    .reset      (reset_q),
    .ce         (ram_ce[1]),
    .we         (ram_we[1]),
    .addr       (ram_addr[1]),
    .wdata      (ram_wdata[1]),
    .rdata      (ram_rdata[1]),
    .bist_req   (bist_req[1]),
    .bist_error (bist_error[1])
  );

  porgy_sram_256x128 u_grid_a2 (
    .clk        (clk),
    .reset      (reset_q),
    .ce         (ram_ce[2]),
    .we         (ram_we[2]),
    .addr       (ram_addr[2]),
    .wdata      (ram_wdata[2]),
    .rdata      (ram_rdata[2]),
    .bist_req   (bist_req[2]),
    .bist_error (bist_error[2])
  );

  porgy_sram_256x128 u_grid_b0 (
    .clk        (clk),
    .reset      (reset_q),
    .ce         (ram_ce[3]),
    .we         (ram_we[3]),
    .addr       (ram_addr[3]),
    .wdata      (ram_wdata[3]),
    .rdata      (ram_rdata[3]),
    .bist_req   (bist_req[3]),
    .bist_error (bist_error[3])
  );

  porgy_sram_256x128 u_grid_b1 (
    .clk        (clk),
    .reset      (reset_q),
    .ce         (ram_ce[4]),
    .we         (ram_we[4]),
    .addr       (ram_addr[4]),
    .wdata      (ram_wdata[4]),
    .rdata      (ram_rdata[4]),
    .bist_req   (bist_req[4]),
    .bist_error (bist_error[4])
  );

  porgy_sram_256x128 u_grid_b2 (
    .clk        (clk),
    .reset      (reset_q),
    .ce         (ram_ce[5]),
    .we         (ram_we[5]),
    .addr       (ram_addr[5]),
    .wdata      (ram_wdata[5]),
    .rdata      (ram_rdata[5]),
    .bist_req   (bist_req[5]),
    .bist_error (bist_error[5])
  );

  // READ DATA
  logic         read_ri_q;
  logic         read_solver_q;
  logic         read_set_q;
  logic         data_ri;
  logic         data_solver;
  logic         data_set;
  logic [383:0] read_word;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      read_ri_q <= 1'b0;
      read_solver_q <= 1'b0;
      data_ri <= 1'b0;
      data_solver <= 1'b0;
      ri_rvalid <= 1'b0;
      solver_rvalid <= 1'b0;
    end else begin
      read_ri_q <= ri_gnt;
      read_solver_q <= solver_gnt;
      data_ri <= read_ri_q;
      data_solver <= read_solver_q;
      ri_rvalid <= data_ri;
      solver_rvalid <= data_solver;
    end
  end

  always_ff @(posedge clk) begin
    read_set_q <= grid_applied;
    data_set <= read_set_q;
  end

  always_ff @(posedge clk) begin
    if (data_ri | data_solver) begin
      for (int i = 0; i < 3; i++) begin
        read_word[128 * i +: 128] <= data_set ? ram_rdata[3 + i] : ram_rdata[i];
      end
    end
  end

  assign ri_rdata = read_word;
  assign solver_rdata = read_word;

endmodule
