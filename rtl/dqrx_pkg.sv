// DQRX shared parameters

package dqrx_pkg;

  // verilator lint_off UNUSEDPARAM

  // equalizer and code sizes
  localparam int TAPS = 2;
  localparam int NCODES = TAPS + 3;
  localparam int CODE_W = 8 * NCODES * 7;

  // bus sizes
  localparam int PINS = 8;
  localparam int SYMS = 21;
  localparam int SAMPLE_W = 504;
  localparam int WORD_W = 264;
  // verilator lint_on UNUSEDPARAM

endpackage
