// Output buffer and the demapper port.
// The output register and three stored entries hold up to four tones. The
// buffer counts every tone from acceptance to its transfer at the port and
// admits a new tone only while fewer than four are counted, so a tone from
// the collector always finds a free place.
module xtc_output_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         accept,
  input  logic         collect_valid,
  input  logic [255:0] collect_data,
  output logic         room,
  output logic         dmp_valid,
  output logic [255:0] dmp_data,
  input  logic         dmp_ready
);

  // tones counted from acceptance
  logic [2:0] tone_count;
  logic take;

  assign take = dmp_valid && dmp_ready;
  assign room = (tone_count < 3'd4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_count <= 3'd0;
    end else begin
      tone_count <= tone_count + 3'(accept) - 3'(take);
    end
  end

  // stored entries
  logic [1:0] stored;
  logic [1:0] read_index;
  logic [1:0] write_index;
  logic out_free;
  logic from_store;
  logic direct;
  logic push;
  logic load_out;

  assign out_free = !dmp_valid || dmp_ready;
  assign from_store = out_free && (stored != 2'd0);
  assign direct = out_free && (stored == 2'd0) && collect_valid;
  assign push = collect_valid && !direct;
  assign load_out = from_store || direct;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored <= 2'd0;
      read_index <= 2'd0;
      write_index <= 2'd0;
    end else begin
      stored <= stored + 2'(push) - 2'(from_store);
      if (push) begin
        write_index <= (write_index == 2'd2) ? 2'd0 : write_index + 2'd1;
      end
      if (from_store) begin
        read_index <= (read_index == 2'd2) ? 2'd0 : read_index + 2'd1;
      end
    end
  end

  logic [255:0] entry_0;
  logic [255:0] entry_1;
  logic [255:0] entry_2;
  logic [255:0] head;

  for (genvar e = 0; e < 3; e++) begin : g_entry
    logic entry_clk;

    xtc_clock_gate u_entry_gate (
      .clk(clk),
      .enable(push && write_index == 2'(e)),
      .scan_en(scan_en),
      .gclk(entry_clk)
    );

    logic [255:0] value;

    always_ff @(posedge entry_clk) begin
      value <= collect_data;
    end
  end

  assign entry_0 = g_entry[0].value;
  assign entry_1 = g_entry[1].value;
  assign entry_2 = g_entry[2].value;

  always_comb begin
    case (read_index)
      2'd0: head = entry_0;
      2'd1: head = entry_1;
      default: head = entry_2;
    endcase
  end

  // output register
  logic out_clk;

  xtc_clock_gate u_out_gate (
    .clk(clk),
    .enable(load_out),
    .scan_en(scan_en),
    .gclk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    dmp_data <= from_store ? head : collect_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dmp_valid <= 1'b0;
    end else begin
      dmp_valid <= load_out || (dmp_valid && !dmp_ready);
    end
  end

  // checks start at the first reset
  // The core reset synchronizer has no clear, so after power-up the state is
  // arbitrary until the reset has been seen at a clock edge.
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // lossless by admission
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !(push && stored == 2'd3 && !from_store));

endmodule
