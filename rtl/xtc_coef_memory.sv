// Coefficient memory: three 2048x64 SRAMs side by side as one 192-bit word.
// Every SRAM pin is driven from a register loaded one edge before the SRAM
// samples it, and the read word is registered at the SRAM outputs with no
// logic in between. Bits 191:168 are never written and never read.
module xtc_coef_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         cmd_valid,
  input  logic         cmd_write,
  input  logic [10:0]  cmd_addr,
  input  logic [6:0]   cmd_mask,
  input  logic         data_load_low,
  input  logic         data_load_high,
  input  logic [167:0] data_next,
  output logic [167:0] read_word
);

  logic         men;
  logic         wen;
  logic         ren;
  logic [10:0]  addr;
  logic [6:0]   mask;
  logic [167:0] data;
  logic         read_pending;
  logic [191:0] sram_din;
  logic [191:0] sram_bm;
  logic [191:0] sram_dout;

  // command registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men <= 1'b0;
      wen <= 1'b0;
      ren <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      men <= cmd_valid;
      wen <= cmd_valid && cmd_write;
      ren <= cmd_valid && !cmd_write;
      read_pending <= men && ren;
    end
  end

  always_ff @(posedge clk) begin
    addr <= cmd_addr;
    mask <= cmd_mask;
  end

  // write data, slots 0 to 5 and slot 6 loaded apart
  logic clk_data_low;
  logic clk_data_high;

  xtc_clock_gate u_gate_data_low (
    .clk(clk),
    .enable(data_load_low),
    .scan_en(scan_en),
    .gclk(clk_data_low)
  );

  xtc_clock_gate u_gate_data_high (
    .clk(clk),
    .enable(data_load_high),
    .scan_en(scan_en),
    .gclk(clk_data_high)
  );

  logic [143:0] data_low;
  logic [23:0]  data_high;

  always_ff @(posedge clk_data_low) begin
    data_low <= data_next[143:0];
  end

  always_ff @(posedge clk_data_high) begin
    data_high <= data_next[167:144];
  end

  assign data = {data_high, data_low};

  assign sram_din = {24'd0, data};

  for (genvar slot = 0; slot < 8; slot++) begin : g_mask
    if (slot < 7) begin : g_used
      assign sram_bm[24*slot +: 24] = {24{mask[slot]}};
    end else begin : g_unused
      assign sram_bm[24*slot +: 24] = '0;
    end
  end

  // SRAMs
  for (genvar bank = 0; bank < 3; bank++) begin : g_bank
    xtc_sram_2048x64 u_sram (
      .clk(clk),
      .men(men),
      .wen(wen),
      .ren(ren),
      .addr(addr),
      .din(sram_din[64*bank +: 64]),
      .bm(sram_bm[64*bank +: 64]),
      .dout(sram_dout[64*bank +: 64])
    );
  end

  // read word register
  logic clk_read;

  xtc_clock_gate u_gate_read (
    .clk(clk),
    .enable(read_pending),
    .scan_en(scan_en),
    .gclk(clk_read)
  );

  always_ff @(posedge clk_read) begin
    read_word <= sram_dout[167:0];
  end

endmodule
