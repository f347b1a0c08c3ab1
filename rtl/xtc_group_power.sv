// Group power of a tone and its reciprocal for the normalization bus.
// The broadcast register holds the tone for a whole frame, so the power is
// summed over four cycles, two lines at a time, into one accumulator. The
// fifth edge finds the leading one, normalizes and looks up the mantissa,
// so bn_valid follows bc_valid by exactly five cycles.
module xtc_group_power
  import xtc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  bc_valid,
  input  logic [255:0]          samples,
  output logic                  bn_valid,
  output logic [NORM_WIDTH-1:0] bn_data
);

  typedef logic [7:0] table_t [256];

  function automatic table_t reciprocal_table();
    table_t values;
    for (int f = 0; f < 256; f++) begin
      values[f] = 8'(65535 / (256 + f));
    end
    return values;
  endfunction

  localparam table_t RECIPROCAL = reciprocal_table();

  // step of the sum
  logic [3:0] step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 4'd0;
      bn_valid <= 1'b0;
    end else begin
      step <= {step[2:0], bc_valid};
      bn_valid <= step[3];
    end
  end

  // two lines a cycle
  logic [63:0] pair;
  logic signed [15:0] i0;
  logic signed [15:0] q0;
  logic signed [15:0] i1;
  logic signed [15:0] q1;
  logic [31:0] square_i0;
  logic [31:0] square_q0;
  logic [31:0] square_i1;
  logic [31:0] square_q1;
  logic [33:0] pair_power;
  logic [34:0] power;

  assign pair = ({64{bc_valid}} & samples[63:0])
              | ({64{step[0]}} & samples[127:64])
              | ({64{step[1]}} & samples[191:128])
              | ({64{step[2]}} & samples[255:192]);

  assign i0 = pair[31:16];
  assign q0 = pair[15:0];
  assign i1 = pair[63:48];
  assign q1 = pair[47:32];
  assign square_i0 = 32'(i0 * i0);
  assign square_q0 = 32'(q0 * q0);
  assign square_i1 = 32'(i1 * i1);
  assign square_q1 = 32'(q1 * q1);
  assign pair_power = 34'(square_i0) + 34'(square_q0) + 34'(square_i1) + 34'(square_q1);

  always_ff @(posedge clk) begin
    power <= (bc_valid ? 35'd0 : power) + 35'(pair_power);
  end

  // exponent, fraction and mantissa
  logic [5:0] exponent;
  logic [7:0] fraction;

  always_comb begin
    exponent = 6'd0;
    for (int i = 0; i < 35; i++) begin
      if (power[i]) begin
        exponent = 6'(i);
      end
    end
  end

  assign fraction = 8'((power << (6'd34 - exponent)) >> 26);

  always_ff @(posedge clk) begin
    bn_data <= {exponent, RECIPROCAL[fraction]};
  end

endmodule
