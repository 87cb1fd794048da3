// Two-flop synchronizer for the external reset.
module porgy_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset_n_sync
);

  logic reset_n_meta;

  always_ff @(posedge clk) begin
    reset_n_meta <= rst_n;
    reset_n_sync <= reset_n_meta;
  end

endmodule
