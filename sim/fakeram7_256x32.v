// Simulation model of fakeram7_256x32 with overwriting writes and a fault option.
module fakeram7_256x32 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [31:0] wd_in,
  output reg  [31:0] rd_out
);

  reg    [31:0] memory [0:255];
  wire   [31:0] read_word;

  // FAULTS
  porgy_ram_faults #(.WORDS(256), .WIDTH(32)) u_faults (
    .address (addr_in),
    .stored  (memory[addr_in]),
    .faulty  (read_word)
  );

  // ACCESS
  // Without ce_in the output keeps its last word, so that Verilator and Icarus runs agree.
  // A write also loads the old word into rd_out.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= read_word;
    end
  end

endmodule
