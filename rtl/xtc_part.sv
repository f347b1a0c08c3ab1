// Partition: cancels and adapts the two lines 2p (lane A) and 2p+1 (lane B).
// A frame offset counter, kept in step by bc_frame, runs everything: the
// coefficient reads at offsets 2 and 3, the lanes, the shared slicer and error
// scaler, and the write-backs at offsets 6 and 7 of the frame two after the
// tone's. Each tone's samples, step, pilot and normalization are copied from
// stage to stage until its update, and the ring takes the other SRAM cycles.
module xtc_part
  import xtc_pkg::*;
(
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,
  input  logic [1:0]   part_id,
  input  logic         bc_valid,
  input  logic         bc_frame,
  input  logic [298:0] bc_data,
  input  logic         bn_valid,
  input  logic [13:0]  bn_data,
  output logic         rt_valid,
  output logic [127:0] rt_data,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_frame,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_frame,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  localparam int F = FRAME_LEN;
  localparam int GROUP_BITS = (L > 4) ? 3 : 2;

  // Each event is decoded in the cycle before the edge that carries it out,
  // so DECIDE_x is the offset of that cycle (the edge itself is one later).
  localparam logic [3:0] DECIDE_READ_A = 4'd0;
  localparam logic [3:0] DECIDE_READ_B = 4'd1;
  localparam logic [3:0] DECIDE_PARAMS = 4'd2;
  localparam logic [3:0] DECIDE_WORD_A = 4'd3;
  localparam logic [3:0] DECIDE_WRITE_A = 4'd4;
  localparam logic [3:0] DECIDE_WRITE_B = 4'd5;
  localparam logic [3:0] DECIDE_UPDATE = 4'd5;
  localparam logic [3:0] DECIDE_FACTOR_A = 4'd1;
  localparam logic [3:0] DECIDE_FACTOR_B = 4'd2;
  localparam logic [3:0] DECIDE_SCALE_A_I = 4'd2;
  localparam logic [3:0] DECIDE_SCALE_A_Q = 4'd3;
  localparam logic [3:0] DECIDE_SCALE_B_I = 4'd4;
  localparam logic [3:0] DECIDE_SCALE_B_Q = 4'd5;
  localparam logic [3:0] DECIDE_SAMPLE_A = 4'((4 + L) % F);
  localparam logic [3:0] DECIDE_SAMPLE_B = 4'((5 + L) % F);
  localparam logic [3:0] DECIDE_RETURN_A = 4'((5 + L) % F);
  localparam logic [3:0] DECIDE_RETURN_B = 4'((6 + L) % F);

  localparam logic [31:0] ID_BASE = 32'h5854_4310;

  logic [3:0] offset;

  // frame offset, 0 in the cycle of the top's accepting edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset <= '0;
    end else if (bc_frame) begin
      offset <= 4'd1;
    end else if (offset == 4'(F - 1)) begin
      offset <= '0;
    end else begin
      offset <= offset + 4'd1;
    end
  end

  // ring node and the core copies of steps and pilot points

  logic        acc_req;
  logic        acc_write;
  logic [15:0] acc_addr;
  logic [31:0] acc_wdata;
  logic        acc_done;
  logic        acc_bad;
  logic [31:0] acc_rdata;

  xtc_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .clk(clk),
    .rst_n(rst_n),
    .node_id(3'(part_id) + 3'd1),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .acc_req(acc_req),
    .acc_write(acc_write),
    .acc_addr(acc_addr),
    .acc_wdata(acc_wdata),
    .acc_done(acc_done),
    .acc_bad(acc_bad),
    .acc_rdata(acc_rdata)
  );

  logic [7:0] step_a;
  logic [7:0] step_b;
  logic [1:0] pilot_a;
  logic [1:0] pilot_b;

  // input register

  logic [255:0] tone_samples;
  logic [9:0]   tone_index;
  logic         tone_sync;
  logic [3:0]   tone_bits_a;
  logic [3:0]   tone_bits_b;
  logic [7:0]   tone_step_a;
  logic [7:0]   tone_step_b;
  logic [1:0]   tone_pilot_a;
  logic [1:0]   tone_pilot_b;
  logic         tone_valid;
  logic         clk_tone;

  xtc_clock_gate u_gate_tone (
    .clk(clk),
    .enable(bc_valid),
    .scan_en(scan_en),
    .gclk(clk_tone)
  );

  always_ff @(posedge clk_tone) begin
    tone_samples <= bc_data[255:0];
    tone_index <= bc_data[TONE_LSB +: TONE_BITS];
    tone_sync <= bc_data[SYNC_BIT];
    tone_bits_a <= bc_data[BITS_LSB + 8 * part_id +: 4];
    tone_bits_b <= bc_data[BITS_LSB + 8 * part_id + 4 +: 4];
    tone_step_a <= step_a;
    tone_step_b <= step_b;
    tone_pilot_a <= pilot_a;
    tone_pilot_b <= pilot_b;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_valid <= 1'b0;
    end else if (bc_frame) begin
      tone_valid <= bc_valid;
    end
  end

  logic [13:0] norm;
  logic        clk_norm;

  xtc_clock_gate u_gate_norm (
    .clk(clk),
    .enable(bn_valid),
    .scan_en(scan_en),
    .gclk(clk_norm)
  );

  always_ff @(posedge clk_norm) begin
    norm <= bn_data;
  end

  // held copies of the tone

  // slicer and step values, offset 3 to offset 3 of the next frame
  logic [7:0] held_step_a;
  logic [7:0] held_step_b;
  logic [1:0] held_pilot_a;
  logic [1:0] held_pilot_b;
  logic [3:0] held_bits_a;
  logic [3:0] held_bits_b;
  logic       held_sync;
  logic       held_valid;
  logic       clk_params;

  xtc_clock_gate u_gate_params (
    .clk(clk),
    .enable(offset == DECIDE_PARAMS && tone_valid),
    .scan_en(scan_en),
    .gclk(clk_params)
  );

  always_ff @(posedge clk_params) begin
    held_step_a <= tone_step_a;
    held_step_b <= tone_step_b;
    held_pilot_a <= tone_pilot_a;
    held_pilot_b <= tone_pilot_b;
    held_bits_a <= tone_bits_a;
    held_bits_b <= tone_bits_b;
    held_sync <= tone_sync;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (offset == DECIDE_PARAMS) begin
      held_valid <= tone_valid;
    end
  end

  // samples of the previous frame's tone, offset 1 to offset 1
  logic [255:0] last_samples;
  logic [9:0]   last_index;
  logic         last_valid;
  logic         clk_last;

  xtc_clock_gate u_gate_last (
    .clk(clk),
    .enable(offset == 4'd0 && tone_valid),
    .scan_en(scan_en),
    .gclk(clk_last)
  );

  always_ff @(posedge clk_last) begin
    last_samples <= tone_samples;
    last_index <= tone_index;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
    end else if (offset == 4'd0) begin
      last_valid <= tone_valid;
    end
  end

  // Lines 4 to 7 and the lane B line are read after the copy above has moved
  // on to the next tone, so they are kept once more for the update.
  logic [127:0] update_samples_high;
  logic [31:0]  update_sample_b;
  logic [9:0]   update_index;
  logic [5:0]   update_shift;
  logic         update_valid;
  logic         clk_update;

  xtc_clock_gate u_gate_update (
    .clk(clk),
    .enable(offset == DECIDE_UPDATE && last_valid),
    .scan_en(scan_en),
    .gclk(clk_update)
  );

  always_ff @(posedge clk_update) begin
    update_samples_high <= last_samples[255:128];
    update_sample_b <= last_samples[64 * part_id +: 32];
    update_index <= last_index;
    update_shift <= (norm[13:8] >= 6'd5) ? norm[13:8] - 6'd5 : 6'd0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else if (offset == DECIDE_UPDATE) begin
      update_valid <= last_valid;
    end
  end

  // lane schedules

  logic [167:0] read_word;
  logic [C-1:0][31:0] sample_operand_a;
  logic [C-1:0][31:0] sample_operand_b;
  logic [C-1:0][31:0] sample_next_a;
  logic [C-1:0][31:0] sample_next_b;
  logic [31:0] cancel_result_a;
  logic [31:0] cancel_result_b;
  logic [167:0] update_word_a;
  logic [167:0] update_word_b;
  logic [15:0] scaled;

  logic [3:0] phase_a;
  logic [3:0] phase_b;
  logic cancel_a;
  logic cancel_b;
  logic [GROUP_BITS-1:0] group_a;
  logic [GROUP_BITS-1:0] group_b;

  // lane A starts its frame at offset 3, lane B one cycle later
  assign phase_a = (offset >= 4'd3) ? offset - 4'd3 : offset + 4'(F - 3);
  assign phase_b = (offset >= 4'd4) ? offset - 4'd4 : offset + 4'(F - 4);
  // bank of the tone in cancel, by frame parity
  logic parity_a;
  logic parity_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity_a <= 1'b0;
      parity_b <= 1'b0;
    end else begin
      if (phase_a == 4'(F - 1)) begin
        parity_a <= !parity_a;
      end
      parity_b <= parity_a;
    end
  end

  assign cancel_a = phase_a < 4'(L);
  assign cancel_b = phase_b < 4'(L);
  assign group_a = GROUP_BITS'(cancel_a ? phase_a : phase_a - 4'(L));
  assign group_b = GROUP_BITS'(cancel_b ? phase_b : phase_b - 4'(L));

  // samples
  function automatic logic [31:0] line_of(input logic [255:0] samples, input logic [2:0] line);
    line_of = samples[32 * line +: 32];
  endfunction

  logic [255:0] update_samples;
  logic [2:0] victim_line_a;
  logic [2:0] victim_line_b;

  assign update_samples = {update_samples_high, last_samples[127:0]};
  assign victim_line_a = {part_id, 1'b0};
  assign victim_line_b = {part_id, 1'b1};

  for (genvar i = 0; i < C; i++) begin : g_samples
    logic [2:0] slot_a;
    logic [2:0] slot_b;
    logic [2:0] line_a;

    assign slot_a = 3'(C * group_a + i);
    assign slot_b = 3'(C * group_b + i);
    assign line_a = (slot_a < victim_line_a) ? slot_a : slot_a + 3'd1;

    assign sample_next_a[i] = line_of(cancel_a ? tone_samples : update_samples, line_a);

    // lane B reuses lane A's operand of the cycle before except in slot 2p
    always_comb begin
      if (slot_b != victim_line_a) begin
        sample_next_b[i] = sample_operand_a[i];
      end else if (cancel_b) begin
        sample_next_b[i] = line_of(tone_samples, victim_line_a);
      end else begin
        sample_next_b[i] = update_sample_b;
      end
    end
  end

  logic op_valid_a;
  logic op_valid_b;

  assign op_valid_a = cancel_a ? tone_valid : update_valid;
  assign op_valid_b = cancel_b ? tone_valid : update_valid;

  xtc_lane #(
    .IN_PLACE_LAST(L - 3)
  ) u_lane_a (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .op_valid(op_valid_a),
    .op_cancel(cancel_a),
    .op_first(phase_a == 4'd0),
    .op_from_read(phase_a == 4'd0),
    .op_group(group_a),
    .op_bank(cancel_a ? parity_a : !parity_a),
    .sample_next(sample_next_a),
    .victim(line_of(tone_samples, victim_line_a)),
    .read_word(read_word),
    .word_load(offset == DECIDE_WORD_A && tone_valid),
    .load_bank(parity_a),
    .scaled_load_i(offset == DECIDE_SCALE_A_I && last_valid),
    .scaled_load_q(offset == DECIDE_SCALE_A_Q && last_valid),
    .scaled_next(scaled),
    .shift(update_shift),
    .sample_operand(sample_operand_a),
    .cancel_result(cancel_result_a),
    .update_word(update_word_a)
  );

  xtc_lane #(
    .IN_PLACE_LAST(L - 2)
  ) u_lane_b (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .op_valid(op_valid_b),
    .op_cancel(cancel_b),
    .op_first(phase_b == 4'd0),
    .op_from_read(phase_b <= 4'd1),
    .op_group(group_b),
    .op_bank(cancel_b ? parity_b : !parity_b),
    .sample_next(sample_next_b),
    .victim(line_of(tone_samples, victim_line_b)),
    .read_word(read_word),
    .word_load(offset == DECIDE_WRITE_B && tone_valid),
    .load_bank(parity_b),
    .scaled_load_i(offset == DECIDE_SCALE_B_I && last_valid),
    .scaled_load_q(offset == DECIDE_SCALE_B_Q && last_valid),
    .scaled_next(scaled),
    .shift(update_shift),
    .sample_operand(sample_operand_b),
    .cancel_result(cancel_result_b),
    .update_word(update_word_b)
  );

  // cancelled samples, slicer and return register

  logic [31:0] cancelled;
  logic        clk_cancelled;
  logic        take_a;

  assign take_a = offset == DECIDE_SAMPLE_A;

  xtc_clock_gate u_gate_cancelled (
    .clk(clk),
    .enable((take_a || offset == DECIDE_SAMPLE_B) && held_valid),
    .scan_en(scan_en),
    .gclk(clk_cancelled)
  );

  always_ff @(posedge clk_cancelled) begin
    cancelled <= take_a ? cancel_result_a : cancel_result_b;
  end

  logic return_a;
  logic return_b;
  logic [15:0] error_i;
  logic [15:0] error_q;

  assign return_a = offset == DECIDE_RETURN_A;
  assign return_b = offset == DECIDE_RETURN_B;

  xtc_slicer u_slicer (
    .sample_i(cancelled[31:16]),
    .sample_q(cancelled[15:0]),
    .bits(return_a ? held_bits_a : held_bits_b),
    .sync(held_sync),
    .pilot(return_a ? held_pilot_a : held_pilot_b),
    .error_i(error_i),
    .error_q(error_q)
  );

  logic clk_return_a;
  logic clk_return_b;

  xtc_clock_gate u_gate_return_a (
    .clk(clk),
    .enable(return_a && held_valid),
    .scan_en(scan_en),
    .gclk(clk_return_a)
  );

  xtc_clock_gate u_gate_return_b (
    .clk(clk),
    .enable(return_b && held_valid),
    .scan_en(scan_en),
    .gclk(clk_return_b)
  );

  logic [63:0] return_word_a;
  logic [63:0] return_word_b;

  always_ff @(posedge clk_return_a) begin
    return_word_a <= {error_i, error_q, cancelled};
  end

  always_ff @(posedge clk_return_b) begin
    return_word_b <= {error_i, error_q, cancelled};
  end

  assign rt_data = {return_word_b[63:32], return_word_a[63:32], return_word_b[31:0], return_word_a[31:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rt_valid <= 1'b0;
    end else begin
      rt_valid <= return_b && held_valid;
    end
  end

  // scaled errors of the previous frame's tone, one component a cycle
  logic [15:0] scale_error;

  always_comb begin
    case (offset)
      DECIDE_SCALE_A_I: scale_error = return_word_a[63:48];
      DECIDE_SCALE_A_Q: scale_error = return_word_a[47:32];
      DECIDE_SCALE_B_I: scale_error = return_word_b[63:48];
      default: scale_error = return_word_b[47:32];
    endcase
  end

  xtc_error_scaler u_error_scaler (
    .clk(clk),
    .factor_load_a(offset == DECIDE_FACTOR_A && last_valid),
    .factor_load_b(offset == DECIDE_FACTOR_B && last_valid),
    .step(offset == DECIDE_FACTOR_A ? held_step_a : held_step_b),
    .mantissa(norm[7:0]),
    .use_b(offset == DECIDE_SCALE_B_I || offset == DECIDE_SCALE_B_Q),
    .error(scale_error),
    .scaled(scaled)
  );

  // coefficient memory schedule

  // free cycles for the ring and clearing, as decode offsets
  function automatic logic ring_read_slot(input logic [3:0] decide);
    ring_read_slot = (decide == 4'(F - 2)) || (decide == 4'(F - 1)) || (decide == 4'd3) ||
                     (decide >= 4'd6 && decide <= 4'(F - 3));
  endfunction

  function automatic logic clear_slot(input logic [3:0] decide);
    clear_slot = (decide == 4'(F - 2)) || (decide == 4'(F - 1)) || (decide == 4'd2) ||
                 (decide >= 4'd6 && decide <= 4'(F - 3));
  endfunction

  // With a frame of 14, ring writes avoid the SRAM offsets 0 and 1 (decode
  // offsets F-2 and F-1), where a tone may have been accepted without being
  // known here yet. A frame of 8 has no other cycle between a tone's
  // write-back and the next read of its index, so there they take those two,
  // which still come before that read at offset 2.
  function automatic logic ring_write_slot(input logic [3:0] decide);
    ring_write_slot = (decide == 4'd2) || (decide >= 4'd6 && decide <= 4'(F - 3)) ||
                      (F == 8 && decide >= 4'(F - 2));
  endfunction

  logic access_wait;
  logic access_coef;
  logic access_map_ok;
  logic in_flight;
  logic read_a_request;
  logic read_b_request;
  logic write_a_request;
  logic write_b_request;
  logic ring_read_request;
  logic ring_write_request;
  logic clear_request;
  logic clear_busy;
  logic [10:0] clear_address;

  assign read_a_request = offset == DECIDE_READ_A && bc_valid;
  assign read_b_request = offset == DECIDE_READ_B && tone_valid;
  assign write_a_request = offset == DECIDE_WRITE_A && update_valid;
  assign write_b_request = offset == DECIDE_WRITE_B && update_valid;

  // A ring write waits while its tone has been read and not yet written back.
  assign in_flight = (tone_valid && tone_index == acc_addr[12:3]) ||
                     (last_valid && last_index == acc_addr[12:3]) ||
                     (update_valid && update_index == acc_addr[12:3]);

  assign ring_read_request = access_wait && access_coef && !acc_write && ring_read_slot(offset);
  assign ring_write_request = access_wait && access_coef && acc_write && ring_write_slot(offset) && !in_flight;
  assign clear_request = clear_busy && clear_slot(offset) && !ring_write_request && !ring_read_request;

  logic         cmd_valid;
  logic         cmd_write;
  logic [10:0]  cmd_addr;
  logic [6:0]   cmd_mask;
  logic         data_load_low;
  logic         data_load_high;
  logic [167:0] data_next;

  always_comb begin
    cmd_valid = 1'b1;
    cmd_write = 1'b1;
    cmd_addr = clear_address;
    cmd_mask = 7'h7F;
    if (read_a_request) begin
      cmd_write = 1'b0;
      cmd_addr = {1'b0, bc_data[TONE_LSB +: TONE_BITS]};
    end else if (read_b_request) begin
      cmd_write = 1'b0;
      cmd_addr = {1'b1, tone_index};
    end else if (write_a_request) begin
      cmd_addr = {1'b0, update_index};
    end else if (write_b_request) begin
      cmd_addr = {1'b1, update_index};
    end else if (ring_read_request || ring_write_request) begin
      cmd_write = acc_write;
      cmd_addr = acc_addr[13:3];
      cmd_mask = 7'(1 << acc_addr[2:0]);
    end else if (!clear_request) begin
      cmd_valid = 1'b0;
    end
  end

  // write data: lane A in two parts, then lane B, else ring or clearing
  always_comb begin
    data_load_low = (offset == DECIDE_WORD_A || write_b_request) && update_valid;
    data_load_high = write_a_request || write_b_request;
    data_next = {7{acc_wdata[23:0]}};
    if (offset == DECIDE_WORD_A || offset == DECIDE_WRITE_A) begin
      data_next = update_word_a;
    end else if (offset == DECIDE_WRITE_B) begin
      data_next = update_word_b;
    end else if (ring_write_request || clear_request) begin
      data_load_low = 1'b1;
      data_load_high = 1'b1;
      if (clear_request) begin
        data_next = '0;
      end
    end
  end

  xtc_coef_memory u_coef_memory (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cmd_valid(cmd_valid),
    .cmd_write(cmd_write),
    .cmd_addr(cmd_addr),
    .cmd_mask(cmd_mask),
    .data_load_low(data_load_low),
    .data_load_high(data_load_high),
    .data_next(data_next),
    .read_word(read_word)
  );

  // checks start at the first reset
  // The core reset synchronizer has no clear, so after power-up the state is
  // arbitrary until the reset has been seen at a clock edge.
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // one SRAM request per cycle
  logic [6:0] sram_requests;

  assign sram_requests = {read_a_request, read_b_request, write_a_request, write_b_request,
                          ring_read_request, ring_write_request, clear_request};

  single_sram_request : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    (sram_requests & (sram_requests - 7'd1)) == 7'd0);

  // ring accesses in the core

  logic is_id;
  logic is_control;
  logic is_status;
  logic is_step_a;
  logic is_step_b;
  logic is_pilot_a;
  logic is_pilot_b;
  logic register_finish;
  logic [1:0] ring_read_stage;
  logic done;

  assign is_id = acc_addr == 16'h0000;
  assign is_control = acc_addr == 16'h0001;
  assign is_status = acc_addr == 16'h0002;
  assign is_step_a = acc_addr == 16'h0010;
  assign is_step_b = acc_addr == 16'h0011;
  assign is_pilot_a = acc_addr == 16'h0012;
  assign is_pilot_b = acc_addr == 16'h0013;
  assign access_coef = acc_addr[15:14] == 2'b01 && acc_addr[2:0] != 3'd7;

  always_comb begin
    if (acc_write) begin
      access_map_ok = is_control || is_step_a || is_step_b || is_pilot_a || is_pilot_b || access_coef;
    end else begin
      access_map_ok = is_id || is_status || is_step_a || is_step_b || is_pilot_a || is_pilot_b || access_coef;
    end
  end

  assign register_finish = access_wait && !access_coef;
  assign acc_bad = !access_map_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_wait <= 1'b0;
      ring_read_stage <= '0;
      done <= 1'b0;
    end else begin
      if (acc_req) begin
        access_wait <= 1'b1;
      end else if (register_finish || ring_read_request || ring_write_request) begin
        access_wait <= 1'b0;
      end
      ring_read_stage <= {ring_read_stage[0], ring_read_request};
      done <= register_finish || ring_write_request || ring_read_stage[1];
    end
  end

  assign acc_done = done;

  // register writes
  logic register_write;

  assign register_write = register_finish && acc_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_a <= '0;
      step_b <= '0;
      pilot_a <= '0;
      pilot_b <= '0;
    end else if (register_write) begin
      if (is_step_a) begin
        step_a <= acc_wdata[7:0];
      end
      if (is_step_b) begin
        step_b <= acc_wdata[7:0];
      end
      if (is_pilot_a) begin
        pilot_a <= acc_wdata[1:0];
      end
      if (is_pilot_b) begin
        pilot_b <= acc_wdata[1:0];
      end
    end
  end

  // clearing of bits 167:0 of every word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_busy <= 1'b0;
      clear_address <= '0;
    end else if (register_write && is_control && acc_wdata[0]) begin
      clear_busy <= 1'b1;
      clear_address <= '0;
    end else if (clear_request) begin
      clear_busy <= clear_address != 11'h7FF;
      clear_address <= clear_address + 11'd1;
    end
  end

  // read data, valid with acc_done
  always_comb begin
    acc_rdata = '0;
    if (access_coef) begin
      for (int slot = 0; slot < 7; slot++) begin
        if (acc_addr[2:0] == 3'(slot)) begin
          acc_rdata[23:0] = read_word[24 * slot +: 24];
        end
      end
    end else if (is_id) begin
      acc_rdata = ID_BASE + 32'(part_id);
    end else if (is_status) begin
      acc_rdata[0] = clear_busy;
    end else if (is_step_a) begin
      acc_rdata[7:0] = step_a;
    end else if (is_step_b) begin
      acc_rdata[7:0] = step_b;
    end else if (is_pilot_a) begin
      acc_rdata[1:0] = pilot_a;
    end else if (is_pilot_b) begin
      acc_rdata[1:0] = pilot_b;
    end
  end

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
