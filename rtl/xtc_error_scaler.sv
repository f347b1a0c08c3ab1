// Scaled error g = sat16(rnd(mu * m * e, 10)), one component per cycle
module xtc_error_scaler (
  input  logic               clk,
  input  logic               factor_load_a,
  input  logic               factor_load_b,
  input  logic [7:0]         step,
  input  logic [7:0]         mantissa,
  input  logic               use_b,
  input  logic signed [15:0] error,
  output logic signed [15:0] scaled
);

  logic [15:0] factor_a;
  logic [15:0] factor_b;
  logic [15:0] factor;
  logic signed [32:0] product;
  logic signed [22:0] rounded;

  // mu * m of each lane
  always_ff @(posedge clk) begin
    if (factor_load_a) begin
      factor_a <= step * mantissa;
    end
    if (factor_load_b) begin
      factor_b <= step * mantissa;
    end
  end

  assign factor = use_b ? factor_b : factor_a;
  assign product = $signed({1'b0, factor}) * error;
  assign rounded = 23'((product + 33'sd512) >>> 10);

  always_comb begin
    if (rounded > 23'sd32767) begin
      scaled = 16'sh7FFF;
    end else if (rounded < -23'sd32768) begin
      scaled = -16'sh8000;
    end else begin
      scaled = rounded[15:0];
    end
  end

endmodule
