// Channel adaptation check at five taps

`timescale 1ns/1ps

module dqrx_channel_taps5_tb;

  localparam int TAPS = 5;
  localparam int NCODES = TAPS + 3;
  localparam int CODE_W = 8 * NCODES * 7;
  localparam real PERIOD_F = 0.9167;
  localparam real PERIOD_CORE = 0.8334;

  logic wclk_f;
  logic wclk_h;
  logic core_clk;
  logic rst_wclk_n;
  logic rst_core_n;
  logic [7:0] scan_out;
  logic [503:0] phy_sample;
  logic phy_valid;
  logic [CODE_W-1:0] phy_code;
  logic [255:0] atom_data;
  logic atom_valid;
  logic sts_rate;
  logic ctl_req;
  logic ctl_we;
  logic [5:0] ctl_addr;
  logic [63:0] ctl_wdata;
  logic sts_ack;
  logic [63:0] sts_rdata;
  logic sts_wclk_reset;

  dqrx_channel #(.TAPS(TAPS)) dut (
    .wclk_f(wclk_f),
    .wclk_h(wclk_h),
    .core_clk(core_clk),
    .scan_clk(1'b0),
    .rst_wclk_n(rst_wclk_n),
    .rst_core_n(rst_core_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out),
    .phy_sample(phy_sample),
    .phy_valid(phy_valid),
    .phy_code(phy_code),
    .atom_data(atom_data),
    .atom_valid(atom_valid),
    .ctl_rate(1'b0),
    .sts_rate(sts_rate),
    .ctl_req(ctl_req),
    .ctl_we(ctl_we),
    .ctl_addr(ctl_addr),
    .ctl_wdata(ctl_wdata),
    .sts_ack(sts_ack),
    .sts_rdata(sts_rdata),
    .sts_wclk_reset(sts_wclk_reset),
    .ctl_wclk_reset_clear(1'b0)
  );

  logic [31:0] config_words [0:2];
  logic [503:0] samples [0:2047];
  logic [CODE_W-1:0] codes [0:2047];
  logic [CODE_W-1:0] trace [0:2099];
  int count;
  int errors;
  int atoms;

  // clocks: WCLK_H rises with every second WCLK_F rising edge
  initial begin
    wclk_f = 1'b0;
    wclk_h = 1'b0;
    #(0.211);
    forever begin
      wclk_f = ~wclk_f;
      if (wclk_f)
        wclk_h = ~wclk_h;
      #(PERIOD_F / 2.0);
    end
  end

  initial begin
    core_clk = 1'b0;
    forever begin
      #(PERIOD_CORE / 2.0);
      core_clk = ~core_clk;
    end
  end

  always @(posedge core_clk)
    if (atom_valid)
      atoms++;

  // control port access, held until sts_ack
  task automatic control(bit we, int address, logic [63:0] wdata, output logic [63:0] rdata);
    @(posedge core_clk);
    #(0.1);
    ctl_req = 1'b1;
    ctl_we = we;
    ctl_addr = 6'(address);
    ctl_wdata = wdata;
    forever begin
      @(posedge core_clk);
      #(0.1);
      if (sts_ack)
        break;
    end
    rdata = sts_rdata;
    @(posedge core_clk);
    #(0.1);
    ctl_req = 1'b0;
  endtask

  function automatic string code_text(logic [CODE_W-1:0] bus);
    string text;
    text = "";
    for (int p = 0; p < 8; p++) begin
      text = {text, $sformatf(" p%0d:", p)};
      for (int c = 0; c < NCODES; c++)
        text = {text, $sformatf("%0d%s", bus[(p*NCODES + c)*7 +: 7], c == NCODES - 1 ? "" : ",")};
    end
    return text;
  endfunction

  initial begin
    string prefix;
    string codes_file;
    logic [63:0] value;
    logic [63:0] all64;
    int handle;
    int latency;
    int first_bad;
    bit good;

    ctl_req = 1'b0;
    ctl_we = 1'b0;
    ctl_addr = '0;
    ctl_wdata = '0;
    phy_valid = 1'b0;
    phy_sample = '0;
    rst_wclk_n = 1'b0;
    rst_core_n = 1'b0;
    errors = 0;
    atoms = 0;

    // vectors
    if (!$value$plusargs("cases=%s", prefix))
      prefix = "tests/cases/adapt_taps5";
    if (!$value$plusargs("codes=%s", codes_file))
      codes_file = {prefix, "_codes.hex"};
    handle = $fopen(codes_file, "r");
    if (handle == 0) begin
      $display("TAPS5 FAIL: %s missing", codes_file);
      $finish;
    end
    $fclose(handle);
    handle = $fopen({prefix, "_samples.hex"}, "r");
    if (handle == 0) begin
      $display("TAPS5 FAIL: %s_samples.hex missing", prefix);
      $finish;
    end
    $fclose(handle);
    $readmemh({prefix, "_config.hex"}, config_words);
    $readmemh({prefix, "_samples.hex"}, samples);
    $readmemh(codes_file, codes);
    count = int'(config_words[2]);
    $display("taps5: %0d words, GAIN %03h, TAPS %0d, expected codes from %s", count, config_words[0][11:0], config_words[1], codes_file);
    if (int'(config_words[1]) != TAPS) begin
      $display("TAPS5 FAIL: vectors are for TAPS %0d", config_words[1]);
      $finish;
    end

    // reset both domains
    #(24.0);
    rst_wclk_n = 1'b1;
    rst_core_n = 1'b1;
    repeat (20) @(posedge core_clk);

    // start from the reset state with the vector's gain
    all64 = '0;
    for (int c = 0; c < NCODES; c++)
      all64[7*c +: 7] = 7'd64;
    control(1'b1, 'h21, 64'(config_words[0][11:0]), value);
    control(1'b0, 'h21, '0, value);
    if (value != 64'(config_words[0][11:0])) begin
      $display("TAPS5 FAIL: GAIN reads %016h", value);
      errors++;
    end
    control(1'b1, 'h22, 64'h20, value);
    for (int p = 0; p < 8; p++)
      control(1'b1, p, all64, value);
    control(1'b1, 'h22, 64'h02, value);
    repeat (10) @(posedge core_clk);
    $display("taps5: released at %0.1f ns, driving the vectors", $realtime);

    // drive one word per WCLK_F edge and record the codes after each edge
    @(posedge wclk_f);
    #(0.1);
    for (int i = 0; i < count + 12; i++) begin
      phy_valid = i < count;
      phy_sample = i < count ? samples[i] : '0;
      @(posedge wclk_f);
      #(0.1);
      trace[i] = phy_code;
    end
    phy_valid = 1'b0;

    // compare at the first loop latency up to 7 edges that fits
    latency = -1;
    for (int d = 0; d <= 6 && latency < 0; d++) begin
      good = 1;
      for (int i = 0; i < count && good; i++)
        if (trace[i + d] != codes[i])
          good = 0;
      if (good)
        latency = d;
    end
    if (latency < 0) begin
      first_bad = -1;
      for (int i = 0; i < count && first_bad < 0; i++)
        if (trace[i + 4] != codes[i])
          first_bad = i;
      $display("taps5: no loop latency up to 7 edges matches; at 5 edges word %0d differs", first_bad);
      $display("    got %s", code_text(trace[first_bad + 4]));
      $display("    exp %s", code_text(codes[first_bad]));
      errors++;
    end else begin
      $display("taps5: %0d words match, loop latency %0d word-clock edges", count, latency + 1);
    end
    repeat (100) @(posedge core_clk);
    $display("taps5: %0d atoms out of %0d words", atoms, count);
    if (atoms != (33 * count) / 32) begin
      $display("taps5: expected %0d atoms", (33 * count) / 32);
      errors++;
    end
    if (errors == 0)
      $display("TAPS5 PASS");
    else
      $display("TAPS5 FAIL: %0d error(s)", errors);
    $finish;
  end

  initial begin
    #(20000.0);
    $display("TAPS5 FAIL: watchdog");
    $finish;
  end

endmodule
