// Frame counter that has lost its reset, so it counts from an unknown value
// and fft_ready stays unknown. The four-state check must reject it; it was
// run as `make four-state FOUR_STATE_CASE=tests/cases/four_state/xtc_frame_counter.sv`,
// which puts this file in place of rtl/xtc_frame_counter.sv.
module xtc_frame_counter
  import xtc_pkg::*;
(
  input  logic                         clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                         rst_n,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [$clog2(FRAME_LEN)-1:0] frame_pos
);

  localparam int WIDTH = $clog2(FRAME_LEN);
  localparam logic [WIDTH-1:0] LAST = WIDTH'(FRAME_LEN - 1);

  always_ff @(posedge clk) begin
    if (frame_pos == LAST) begin
      frame_pos <= '0;
    end else begin
      frame_pos <= frame_pos + 1'b1;
    end
  end

endmodule
