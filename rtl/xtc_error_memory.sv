// Errors of the last sync symbol, one 1024x64 SRAM per partition.
// A sync tone's errors are written in the cycle after the partitions load
// their return registers, straight from those registers. Ring reads and the
// clearing take the other cycles, the tone writes first, then a ring read,
// then one clearing write. Read data is registered at each SRAM's pins and
// selected for the ring a cycle later.
module xtc_error_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         tone_write,
  input  logic [9:0]   tone,
  input  logic [255:0] errors,
  input  logic         clear_start,
  output logic         clearing,
  input  logic         read_start,
  input  logic [12:0]  read_address,
  output logic         read_done,
  output logic [31:0]  read_data
);

  // port schedule
  logic men;
  logic wen;
  logic ren;
  logic write_zero;
  logic [9:0] address;
  logic read_waiting;
  logic read_issued;
  logic read_sampled;
  logic [9:0] clear_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men <= 1'b0;
      wen <= 1'b0;
      ren <= 1'b0;
      write_zero <= 1'b0;
      read_waiting <= 1'b0;
      read_issued <= 1'b0;
      read_sampled <= 1'b0;
      read_done <= 1'b0;
      clearing <= 1'b0;
      clear_address <= 10'd0;
    end else begin
      men <= 1'b0;
      wen <= 1'b0;
      ren <= 1'b0;
      read_issued <= 1'b0;
      read_sampled <= read_issued;
      read_done <= read_sampled;
      if (read_start) begin
        read_waiting <= 1'b1;
      end
      if (tone_write) begin
        men <= 1'b1;
        wen <= 1'b1;
        write_zero <= 1'b0;
      end else if (read_waiting) begin
        men <= 1'b1;
        ren <= 1'b1;
        read_waiting <= 1'b0;
        read_issued <= 1'b1;
      end else if (clearing) begin
        men <= 1'b1;
        wen <= 1'b1;
        write_zero <= 1'b1;
        clear_address <= clear_address + 10'd1;
        clearing <= (clear_address != 10'd1023);
      end
      if (clear_start) begin
        clearing <= 1'b1;
        clear_address <= 10'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tone_write) begin
      address <= tone;
    end else if (read_waiting) begin
      address <= read_address[10:1];
    end else begin
      address <= clear_address;
    end
  end

  // memories
  logic [255:0] dout;
  logic read_clock;
  logic [255:0] read_word;

  xtc_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_sampled),
    .scan_en(scan_en),
    .gclk(read_clock)
  );

  for (genvar p = 0; p < 4; p++) begin : g_sram
    xtc_sram_1024x64 u_sram (
      .clk(clk),
      .men(men),
      .wen(wen),
      .ren(ren),
      .addr(address),
      .din(errors[64*p +: 64] & {64{!write_zero}}),
      .bm({64{1'b1}}),
      .dout(dout[64*p +: 64])
    );
  end

  // read registers at the SRAM pins
  always_ff @(posedge read_clock) begin
    read_word <= dout;
  end

  // ring read data
  logic [63:0] word;

  assign word = read_word[64*read_address[12:11] +: 64];
  assign read_data = read_address[0] ? word[63:32] : word[31:0];

endmodule
