// Netlist of both levels, one flop a chain, in which each partition's ring_clk
// chain stops at its flop and never reaches scan_out[1]. The scan shift check
// must reject it; it was run as
//   make scan-shift CHECK_TOP_NETLIST=tests/cases/scan_shift_broken.v CHECK_PART_NETLIST=tests/cases/scan_shift_broken.v
module xtc_part (clk, ring_clk, scan_en, scan_in, scan_out);
 input clk;
 input ring_clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;
 wire ring_q;

 sg13g2_sdfrbpq_1 core_reg (.Q(scan_out[0]), .D(1'b0), .SCD(scan_in[0]), .SCE(scan_en), .RESET_B(1'b1), .CLK(clk));
 sg13g2_sdfrbpq_1 ring_reg (.Q(ring_q), .D(1'b0), .SCD(scan_in[1]), .SCE(scan_en), .RESET_B(1'b1), .CLK(ring_clk));
 sg13g2_tielo ring_tie (.L_LO(scan_out[1]));
endmodule

module xtc_top (clk, ring_clk, scan_en, scan_in, scan_out);
 input clk;
 input ring_clk;
 input scan_en;
 input [9:0] scan_in;
 output [9:0] scan_out;

 sg13g2_sdfrbpq_1 core_reg (.Q(scan_out[0]), .D(1'b0), .SCD(scan_in[0]), .SCE(scan_en), .RESET_B(1'b1), .CLK(clk));
 sg13g2_sdfrbpq_1 ring_reg (.Q(scan_out[1]), .D(1'b0), .SCD(scan_in[1]), .SCE(scan_en), .RESET_B(1'b1), .CLK(ring_clk));
 xtc_part u_part0 (.clk(clk), .ring_clk(ring_clk), .scan_en(scan_en), .scan_in({scan_in[3], scan_in[2]}), .scan_out({scan_out[3], scan_out[2]}));
 xtc_part u_part1 (.clk(clk), .ring_clk(ring_clk), .scan_en(scan_en), .scan_in({scan_in[5], scan_in[4]}), .scan_out({scan_out[5], scan_out[4]}));
 xtc_part u_part2 (.clk(clk), .ring_clk(ring_clk), .scan_en(scan_en), .scan_in({scan_in[7], scan_in[6]}), .scan_out({scan_out[7], scan_out[6]}));
 xtc_part u_part3 (.clk(clk), .ring_clk(ring_clk), .scan_en(scan_en), .scan_in({scan_in[9], scan_in[8]}), .scan_out({scan_out[9], scan_out[8]}));
endmodule
