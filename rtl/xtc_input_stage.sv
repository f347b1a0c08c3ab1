// Tone admission and the broadcast register.
// A tone is taken only at a frame start, that is at an edge where frame_pos
// reads FRAME_LEN-1. fft_ready is raised for the cycle before that edge when
// the copy of the port taken one cycle earlier holds a tone whose index
// differs from the tones taken at the two previous frame starts and the
// output buffer has room.
module xtc_input_stage
  import xtc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic [$clog2(FRAME_LEN)-1:0] frame_pos,
  input  logic                         room,
  input  logic                         fft_valid,
  input  logic [TONE_WIDTH-1:0]        fft_data,
  output logic                         fft_ready,
  output logic                         accept,
  output logic                         bc_valid,
  output logic                         bc_frame,
  output logic [TONE_WIDTH-1:0]        bc_data,
  output logic                         record_valid,
  output logic                         record_sync,
  output logic [TONE_BITS-1:0]         record_tone
);

  localparam int WIDTH = $clog2(FRAME_LEN);
  localparam logic [WIDTH-1:0] LAST = WIDTH'(FRAME_LEN - 1);

  logic frame_start;
  logic ready_edge;

  assign frame_start = (frame_pos == LAST);
  assign ready_edge = (frame_pos == LAST - 1'b1);

  // copy of the waiting transfer
  logic copy_valid;
  logic [TONE_BITS-1:0] copy_tone;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_valid <= 1'b0;
    end else begin
      copy_valid <= fft_valid;
    end
  end

  always_ff @(posedge clk) begin
    copy_tone <= fft_data[TONE_LSB +: TONE_BITS];
  end

  // index check and ready
  logic last_valid;
  logic prev_valid;
  logic [TONE_BITS-1:0] prev_tone;
  logic [TONE_BITS-1:0] last_tone;
  logic repeated;

  assign last_tone = bc_data[TONE_LSB +: TONE_BITS];
  assign repeated = (last_valid && copy_tone == last_tone) || (prev_valid && copy_tone == prev_tone);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_ready <= 1'b0;
    end else begin
      fft_ready <= ready_edge && copy_valid && !repeated && room;
    end
  end

  assign accept = fft_valid && fft_ready;

  // broadcast register
  logic bc_clk;

  xtc_clock_gate u_bc_gate (
    .clk(clk),
    .enable(accept),
    .scan_en(scan_en),
    .gclk(bc_clk)
  );

  always_ff @(posedge bc_clk) begin
    bc_data <= fft_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_valid <= 1'b0;
      bc_frame <= 1'b0;
    end else begin
      bc_valid <= accept;
      bc_frame <= frame_start;
    end
  end

  // tones of the last two frame starts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
      prev_valid <= 1'b0;
    end else if (frame_start) begin
      last_valid <= accept;
      prev_valid <= last_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      prev_tone <= last_tone;
    end
  end

  // tone at the return edge
  // The partitions load their return registers RETURN_EDGE edges after the
  // tone is taken. That is the next frame start or an edge in the frame
  // after it, so the tone is the last one taken or the one before it.
  if (RETURN_EDGE > FRAME_LEN) begin : g_record_prev
    logic prev_sync;

    always_ff @(posedge clk) begin
      if (frame_start) begin
        prev_sync <= bc_data[SYNC_BIT];
      end
    end

    assign record_valid = prev_valid;
    assign record_sync = prev_sync;
    assign record_tone = prev_tone;
  end else begin : g_record_last
    assign record_valid = last_valid;
    assign record_sync = bc_data[SYNC_BIT];
    assign record_tone = last_tone;
  end

endmodule
