// Rate-switch testbench on the final netlists

`timescale 1ns/1fs

module rate_switch_tb;

  localparam int TAPS = 2;
  localparam int NCODES = TAPS + 3;
  localparam int PINS = 8;
  localparam int ENTRY_W = 7 * NCODES;
  localparam int CODE_W = PINS * ENTRY_W;
  localparam int MUX_CELLS = 5;
  localparam int SWITCH_QUIET = 8;

  localparam logic [15:0] REG_RATE = 16'h0002;
  localparam logic [15:0] REG_SEQ_STATUS = 16'h0003;
  localparam int P_GAIN = 'h21;

  // traffic kinds
  localparam int IDLE = 0;
  localparam int STREAM = 1;
  localparam int READS = 2;

  // ports
  logic [3:0] wclk_f;
  logic [3:0] wclk_h;
  logic core_clk;
  logic scan_clk;
  logic rst_core_n;
  logic [3:0] rst_wclk_n;
  logic test_mode;
  logic scan_en;
  logic [35:0] scan_in;
  wire [35:0] scan_out;
  logic [503:0] phy_sample [4];
  logic [3:0] phy_valid;
  wire [CODE_W-1:0] phy_code [4];
  wire [255:0] rr_data [4];
  wire [3:0] rr_valid;
  logic [3:0] rr_ready;
  logic reg_req;
  logic reg_we;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  wire reg_ack;
  wire [31:0] reg_rdata;

  dqrx_top dut (
    .wclk_f0(wclk_f[0]), .wclk_f1(wclk_f[1]), .wclk_f2(wclk_f[2]), .wclk_f3(wclk_f[3]),
    .wclk_h0(wclk_h[0]), .wclk_h1(wclk_h[1]), .wclk_h2(wclk_h[2]), .wclk_h3(wclk_h[3]),
    .core_clk(core_clk), .scan_clk(scan_clk), .rst_core_n(rst_core_n),
    .rst_wclk_n0(rst_wclk_n[0]), .rst_wclk_n1(rst_wclk_n[1]), .rst_wclk_n2(rst_wclk_n[2]),
    .rst_wclk_n3(rst_wclk_n[3]), .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in),
    .scan_out(scan_out),
    .phy_sample0(phy_sample[0]), .phy_sample1(phy_sample[1]), .phy_sample2(phy_sample[2]),
    .phy_sample3(phy_sample[3]),
    .phy_valid0(phy_valid[0]), .phy_valid1(phy_valid[1]), .phy_valid2(phy_valid[2]),
    .phy_valid3(phy_valid[3]),
    .phy_code0(phy_code[0]), .phy_code1(phy_code[1]), .phy_code2(phy_code[2]), .phy_code3(phy_code[3]),
    .rr_data0(rr_data[0]), .rr_data1(rr_data[1]), .rr_data2(rr_data[2]), .rr_data3(rr_data[3]),
    .rr_valid0(rr_valid[0]), .rr_valid1(rr_valid[1]), .rr_valid2(rr_valid[2]), .rr_valid3(rr_valid[3]),
    .rr_ready0(rr_ready[0]), .rr_ready1(rr_ready[1]), .rr_ready2(rr_ready[2]), .rr_ready3(rr_ready[3]),
    .reg_req(reg_req), .reg_we(reg_we), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(reg_ack), .reg_rdata(reg_rdata)
  );

  // run settings
  int unsigned seed;
  int switch_count;
  int gate_channel [4];
  real period_f;
  real period_core;
  real drive_word;
  real drive_core;
  real pulse_bound;
  real resume_limit;
  int corrupt_switch;
  bit [3:0] traffic_mask;
  string corner;
  string mux_file;
  int error_count;
  longint unsigned rng_state;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 100)
      $display("BENCH FAIL [%0.3f ns] %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("[%10.3f ns] %s", $realtime, message);
  endfunction

  function automatic longint unsigned rand64();
    longint unsigned x;
    x = rng_state;
    x = x ^ (x >> 12);
    x = x ^ (x << 25);
    x = x ^ (x >> 27);
    rng_state = x;
    return x * 64'h2545F4914F6CDD1D;
  endfunction

  function automatic int urand(int range);
    return int'((rand64() >> 16) % longint'(range));
  endfunction

  function automatic int urange(int low, int high);
    return low + urand(high - low + 1);
  endfunction

  // word clocks: WCLK_H toggles on every rising WCLK_F edge
  real stretch [4];

  for (genvar g = 0; g < 4; g++) begin : word_clock
    initial begin
      wclk_f[g] = 1'b0;
      wclk_h[g] = 1'b0;
      #(0.1 + 0.2 * g);
      forever begin
        // sample phy_code just ahead of the edge, settled from the last one
        #(period_f / 2.0 + stretch[g] - 0.002);
        stretch[g] = 0.0;
        code_monitor(g, $realtime + 0.002);
        #0.002;
        wclk_f[g] = 1'b1;
        wclk_h[g] = ~wclk_h[g];
        #(period_f / 2.0);
        wclk_f[g] = 1'b0;
      end
    end
  end

  initial begin
    core_clk = 1'b0;
    #0.05;
    forever begin
      #(period_core / 2.0);
      core_clk = ~core_clk;
    end
  end

  // PHY: one word after each WCLK_F edge, launched as the constraints assume
  int traffic [4];
  int read_left [4];
  int gap_left [4];
  longint words_sent [4];

  function automatic logic [62:0] pin_bits();
    logic [62:0] bits;
    int rest;
    int symbol;
    bits = '0;
    for (int g = 0; g < 3; g++) begin
      rest = urand(2048);
      for (int i = 6; i >= 0; i--) begin
        symbol = 7*g + i;
        case (rest % 3)
          0: bits[3*symbol +: 2] = 2'b00;
          1: bits[3*symbol +: 2] = 2'b01;
          default: bits[3*symbol +: 2] = 2'b11;
        endcase
        bits[3*symbol + 2] = rand64() >> 40;
        rest = rest / 3;
      end
    end
    return bits;
  endfunction

  function automatic void phy_step(int n);
    logic [503:0] sample;
    bit send;
    case (traffic[n])
      STREAM: send = 1;
      READS: begin
        if (read_left[n] == 0 && gap_left[n] == 0) begin
          read_left[n] = urange(8, 48);
          gap_left[n] = urange(1, 3);
        end
        if (read_left[n] > 0) begin
          send = 1;
          read_left[n]--;
        end else begin
          send = 0;
          gap_left[n]--;
        end
      end
      default: send = 0;
    endcase
    if (!send) begin
      phy_valid[n] = 1'b0;
      return;
    end
    sample = '0;
    for (int p = 0; p < PINS; p++)
      sample[63*p +: 63] = pin_bits();
    phy_sample[n] = sample;
    phy_valid[n] = 1'b1;
    words_sent[n]++;
  endfunction

  for (genvar g = 0; g < 4; g++) begin : phy
    always @(posedge wclk_f[g]) begin
      #(drive_word);
      phy_step(g);
    end
  end

  // code monitor: a change after a quiet spell is the load, the change after
  // it the first update from the loaded state
  logic [CODE_W-1:0] code_last [4];
  logic [CODE_W-1:0] code_before [4];
  real code_change_time [4];
  int quiet [4];
  int code_changes [4];
  bit switch_armed [4];
  int switch_state [4];
  real switch_last_change [4];
  real switch_resume_time [4];
  bit switch_gap [4];
  logic [CODE_W-1:0] switch_frozen [4];
  logic [CODE_W-1:0] switch_before [4];
  logic [CODE_W-1:0] switch_loaded [4];

  // At the low rate a sample can fall while the bus still settles from the
  // last delivered edge, so a sample within 200 ps of a change is skipped.
  real code_event [4];

  for (genvar g = 0; g < 4; g++) begin : code_events
    always @(phy_code[g]) code_event[g] = $realtime;
  end

  function automatic void code_monitor(int n, real edge_at);
    logic [CODE_W-1:0] now_code;
    if ($realtime - code_event[n] < 0.2)
      return;
    now_code = phy_code[n];
    if (switch_armed[n] && traffic[n] == READS && !phy_valid[n])
      switch_gap[n] = 1;
    if (now_code === code_last[n]) begin
      quiet[n]++;
      return;
    end
    if (switch_armed[n]) begin
      if (switch_state[n] == 0 && quiet[n] >= SWITCH_QUIET) begin
        switch_last_change[n] = code_change_time[n];
        switch_frozen[n] = code_last[n];
        switch_before[n] = code_before[n];
        switch_loaded[n] = now_code;
        switch_state[n] = 1;
      end else if (switch_state[n] == 1) begin
        switch_resume_time[n] = edge_at;
        switch_state[n] = 2;
        switch_armed[n] = 0;
      end
    end
    code_changes[n]++;
    code_before[n] = code_last[n];
    code_last[n] = now_code;
    code_change_time[n] = edge_at;
    quiet[n] = 0;
  endfunction

  // pulse monitors at the rate-mux and test-mux outputs of every channel
  wire [3:0] rate_mux_out;
  wire [3:0] word_clock_out;
  wire [4*MUX_CELLS-1:0] mux_a;
  wire [4*MUX_CELLS-1:0] mux_b;
  wire [4*MUX_CELLS-1:0] mux_y;
  // Channel probes and the state store, written by the run script
  `include "rate_switch_setup.svh"

  bit pulses_on;
  real min_phase [2][4][2];
  real last_edge [2][4];
  longint phases [2][4];

  task automatic watch_phase(int kind, int n, logic level);
    real phase;
    if (level !== 1'b0 && level !== 1'b1) begin
      if (pulses_on)
        fail($sformatf("ch%0d %s output is %b", n, kind ? "test-mux" : "rate-mux", level));
      return;
    end
    if (pulses_on && last_edge[kind][n] >= 0.0) begin
      // level is the new value, so the phase that ended is the other one
      phase = $realtime - last_edge[kind][n];
      if (phase < min_phase[kind][n][level ? 1 : 0])
        min_phase[kind][n][level ? 1 : 0] = phase;
      phases[kind][n]++;
      // Only the rate-mux output is held to the bound, the test-mux output is reported.
      if (phase < pulse_bound && kind == 0)
        fail($sformatf("ch%0d %s output %s phase of %0.4f ps", n, kind ? "test-mux" : "rate-mux",
                       level ? "low" : "high", phase * 1000.0));
    end
    last_edge[kind][n] = $realtime;
  endtask

  for (genvar g = 0; g < 4; g++) begin : pulse
    always @(rate_mux_out[g]) watch_phase(0, g, rate_mux_out[g]);
    always @(word_clock_out[g]) watch_phase(1, g, word_clock_out[g]);
  end

  // rate-mux cell delays against the SDF, on the gate-level channels
  real expected_delay [4][MUX_CELLS][2][2];
  bit expected_known [4][MUX_CELLS][2];
  real input_change [4][MUX_CELLS][2];
  longint delays_checked [4][MUX_CELLS];

  task automatic check_delay(int n, int c, logic level);
    int source;
    real delay;
    real want;
    if (!pulses_on || !gate_channel[n] || (level !== 1'b0 && level !== 1'b1))
      return;
    source = input_change[n][c][1] > input_change[n][c][0] ? 1 : 0;
    if (!expected_known[n][c][source])
      return;
    delay = ($realtime - input_change[n][c][source]) * 1000.0;
    want = expected_delay[n][c][source][level ? 0 : 1];
    delays_checked[n][c]++;
    if (delay < want - 0.002 || delay > want + 0.002)
      fail($sformatf("ch%0d rate-mux cell %0d: %s delay from %s is %0.4f ps, the SDF gives %0.4f ps",
                     n, c, level ? "rise" : "fall", source ? "B" : "A", delay, want));
  endtask

  for (genvar g = 0; g < 4; g++) begin : cell_delay
    for (genvar c = 0; c < MUX_CELLS; c++) begin : stage
      always @(mux_a[g*MUX_CELLS + c]) input_change[g][c][0] = $realtime;
      always @(mux_b[g*MUX_CELLS + c]) input_change[g][c][1] = $realtime;
      always @(mux_y[g*MUX_CELLS + c]) check_delay(g, c, mux_y[g*MUX_CELLS + c]);
    end
  end

  task automatic read_mux_delays();
    int file;
    int count;
    string channel;
    string cell_name;
    string source;
    string target;
    real rise;
    real fall;
    int n;
    int c;
    string names [MUX_CELLS];
    names = '{"u_clkroot/u_rate_f/u_nand", "u_clkroot/u_rate_h/u_nand", "u_clkroot/u_rate_out/u_nand",
              "u_clkroot/u_func_w/u_nand", "u_clkroot/u_test_w/u_nand"};
    file = $fopen(mux_file, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", mux_file));
      return;
    end
    count = 0;
    while ($fscanf(file, "%s %s %s %s %f %f\n", channel, cell_name, source, target, rise, fall) == 6) begin
      n = -1;
      for (int i = 0; i < 4; i++)
        if (channel == $sformatf("u_ch%0d", i))
          n = i;
      c = -1;
      for (int i = 0; i < MUX_CELLS; i++)
        if (cell_name == names[i])
          c = i;
      if (c < 0 || n < 0 || n > 3 || target != "Y" || (source != "A" && source != "B")) begin
        fail($sformatf("%s: unreadable line for %s %s", mux_file, channel, cell_name));
        continue;
      end
      expected_delay[n][c][source == "B"][0] = rise;
      expected_delay[n][c][source == "B"][1] = fall;
      expected_known[n][c][source == "B"] = 1;
      count++;
    end
    $fclose(file);
    note($sformatf("read %0d rate-mux cell delays from %s", count, mux_file));
  endtask

  // register master: outputs sampled at the core edge, inputs driven later
  int reg_timeouts;

  task automatic reg_access(input bit we, input logic [15:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited;
    @(posedge core_clk);
    #(drive_core);
    reg_req = 1'b1;
    reg_we = we;
    reg_addr = address;
    reg_wdata = wdata;
    waited = 0;
    forever begin
      @(posedge core_clk);
      if (reg_ack === 1'b1)
        break;
      waited++;
      if (waited == 40000) begin
        fail($sformatf("register access to %04h not acknowledged", address));
        break;
      end
    end
    rdata = reg_rdata;
    #(drive_core);
    reg_req = 1'b0;
    @(posedge core_clk);
    if (reg_ack !== 1'b0)
      fail("reg_ack high for more than one cycle");
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] wdata);
    logic [31:0] unused;
    reg_access(1'b1, address, wdata, unused);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] rdata);
    reg_access(1'b0, address, 32'h0, rdata);
  endtask

  task automatic write64(input logic [15:0] address, input logic [63:0] value);
    reg_write(address, value[31:0]);
    reg_write(address + 16'd1, value[63:32]);
  endtask

  task automatic read64(input logic [15:0] address, output logic [63:0] value);
    logic [31:0] low;
    logic [31:0] high;
    reg_read(address, low);
    reg_read(address + 16'd1, high);
    value = {high, low};
  endtask

  function automatic logic [15:0] part_addr(int n, int address);
    return 16'(32'h1000 + (n << 8) + (address << 1));
  endfunction

  function automatic logic [15:0] store_addr(int entry);
    return 16'(32'h2000 + (entry << 1));
  endfunction

  function automatic int store_index(int n, int pin, int rate, int kind);
    return (n * 8 + pin) * 4 + rate * 2 + kind;
  endfunction

  task automatic wait_seq_idle(string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    forever begin
      reg_read(REG_SEQ_STATUS, status);
      if (status[0] == 1'b0 && status[1] == 1'b1 && status[7:4] == 4'h0)
        break;
      polls++;
      if (polls > 400) begin
        fail($sformatf("%s: sequencer still busy, SEQ_STATUS %08h", what, status));
        break;
      end
      repeat (20) @(posedge core_clk);
    end
  endtask

  // state store model
  logic [63:0] store_model [128];

  function automatic logic [63:0] all64_entry();
    logic [63:0] entry;
    entry = '0;
    for (int c = 0; c < NCODES; c++)
      entry[7*c +: 7] = 7'd64;
    return entry;
  endfunction

  function automatic logic [63:0] random_entry(bit valid);
    logic [63:0] entry;
    entry = '0;
    entry[ENTRY_W-1:0] = rand64();
    entry[63] = valid;
    return entry;
  endfunction

  task automatic store_put(int entry, logic [63:0] value);
    write64(store_addr(entry), value);
    store_model[entry] = value;
  endtask

  function automatic logic [CODE_W-1:0] stored_state(int n, int rate);
    logic [CODE_W-1:0] bus;
    logic [63:0] live;
    logic [63:0] baseline;
    logic [63:0] entry;
    for (int p = 0; p < PINS; p++) begin
      live = store_model[store_index(n, p, rate, 1)];
      baseline = store_model[store_index(n, p, rate, 0)];
      entry = live[63] ? live : baseline[63] ? baseline : all64_entry();
      bus[p*ENTRY_W +: ENTRY_W] = entry[ENTRY_W-1:0];
    end
    return bus;
  endfunction

  function automatic string code_text(logic [CODE_W-1:0] bus);
    string text;
    text = "";
    for (int p = 0; p < PINS; p++) begin
      text = {text, $sformatf(" p%0d:", p)};
      for (int c = 0; c < NCODES; c++)
        text = {text, $sformatf("%0d%s", bus[(p*NCODES + c)*7 +: 7], c == NCODES - 1 ? "" : ",")};
    end
    return text;
  endfunction

  // Words start with the sequencer's write of the last SHADOW register, which
  // comes shortly before the freeze, and the switch detection starts once the
  // codes move. This keeps the costly gate-level data path busy only around
  // the freeze, the hand-over and the first updates.
  int pending_traffic [4];
  bit traffic_armed [4];
  wire [3:0] shadow_last;
  assign shadow_last[0] = dut.u_ch0.ctl_req === 1'b1 && dut.u_ch0.ctl_we === 1'b1 && dut.u_ch0.ctl_addr === 6'd7;
  assign shadow_last[1] = dut.u_ch1.ctl_req === 1'b1 && dut.u_ch1.ctl_we === 1'b1 && dut.u_ch1.ctl_addr === 6'd7;
  assign shadow_last[2] = dut.u_ch2.ctl_req === 1'b1 && dut.u_ch2.ctl_we === 1'b1 && dut.u_ch2.ctl_addr === 6'd7;
  assign shadow_last[3] = dut.u_ch3.ctl_req === 1'b1 && dut.u_ch3.ctl_we === 1'b1 && dut.u_ch3.ctl_addr === 6'd7;

  for (genvar g = 0; g < 4; g++) begin : traffic_start
    always @(posedge core_clk)
      if (traffic_armed[g] && shadow_last[g]) begin
        traffic_armed[g] = 0;
        traffic[g] = pending_traffic[g];
        code_changes[g] = 0;
        wait (code_changes[g] >= 2);
        switch_armed[g] = 1;
      end
  end

  // One switch of every channel, with its checks
  real worst_cycles;
  int switches_done;
  int saved_as_frozen;
  int saved_as_earlier;

  task automatic rate_switch(int new_rate, int index, int kind);
    logic [CODE_W-1:0] want [4];
    logic [63:0] value;
    logic [63:0] frozen;
    logic [63:0] earlier;
    logic [31:0] rate_read;
    real cycles;
    real new_period;
    int waited;
    int old_rate;
    string what;
    what = $sformatf("switch %0d to %s (%s)", index, new_rate ? "low" : "high",
                     kind == STREAM ? "under traffic" : "between reads");
    old_rate = 1 - new_rate;
    new_period = new_rate ? 2.0 * period_f : period_f;
    for (int n = 0; n < 4; n++) begin
      want[n] = stored_state(n, new_rate);
      pending_traffic[n] = traffic_mask[n] ? kind : IDLE;
    end

    // A fault case changes an entry behind the register port
    if (index == corrupt_switch) begin
      value = store_model[store_index(0, 3, new_rate, 1)];
      value[63] = 1'b1;
      value[6:0] = value[6:0] ^ 7'h11;
      force_store(store_index(0, 3, new_rate, 1), value);
      note($sformatf("%s: store entry %0d changed behind the register port", what, store_index(0, 3, new_rate, 1)));
    end

    // Shift both word clocks of every channel by a random part of a WCLK_H period
    for (int n = 0; n < 4; n++)
      stretch[n] = 0.001 * real'(urand(int'(2000.0 * period_f)));
    repeat (4) @(posedge core_clk);
    for (int n = 0; n < 4; n++) begin
      switch_state[n] = 0;
      switch_gap[n] = 0;
      switch_armed[n] = !traffic_mask[n];
      traffic_armed[n] = traffic_mask[n];
    end

    reg_write(REG_RATE, 32'(new_rate));
    waited = 0;
    while (waited < 6000 && !((switch_state[0] == 2 || !traffic_mask[0]) && (switch_state[1] == 2 || !traffic_mask[1])
                              && (switch_state[2] == 2 || !traffic_mask[2]) && (switch_state[3] == 2 || !traffic_mask[3]))) begin
      repeat (10) @(posedge core_clk);
      waited += 10;
      for (int n = 0; n < 4; n++)
        if (switch_state[n] == 2)
          traffic[n] = IDLE;
    end
    for (int n = 0; n < 4; n++) begin
      traffic[n] = IDLE;
      if (traffic_armed[n])
        fail($sformatf("%s: ch%0d no write of the last SHADOW register seen", what, n));
      traffic_armed[n] = 0;
    end
    wait_seq_idle(what);
    reg_read(REG_RATE, rate_read);
    if (rate_read[0] != new_rate[0] || rate_read[7:4] != {4{new_rate[0]}})
      fail($sformatf("%s: RATE reads %08h", what, rate_read));

    for (int n = 0; n < 4; n++) begin
      switch_armed[n] = 0;
      // A channel without words only loads, and may load the codes it held
      if (!traffic_mask[n]) begin
        if (switch_state[n] == 0) begin
          switch_frozen[n] = code_last[n];
          switch_before[n] = code_last[n];
          switch_loaded[n] = code_last[n];
        end
        if (switch_loaded[n] !== want[n] || phy_code[n] !== want[n])
          fail($sformatf("%s: ch%0d codes after the load\n    got %s\n    exp %s", what, n,
                         code_text(switch_loaded[n]), code_text(want[n])));
      end else if (switch_state[n] != 2) begin
        fail($sformatf("%s: ch%0d no load and update seen on phy_code (state %0d)", what, n, switch_state[n]));
        continue;
      end else begin
        if (switch_loaded[n] !== want[n])
          fail($sformatf("%s: ch%0d codes after the load\n    got %s\n    exp %s", what, n,
                         code_text(switch_loaded[n]), code_text(want[n])));
        cycles = (switch_resume_time[n] - switch_last_change[n]) / new_period;
        if (cycles > worst_cycles)
          worst_cycles = cycles;
        if (cycles > resume_limit)
          fail($sformatf("%s: ch%0d adaptation stopped for %0.1f cycles of the new word clock", what, n, cycles));
        note($sformatf("%s: ch%0d adaptation stopped %0.1f cycles%s", what, n, cycles,
                       switch_gap[n] ? ", a gap between reads included" : ""));
      end

      // saved state in the live entries of the old rate, read for channels
      // with words and one other channel in turn, all at the end
      for (int p = 0; p < PINS; p++) begin
        frozen = '0;
        frozen[ENTRY_W-1:0] = switch_frozen[n][p*ENTRY_W +: ENTRY_W];
        frozen[63] = 1'b1;
        earlier = '0;
        earlier[ENTRY_W-1:0] = switch_before[n][p*ENTRY_W +: ENTRY_W];
        earlier[63] = 1'b1;
        if (!traffic_mask[n] && n != 1 + index % 3) begin
          store_model[store_index(n, p, old_rate, 1)] = frozen;
          continue;
        end
        read64(store_addr(store_index(n, p, old_rate, 1)), value);
        if (value !== frozen && value !== earlier)
          fail($sformatf("%s: ch%0d pin%0d live entry of rate %0d reads %016h, expected the frozen codes %016h (or %016h)",
                         what, n, p, old_rate, value, frozen, earlier));
        else if (value === frozen)
          saved_as_frozen++;
        else
          saved_as_earlier++;
        store_model[store_index(n, p, old_rate, 1)] = value;
      end
    end
    switches_done++;
  endtask

  task automatic force_store(int entry, logic [63:0] value);
    `STORE_ARRAY[entry] = value;
  endtask

  task automatic check_store();
    logic [63:0] value;
    for (int e = 0; e < 128; e++) begin
      read64(store_addr(e), value);
      if (value !== store_model[e])
        fail($sformatf("final store entry %0d reads %016h, expected %016h", e, value, store_model[e]));
    end
  endtask

  // Report progress every 2 us
  initial begin
    #2000;
    forever begin
      note($sformatf("progress: words sent %0d/%0d/%0d/%0d, switch states %0d%0d%0d%0d", words_sent[0], words_sent[1],
                     words_sent[2], words_sent[3], switch_state[0], switch_state[1], switch_state[2], switch_state[3]));
      #2000;
    end
  end

  // main sequence
  initial begin
    real started;
    int rate;
    int entry;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("switches=%d", switch_count)) switch_count = 50;
    if (!$value$plusargs("period_f_ns=%f", period_f)) period_f = 0.9166;
    if (!$value$plusargs("period_core_ns=%f", period_core)) period_core = 0.8333;
    if (!$value$plusargs("drive_word_ns=%f", drive_word)) drive_word = 0.5;
    if (!$value$plusargs("drive_core_ns=%f", drive_core)) drive_core = 0.45;
    if (!$value$plusargs("pulse_bound_ns=%f", pulse_bound)) pulse_bound = 0.458;
    if (!$value$plusargs("resume_limit=%f", resume_limit)) resume_limit = 64.0;
    if (!$value$plusargs("corrupt_switch=%d", corrupt_switch)) corrupt_switch = -1;
    if (!$value$plusargs("corner=%s", corner)) corner = "none";
    if (!$value$plusargs("traffic_mask=%h", traffic_mask)) traffic_mask = 4'h1;
    if (!$value$plusargs("mux_delays=%s", mux_file)) mux_file = "";
    rng_state = 64'h9E3779B97F4A7C15 ^ longint'(seed);
    for (int n = 0; n < 4; n++) begin
      gate_channel[n] = `GATE_CHANNEL(n);
      traffic[n] = IDLE;
      phy_valid[n] = 1'b0;
      phy_sample[n] = '0;
      quiet[n] = 0;
      code_last[n] = 'x;
      for (int k = 0; k < 2; k++) begin
        last_edge[k][n] = -1.0;
        for (int l = 0; l < 2; l++)
          min_phase[k][n][l] = 1.0e9;
      end
    end
    note($sformatf("rate_switch: corner %s, seed %0d, %0d switches, words on channels %b, WCLK_F %0.4f ns, core %0.4f ns, word inputs %0.3f ns and core inputs %0.3f ns after the edge",
                   corner, seed, switch_count, traffic_mask, period_f, period_core, drive_word, drive_core));
    if (mux_file != "")
      read_mux_delays();
    scan_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    rr_ready = 4'hf;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    if ($test$plusargs("dump")) begin
      $dumpfile("rate_switch.vcd");
      $dumpvars(1, rate_switch_tb);
    end
    rst_core_n = 1'b0;
    rst_wclk_n = 4'h0;
    #20;
    rst_core_n = 1'b1;
    rst_wclk_n = 4'hf;
    wait_seq_idle("store init and reload");
    note("rate_switch: store init done");
    pulses_on = 1;

    // GAIN 0 moves some code on nearly every word, and random baselines
    for (int e = 0; e < 128; e++)
      store_model[e] = '0;
    for (int n = 0; n < 4; n++)
      write64(part_addr(n, P_GAIN), 64'h0);
    for (int n = 0; n < 4; n++)
      for (int p = 0; p < PINS; p++)
        for (int r = 0; r < 2; r++)
          store_put(store_index(n, p, r, 0), random_entry(urand(4) != 0));
    note("rate_switch: baselines written");

    rate = 0;
    started = $realtime;
    worst_cycles = 0.0;
    for (int s = 0; s < switch_count; s++) begin
      for (int i = 0; i < 2; i++) begin
        entry = urand(128);
        store_put(entry, random_entry(urand(3) != 0));
      end
      repeat (urange(10, 40)) @(posedge core_clk);
      rate = 1 - rate;
      rate_switch(rate, s, s % 4 < 2 ? STREAM : READS);
      note($sformatf("rate_switch: %0d switches, worst stop %0.1f cycles, %0.1f us simulated",
                     switches_done, worst_cycles, ($realtime - started) / 1000.0));
    end
    check_store();
    pulses_on = 0;

    // report
    for (int n = 0; n < 4; n++)
      for (int k = 0; k < 2; k++)
        note($sformatf("ch%0d %s output (%s): %0d phases, shortest high %0.4f ps, shortest low %0.4f ps", n,
                       k ? "test-mux" : "rate-mux", gate_channel[n] ? "final netlist" : "RTL", phases[k][n],
                       min_phase[k][n][0] * 1000.0, min_phase[k][n][1] * 1000.0));
    for (int n = 0; n < 4; n++)
      if (gate_channel[n])
        for (int c = 0; c < MUX_CELLS; c++) begin
          note($sformatf("ch%0d rate-mux cell %0d: %0d transitions matched their SDF delay", n, c, delays_checked[n][c]));
          if (delays_checked[n][c] == 0)
            fail($sformatf("ch%0d rate-mux cell %0d: no transition checked against the SDF", n, c));
        end
    begin
      real rate_mux_min;
      real word_clock_min;
      rate_mux_min = 1.0e9;
      word_clock_min = 1.0e9;
      for (int n = 0; n < 4; n++)
        if (gate_channel[n])
          for (int l = 0; l < 2; l++) begin
            if (min_phase[0][n][l] < rate_mux_min) rate_mux_min = min_phase[0][n][l];
            if (min_phase[1][n][l] < word_clock_min) word_clock_min = min_phase[1][n][l];
          end
      $display("FIGURE rate_switch_min_pulse_ps %0.2f", rate_mux_min * 1000.0);
      $display("FIGURE rate_switch_min_word_clock_pulse_ps %0.2f", word_clock_min * 1000.0);
      $display("FIGURE rate_switch_resume_cycles %0.1f", worst_cycles);
      $display("FIGURE rate_switch_switches %0d", switches_done);
    end
    if (switches_done != switch_count)
      fail($sformatf("%0d of %0d switches done", switches_done, switch_count));
    if (error_count == 0)
      $display("BENCH PASS (%0d switches, saved states: %0d the held codes, %0d the codes before the last update)",
               switches_done, saved_as_frozen, saved_as_earlier);
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  end

endmodule
