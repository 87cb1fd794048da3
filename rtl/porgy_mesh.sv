// Current and next warp mesh memories with the fetch and sampler read ports.
module porgy_mesh
  import porgy_pkg::*;
(
  input  logic            clk,
  input  logic            reset_n_sync,
  input  logic            mesh_current,

  // CONFIGURATION WRITES TO THE NEXT MESH
  input  logic            mesh_we,
  input  logic [7:0]      mesh_addr,
  input  logic [31:0]     mesh_wdata,

  // READS OF THE CURRENT MESH
  input  logic            fetch_req,
  input  logic [7:0]      fetch_addr,
  output logic            fetch_gnt,
  output logic            fetch_rvalid,
  output logic [31:0]     fetch_rdata,
  input  logic            sample_req,
  input  logic [7:0]      sample_addr,
  output logic            sample_gnt,
  output logic            sample_rvalid,
  output logic [31:0]     sample_rdata,

  // MEMORY BIST
  input  bist_req_t [1:0] bist_req,
  output logic [1:0]      bist_error
);

  // RESET
  logic reset_q;

  (* keep *)
  always_ff @(posedge clk) begin
    reset_q <= !reset_n_sync;
  end

  // ARBITRATION
  // The sampler always wins, so its positions never wait on the fetch's position pass.
  assign sample_gnt = sample_req;
  assign fetch_gnt = fetch_req && !sample_req;

  // SRAM INPUT REGISTERS
  logic [1:0]  macro_ce;
  logic [1:0]  macro_we;
  logic [7:0]  macro_addr [2];
  logic [31:0] macro_wdata;
  logic        read_sample;
  logic        read_fetch;
  logic        read_macro;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      macro_ce <= '0;
      macro_we <= '0;
      read_sample <= 1'b0;
      read_fetch <= 1'b0;
    end else begin
      for (int macro = 0; macro < 2; macro++) begin
        if (mesh_current == 1'(macro)) begin
          macro_ce[macro] <= sample_req || fetch_req;
          macro_we[macro] <= 1'b0;
        end else begin
          macro_ce[macro] <= mesh_we;
          macro_we[macro] <= mesh_we;
        end
      end
      read_sample <= sample_req;
      read_fetch <= fetch_gnt;
    end
  end

  always_ff @(posedge clk) begin
    read_macro <= mesh_current;
    macro_wdata <= mesh_wdata;
    for (int macro = 0; macro < 2; macro++) begin
      macro_addr[macro] <= (mesh_current == 1'(macro)) ? (sample_req ? sample_addr : fetch_addr) : mesh_addr;
    end
  end

  // MACROS
  logic [31:0] macro_rdata [2];

  porgy_sram_256x32 u_mesh0 (
    .clk        (clk),
    .reset      (reset_q),
    .ce         (macro_ce[0]),
    .we         (macro_we[0]),
    .addr       (macro_addr[0]),
    .wdata      (macro_wdata),
    .rdata      (macro_rdata[0]),
    .bist_req   (bist_req[0]),
    .bist_error (bist_error[0])
  );

  porgy_sram_256x32 u_mesh1 (
    .clk        (clk),
    .reset      (reset_q),
    .ce         (macro_ce[1]),
    .we         (macro_we[1]),
    .addr       (macro_addr[1]),
    .wdata      (macro_wdata),
    .rdata      (macro_rdata[1]),
    .bist_req   (bist_req[1]),
    .bist_error (bist_error[1])
  );

  // READ DATA
  // The read data register sits beside the macros, the units far from them take it a cycle later.
  logic        data_sample;
  logic        data_fetch;
  logic        data_macro;
  logic [31:0] read_data;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      data_sample <= 1'b0;
      data_fetch <= 1'b0;
      sample_rvalid <= 1'b0;
      fetch_rvalid <= 1'b0;
    end else begin
      data_sample <= read_sample;
      data_fetch <= read_fetch;
      sample_rvalid <= data_sample;
      fetch_rvalid <= data_fetch;
    end
  end

  always_ff @(posedge clk) begin
    data_macro <= read_macro;
    read_data <= macro_rdata[data_macro];
  end

  assign sample_rdata = read_data;
  assign fetch_rdata = read_data;

endmodule
