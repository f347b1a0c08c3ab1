// Gathers the four partition returns of a tone in line order
module xtc_collector (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic [3:0]     rt_valid,
  input  logic [511:0]   rt_data,
  output logic           collect_valid,
  output logic [255:0]   collect_data
);

  logic collect_clk;

  xtc_clock_gate u_collect_gate (
    .clk(clk),
    .enable(rt_valid[0]),
    .scan_en(scan_en),
    .gclk(collect_clk)
  );

  // cancelled samples of lines 2p and 2p+1
  always_ff @(posedge collect_clk) begin
    for (int p = 0; p < 4; p++) begin
      collect_data[64*p +: 64] <= rt_data[128*p +: 64];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collect_valid <= 1'b0;
    end else begin
      collect_valid <= rt_valid[0];
    end
  end

  // checks start at the first reset
  // The core reset synchronizer has no clear, so after power-up the state is
  // arbitrary until the reset has been seen at a clock edge.
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // partitions return together
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) rt_valid == 4'b0000 || rt_valid == 4'b1111);

endmodule
