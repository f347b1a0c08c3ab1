// Bariloche-XTC top level.
// Tones enter at the west port, are broadcast to the four partitions with
// their group power a few cycles behind, and come back as cancelled samples
// that the collector orders by line for the output buffer at the east port.
// The errors of sync tones go to the error memory, which the ring reads
// through node 0.
module xtc_top
  import xtc_pkg::*;
(
  input  logic                  clk,
  input  logic                  ring_clk,
  input  logic                  rst_n,
  input  logic                  ring_rst_n,
  input  logic                  fft_valid,
  input  logic [TONE_WIDTH-1:0] fft_data,
  output logic                  fft_ready,
  output logic                  dmp_valid,
  output logic [255:0]          dmp_data,
  input  logic                  dmp_ready,
  input  logic [7:0]            ring_in_data,
  input  logic                  ring_in_frame,
  output logic [7:0]            ring_out_data,
  output logic                  ring_out_frame,
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [9:0]            scan_in,
  output logic [9:0]            scan_out
);

  // resets
  logic core_rst_n;
  logic ring_reset_n;

  xtc_reset_sync u_core_reset (
    .clk(clk),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  xtc_reset_sync u_ring_reset (
    .clk(ring_clk),
    .rst_in_n(ring_rst_n),
    .test_mode(test_mode),
    .rst_out_n(ring_reset_n)
  );

  // frame counter
  logic [$clog2(FRAME_LEN)-1:0] frame_pos;

  xtc_frame_counter u_frame_counter (
    .clk(clk),
    .rst_n(core_rst_n),
    .frame_pos(frame_pos)
  );

  // input stage and broadcast
  logic room;
  logic accept;
  logic bc_valid;
  logic bc_frame;
  logic [TONE_WIDTH-1:0] bc_data;
  logic record_valid;
  logic record_sync;
  logic [TONE_BITS-1:0] record_tone;

  xtc_input_stage u_input_stage (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .frame_pos(frame_pos),
    .room(room),
    .fft_valid(fft_valid),
    .fft_data(fft_data),
    .fft_ready(fft_ready),
    .accept(accept),
    .bc_valid(bc_valid),
    .bc_frame(bc_frame),
    .bc_data(bc_data),
    .record_valid(record_valid),
    .record_sync(record_sync),
    .record_tone(record_tone)
  );

  // group power
  logic bn_valid;
  logic [NORM_WIDTH-1:0] bn_data;

  xtc_group_power u_group_power (
    .clk(clk),
    .rst_n(core_rst_n),
    .bc_valid(bc_valid),
    .samples(bc_data[SAMPLES_LSB +: 256]),
    .bn_valid(bn_valid),
    .bn_data(bn_data)
  );

  // partitions and ring
  logic [3:0] rt_valid;
  logic [4*RETURN_WIDTH-1:0] rt_data;
  logic [7:0] hop_data [5];
  logic hop_frame [5];

  // Ring order is node 0, then partitions 0, 1, 3 and 2, so each hop
  // stays in its own row or crosses the band once.
  xtc_part u_part0 (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(core_rst_n),
    .ring_rst_n(ring_reset_n),
    .part_id(2'd0),
    .bc_valid(bc_valid),
    .bc_frame(bc_frame),
    .bc_data(bc_data),
    .bn_valid(bn_valid),
    .bn_data(bn_data),
    .rt_valid(rt_valid[0]),
    .rt_data(rt_data[127:0]),
    .ring_in_data(hop_data[0]),
    .ring_in_frame(hop_frame[0]),
    .ring_out_data(hop_data[1]),
    .ring_out_frame(hop_frame[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3:2]),
    .scan_out(scan_out[3:2])
  );

  xtc_part u_part1 (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(core_rst_n),
    .ring_rst_n(ring_reset_n),
    .part_id(2'd1),
    .bc_valid(bc_valid),
    .bc_frame(bc_frame),
    .bc_data(bc_data),
    .bn_valid(bn_valid),
    .bn_data(bn_data),
    .rt_valid(rt_valid[1]),
    .rt_data(rt_data[255:128]),
    .ring_in_data(hop_data[1]),
    .ring_in_frame(hop_frame[1]),
    .ring_out_data(hop_data[2]),
    .ring_out_frame(hop_frame[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[5:4]),
    .scan_out(scan_out[5:4])
  );

  xtc_part u_part3 (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(core_rst_n),
    .ring_rst_n(ring_reset_n),
    .part_id(2'd3),
    .bc_valid(bc_valid),
    .bc_frame(bc_frame),
    .bc_data(bc_data),
    .bn_valid(bn_valid),
    .bn_data(bn_data),
    .rt_valid(rt_valid[3]),
    .rt_data(rt_data[511:384]),
    .ring_in_data(hop_data[2]),
    .ring_in_frame(hop_frame[2]),
    .ring_out_data(hop_data[3]),
    .ring_out_frame(hop_frame[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[9:8]),
    .scan_out(scan_out[9:8])
  );

  xtc_part u_part2 (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(core_rst_n),
    .ring_rst_n(ring_reset_n),
    .part_id(2'd2),
    .bc_valid(bc_valid),
    .bc_frame(bc_frame),
    .bc_data(bc_data),
    .bn_valid(bn_valid),
    .bn_data(bn_data),
    .rt_valid(rt_valid[2]),
    .rt_data(rt_data[383:256]),
    .ring_in_data(hop_data[3]),
    .ring_in_frame(hop_frame[3]),
    .ring_out_data(hop_data[4]),
    .ring_out_frame(hop_frame[4]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:6]),
    .scan_out(scan_out[7:6])
  );

  assign scan_out[1:0] = 2'b00;

  // collector and output buffer
  logic collect_valid;
  logic [255:0] collect_data;

  xtc_collector u_collector (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .rt_valid(rt_valid),
    .rt_data(rt_data),
    .collect_valid(collect_valid),
    .collect_data(collect_data)
  );

  xtc_output_buffer u_output_buffer (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .accept(accept),
    .collect_valid(collect_valid),
    .collect_data(collect_data),
    .room(room),
    .dmp_valid(dmp_valid),
    .dmp_data(dmp_data),
    .dmp_ready(dmp_ready)
  );

  // error memory writes
  // Set up at the edge that loads the partitions' return registers, so the
  // SRAMs write at the next edge straight from those registers.
  localparam int WIDTH = $clog2(FRAME_LEN);
  localparam logic [WIDTH-1:0] WRITE_POS = WIDTH'((RETURN_EDGE - 1) % FRAME_LEN);

  logic tone_write;
  logic [255:0] errors;

  assign tone_write = (frame_pos == WRITE_POS) && record_valid && record_sync;

  for (genvar p = 0; p < 4; p++) begin : g_errors
    assign errors[64*p +: 64] = rt_data[RETURN_WIDTH*p + 64 +: 64];
  end

  // error memory and node 0
  logic clear_start;
  logic clearing;
  logic read_start;
  logic [12:0] read_address;
  logic read_done;
  logic [31:0] read_data;

  xtc_error_memory u_error_memory (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .tone_write(tone_write),
    .tone(record_tone),
    .errors(errors),
    .clear_start(clear_start),
    .clearing(clearing),
    .read_start(read_start),
    .read_address(read_address),
    .read_done(read_done),
    .read_data(read_data)
  );

  xtc_top_registers u_registers (
    .clk(clk),
    .rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(hop_data[0]),
    .ring_out_frame(hop_frame[0]),
    .clear_start(clear_start),
    .clearing(clearing),
    .read_start(read_start),
    .read_address(read_address),
    .read_done(read_done),
    .read_data(read_data)
  );

  // ring return register
  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      ring_out_data <= 8'd0;
      ring_out_frame <= 1'b0;
    end else begin
      ring_out_data <= hop_data[4];
      ring_out_frame <= hop_frame[4];
    end
  end

endmodule
