// Scan shift through every chain of the final netlists of xtc_top and its partitions
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam realtime PERIOD = 50.0;
  localparam int CHAINS = 10;
  localparam int OBSERVED = 96;
  localparam int MAX_BITS = 8192;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic fft_ready;
  logic dmp_valid;
  logic [255:0] dmp_data;
  logic [7:0] ring_out_data;
  logic ring_out_frame;

  xtc_top dut (
    .clk           (clk),
    .ring_clk      (ring_clk),
    .rst_n         (1'b1),
    .ring_rst_n    (1'b1),
    .fft_valid     (1'b0),
    .fft_data      (299'b0),
    .fft_ready     (fft_ready),
    .dmp_valid     (dmp_valid),
    .dmp_data      (dmp_data),
    .dmp_ready     (1'b0),
    .ring_in_data  (8'b0),
    .ring_in_frame (1'b0),
    .ring_out_data (ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Both shift clocks at 20 MHz, in phase
  always #(PERIOD / 2) begin
    clk = ~clk;
    ring_clk = ~ring_clk;
  end

  int length [CHAINS];
  bit inverted [CHAINS];
  bit pattern [CHAINS][MAX_BITS];
  int errors [CHAINS];
  int compared [CHAINS];
  int cycles;
  int failed;

  initial begin
    // Chain lengths as traced in the netlists
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int invert_flag;
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("chain_inverted_%0d=%%d", chain), invert_flag)) begin
        $fatal(1, "no length or inversion of chain %0d on the command line", chain);
      end
      inverted[chain] = invert_flag[0];
      if (length[chain] < 1 || length[chain] + OBSERVED > MAX_BITS) begin
        $fatal(1, "chain %0d: length %0d out of range", chain, length[chain]);
      end
      cycles = (length[chain] + OBSERVED > cycles) ? length[chain] + OBSERVED : cycles;
      for (int position = 0; position < MAX_BITS; position++) begin
        pattern[chain][position] = 1'($urandom());
      end
      errors[chain] = 0;
      compared[chain] = 0;
    end

    // Shift: the bit applied before edge n leaves the chain after edge n + length - 1
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern[chain][0];
    end
    for (int edge_index = 0; edge_index < cycles; edge_index++) begin
      @(posedge clk);
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        source = edge_index - length[chain] + 1;
        if (source >= 0 && compared[chain] < OBSERVED) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[chain][source] ^ inverted[chain])) begin
            errors[chain]++;
            if (errors[chain] <= 3) begin
              $error("chain %0d: bit %0d left as %b after edge %0d, %b expected", chain, source, scan_out[chain],
                     edge_index, pattern[chain][source] ^ inverted[chain]);
            end
          end
        end
        scan_in[chain] = pattern[chain][edge_index + 1];
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops%s, %0d bits compared, %0d wrong", chain, length[chain],
               inverted[chain] ? ", inverted" : "", compared[chain], errors[chain]);
      if (errors[chain] != 0 || compared[chain] != OBSERVED) begin
        $error("chain %0d does not shift as traced", chain);
        failed++;
      end
    end
    $display("%0d shift cycles", cycles);
    if (failed == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
