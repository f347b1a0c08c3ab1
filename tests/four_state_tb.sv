// Four-state run of xtc_top from an unknown state: no control output may be unknown after reset
`timescale 1ns / 1ps

module four_state_tb;

  localparam realtime CLK_PERIOD = 11.428;
  localparam realtime RING_PERIOD = 40.0;
  localparam realtime RING_PHASE = 7.003;
  localparam realtime RESET_NS = 120.0;
  localparam int TONES = 12;
  localparam int CHECK_CYCLES = 600;

  // Ports
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic fft_valid = 1'b0;
  logic [298:0] fft_data = '0;
  logic fft_ready;
  logic dmp_valid;
  logic [255:0] dmp_data;
  logic dmp_ready = 1'b1;
  logic [7:0] ring_in_data = '0;
  logic ring_in_frame = 1'b0;
  logic [7:0] ring_out_data;
  logic ring_out_frame;
  logic [9:0] scan_out;

  xtc_top dut (
    .clk           (clk),
    .ring_clk      (ring_clk),
    .rst_n         (rst_n),
    .ring_rst_n    (ring_rst_n),
    .fft_valid     (fft_valid),
    .fft_data      (fft_data),
    .fft_ready     (fft_ready),
    .dmp_valid     (dmp_valid),
    .dmp_data      (dmp_data),
    .dmp_ready     (dmp_ready),
    .ring_in_data  (ring_in_data),
    .ring_in_frame (ring_in_frame),
    .ring_out_data (ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (10'b0),
    .scan_out      (scan_out)
  );

  // Clocks
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(RING_PHASE);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // Control outputs at every edge of their clock once both resets have ended
  logic checking = 1'b0;
  int unknown_core = 0;
  int unknown_ring = 0;
  int core_edges = 0;
  int ring_edges = 0;

  always @(posedge clk) begin
    if (checking) begin
      core_edges++;
      if ($isunknown({fft_ready, dmp_valid})) begin
        unknown_core++;
        if (unknown_core <= 5) begin
          $error("%0t: fft_ready %b, dmp_valid %b", $realtime, fft_ready, dmp_valid);
        end
      end
    end
  end

  always @(posedge ring_clk) begin
    if (checking) begin
      ring_edges++;
      if ($isunknown({ring_out_frame, ring_out_data})) begin
        unknown_ring++;
        if (unknown_ring <= 5) begin
          $error("%0t: ring_out_frame %b, ring_out_data %b", $realtime, ring_out_frame, ring_out_data);
        end
      end
    end
  end

  // Traffic seen, so that a quiet run cannot pass
  int tones_taken = 0;
  int samples_sent = 0;
  int ring_packets = 0;

  always @(posedge clk) begin
    if (checking && fft_valid === 1'b1 && fft_ready === 1'b1) begin
      tones_taken++;
    end
    if (checking && dmp_valid === 1'b1 && dmp_ready === 1'b1) begin
      samples_sent++;
    end
  end

  always @(posedge ring_clk) begin
    if (checking && ring_out_frame === 1'b1) begin
      ring_packets++;
    end
  end

  // Demapper stalls now and then
  always @(posedge clk) begin
    dmp_ready <= ($urandom_range(3) != 0);
  end

  // Ring packets
  task automatic send_packet(input logic [7:0] header, input logic [15:0] address);
    logic [7:0] bytes [8];
    bytes = '{header, address[15:8], address[7:0], 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    for (int i = 0; i < 8; i++) begin
      @(negedge ring_clk);
      ring_in_frame = (i == 0);
      ring_in_data = bytes[i];
    end
    @(negedge ring_clk);
    ring_in_frame = 1'b0;
    ring_in_data = 8'h00;
  endtask

  initial begin
    #(CLK_PERIOD / 4);
    if (!$isunknown({fft_ready, dmp_valid, ring_out_frame})) begin
      $error("the control outputs are known before any clock edge, so the run is not four-state");
    end
    #(RESET_NS - CLK_PERIOD / 4);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    checking = 1'b1;

    fork
      begin
        for (int i = 0; i < 4; i++) begin
          send_packet({2'd2, 3'd0, 3'd0}, 16'h0000);
          send_packet({2'd3, 3'd0, 3'd0}, 16'h0000);
        end
      end
      begin
        for (int tone = 0; tone < TONES; tone++) begin
          @(negedge clk);
          fft_valid = 1'b1;
          for (int bit_index = 0; bit_index < 288; bit_index += 32) begin
            fft_data[bit_index +: 32] = $urandom();
          end
          fft_data[297:288] = 10'(tone);
          fft_data[298] = (tone < 4);
          do @(posedge clk); while (fft_ready !== 1'b1);
          @(negedge clk);
          fft_valid = 1'b0;
        end
      end
    join_none

    repeat (CHECK_CYCLES) @(posedge clk);
    checking = 1'b0;
    $display("%0d tones taken, %0d sent to the demapper, %0d ring packets back", tones_taken, samples_sent, ring_packets);
    $display("control outputs unknown at %0d of %0d clk edges and %0d of %0d ring_clk edges after reset",
             unknown_core, core_edges, unknown_ring, ring_edges);
    if (tones_taken == 0 || samples_sent == 0 || ring_packets == 0) begin
      $error("no traffic through the block");
    end
    if (unknown_core != 0 || unknown_ring != 0 || tones_taken == 0 || samples_sent == 0 || ring_packets == 0) begin
      $display("FOUR-STATE FAIL");
    end else begin
      $display("FOUR-STATE PASS");
    end
    $finish;
  end

endmodule
