// Free-running frame counter
module xtc_frame_counter
  import xtc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  output logic [$clog2(FRAME_LEN)-1:0] frame_pos
);

  localparam int WIDTH = $clog2(FRAME_LEN);
  localparam logic [WIDTH-1:0] LAST = WIDTH'(FRAME_LEN - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_pos <= '0;
    end else if (frame_pos == LAST) begin
      frame_pos <= '0;
    end else begin
      frame_pos <= frame_pos + 1'b1;
    end
  end

endmodule
