// One lane of the partition: C complex multiply-accumulate units that run the
// cancel of the frame's tone and then the update of the previous frame's tone.
// A tone's coefficient word lives from its read until its write-back two
// frames later, so the lane keeps two words, one per frame parity (bank), and
// updates each word slot by slot in place. The old slot value travels with its
// product, and slots from group IN_PLACE_LAST + 1 on go straight to the write
// register, because by then the bank may hold a later tone.
module xtc_lane
  import xtc_pkg::*;
#(
  parameter int IN_PLACE_LAST = L - 2,
  localparam int GROUP_BITS = (L > 4) ? 3 : 2
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    op_valid,
  input  logic                    op_cancel,
  input  logic                    op_first,
  input  logic                    op_from_read,
  input  logic [GROUP_BITS-1:0]   op_group,
  input  logic                    op_bank,
  input  logic [C-1:0][31:0]      sample_next,
  input  logic [31:0]             victim,
  input  logic [167:0]            read_word,
  input  logic                    word_load,
  input  logic                    load_bank,
  input  logic                    scaled_load_i,
  input  logic                    scaled_load_q,
  input  logic [15:0]             scaled_next,
  input  logic [5:0]              shift,
  output logic [C-1:0][31:0]      sample_operand,
  output logic [31:0]             cancel_result,
  output logic [167:0]            update_word
);

  logic [167:0] word [2];
  logic [15:0]  scaled_i;
  logic [15:0]  scaled_q;

  // operand stage
  logic [C-1:0][31:0] coef_operand;
  logic [C-1:0][23:0] old_operand;
  logic first;
  logic cancel;
  logic update;
  logic [GROUP_BITS-1:0] group;
  logic bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= 1'b0;
      cancel <= 1'b0;
      update <= 1'b0;
      group <= '0;
      bank <= 1'b0;
    end else begin
      first <= op_valid && op_cancel && op_first;
      cancel <= op_cancel;
      update <= op_valid && !op_cancel;
      group <= op_group;
      bank <= op_bank;
    end
  end

  for (genvar i = 0; i < C; i++) begin : g_operand
    logic [23:0] coef;
    logic [4:0] slot;

    assign slot = 5'(C * op_group + i);

    always_comb begin
      coef = '0;
      for (int j = 0; j < 7; j++) begin
        if (slot == 5'(j)) begin
          coef = op_from_read ? read_word[24*j +: 24] : word[op_bank][24*j +: 24];
        end
      end
    end

    // cancel multiplies by (-cI, cQ) so that the unit needs no mode input
    always_ff @(posedge clk) begin
      sample_operand[i] <= sample_next[i];
      old_operand[i] <= coef;
      if (op_cancel) begin
        coef_operand[i] <= {-16'(signed'(coef[23:12])), 16'(signed'(coef[11:0]))};
      end else begin
        coef_operand[i] <= {scaled_i, scaled_q};
      end
    end
  end

  // multiply-accumulate units
  logic signed [C-1:0][32:0] result_re;
  logic signed [C-1:0][32:0] result_im;
  logic signed [32:0] init_re;
  logic signed [32:0] init_im;

  // the imaginary accumulator holds the negated sum during the cancel
  assign init_re = 33'(signed'(victim[31:16])) <<< 11;
  assign init_im = -(33'(signed'(victim[15:0])) <<< 11);

  for (genvar i = 0; i < C; i++) begin : g_cmac
    logic signed [32:0] addend_re;
    logic signed [32:0] addend_im;

    always_comb begin
      if (!cancel) begin
        addend_re = '0;
        addend_im = '0;
      end else if (first) begin
        addend_re = (i == 0) ? init_re : '0;
        addend_im = (i == 0) ? init_im : '0;
      end else begin
        addend_re = result_re[i];
        addend_im = result_im[i];
      end
    end

    xtc_cmac u_cmac (
      .clk(clk),
      .a_re(coef_operand[i][31:16]),
      .a_im(coef_operand[i][15:0]),
      .b_re(sample_operand[i][31:16]),
      .b_im(sample_operand[i][15:0]),
      .addend_re(addend_re),
      .addend_im(addend_im),
      .result_re(result_re[i]),
      .result_im(result_im[i])
    );
  end

  // cancelled sample
  function automatic logic [15:0] saturate16(input logic signed [35:0] x);
    if (x > 36'sd32767) begin
      saturate16 = 16'h7FFF;
    end else if (x < -36'sd32768) begin
      saturate16 = 16'h8000;
    end else begin
      saturate16 = x[15:0];
    end
  endfunction

  logic signed [35:0] sum_re;
  logic signed [35:0] sum_im;

  always_comb begin
    sum_re = '0;
    sum_im = '0;
    for (int i = 0; i < C; i++) begin
      sum_re = sum_re + 36'(signed'(result_re[i]));
      sum_im = sum_im - 36'(signed'(result_im[i]));
    end
  end

  assign cancel_result = {saturate16((sum_re + 36'sd1024) >>> 11), saturate16((sum_im + 36'sd1024) >>> 11)};

  // update stage
  logic update_result;
  logic [GROUP_BITS-1:0] update_group;
  logic update_bank;
  logic [C-1:0][23:0] old_result;

  always_ff @(posedge clk) begin
    old_result <= old_operand;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_result <= 1'b0;
      update_group <= '0;
      update_bank <= 1'b0;
    end else begin
      update_result <= update;
      update_group <= group;
      update_bank <= bank;
    end
  end

  function automatic logic [11:0] new_coef(input logic [11:0] old, input logic signed [32:0] product, input logic [5:0] s);
    logic signed [33:0] shifted;
    logic signed [33:0] rounded;
    logic signed [34:0] sum;
    shifted = (34'(product) <<< 1) >>> s;
    rounded = (shifted + 34'sd1) >>> 1;
    sum = 35'(signed'(old)) + 35'(rounded);
    if (sum > 35'sd2047) begin
      new_coef = 12'h7FF;
    end else if (sum < -35'sd2048) begin
      new_coef = 12'h800;
    end else begin
      new_coef = sum[11:0];
    end
  endfunction

  logic [C-1:0][23:0] new_slot;

  for (genvar i = 0; i < C; i++) begin : g_update
    assign new_slot[i] = {new_coef(old_result[i][23:12], result_re[i], shift),
                          new_coef(old_result[i][11:0], result_im[i], shift)};
  end

  // word registers, one gate per slot and bank
  for (genvar j = 0; j < 7; j++) begin : g_word
    localparam int GROUP = j / C;
    localparam int UNIT = j % C;
    logic in_place;
    logic overlay;

    assign overlay = update_result && (update_group == GROUP_BITS'(GROUP));
    assign in_place = overlay && (GROUP <= IN_PLACE_LAST);

    for (genvar b = 0; b < 2; b++) begin : g_bank
      logic load;
      logic write;
      logic clk_slot;
      logic [23:0] slot_value;

      assign load = word_load && (load_bank == 1'(b));
      assign write = in_place && (update_bank == 1'(b));

      xtc_clock_gate u_gate (
        .clk(clk),
        .enable(load || write),
        .scan_en(scan_en),
        .gclk(clk_slot)
      );

      always_ff @(posedge clk_slot) begin
        slot_value <= load ? read_word[24*j +: 24] : new_slot[UNIT];
      end

      assign word[b][24*j +: 24] = slot_value;
    end

    if (GROUP >= L - 2) begin : g_overlay
      assign update_word[24*j +: 24] = overlay ? new_slot[UNIT] : word[update_bank][24*j +: 24];
    end else begin : g_plain
      assign update_word[24*j +: 24] = word[update_bank][24*j +: 24];
    end
  end

  // scaled error, I and Q loaded apart
  logic clk_scaled_i;
  logic clk_scaled_q;

  xtc_clock_gate u_gate_scaled_i (
    .clk(clk),
    .enable(scaled_load_i),
    .scan_en(scan_en),
    .gclk(clk_scaled_i)
  );

  xtc_clock_gate u_gate_scaled_q (
    .clk(clk),
    .enable(scaled_load_q),
    .scan_en(scan_en),
    .gclk(clk_scaled_q)
  );

  always_ff @(posedge clk_scaled_i) begin
    scaled_i <= scaled_next;
  end

  always_ff @(posedge clk_scaled_q) begin
    scaled_q <= scaled_next;
  end

endmodule
