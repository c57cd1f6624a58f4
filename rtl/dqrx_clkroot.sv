// Word and core clock roots

module dqrx_clkroot (
  input  logic wclk_f,
  input  logic wclk_h,
  input  logic core_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic rst_wclk_n,
  input  logic rate_low,
  output logic wclk,
  output logic core,
  output logic en_h
);

  logic select_h;
  logic request_f;
  logic request_h;
  logic meta_f;
  logic meta_h;
  logic en_f;
  logic gated_f_n;
  logic gated_h_n;
  logic rate_clk;
  logic test_mode_n;
  logic scan_word_n;
  logic rate_gated_n;
  logic scan_core_n;
  logic core_gated_n;

  // Hold the fast clock while the word-clock reset is asserted
  assign select_h = rate_low & rst_wclk_n;

  // Request each input only once the other has stopped
  assign request_f = ~select_h & ~en_h;
  assign request_h = select_h & ~en_f;

  // Synchronize on the falling edge so each enable changes while its clock is low.
  // These flops have no reset: a request settles within two falling edges of each clock.
  always_ff @(negedge wclk_f) begin
    meta_f <= request_f;
    en_f <= meta_f;
  end

  always_ff @(negedge wclk_h) begin
    meta_h <= request_h;
    en_h <= meta_h;
  end

  // Rate mux
  dqrx_clk_nand2 u_rate_f (
    .a(wclk_f),
    .b(en_f),
    .y(gated_f_n)
  );

  dqrx_clk_nand2 u_rate_h (
    .a(wclk_h),
    .b(en_h),
    .y(gated_h_n)
  );

  dqrx_clk_nand2 u_rate_out (
    .a(gated_f_n),
    .b(gated_h_n),
    .y(rate_clk)
  );

  // Test mux on the word clock
  assign test_mode_n = ~test_mode;

  dqrx_clk_nand2 u_scan_w (
    .a(scan_clk),
    .b(test_mode),
    .y(scan_word_n)
  );

  dqrx_clk_nand2 u_func_w (
    .a(rate_clk),
    .b(test_mode_n),
    .y(rate_gated_n)
  );

  dqrx_clk_nand2 u_test_w (
    .a(scan_word_n),
    .b(rate_gated_n),
    .y(wclk)
  );

  // Test mux on the core clock
  dqrx_clk_nand2 u_scan_c (
    .a(scan_clk),
    .b(test_mode),
    .y(scan_core_n)
  );

  dqrx_clk_nand2 u_func_c (
    .a(core_clk),
    .b(test_mode_n),
    .y(core_gated_n)
  );

  dqrx_clk_nand2 u_test_c (
    .a(scan_core_n),
    .b(core_gated_n),
    .y(core)
  );

endmodule
