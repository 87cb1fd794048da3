// Simulation model of fakeregfile_128x64 with a fault option.
module fakeregfile_128x64 (
  input  wire        wclk,
  input  wire        rclk,
  input  wire        wen_in,
  input  wire        ren_in,
  input  wire [6:0]  waddr_in,
  input  wire [6:0]  raddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  output reg  [63:0] rdata_out
);

  reg    [63:0] memory [0:127];
  wire   [63:0] read_word;

  // FAULTS
  porgy_ram_faults #(.WORDS(128), .WIDTH(64)) u_faults (
    .address (raddr_in),
    .stored  (memory[raddr_in]),
    .faulty  (read_word)
  );

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // READ PORT
  // Without ren_in the output keeps its last word, so that Verilator and Icarus runs agree.
  // A read on the edge that writes the same word returns the old word.
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= read_word;
    end
  end

endmodule
