// Shared sizes and field offsets
package xtc_pkg;

  // multipliers and frame
  parameter int NUM_CMUL = 2;
  parameter int C = NUM_CMUL / 2;
  parameter int L = (7 + C - 1) / C;
  parameter int FRAME_LEN = 2 * L;

  // partition return edge after the accepting edge
  parameter int RETURN_EDGE = L + 7;

  // fft_data and bc_data layout
  parameter int SAMPLES_LSB = 0;
  parameter int BITS_LSB = 256;
  parameter int TONE_LSB = 288;
  parameter int TONE_BITS = 10;
  parameter int SYNC_BIT = 298;
  parameter int TONE_WIDTH = 299;

  // partition buses
  parameter int NORM_WIDTH = 14;
  parameter int RETURN_WIDTH = 128;

endpackage
