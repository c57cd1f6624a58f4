// DQRX top level

module dqrx_top (
  input  logic                          wclk_f0,
  input  logic                          wclk_f1,
  input  logic                          wclk_f2,
  input  logic                          wclk_f3,
  input  logic                          wclk_h0,
  input  logic                          wclk_h1,
  input  logic                          wclk_h2,
  input  logic                          wclk_h3,
  input  logic                          core_clk,
  input  logic                          scan_clk,
  input  logic                          rst_core_n,
  input  logic                          rst_wclk_n0,
  input  logic                          rst_wclk_n1,
  input  logic                          rst_wclk_n2,
  input  logic                          rst_wclk_n3,
  input  logic                          test_mode,
  input  logic                          scan_en,
  input  logic [35:0]                   scan_in,
  output logic [35:0]                   scan_out,
  input  logic [503:0]                  phy_sample0,
  input  logic [503:0]                  phy_sample1,
  input  logic [503:0]                  phy_sample2,
  input  logic [503:0]                  phy_sample3,
  input  logic                          phy_valid0,
  input  logic                          phy_valid1,
  input  logic                          phy_valid2,
  input  logic                          phy_valid3,
  output logic [dqrx_pkg::CODE_W-1:0]   phy_code0,
  output logic [dqrx_pkg::CODE_W-1:0]   phy_code1,
  output logic [dqrx_pkg::CODE_W-1:0]   phy_code2,
  output logic [dqrx_pkg::CODE_W-1:0]   phy_code3,
  output logic [255:0]                  rr_data0,
  output logic [255:0]                  rr_data1,
  output logic [255:0]                  rr_data2,
  output logic [255:0]                  rr_data3,
  output logic                          rr_valid0,
  output logic                          rr_valid1,
  output logic                          rr_valid2,
  output logic                          rr_valid3,
  input  logic                          rr_ready0,
  input  logic                          rr_ready1,
  input  logic                          rr_ready2,
  input  logic                          rr_ready3,
  input  logic                          reg_req,
  input  logic                          reg_we,
  input  logic [15:0]                   reg_addr,
  input  logic [31:0]                   reg_wdata,
  output logic                          reg_ack,
  output logic [31:0]                   reg_rdata
);

  // core clock root and reset
  logic         test_mode_n;
  logic         core_select_n;
  logic         scan_select_n;
  logic         core_root;
  logic         rst_n;
  logic         test_en;

  // channel control and status
  logic [3:0]   ctl_rate;
  logic [3:0]   ctl_wclk_reset_clear;
  logic [3:0]   ctl_req;
  logic         ctl_we;
  logic [5:0]   ctl_addr;
  logic [63:0]  ctl_wdata;
  logic [3:0]   ctl_req_pipe;
  logic         ctl_we_pipe;
  logic [5:0]   ctl_addr_pipe;
  logic [63:0]  ctl_wdata_pipe;
  logic [3:0]   sts_rate;
  logic [3:0]   sts_ack;
  logic [255:0] sts_rdata;
  logic [3:0]   sts_ack_q;
  logic [255:0] sts_rdata_q;
  logic [3:0]   sts_wclk_reset;
  logic [3:0]   sts_rate_q;
  logic [3:0]   sts_wclk_reset_q;
  logic [3:0]   chan_rate;
  logic [3:0]   chan_wclk_reset_clear;
  logic [3:0]   chan_req;
  logic         chan_we [4];
  logic [5:0]   chan_addr [4];
  logic [63:0]  chan_wdata [4];

  // atoms
  logic [3:0]   atom_valid;
  logic [255:0] atom_data [4];

  // read-return status
  logic [63:0]  drop_count;
  logic [3:0]   drop_sticky;
  logic [3:0]   drop_clear;

  // store and log ports
  logic         store_ce;
  logic         store_we;
  logic [6:0]   store_addr;
  logic [63:0]  store_wdata;
  logic [63:0]  store_rdata;
  logic         log_ce;
  logic         log_we;
  logic [7:0]   log_addr;
  logic [63:0]  log_wdata;
  logic [63:0]  log_rdata;

  // sequencer interface
  logic         cmd_rate;
  logic         cmd_train;
  logic [4:0]   cmd_data;
  logic         rate_req;
  logic [6:0]   train_start;
  logic [2:0]   train_step;
  logic [7:0]   train_steps;
  logic [15:0]  train_window;
  logic [3:0]   train_scale;
  logic         auto_reload;
  logic         reg_claim;
  logic         seq_busy;
  logic         reload_want;
  logic         init_done;
  logic         seq_part_start;
  logic [1:0]   seq_part_channel;
  logic         seq_part_we;
  logic [5:0]   seq_part_addr;
  logic [63:0]  seq_part_wdata;
  logic         part_done_pipe;
  logic [63:0]  part_rdata_pipe;
  logic         seq_store_ce;
  logic         seq_store_we;
  logic [6:0]   seq_store_addr;
  logic [63:0]  seq_store_wdata;
  logic         seq_log_ce;
  logic [7:0]   seq_log_addr;
  logic [63:0]  seq_log_wdata;
  logic [7:0]   log_count;
  logic [7:0]   found;
  logic [55:0]  result;

  // The top's own scan chains are inserted by the flow.
  logic         unused_scan_in;

  assign unused_scan_in = ^scan_in[35:32];
  assign scan_out[35:32] = 4'd0;

  // select SCAN_CLK in test mode, with NAND2 stages only
  assign test_mode_n = ~test_mode;

  dqrx_clk_nand2 u_core_nand_func (
    .a(core_clk),
    .b(test_mode_n),
    .y(core_select_n)
  );

  dqrx_clk_nand2 u_core_nand_scan (
    .a(scan_clk),
    .b(test_mode),
    .y(scan_select_n)
  );

  dqrx_clk_nand2 u_core_nand_out (
    .a(core_select_n),
    .b(scan_select_n),
    .y(core_root)
  );

  assign test_en = test_mode | scan_en;

  dqrx_rst_sync u_rst_core (
    .clk(core_root),
    .rst_in_n(rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(rst_n)
  );

  // partition request pipeline
  // Take the request fields from the register port in the west column to
  // the middle of the die in a cycle with no logic, since the control stages
  // are up to 400 um further. Only the request bits are reset, so the wide
  // fields have no gate in front of their D pins.
  always_ff @(posedge core_root) begin
    if (!rst_n) begin
      ctl_req_pipe <= 4'd0;
    end else begin
      ctl_req_pipe <= ctl_req;
    end
  end

  always_ff @(posedge core_root) begin
    ctl_we_pipe <= ctl_we;
    ctl_addr_pipe <= ctl_addr;
    ctl_wdata_pipe <= ctl_wdata;
  end

  // partition control stage
  // Register the control inputs of each partition beside its pins, so the
  // wire from the pipeline and the sequencer gets a cycle of its own. The
  // partition sees a request two cycles after the register port raises it.
  // It sees the request drop in the cycle after its own sts_ack, while its
  // acknowledge synchronizer still blocks a new accept. The request fields
  // load only while their own channel's request is up, which also keeps
  // synthesis from merging the four copies.
  for (genvar n = 0; n < 4; n++) begin : g_ctl
    logic        rate;
    logic        wclk_reset_clear;
    logic        req;
    logic        we;
    logic [5:0]  addr;
    logic [63:0] wdata;
    logic        acked;
    logic        ack;
    logic        rdata_clk;
    logic [63:0] rdata;

    always_ff @(posedge core_root) begin
      if (!rst_n) begin
        rate <= 1'b0;
        wclk_reset_clear <= 1'b0;
        req <= 1'b0;
        we <= 1'b0;
        addr <= 6'd0;
        wdata <= 64'd0;
      end else begin
        rate <= ctl_rate[n];
        wclk_reset_clear <= ctl_wclk_reset_clear[n];
        req <= ctl_req_pipe[n] & ~sts_ack[n] & ~acked;
        if (ctl_req_pipe[n]) begin
          we <= ctl_we_pipe;
          addr <= ctl_addr_pipe;
          wdata <= ctl_wdata_pipe;
        end
      end
    end

    // Register the acknowledge and its read data beside the pins too, since
    // the partition launches them late in the cycle. The request drops here
    // on the partition's own acknowledge and stays down until the pipeline,
    // two cycles behind, releases it.

    always_ff @(posedge core_root) begin
      if (!rst_n) begin
        acked <= 1'b0;
        ack <= 1'b0;
      end else begin
        acked <= ctl_req_pipe[n] & (acked | sts_ack[n]);
        ack <= sts_ack[n];
      end
    end

    dqrx_icg u_rdata_icg (
      .clk(core_root),
      .en(sts_ack[n] | !rst_n),
      .test_en(test_en),
      .gclk(rdata_clk)
    );

    always_ff @(posedge rdata_clk) begin
      if (!rst_n) begin
        rdata <= 64'd0;
      end else begin
        rdata <= sts_rdata[64*n +: 64];
      end
    end

    assign sts_ack_q[n] = ack;
    assign sts_rdata_q[64*n +: 64] = rdata;
    assign chan_rate[n] = rate;
    assign chan_wclk_reset_clear[n] = wclk_reset_clear;
    assign chan_req[n] = req;
    assign chan_we[n] = we;
    assign chan_addr[n] = addr;
    assign chan_wdata[n] = wdata;
  end

  // channel partitions

  dqrx_channel u_ch0 (
    .wclk_f(wclk_f0),
    .wclk_h(wclk_h0),
    .core_clk(core_clk),
    .scan_clk(scan_clk),
    .rst_wclk_n(rst_wclk_n0),
    .rst_core_n(rst_core_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:0]),
    .scan_out(scan_out[7:0]),
    .phy_sample(phy_sample0),
    .phy_valid(phy_valid0),
    .phy_code(phy_code0),
    .atom_data(atom_data[0]),
    .atom_valid(atom_valid[0]),
    .ctl_rate(chan_rate[0]),
    .sts_rate(sts_rate[0]),
    .ctl_req(chan_req[0]),
    .ctl_we(chan_we[0]),
    .ctl_addr(chan_addr[0]),
    .ctl_wdata(chan_wdata[0]),
    .sts_ack(sts_ack[0]),
    .sts_rdata(sts_rdata[63:0]),
    .sts_wclk_reset(sts_wclk_reset[0]),
    .ctl_wclk_reset_clear(chan_wclk_reset_clear[0])
  );

  dqrx_channel u_ch1 (
    .wclk_f(wclk_f1),
    .wclk_h(wclk_h1),
    .core_clk(core_clk),
    .scan_clk(scan_clk),
    .rst_wclk_n(rst_wclk_n1),
    .rst_core_n(rst_core_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[15:8]),
    .scan_out(scan_out[15:8]),
    .phy_sample(phy_sample1),
    .phy_valid(phy_valid1),
    .phy_code(phy_code1),
    .atom_data(atom_data[1]),
    .atom_valid(atom_valid[1]),
    .ctl_rate(chan_rate[1]),
    .sts_rate(sts_rate[1]),
    .ctl_req(chan_req[1]),
    .ctl_we(chan_we[1]),
    .ctl_addr(chan_addr[1]),
    .ctl_wdata(chan_wdata[1]),
    .sts_ack(sts_ack[1]),
    .sts_rdata(sts_rdata[127:64]),
    .sts_wclk_reset(sts_wclk_reset[1]),
    .ctl_wclk_reset_clear(chan_wclk_reset_clear[1])
  );

  dqrx_channel u_ch2 (
    .wclk_f(wclk_f2),
    .wclk_h(wclk_h2),
    .core_clk(core_clk),
    .scan_clk(scan_clk),
    .rst_wclk_n(rst_wclk_n2),
    .rst_core_n(rst_core_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[23:16]),
    .scan_out(scan_out[23:16]),
    .phy_sample(phy_sample2),
    .phy_valid(phy_valid2),
    .phy_code(phy_code2),
    .atom_data(atom_data[2]),
    .atom_valid(atom_valid[2]),
    .ctl_rate(chan_rate[2]),
    .sts_rate(sts_rate[2]),
    .ctl_req(chan_req[2]),
    .ctl_we(chan_we[2]),
    .ctl_addr(chan_addr[2]),
    .ctl_wdata(chan_wdata[2]),
    .sts_ack(sts_ack[2]),
    .sts_rdata(sts_rdata[191:128]),
    .sts_wclk_reset(sts_wclk_reset[2]),
    .ctl_wclk_reset_clear(chan_wclk_reset_clear[2])
  );

  dqrx_channel u_ch3 (
    .wclk_f(wclk_f3),
    .wclk_h(wclk_h3),
    .core_clk(core_clk),
    .scan_clk(scan_clk),
    .rst_wclk_n(rst_wclk_n3),
    .rst_core_n(rst_core_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[31:24]),
    .scan_out(scan_out[31:24]),
    .phy_sample(phy_sample3),
    .phy_valid(phy_valid3),
    .phy_code(phy_code3),
    .atom_data(atom_data[3]),
    .atom_valid(atom_valid[3]),
    .ctl_rate(chan_rate[3]),
    .sts_rate(sts_rate[3]),
    .ctl_req(chan_req[3]),
    .ctl_we(chan_we[3]),
    .ctl_addr(chan_addr[3]),
    .ctl_wdata(chan_wdata[3]),
    .sts_ack(sts_ack[3]),
    .sts_rdata(sts_rdata[255:192]),
    .sts_wclk_reset(sts_wclk_reset[3]),
    .ctl_wclk_reset_clear(chan_wclk_reset_clear[3])
  );

  // read-return buffers

  dqrx_rr u_rr0 (
    .clk(core_root),
    .rst_n(rst_n),
    .test_en(test_en),
    .atom_valid(atom_valid[0]),
    .atom_data(atom_data[0]),
    .rr_data(rr_data0),
    .rr_valid(rr_valid0),
    .rr_ready(rr_ready0),
    .drop_clear(drop_clear[0]),
    .drop_count(drop_count[15:0]),
    .drop_sticky(drop_sticky[0])
  );

  dqrx_rr u_rr1 (
    .clk(core_root),
    .rst_n(rst_n),
    .test_en(test_en),
    .atom_valid(atom_valid[1]),
    .atom_data(atom_data[1]),
    .rr_data(rr_data1),
    .rr_valid(rr_valid1),
    .rr_ready(rr_ready1),
    .drop_clear(drop_clear[1]),
    .drop_count(drop_count[31:16]),
    .drop_sticky(drop_sticky[1])
  );

  dqrx_rr u_rr2 (
    .clk(core_root),
    .rst_n(rst_n),
    .test_en(test_en),
    .atom_valid(atom_valid[2]),
    .atom_data(atom_data[2]),
    .rr_data(rr_data2),
    .rr_valid(rr_valid2),
    .rr_ready(rr_ready2),
    .drop_clear(drop_clear[2]),
    .drop_count(drop_count[47:32]),
    .drop_sticky(drop_sticky[2])
  );

  dqrx_rr u_rr3 (
    .clk(core_root),
    .rst_n(rst_n),
    .test_en(test_en),
    .atom_valid(atom_valid[3]),
    .atom_data(atom_data[3]),
    .rr_data(rr_data3),
    .rr_valid(rr_valid3),
    .rr_ready(rr_ready3),
    .drop_clear(drop_clear[3]),
    .drop_count(drop_count[63:48]),
    .drop_sticky(drop_sticky[3])
  );

  // register port
  // Register the rate and word-clock reset status beside the partitions. Their
  // pins are up to 700 um from the register port and the sequencer, which
  // decode them further in the same cycle.
  always_ff @(posedge core_root) begin
    if (!rst_n) begin
      sts_rate_q <= 4'd0;
      sts_wclk_reset_q <= 4'hf;
    end else begin
      sts_rate_q <= sts_rate;
      sts_wclk_reset_q <= sts_wclk_reset;
    end
  end

  dqrx_regs u_regs (
    .clk(core_root),
    .rst_n(rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .ctl_req(ctl_req),
    .ctl_we(ctl_we),
    .ctl_addr(ctl_addr),
    .ctl_wdata(ctl_wdata),
    .sts_ack(sts_ack_q),
    .sts_rdata(sts_rdata_q),
    .sts_rate(sts_rate_q),
    .sts_wclk_reset(sts_wclk_reset_q),
    .store_ce(store_ce),
    .store_we(store_we),
    .store_addr(store_addr),
    .store_wdata(store_wdata),
    .store_rdata(store_rdata),
    .log_ce(log_ce),
    .log_we(log_we),
    .log_addr(log_addr),
    .log_wdata(log_wdata),
    .log_rdata(log_rdata),
    .drop_count(drop_count),
    .drop_sticky(drop_sticky),
    .drop_clear(drop_clear),
    .cmd_rate(cmd_rate),
    .cmd_train(cmd_train),
    .cmd_data(cmd_data),
    .rate_req(rate_req),
    .train_start(train_start),
    .train_step(train_step),
    .train_steps(train_steps),
    .train_window(train_window),
    .train_scale(train_scale),
    .auto_reload(auto_reload),
    .reg_claim(reg_claim),
    .seq_busy(seq_busy),
    .reload_want(reload_want),
    .init_done(init_done),
    .seq_part_start(seq_part_start),
    .seq_part_channel(seq_part_channel),
    .seq_part_we(seq_part_we),
    .seq_part_addr(seq_part_addr),
    .seq_part_wdata(seq_part_wdata),
    .part_done_pipe(part_done_pipe),
    .part_rdata_pipe(part_rdata_pipe),
    .seq_store_ce(seq_store_ce),
    .seq_store_we(seq_store_we),
    .seq_store_addr(seq_store_addr),
    .seq_store_wdata(seq_store_wdata),
    .seq_log_ce(seq_log_ce),
    .seq_log_addr(seq_log_addr),
    .seq_log_wdata(seq_log_wdata),
    .log_count(log_count),
    .found(found),
    .result(result)
  );

  // training and rate sequencer
  dqrx_seq u_seq (
    .clk(core_root),
    .rst_n(rst_n),
    .cmd_rate(cmd_rate),
    .cmd_train(cmd_train),
    .cmd_data(cmd_data),
    .rate_req(rate_req),
    .train_start(train_start),
    .train_step(train_step),
    .train_steps(train_steps),
    .train_window(train_window),
    .train_scale(train_scale),
    .auto_reload(auto_reload),
    .reg_claim(reg_claim),
    .busy(seq_busy),
    .reload_want(reload_want),
    .init_done(init_done),
    .sts_rate(sts_rate_q),
    .sts_wclk_reset(sts_wclk_reset_q),
    .ctl_rate(ctl_rate),
    .ctl_wclk_reset_clear(ctl_wclk_reset_clear),
    .part_start(seq_part_start),
    .part_channel(seq_part_channel),
    .part_we(seq_part_we),
    .part_addr(seq_part_addr),
    .part_wdata(seq_part_wdata),
    .part_done(part_done_pipe),
    .part_rdata(part_rdata_pipe),
    .store_ce(seq_store_ce),
    .store_we(seq_store_we),
    .store_addr(seq_store_addr),
    .store_wdata(seq_store_wdata),
    .store_rdata(store_rdata),
    .log_ce(seq_log_ce),
    .log_addr(seq_log_addr),
    .log_wdata(seq_log_wdata),
    .log_count(log_count),
    .found(found),
    .result(result)
  );

  // state store and sweep log
  dqrx_state_ram u_state_ram (
    .clk(core_root),
    .test_en(test_en),
    .ce(store_ce),
    .we(store_we),
    .addr(store_addr),
    .wdata(store_wdata),
    .rdata(store_rdata)
  );

  dqrx_log_ram u_log_ram (
    .clk(core_root),
    .test_en(test_en),
    .ce(log_ce),
    .we(log_we),
    .addr(log_addr),
    .wdata(log_wdata),
    .rdata(log_rdata)
  );

endmodule
