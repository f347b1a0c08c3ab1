// Reset synchronizer, asserted and released at a clock edge
module xtc_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  // The flops have no asynchronous clear, so every register behind them
  // is cleared just after an edge and the clear paths are timed.
  logic first_n;
  logic second_n;

  always_ff @(posedge clk) begin
    first_n <= rst_in_n;
    second_n <= first_n;
  end

  assign rst_out_n = test_mode ? rst_in_n : second_n;

endmodule
