// Bit-exact reference model of the canceller arithmetic
`timescale 1ns / 1ps

package xtc_model_pkg;

  localparam int LINES = 8;
  localparam int TONES = 1024;
  localparam int SLOTS = 7;

  typedef struct packed {
    logic signed [15:0] i;
    logic signed [15:0] q;
  } sample_t;

  typedef struct packed {
    logic signed [11:0] i;
    logic signed [11:0] q;
  } coef_t;

  typedef coef_t [SLOTS-1:0] coef_word_t;
  typedef sample_t samples_t [LINES];

  typedef struct {
    samples_t    y;
    int          b [LINES];
    int          tone;
    bit          sync;
  } tone_t;

  typedef struct {
    sample_t     y_out;
    sample_t     e;
    coef_word_t  c_next;
  } line_result_t;

  // Field access
  function automatic tone_t unpack_tone(logic [298:0] data);
    tone_t t;
    for (int line = 0; line < LINES; line++) begin
      t.y[line] = data[32*line +: 32];
      t.b[line] = int'(data[256 + 4*line +: 4]);
    end
    t.tone = int'(data[297:288]);
    t.sync = data[298];
    return t;
  endfunction

  function automatic logic [298:0] pack_tone(tone_t t);
    logic [298:0] data;
    for (int line = 0; line < LINES; line++) begin
      data[32*line +: 32] = t.y[line];
      data[256 + 4*line +: 4] = 4'(t.b[line]);
    end
    data[297:288] = 10'(t.tone);
    data[298] = t.sync;
    return data;
  endfunction

  // Primitives
  function automatic longint sat(longint x, int bits);
    longint high = (longint'(1) <<< (bits - 1)) - 1;
    longint low = -(longint'(1) <<< (bits - 1));
    if (x > high)
      return high;
    if (x < low)
      return low;
    return x;
  endfunction

  function automatic longint rnd(longint x, int shift);
    if (shift <= 0)
      return x;
    return (x + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic int slot_line(int victim, int slot);
    return (slot < victim) ? slot : slot + 1;
  endfunction

  // Cancel
  function automatic sample_t cancel(samples_t y, int victim, coef_word_t c);
    longint acc_i = longint'(y[victim].i) <<< 11;
    longint acc_q = longint'(y[victim].q) <<< 11;
    sample_t result;
    for (int slot = 0; slot < SLOTS; slot++) begin
      sample_t other = y[slot_line(victim, slot)];
      longint ci = c[slot].i;
      longint cq = c[slot].q;
      acc_i -= ci * other.i - cq * other.q;
      acc_q -= ci * other.q + cq * other.i;
    end
    result.i = 16'(sat(rnd(acc_i, 11), 16));
    result.q = 16'(sat(rnd(acc_q, 11), 16));
    return result;
  endfunction

  // Slicer
  function automatic longint slice_axis(longint x, int bits);
    longint level;
    longint top;
    if (bits == 0)
      return 0;
    level = x >>> (14 - bits);
    top = (longint'(1) <<< (bits - 1)) - 1;
    if (level > top)
      level = top;
    if (level < -top - 1)
      level = -top - 1;
    return (2 * level + 1) <<< (13 - bits);
  endfunction

  function automatic sample_t decide(sample_t y_out, int b, bit sync, bit [1:0] pilot);
    sample_t d;
    if (sync) begin
      d.i = pilot[1] ? -16'sd4096 : 16'sd4096;
      d.q = pilot[0] ? -16'sd4096 : 16'sd4096;
    end else begin
      d.i = 16'(slice_axis(y_out.i, (b + 1) >> 1));
      d.q = 16'(slice_axis(y_out.q, b >> 1));
    end
    return d;
  endfunction

  // Error
  function automatic sample_t error(sample_t y_out, int b, bit sync, bit [1:0] pilot);
    sample_t d = decide(y_out, b, sync, pilot);
    sample_t e;
    if (b == 0 && !sync)
      return '0;
    e.i = 16'(sat(longint'(y_out.i) - longint'(d.i), 16));
    e.q = 16'(sat(longint'(y_out.q) - longint'(d.q), 16));
    return e;
  endfunction

  // Group power and its reciprocal
  function automatic longint group_power(samples_t y);
    longint power = 0;
    for (int line = 0; line < LINES; line++)
      power += longint'(y[line].i) * y[line].i + longint'(y[line].q) * y[line].q;
    return power;
  endfunction

  function automatic logic [13:0] normalize(longint power);
    int exponent = 0;
    longint fraction;
    int mantissa;
    for (int bit_index = 0; bit_index < 40; bit_index++)
      if (power[bit_index])
        exponent = bit_index;
    if (exponent >= 8)
      fraction = (power >> (exponent - 8)) & 255;
    else
      fraction = (power << (8 - exponent)) & 255;
    mantissa = 65535 / (256 + int'(fraction));
    return {6'(exponent), 8'(mantissa)};
  endfunction

  // Error scaler
  function automatic sample_t scale(int mu, int mantissa, sample_t e);
    longint t = longint'(mu) * mantissa;
    sample_t g;
    g.i = 16'(sat(rnd(t * e.i, 10), 16));
    g.q = 16'(sat(rnd(t * e.q, 10), 16));
    return g;
  endfunction

  // Coefficient update
  function automatic coef_word_t update(coef_word_t c, sample_t g, samples_t y, int victim, int exponent);
    int shift = (exponent >= 5) ? exponent - 5 : 0;
    coef_word_t next;
    for (int slot = 0; slot < SLOTS; slot++) begin
      sample_t other = y[slot_line(victim, slot)];
      longint p_i = longint'(g.i) * other.i + longint'(g.q) * other.q;
      longint p_q = longint'(g.q) * other.i - longint'(g.i) * other.q;
      next[slot].i = 12'(sat(longint'(c[slot].i) + rnd(p_i, shift), 12));
      next[slot].q = 12'(sat(longint'(c[slot].q) + rnd(p_q, shift), 12));
    end
    return next;
  endfunction

  // One line of one tone
  function automatic line_result_t line_tone(tone_t t, int victim, coef_word_t c, int mu,
                                              bit [1:0] pilot, logic [13:0] norm);
    line_result_t result;
    sample_t g;
    result.y_out = cancel(t.y, victim, c);
    result.e = error(result.y_out, t.b[victim], t.sync, pilot);
    g = scale(mu, int'(norm[7:0]), result.e);
    result.c_next = update(c, g, t.y, victim, int'(norm[13:8]));
    return result;
  endfunction

  // Model state
  class xtc_model;
    coef_word_t coef [LINES][TONES];
    sample_t errors [LINES][TONES];
    int step [LINES];
    bit [1:0] pilot [LINES];

    function new();
      for (int line = 0; line < LINES; line++) begin
        step[line] = 0;
        pilot[line] = 0;
        for (int tone = 0; tone < TONES; tone++) begin
          coef[line][tone] = '0;
          errors[line][tone] = '0;
        end
      end
    endfunction

    function void clear_coef(int part);
      for (int tone = 0; tone < TONES; tone++) begin
        coef[2*part][tone] = '0;
        coef[2*part+1][tone] = '0;
      end
    endfunction

    function void clear_errors();
      for (int line = 0; line < LINES; line++)
        for (int tone = 0; tone < TONES; tone++)
          errors[line][tone] = '0;
    endfunction

    function void reset_core();
      for (int line = 0; line < LINES; line++) begin
        step[line] = 0;
        pilot[line] = 0;
      end
    endfunction

    // Runs a tone with the held steps and pilots and returns the cancelled samples
    function samples_t run_tone(logic [298:0] data);
      tone_t t = unpack_tone(data);
      logic [13:0] norm = normalize(group_power(t.y));
      samples_t out;
      for (int line = 0; line < LINES; line++) begin
        line_result_t r = line_tone(t, line, coef[line][t.tone], step[line], pilot[line], norm);
        out[line] = r.y_out;
        coef[line][t.tone] = r.c_next;
        if (t.sync)
          errors[line][t.tone] = r.e;
      end
      return out;
    endfunction
  endclass

endpackage
