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

  // ACCESS
  // Without ce_in the output keeps its last word, so that Verilator and Icarus runs agree.
  // A write also loads the old word into rd_out.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in] | ((fault && addr_in == 8'd17) ? 32'd8 : 32'd0);
    end
  end

endmodule
