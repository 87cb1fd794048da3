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
  reg    fault;                               // bit 3 of word 17 reads stuck at 1
  string fault_text;
  string path;

  // FAULT SELECTION
  // +ram_fault=TEXT marks every instance whose hierarchical name contains TEXT.
  initial begin
    fault = 1'b0;
    path = $sformatf("%m");
    if ($value$plusargs("ram_fault=%s", fault_text) && fault_text.len() > 0) begin
      for (int i = 0; i + fault_text.len() <= path.len(); i++) begin
        if (path.substr(i, i + fault_text.len() - 1) == fault_text) begin
          fault = 1'b1;
        end
      end
    end
  end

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
      rdata_out <= memory[raddr_in] | ((fault && raddr_in == 7'd17) ? 64'd8 : 64'd0);
    end
  end

endmodule
