// Channel partition

module dqrx_channel #(
  parameter int TAPS = dqrx_pkg::TAPS
) (
  input  logic                                wclk_f,
  input  logic                                wclk_h,
  input  logic                                core_clk,
  input  logic                                scan_clk,
  input  logic                                rst_wclk_n,
  input  logic                                rst_core_n,
  input  logic                                test_mode,
  input  logic                                scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]                          scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]                          scan_out,

  input  logic [dqrx_pkg::SAMPLE_W-1:0]       phy_sample,
  input  logic                                phy_valid,
  output logic [8*(TAPS+3)*7-1:0]             phy_code,

  output logic [255:0]                        atom_data,
  output logic                                atom_valid,

  input  logic                                ctl_rate,
  output logic                                sts_rate,
  input  logic                                ctl_req,
  input  logic                                ctl_we,
  input  logic [5:0]                          ctl_addr,
  input  logic [63:0]                         ctl_wdata,
  output logic                                sts_ack,
  output logic [63:0]                         sts_rdata,
  output logic                                sts_wclk_reset,
  input  logic                                ctl_wclk_reset_clear
);

  logic wclk;
  logic core;
  logic test_en;
  logic rate_low;
  logic en_h;

  logic wclk_rst_n;
  logic wclk_flush_n;
  logic core_flush_n;

  logic [503:0] sample;
  logic         sample_valid;
  logic         sample_mark;

  logic         word_valid;
  logic         word_mark;
  logic [263:0] word;
  logic [255:0] err_count;
  logic         err_clear;

  logic [7:0]   shadow_we;
  logic [63:0]  shadow_wdata;
  logic         cmd_freeze_save;
  logic         cmd_load_release;
  logic         cmd_freeze;
  logic         cmd_release;
  logic         cmd_invalidate_save;
  logic         cmd_open;
  logic         cmd_close;
  logic [511:0] override_code;
  logic [63:0]  override_en;
  logic         override_we;
  logic [11:0]  gain;
  logic [511:0] live;
  logic [511:0] shadow;
  logic [511:0] save;
  logic         frozen;

  logic [383:0] counts;
  logic [15:0]  words;
  logic         window_open;

  logic         overflow;
  logic         fifo_valid;
  logic         fifo_mark;
  logic [263:0] fifo_word;
  logic         fifo_ready;

  // Scan chains are stitched by the flow
  assign scan_out = '0;
  assign test_en = test_mode | scan_en;

  // Clock roots
  dqrx_clkroot u_clkroot (
    .wclk_f(wclk_f),
    .wclk_h(wclk_h),
    .core_clk(core_clk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .rst_wclk_n(rst_wclk_n),
    .rate_low(rate_low),
    .wclk(wclk),
    .core(core),
    .en_h(en_h)
  );

  // Control, status and resets
  dqrx_chan_ctrl #(.TAPS(TAPS)) u_ctrl (
    .wclk(wclk),
    .core(core),
    .rst_wclk_n(rst_wclk_n),
    .rst_core_n(rst_core_n),
    .test_mode(test_mode),
    .test_en(test_en),
    .wclk_rst_n(wclk_rst_n),
    .wclk_flush_n(wclk_flush_n),
    .core_flush_n(core_flush_n),
    .ctl_req(ctl_req),
    .ctl_we(ctl_we),
    .ctl_addr(ctl_addr),
    .ctl_wdata(ctl_wdata),
    .sts_ack(sts_ack),
    .sts_rdata(sts_rdata),
    .ctl_rate(ctl_rate),
    .sts_rate(sts_rate),
    .sts_wclk_reset(sts_wclk_reset),
    .ctl_wclk_reset_clear(ctl_wclk_reset_clear),
    .rate_low(rate_low),
    .en_h(en_h),
    .shadow_we(shadow_we),
    .shadow_wdata(shadow_wdata),
    .cmd_freeze_save(cmd_freeze_save),
    .cmd_load_release(cmd_load_release),
    .cmd_open(cmd_open),
    .cmd_close(cmd_close),
    .err_clear(err_clear),
    .cmd_freeze(cmd_freeze),
    .cmd_release(cmd_release),
    .cmd_invalidate_save(cmd_invalidate_save),
    .override_code(override_code),
    .override_en(override_en),
    .override_we(override_we),
    .gain(gain),
    .shadow(shadow),
    .live(live),
    .save(save),
    .frozen(frozen),
    .err_count(err_count),
    .counts(counts),
    .words(words),
    .window_open(window_open),
    .overflow(overflow)
  );

  // Sample input
  dqrx_ingress u_ingress (
    .clk(wclk),
    .rst_n(wclk_rst_n),
    .phy_sample(phy_sample),
    .phy_valid(phy_valid),
    .sample(sample),
    .valid(sample_valid),
    .mark(sample_mark)
  );

  // Symbol decoding
  dqrx_decode u_decode (
    .clk(wclk),
    .rst_n(wclk_rst_n),
    .test_en(test_en),
    .in_valid(sample_valid),
    .in_mark(sample_mark),
    .in_sample(sample),
    .err_clear(err_clear),
    .word_valid(word_valid),
    .word_mark(word_mark),
    .word(word),
    .err_count(err_count)
  );

  // Receiver adaptation
  dqrx_adapt #(.TAPS(TAPS)) u_adapt (
    .clk(wclk),
    .rst_n(wclk_rst_n),
    .test_en(test_en),
    .in_valid(sample_valid),
    .in_sample(sample),
    .shadow_we(shadow_we),
    .shadow_wdata(shadow_wdata),
    .cmd_freeze_save(cmd_freeze_save),
    .cmd_load_release(cmd_load_release),
    .cmd_freeze(cmd_freeze),
    .cmd_release(cmd_release),
    .cmd_invalidate_save(cmd_invalidate_save),
    .override_code(override_code),
    .override_en(override_en),
    .override_we(override_we),
    .gain(gain),
    .phy_code(phy_code),
    .live(live),
    .shadow(shadow),
    .save(save),
    .frozen(frozen)
  );

  // Training counters
  dqrx_train_cnt u_train (
    .clk(wclk),
    .rst_n(wclk_rst_n),
    .test_en(test_en),
    .in_valid(sample_valid),
    .in_sample(sample),
    .cmd_open(cmd_open),
    .cmd_close(cmd_close),
    .counts(counts),
    .words(words),
    .window_open(window_open)
  );

  // Word FIFO
  dqrx_afifo u_fifo (
    .test_en(test_en),
    .wr_clk(wclk),
    .wr_rst_n(wclk_flush_n),
    .wr_valid(word_valid),
    .wr_mark(word_mark),
    .wr_word(word),
    .overflow(overflow),
    .rd_clk(core),
    .rd_rst_n(core_flush_n),
    .rd_ready(fifo_ready),
    .rd_valid(fifo_valid),
    .rd_mark(fifo_mark),
    .rd_word(fifo_word)
  );

  // Atom packing
  dqrx_gearbox u_gearbox (
    .clk(core),
    .rst_n(core_flush_n),
    .test_en(test_en),
    .in_valid(fifo_valid),
    .in_mark(fifo_mark),
    .in_word(fifo_word),
    .in_ready(fifo_ready),
    .atom_valid(atom_valid),
    .atom_data(atom_data)
  );

endmodule
