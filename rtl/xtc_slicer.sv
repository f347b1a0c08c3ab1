// Decision and error of one lane
module xtc_slicer (
  input  logic signed [15:0] sample_i,
  input  logic signed [15:0] sample_q,
  input  logic [3:0]         bits,
  input  logic               sync,
  input  logic [1:0]         pilot,
  output logic signed [15:0] error_i,
  output logic signed [15:0] error_q
);

  // grid point of one axis with n bits (n = 0 gives 0)
  function automatic logic signed [15:0] grid_point(input logic signed [15:0] x, input logic [3:0] n);
    logic signed [15:0] clamped;
    logic [15:0] keep_mask;
    logic [15:0] half_step;
    if (x > 16'sd8191) begin
      clamped = 16'sd8191;
    end else if (x < -16'sd8192) begin
      clamped = -16'sd8192;
    end else begin
      clamped = x;
    end
    keep_mask = 16'hFFFF << (5'd14 - {1'b0, n});
    half_step = 16'd1 << (5'd13 - {1'b0, n});
    if (n == 4'd0) begin
      grid_point = '0;
    end else begin
      grid_point = (clamped & keep_mask) | half_step;
    end
  endfunction

  function automatic logic signed [15:0] saturate(input logic signed [16:0] x);
    if (x > 17'sd32767) begin
      saturate = 16'sd32767;
    end else if (x < -17'sd32768) begin
      saturate = -16'sd32768;
    end else begin
      saturate = x[15:0];
    end
  endfunction

  logic [3:0] bits_i;
  logic [3:0] bits_q;
  logic signed [15:0] decision_i;
  logic signed [15:0] decision_q;
  logic no_data;

  assign bits_i = 4'(({1'b0, bits} + 5'd1) >> 1);
  assign bits_q = bits >> 1;

  // pilot point on sync tones
  always_comb begin
    if (sync) begin
      decision_i = pilot[1] ? -16'sd4096 : 16'sd4096;
      decision_q = pilot[0] ? -16'sd4096 : 16'sd4096;
    end else begin
      decision_i = grid_point(sample_i, bits_i);
      decision_q = grid_point(sample_q, bits_q);
    end
  end

  // a line without data leaves its coefficients alone
  assign no_data = (bits == 4'd0) && !sync;

  assign error_i = no_data ? '0 : saturate(17'(sample_i) - 17'(decision_i));
  assign error_q = no_data ? '0 : saturate(17'(sample_q) - 17'(decision_q));

endmodule
