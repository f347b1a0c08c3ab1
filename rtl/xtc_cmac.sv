// One-cycle complex multiply-accumulate, result = addend + a * conj(b)
module xtc_cmac (
  input  logic               clk,
  input  logic signed [15:0] a_re,
  input  logic signed [15:0] a_im,
  input  logic signed [15:0] b_re,
  input  logic signed [15:0] b_im,
  input  logic signed [32:0] addend_re,
  input  logic signed [32:0] addend_im,
  output logic signed [32:0] result_re,
  output logic signed [32:0] result_im
);

  logic signed [31:0] product_rr;
  logic signed [31:0] product_ii;
  logic signed [31:0] product_ir;
  logic signed [31:0] product_ri;

  assign product_rr = a_re * b_re;
  assign product_ii = a_im * b_im;
  assign product_ir = a_im * b_re;
  assign product_ri = a_re * b_im;

  always_ff @(posedge clk) begin
    result_re <= addend_re + product_rr + product_ii;
    result_im <= addend_im + product_ir - product_ri;
  end

endmodule
