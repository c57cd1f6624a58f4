// DQRX top-level testbench

`timescale 1ns/1ps

package dqrx_tb_pkg;

  localparam int TAPS = dqrx_pkg::TAPS;
  localparam int NCODES = TAPS + 3;
  localparam int CODE_W = 8 * NCODES * 7;
  localparam int ENTRY_CODE_W = 7 * NCODES;
  localparam int CHANNELS = 4;
  localparam int PINS = 8;

  // top registers
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONFIG = 16'h0001;
  localparam logic [15:0] REG_RATE = 16'h0002;
  localparam logic [15:0] REG_SEQ_STATUS = 16'h0003;
  localparam logic [15:0] REG_TRAIN_CFG0 = 16'h0004;
  localparam logic [15:0] REG_TRAIN_CFG1 = 16'h0005;
  localparam logic [15:0] REG_TRAIN_START = 16'h0006;
  localparam logic [15:0] REG_LOG_COUNT = 16'h0007;
  localparam logic [15:0] REG_AUTO_RELOAD = 16'h0008;
  localparam logic [15:0] REG_RESULT_LO = 16'h0009;
  localparam logic [15:0] REG_RESULT_HI = 16'h000A;
  localparam logic [15:0] REG_OVERFLOW = 16'h0010;
  localparam logic [31:0] ID_VALUE = 32'h44515258;

  // partition registers
  localparam int P_SHADOW = 'h00;
  localparam int P_LIVE = 'h08;
  localparam int P_SAVE = 'h10;
  localparam int P_OVERRIDE = 'h18;
  localparam int P_OVERRIDE_EN = 'h20;
  localparam int P_GAIN = 'h21;
  localparam int P_CMD = 'h22;
  localparam int P_STATUS = 'h23;
  localparam int P_ERRCNT = 'h28;
  localparam int P_TRAIN = 'h30;

  // partition commands
  localparam logic [63:0] CMD_FREEZE_SAVE = 64'h01;
  localparam logic [63:0] CMD_LOAD_RELEASE = 64'h02;
  localparam logic [63:0] CMD_WINDOW_OPEN = 64'h04;
  localparam logic [63:0] CMD_WINDOW_CLOSE = 64'h08;
  localparam logic [63:0] CMD_CLEAR_ERRCNT = 64'h10;
  localparam logic [63:0] CMD_FREEZE = 64'h20;
  localparam logic [63:0] CMD_RELEASE = 64'h40;
  localparam logic [63:0] CMD_INVALIDATE_SAVE = 64'h80;

  // read policies of the atom checker
  localparam int POL_FULL = 0;
  localparam int POL_PREFIX = 1;
  localparam int POL_ALL_OR_NONE = 2;
  localparam int POL_NONE = 3;
  localparam int POL_HEAD = 4;

  function automatic logic [15:0] part_addr(int channel, int address, int half);
    return 16'(32'h1000 + (channel << 8) + (address << 1) + half);
  endfunction

  function automatic logic [15:0] store_addr(int entry, int half);
    return 16'(32'h2000 + (entry << 1) + half);
  endfunction

  function automatic logic [15:0] log_addr(int entry, int half);
    return 16'(32'h3000 + (entry << 1) + half);
  endfunction

  function automatic int store_index(int channel, int pin, int rate, int kind);
    return (channel * 8 + pin) * 4 + rate * 2 + kind;
  endfunction

  function automatic logic [63:0] code_mask();
    logic [63:0] mask;
    mask = '0;
    mask[ENTRY_CODE_W-1:0] = '1;
    return mask;
  endfunction

  function automatic logic [6:0] field(logic [63:0] entry, int code);
    return entry[7*code +: 7];
  endfunction

  function automatic logic [63:0] set_field(logic [63:0] entry, int code, logic [6:0] value);
    logic [63:0] result;
    result = entry;
    result[7*code +: 7] = value;
    return result;
  endfunction

  function automatic logic [63:0] all64_entry();
    logic [63:0] entry;
    entry = '0;
    for (int c = 0; c < NCODES; c++)
      entry[7*c +: 7] = 7'd64;
    return entry;
  endfunction

  function automatic logic [63:0] pin_entry(logic [CODE_W-1:0] bus, int pin);
    logic [63:0] entry;
    entry = '0;
    entry[ENTRY_CODE_W-1:0] = bus[pin*ENTRY_CODE_W +: ENTRY_CODE_W];
    return entry;
  endfunction

  function automatic logic [CODE_W-1:0] set_pin_entry(logic [CODE_W-1:0] bus, int pin, logic [63:0] entry);
    logic [CODE_W-1:0] result;
    result = bus;
    result[pin*ENTRY_CODE_W +: ENTRY_CODE_W] = entry[ENTRY_CODE_W-1:0];
    return result;
  endfunction

  function automatic logic [CODE_W-1:0] all64_bus();
    logic [CODE_W-1:0] bus;
    logic [63:0] entry;
    entry = all64_entry();
    for (int p = 0; p < PINS; p++)
      bus[p*ENTRY_CODE_W +: ENTRY_CODE_W] = entry[ENTRY_CODE_W-1:0];
    return bus;
  endfunction

  // Level bits of one trit: 0..2, or 3 for a bubble
  function automatic logic [1:0] trit_bits(int trit);
    case (trit)
      0: return 2'b00;
      1: return 2'b01;
      2: return 2'b11;
      default: return 2'b10;
    endcase
  endfunction

  // Build the 63 bits of one pin from three pattern values (0..2186) and the error signs
  function automatic logic [62:0] pin_bits(int value0, int value1, int value2, logic [20:0] error_signs);
    logic [62:0] bits;
    int values [3];
    int rest;
    int symbol;
    bits = '0;
    values[0] = value0;
    values[1] = value1;
    values[2] = value2;
    for (int g = 0; g < 3; g++) begin
      rest = values[g];
      for (int i = 6; i >= 0; i--) begin
        symbol = 7*g + i;
        bits[3*symbol +: 2] = trit_bits(rest % 3);
        bits[3*symbol + 2] = error_signs[symbol];
        rest = rest / 3;
      end
    end
    return bits;
  endfunction

  // Turn symbol k of a pin into a bubble
  function automatic logic [62:0] put_bubble(logic [62:0] bits, int symbol);
    logic [62:0] result;
    result = bits;
    result[3*symbol +: 2] = 2'b10;
    return result;
  endfunction

  // Decode one pin: 33 data bits, and the number of groups in error
  function automatic logic [32:0] decode_pin(logic [62:0] bits, output int errors);
    logic [32:0] data;
    int value;
    bit bubble;
    logic [1:0] level;
    data = '0;
    errors = 0;
    for (int g = 0; g < 3; g++) begin
      value = 0;
      bubble = 0;
      for (int i = 0; i < 7; i++) begin
        level = bits[3*(7*g + i) +: 2];
        case (level)
          2'b00: value = value * 3;
          2'b01: value = value * 3 + 1;
          2'b11: value = value * 3 + 2;
          default: begin
            value = value * 3 + 1;
            bubble = 1;
          end
        endcase
      end
      if (value < 2048)
        data[11*g +: 11] = 11'(value);
      if (value >= 2048 || bubble)
        errors++;
    end
    return data;
  endfunction

  // Decode a sample into the 264-bit word and the code errors per pin
  function automatic logic [263:0] decode_sample(logic [503:0] sample, output logic [15:0] errors);
    logic [263:0] word;
    int pin_errors;
    word = '0;
    errors = '0;
    for (int p = 0; p < PINS; p++) begin
      word[33*p +: 33] = decode_pin(sample[63*p +: 63], pin_errors);
      errors[2*p +: 2] = 2'(pin_errors);
    end
    return word;
  endfunction

  function automatic int popcount64(logic [63:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 64; i++)
      count += int'(value[i]);
    return count;
  endfunction

endpackage

module dqrx_tb;

  import dqrx_tb_pkg::*;

  // word-clock sources
  localparam int SRC_RANDOM = 0;
  localparam int SRC_ERRORS = 1;
  localparam int SRC_VECTOR = 2;
  localparam int SRC_TRAIN = 3;

  // PHY drive modes
  localparam int MODE_IDLE = 0;
  localparam int MODE_STREAM = 1;
  localparam int MODE_SCRIPT = 2;

  // read-ready patterns
  localparam int RR_ON = 0;
  localparam int RR_SPARSE = 1;
  localparam int RR_OFF = 2;
  localparam int RR_TOGGLE = 3;

  localparam real DRIVE_DELAY = 0.1;
  localparam real RESET_LENGTH = 16.0;
  localparam real RESET_MARGIN = 24.0;
  localparam int SWITCH_QUIET = 8;
  localparam int REG_TIMEOUT = 40000;

  typedef struct packed {
    logic [255:0] data;
    int unsigned read_id;
    int unsigned index;
  } expected_atom_t;

  typedef struct packed {
    int words;
    int gap;
  } segment_t;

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
  logic [35:0] scan_out;
  logic [503:0] phy_sample [4];
  logic [3:0] phy_valid;
  logic [CODE_W-1:0] phy_code [4];
  logic [255:0] rr_data [4];
  logic [3:0] rr_valid;
  logic [3:0] rr_ready;
  logic reg_req;
  logic reg_we;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;

  dqrx_top dut (
    .wclk_f0(wclk_f[0]),
    .wclk_f1(wclk_f[1]),
    .wclk_f2(wclk_f[2]),
    .wclk_f3(wclk_f[3]),
    .wclk_h0(wclk_h[0]),
    .wclk_h1(wclk_h[1]),
    .wclk_h2(wclk_h[2]),
    .wclk_h3(wclk_h[3]),
    .core_clk(core_clk),
    .scan_clk(scan_clk),
    .rst_core_n(rst_core_n),
    .rst_wclk_n0(rst_wclk_n[0]),
    .rst_wclk_n1(rst_wclk_n[1]),
    .rst_wclk_n2(rst_wclk_n[2]),
    .rst_wclk_n3(rst_wclk_n[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .phy_sample0(phy_sample[0]),
    .phy_sample1(phy_sample[1]),
    .phy_sample2(phy_sample[2]),
    .phy_sample3(phy_sample[3]),
    .phy_valid0(phy_valid[0]),
    .phy_valid1(phy_valid[1]),
    .phy_valid2(phy_valid[2]),
    .phy_valid3(phy_valid[3]),
    .phy_code0(phy_code[0]),
    .phy_code1(phy_code[1]),
    .phy_code2(phy_code[2]),
    .phy_code3(phy_code[3]),
    .rr_data0(rr_data[0]),
    .rr_data1(rr_data[1]),
    .rr_data2(rr_data[2]),
    .rr_data3(rr_data[3]),
    .rr_valid0(rr_valid[0]),
    .rr_valid1(rr_valid[1]),
    .rr_valid2(rr_valid[2]),
    .rr_valid3(rr_valid[3]),
    .rr_ready0(rr_ready[0]),
    .rr_ready1(rr_ready[1]),
    .rr_ready2(rr_ready[2]),
    .rr_ready3(rr_ready[3]),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  // run settings

  string test_name;
  int unsigned seed;
  real period_f;
  real period_core;
  real phase_f [4];
  real phase_core;
  int error_count;
  int repeats [string];

  // Report every distinct message, repeats only three times
  function automatic void fail(string message);
    error_count++;
    if (!repeats.exists(message))
      repeats[message] = 0;
    repeats[message]++;
    if (repeats[message] <= 3 && error_count <= 200)
      $display("BENCH FAIL [%0.3f ns] %s", $realtime, message);
    if (repeats[message] == 4)
      $display("BENCH FAIL [%0.3f ns] (further repeats of the last message not shown)", $realtime);
  endfunction

  function automatic void note(string message);
    $display("[%10.3f ns] %s", $realtime, message);
  endfunction

  // xorshift generators: 0 test thread, 1..4 PHY channels, 5 read-ready
  longint unsigned rng_state [6];

  function automatic longint unsigned rand64(int stream);
    longint unsigned x;
    x = rng_state[stream];
    x = x ^ (x >> 12);
    x = x ^ (x << 25);
    x = x ^ (x >> 27);
    rng_state[stream] = x;
    return x * 64'h2545F4914F6CDD1D;
  endfunction

  function automatic int urand(int stream, int range);
    return int'((rand64(stream) >> 16) % longint'(range));
  endfunction

  function automatic int urange(int stream, int low, int high);
    return low + urand(stream, high - low + 1);
  endfunction

  // clocks

  task automatic run_word_clock(int n);
    longint k;
    real half;
    real target;
    half = period_f / 2.0;
    k = 0;
    forever begin
      target = phase_f[n] + real'(k) * half;
      #(target - $realtime);
      wclk_f[n] = ~wclk_f[n];
      if (wclk_f[n])
        wclk_h[n] = ~wclk_h[n];
      k++;
    end
  endtask

  task automatic run_core_clock();
    longint k;
    real half;
    real target;
    half = period_core / 2.0;
    k = 0;
    forever begin
      target = phase_core + real'(k) * half;
      #(target - $realtime);
      core_clk = ~core_clk;
      k++;
    end
  endtask

  // expected atoms and read bookkeeping

  expected_atom_t expected [4][$];
  int read_policy [int unsigned];
  int read_delivered [int unsigned];
  int unsigned next_read_id;
  int unsigned current_read [4];
  logic [95:0] residue [4][8];
  int residue_count [4];
  int unsigned atom_index [4];
  bit check_atoms [4];
  int default_policy [4];
  longint atoms_delivered [4];
  longint atoms_lost [4];
  longint atoms_dropped [4];
  longint atoms_generated [4];
  longint errors_expected [4][8];
  real lossy_until [4];

  function automatic void start_read(int n, int policy);
    next_read_id++;
    current_read[n] = next_read_id;
    read_policy[next_read_id] = policy;
    read_delivered[next_read_id] = 0;
    for (int p = 0; p < PINS; p++)
      residue[n][p] = '0;
    residue_count[n] = 0;
    atom_index[n] = 0;
  endfunction

  function automatic void pack_word(int n, logic [263:0] word);
    expected_atom_t atom;
    for (int p = 0; p < PINS; p++)
      residue[n][p] = residue[n][p] | ({63'b0, word[33*p +: 33]} << residue_count[n]);
    residue_count[n] += 33;
    while (residue_count[n] >= 32) begin
      for (int p = 0; p < PINS; p++) begin
        atom.data[32*p +: 32] = residue[n][p][31:0];
        residue[n][p] = residue[n][p] >> 32;
      end
      atom.read_id = current_read[n];
      atom.index = atom_index[n];
      atom_index[n]++;
      residue_count[n] -= 32;
      expected[n].push_back(atom);
      atoms_generated[n]++;
    end
  endfunction

  function automatic int drop_read(int n, int unsigned read_id);
    int count;
    count = 0;
    while (expected[n].size() > 0 && expected[n][0].read_id == read_id) begin
      void'(expected[n].pop_front());
      count++;
    end
    return count;
  endfunction

  function automatic string slice_diff(logic [255:0] want, logic [255:0] got);
    string text;
    text = "";
    for (int p = 0; p < PINS; p++)
      if (want[32*p +: 32] != got[32*p +: 32])
        text = {text, $sformatf(" pin%0d exp %08h got %08h", p, want[32*p +: 32], got[32*p +: 32])};
    return text;
  endfunction

  // Match one delivered atom against the expected stream of its channel
  function automatic void deliver(int n, logic [255:0] data);
    expected_atom_t head;
    int policy;
    int found;
    atoms_delivered[n]++;
    if (!check_atoms[n])
      return;
    forever begin
      if (expected[n].size() == 0) begin
        fail($sformatf("ch%0d: unexpected atom %h", n, data));
        return;
      end
      head = expected[n][0];
      policy = read_policy[head.read_id];
      if (policy == POL_NONE) begin
        if (head.data == data)
          fail($sformatf("ch%0d: atom %0d of read %0d delivered, but that read began while the channel was in reset",
                         n, head.index, head.read_id));
        atoms_lost[n] += drop_read(n, head.read_id);
        if (head.data == data)
          return;
        continue;
      end
      if (head.data == data) begin
        void'(expected[n].pop_front());
        read_delivered[head.read_id]++;
        return;
      end
      if (policy == POL_PREFIX || (policy == POL_ALL_OR_NONE && read_delivered[head.read_id] == 0)) begin
        atoms_lost[n] += drop_read(n, head.read_id);
        continue;
      end
      found = -1;
      for (int i = 1; i < expected[n].size() && i < 40; i++)
        if (expected[n][i].data == data && found < 0)
          found = i;
      if (found > 0) begin
        fail($sformatf("ch%0d: %0d atom(s) missing before atom %0d of read %0d (policy %0d)",
                       n, found, expected[n][found].index, expected[n][found].read_id, policy));
        for (int i = 0; i <= found; i++)
          void'(expected[n].pop_front());
      end else begin
        fail($sformatf("ch%0d: atom %0d of read %0d wrong:%s", n, head.index, head.read_id, slice_diff(head.data, data)));
        void'(expected[n].pop_front());
      end
      return;
    end
  endfunction

  // Every undelivered atom of the channel may now be lost
  function automatic void mark_reset(int n, real release_time);
    for (int i = 0; i < expected[n].size(); i++) begin
      if (read_policy[expected[n][i].read_id] == POL_FULL || read_policy[expected[n][i].read_id] == POL_ALL_OR_NONE)
        read_policy[expected[n][i].read_id] = POL_PREFIX;
    end
    if (read_policy.exists(current_read[n]))
      if (read_policy[current_read[n]] == POL_FULL || read_policy[current_read[n]] == POL_ALL_OR_NONE)
        read_policy[current_read[n]] = POL_PREFIX;
    lossy_until[n] = release_time + RESET_MARGIN;
  endfunction

  // PHY model

  int phy_mode [4];
  int phy_source [4];
  bit phy_low [4];
  bit auto_script [4];
  segment_t script [4][$];
  int segment_left [4];
  int gap_left [4];
  bit driven_valid [4];
  real wclk_edge [4];
  longint wclk_edges [4];
  longint words_sent [4];

  // forced read at the first edge after a reset release
  bit force_armed [4];
  real force_time [4];
  int force_policy [4];
  int pending_policy [4];

  // error injection in percent of groups
  int bubble_percent;
  int invalid_percent;

  // Drive random bits on phy_sample while phy_valid is low, because only
  // valid words may reach the decoder, the loops and the counters
  bit idle_noise;

  // comparator and error-sign ones per pin and field
  bit tally_on [4];
  longint tally [4][8][3];
  longint tally_words [4];

  // vector source
  logic [503:0] vector_samples [0:2047];
  int vector_count;
  int vector_position [4];
  longint vector_first_edge [4];

  // training source: swept code index, crossing code per pin, error-sign pattern
  int train_kind [4];
  int train_cross [4][8];
  logic [20:0] train_signs [4][8];

  // step comparators: fixed ones below the crossing code and from it on
  bit train_abrupt [4];
  int train_below [4][8];
  int train_above [4][8];

  function automatic real phy_period(int n);
    return phy_low[n] ? 2.0 * period_f : period_f;
  endfunction

  function automatic int train_ones(int n, int pin);
    int code;
    int ones;
    code = int'(phy_code[n][(pin*NCODES + TAPS + train_kind[n])*7 +: 7]);
    if (train_abrupt[n])
      return code < train_cross[n][pin] ? train_below[n][pin] : train_above[n][pin];
    ones = code - train_cross[n][pin] + 11;
    if (ones < 0)
      ones = 0;
    if (ones > 21)
      ones = 21;
    return ones;
  endfunction

  function automatic logic [503:0] make_sample(int n);
    logic [503:0] sample;
    logic [62:0] bits;
    logic [20:0] signs;
    int values [3];
    int roll;
    int ones;
    logic [20:0] swept;
    sample = '0;
    case (phy_source[n])
      SRC_VECTOR: begin
        sample = vector_samples[vector_position[n]];
        vector_position[n]++;
      end
      SRC_TRAIN: begin
        for (int p = 0; p < PINS; p++) begin
          ones = train_ones(n, p);
          swept = 21'((64'd1 << ones) - 1);
          bits = '0;
          for (int k = 0; k < 21; k++) begin
            case (train_kind[n])
              0: begin
                bits[3*k] = 1'b1;
                bits[3*k + 1] = swept[k];
                bits[3*k + 2] = train_signs[n][p][k];
              end
              1: begin
                bits[3*k] = swept[k];
                bits[3*k + 2] = train_signs[n][p][k];
              end
              default: begin
                bits[3*k] = 1'b1;
                bits[3*k + 2] = swept[k];
              end
            endcase
          end
          sample[63*p +: 63] = bits;
        end
      end
      default: begin
        for (int p = 0; p < PINS; p++) begin
          signs = 21'(rand64(1 + n));
          for (int g = 0; g < 3; g++) begin
            values[g] = urand(1 + n, 2048);
            if (phy_source[n] == SRC_ERRORS) begin
              roll = urand(1 + n, 100);
              if (roll < invalid_percent)
                values[g] = 2048 + urand(1 + n, 139);
            end
          end
          bits = pin_bits(values[0], values[1], values[2], signs);
          if (phy_source[n] == SRC_ERRORS) begin
            for (int g = 0; g < 3; g++) begin
              roll = urand(1 + n, 100);
              if (roll < bubble_percent) begin
                bits = put_bubble(bits, 7*g + urand(1 + n, 7));
                if (urand(1 + n, 3) == 0)
                  bits = put_bubble(bits, 7*g + urand(1 + n, 7));
              end
            end
          end
          sample[63*p +: 63] = bits;
        end
      end
    endcase
    return sample;
  endfunction

  function automatic void drive_idle(int n);
    logic [503:0] noise;
    phy_valid[n] = 1'b0;
    noise = '0;
    if (idle_noise)
      for (int i = 0; i < 8; i++)
        noise[64*i +: 64] = rand64(1 + n);
    phy_sample[n] = noise;
    driven_valid[n] = 1'b0;
  endfunction

  function automatic void tally_sample(int n, logic [503:0] sample);
    tally_words[n]++;
    for (int p = 0; p < PINS; p++)
      for (int f = 0; f < 3; f++)
        for (int k = 0; k < 21; k++)
          tally[n][p][f] += longint'(sample[63*p + 3*k + f]);
  endfunction

  function automatic void drive_word(int n);
    logic [503:0] sample;
    logic [263:0] word;
    logic [15:0] errors;
    int policy;
    if (phy_source[n] == SRC_VECTOR && vector_position[n] == 0)
      vector_first_edge[n] = wclk_edges[n] + 1;
    sample = make_sample(n);
    phy_sample[n] = sample;
    phy_valid[n] = 1'b1;
    if (!driven_valid[n]) begin
      if (pending_policy[n] >= 0)
        policy = pending_policy[n];
      else if ($realtime < lossy_until[n])
        policy = POL_ALL_OR_NONE;
      else
        policy = default_policy[n];
      pending_policy[n] = -1;
      start_read(n, policy);
    end
    driven_valid[n] = 1'b1;
    words_sent[n]++;
    if (tally_on[n])
      tally_sample(n, sample);
    if (check_atoms[n]) begin
      word = decode_sample(sample, errors);
      pack_word(n, word);
      for (int p = 0; p < PINS; p++)
        errors_expected[n][p] += longint'(errors[2*p +: 2]);
    end
  endfunction

  function automatic void next_segment(int n);
    segment_t segment;
    if (phy_mode[n] == MODE_STREAM) begin
      segment_left[n] = 1 << 30;
      return;
    end
    if (phy_mode[n] != MODE_SCRIPT)
      return;
    if (script[n].size() == 0 && auto_script[n]) begin
      segment.words = urange(1 + n, 8, 48);
      segment.gap = urange(1 + n, 1, 4);
      script[n].push_back(segment);
    end
    if (script[n].size() > 0) begin
      segment = script[n].pop_front();
      segment_left[n] = segment.words;
      gap_left[n] = segment.gap;
    end
  endfunction

  // One word-clock step of the channel's PHY
  function automatic void phy_drive(int n);
    real next_edge;
    next_edge = wclk_edge[n] + phy_period(n);
    if (force_armed[n]) begin
      if (next_edge > force_time[n]) begin
        force_armed[n] = 0;
        pending_policy[n] = force_policy[n];
        segment_left[n] = 32;
        gap_left[n] = 1;
      end else if (next_edge + phy_period(n) > force_time[n]) begin
        segment_left[n] = 0;
        gap_left[n] = 0;
        drive_idle(n);
        return;
      end
    end
    if (segment_left[n] == 0 && gap_left[n] == 0)
      next_segment(n);
    if (segment_left[n] > 0) begin
      drive_word(n);
      segment_left[n]--;
    end else begin
      drive_idle(n);
      if (gap_left[n] > 0)
        gap_left[n]--;
    end
  endfunction

  function automatic bit phy_busy(int n);
    return segment_left[n] > 0 || gap_left[n] > 0 || script[n].size() > 0 || phy_mode[n] == MODE_STREAM;
  endfunction

  // code monitor

  logic [CODE_W-1:0] code_last [4];
  logic [CODE_W-1:0] code_before [4];
  real code_change_time [4];
  int quiet [4];
  longint code_changes [4];

  // first changes after arming
  bit capture_armed [4];
  int capture_count [4];
  logic [CODE_W-1:0] capture_value [4][2];
  real capture_time [4][2];

  // reload to all 64 after a core reset
  bit watch_all64 [4];
  real all64_time [4];

  // rate-switch detection
  bit switch_armed [4];
  int switch_state [4];
  real switch_last_change [4];
  real switch_load_time [4];
  real switch_resume_time [4];
  logic [CODE_W-1:0] switch_frozen [4];
  logic [CODE_W-1:0] switch_before [4];
  logic [CODE_W-1:0] switch_loaded [4];

  // code trace for the model comparison
  bit trace_on [4];
  logic [CODE_W-1:0] trace [4][0:2559];
  int trace_length [4];

  function automatic void code_monitor(int n);
    logic [CODE_W-1:0] now_code;
    longint relative;
    now_code = phy_code[n];
    if (trace_on[n] && wclk_edges[n] >= vector_first_edge[n] && vector_first_edge[n] > 0) begin
      relative = wclk_edges[n] - vector_first_edge[n];
      if (relative < 2560) begin
        trace[n][relative] = now_code;
        trace_length[n] = int'(relative) + 1;
      end
    end
    if (watch_all64[n] && now_code == all64_bus()) begin
      watch_all64[n] = 0;
      all64_time[n] = wclk_edge[n];
    end
    if (now_code == code_last[n]) begin
      quiet[n]++;
      return;
    end
    if (switch_armed[n]) begin
      if (switch_state[n] == 0 && quiet[n] >= SWITCH_QUIET) begin
        switch_last_change[n] = code_change_time[n];
        switch_frozen[n] = code_last[n];
        switch_before[n] = code_before[n];
        switch_loaded[n] = now_code;
        switch_load_time[n] = wclk_edge[n];
        switch_state[n] = 1;
      end else if (switch_state[n] == 1) begin
        switch_resume_time[n] = wclk_edge[n];
        switch_state[n] = 2;
        switch_armed[n] = 0;
      end
    end
    if (capture_armed[n] && capture_count[n] < 2) begin
      capture_value[n][capture_count[n]] = now_code;
      capture_time[n][capture_count[n]] = wclk_edge[n];
      capture_count[n]++;
    end
    code_before[n] = code_last[n];
    code_last[n] = now_code;
    code_change_time[n] = wclk_edge[n];
    quiet[n] = 0;
    code_changes[n]++;
  endfunction

  // throughput window
  bit window_on;
  longint window_atoms [4];
  longint window_edges [4];

  function automatic void phy_step(int n);
    wclk_edges[n]++;
    if (window_on)
      window_edges[n]++;
    code_monitor(n);
    if (phy_low[n] && !wclk_h[n])
      return;
    phy_drive(n);
  endfunction

  for (genvar g = 0; g < 4; g++) begin : phy
    initial begin
      forever begin
        @(posedge wclk_f[g]);
        wclk_edge[g] = $realtime;
        #(DRIVE_DELAY);
        phy_step(g);
      end
    end
  end

  // core-clock side: read return, register master, reset checks

  int rr_mode [4];
  bit rr_held [4];
  logic [255:0] rr_held_data [4];
  bit monitors_on;
  real core_edge;
  longint core_cycles;

  real core_reset_start;
  real core_reset_end;
  int core_release_edges;

  // register master
  int reg_posted;
  int reg_done;
  int reg_state;
  int reg_wait;
  bit post_we;
  logic [15:0] post_addr;
  logic [31:0] post_wdata;
  real post_not_before;
  logic [31:0] reg_result;
  real reg_ack_time;

  // word-side partition writes, reported by the handshake checks where they are bound
  bit write_probe;
  bit write_log_on;
  real write_time [4][$];
  int write_address [4][$];

  function automatic void probe_attached();
    write_probe = 1;
  endfunction

  function automatic void partition_written(int n, int address);
    if (!write_log_on)
      return;
    write_time[n].push_back($realtime);
    write_address[n].push_back(address);
  endfunction

  function automatic void core_step();
    bit transfer;
    core_cycles++;

    // check ports in reset
    if (!rst_core_n && core_edge > core_reset_start + 0.01) begin
      if (|rr_valid)
        fail($sformatf("rr_valid %b while rst_core_n is asserted", rr_valid));
      if (reg_ack)
        fail("reg_ack while rst_core_n is asserted");
    end
    if (rst_core_n && core_edge > core_reset_end && core_release_edges < 1000) begin
      core_release_edges++;
      if (core_release_edges <= 2 && reg_ack)
        fail($sformatf("reg_ack at core edge %0d after the reset release, while the synchronized reset is still active",
                       core_release_edges));
    end

    // read return
    for (int n = 0; n < 4; n++) begin
      case (rr_mode[n])
        RR_ON: rr_ready[n] = 1'b1;
        RR_SPARSE: rr_ready[n] = (urand(5, 100) != 0);
        RR_OFF: rr_ready[n] = 1'b0;
        default: rr_ready[n] = ~rr_ready[n];
      endcase
      transfer = rr_valid[n] && rr_ready[n] && monitors_on;

      // an offered atom stays until it is taken
      if (rr_held[n] && rst_core_n && (!rr_valid[n] || rr_data[n] != rr_held_data[n]))
        fail($sformatf("ch%0d: rr_valid or rr_data changed while rr_ready was low", n));
      rr_held[n] = rr_valid[n] && !rr_ready[n] && monitors_on && rst_core_n;
      rr_held_data[n] = rr_data[n];
      if (transfer) begin
        deliver(n, rr_data[n]);
        if (window_on)
          window_atoms[n]++;
      end
    end

    // register master
    if (reg_state == 2) begin
      if (reg_ack)
        fail("reg_ack high for more than one cycle");
      reg_req = 1'b0;
      reg_state = 0;
    end else if (reg_state == 1) begin
      if (reg_ack) begin
        reg_result = reg_rdata;
        reg_ack_time = core_edge;
        reg_done++;
        reg_state = 2;
      end else begin
        reg_wait++;
        if (reg_wait == REG_TIMEOUT)
          fail($sformatf("register access to %04h not acknowledged in %0d cycles", reg_addr, REG_TIMEOUT));
      end
    end else if (reg_ack && monitors_on) begin
      fail("reg_ack without a request (an access performed twice?)");
    end
    if (reg_state == 0 && reg_posted != reg_done && core_edge + period_core > post_not_before) begin
      reg_req = 1'b1;
      reg_we = post_we;
      reg_addr = post_addr;
      reg_wdata = post_wdata;
      reg_wait = 0;
      reg_state = 1;
    end
  endfunction

  initial begin
    forever begin
      @(posedge core_clk);
      core_edge = $realtime;
      #(DRIVE_DELAY);
      core_step();
    end
  end

  // register access

  task automatic reg_access(bit we, logic [15:0] address, logic [31:0] wdata, output logic [31:0] rdata);
    post_we = we;
    post_addr = address;
    post_wdata = wdata;
    reg_posted++;
    wait (reg_done == reg_posted);
    rdata = reg_result;
  endtask

  task automatic reg_write(logic [15:0] address, logic [31:0] wdata);
    logic [31:0] unused;
    reg_access(1'b1, address, wdata, unused);
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] rdata);
    reg_access(1'b0, address, '0, rdata);
  endtask

  task automatic reg_expect(logic [15:0] address, logic [31:0] want, logic [31:0] mask, string what);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) != (want & mask))
      fail($sformatf("%s: register %04h reads %08h, expected %08h (mask %08h)", what, address, value, want, mask));
  endtask

  task automatic read64(logic [15:0] low_address, output logic [63:0] value);
    logic [31:0] low;
    logic [31:0] high;
    reg_read(low_address, low);
    reg_read(low_address + 16'd1, high);
    value = {high, low};
  endtask

  task automatic write64(logic [15:0] low_address, logic [63:0] value);
    reg_write(low_address, value[31:0]);
    reg_write(low_address + 16'd1, value[63:32]);
  endtask

  task automatic part_read(int n, int address, output logic [63:0] value);
    read64(part_addr(n, address, 0), value);
  endtask

  task automatic part_write(int n, int address, logic [63:0] value);
    write64(part_addr(n, address, 0), value);
  endtask

  task automatic store_read(int entry, output logic [63:0] value);
    read64(store_addr(entry, 0), value);
  endtask

  task automatic store_write(int entry, logic [63:0] value);
    write64(store_addr(entry, 0), value);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_word(int n, int cycles);
    repeat (cycles) @(posedge wclk_f[n]);
  endtask

  // Poll until the sequencer is idle, init is done and no reload is pending
  task automatic wait_seq_idle(string what, int limit = 400);
    logic [31:0] status;
    int polls;
    polls = 0;
    forever begin
      reg_read(REG_SEQ_STATUS, status);
      if (status[0] == 1'b0 && status[1] == 1'b1 && status[7:4] == 4'h0)
        break;
      polls++;
      if (polls > limit) begin
        fail($sformatf("%s: sequencer still busy, SEQ_STATUS %08h", what, status));
        break;
      end
      wait_core(20);
    end
  endtask

  // resets

  task automatic wclk_reset(int n, bit forced_read);
    real release_time;
    release_time = $realtime + RESET_LENGTH;
    mark_reset(n, release_time);
    if (forced_read) begin
      force_time[n] = release_time;
      force_policy[n] = POL_NONE;
      force_armed[n] = 1;
    end
    rst_wclk_n[n] = 1'b0;
    #(RESET_LENGTH);
    rst_wclk_n[n] = 1'b1;
  endtask

  task automatic core_reset(real length = RESET_LENGTH);
    real release_time;
    release_time = $realtime + length;
    for (int n = 0; n < 4; n++)
      mark_reset(n, release_time);
    core_reset_start = $realtime;
    core_reset_end = release_time;
    core_release_edges = 0;
    rst_core_n = 1'b0;
    #(length);
    rst_core_n = 1'b1;
  endtask

  task automatic all_reset(bit forced_read);
    real release_time;
    release_time = $realtime + RESET_LENGTH;
    for (int n = 0; n < 4; n++) begin
      mark_reset(n, release_time);
      if (forced_read) begin
        force_time[n] = release_time;
        force_policy[n] = POL_NONE;
        force_armed[n] = 1;
      end
    end
    core_reset_start = $realtime;
    core_reset_end = release_time;
    core_release_edges = 0;
    rst_core_n = 1'b0;
    rst_wclk_n = 4'h0;
    #(RESET_LENGTH);
    rst_core_n = 1'b1;
    rst_wclk_n = 4'hf;
  endtask

  // Random point inside a cycle of the given clock
  task automatic random_phase(int stream);
    @(posedge core_clk);
    #(0.001 * real'(urange(stream, 20, 800)));
  endtask

  // store model

  logic [63:0] store_model [128];

  task automatic store_put(int entry, logic [63:0] value);
    store_write(entry, value);
    store_model[entry] = value;
  endtask

  function automatic logic [63:0] random_entry(int stream, bit valid);
    logic [63:0] entry;
    entry = rand64(stream) & code_mask();
    entry[63] = valid;
    return entry;
  endfunction

  // Codes that a load of this channel at this rate must give
  function automatic logic [CODE_W-1:0] stored_state(int n, int rate);
    logic [CODE_W-1:0] bus;
    logic [63:0] live;
    logic [63:0] baseline;
    bus = all64_bus();
    for (int p = 0; p < PINS; p++) begin
      live = store_model[store_index(n, p, rate, 1)];
      baseline = store_model[store_index(n, p, rate, 0)];
      if (live[63])
        bus = set_pin_entry(bus, p, live);
      else if (baseline[63])
        bus = set_pin_entry(bus, p, baseline);
    end
    return bus;
  endfunction

  task automatic check_store(int first, int last, string what);
    logic [63:0] value;
    for (int e = first; e <= last; e++) begin
      store_read(e, value);
      if (value != store_model[e])
        fail($sformatf("%s: store entry %0d reads %016h, expected %016h", what, e, value, store_model[e]));
    end
  endtask

  // traffic helpers

  task automatic stream_all(int source);
    for (int n = 0; n < 4; n++) begin
      phy_source[n] = source;
      phy_mode[n] = MODE_STREAM;
    end
  endtask

  task automatic stop_channel(int n);
    phy_mode[n] = MODE_IDLE;
    auto_script[n] = 0;
    script[n].delete();
    segment_left[n] = 0;
    gap_left[n] = 0;
  endtask

  task automatic stop_all();
    for (int n = 0; n < 4; n++)
      stop_channel(n);
  endtask

  task automatic add_segment(int n, int words, int gap);
    segment_t segment;
    segment.words = words;
    segment.gap = gap;
    phy_mode[n] = MODE_SCRIPT;
    script[n].push_back(segment);
  endtask

  function automatic bit deliverable_left(int n);
    for (int i = 0; i < expected[n].size(); i++)
      if (read_policy[expected[n][i].read_id] == POL_FULL)
        return 1;
    return 0;
  endfunction

  // Wait for the PHY scripts to finish and the atoms to come out
  task automatic drain(string what);
    longint last;
    int still;
    int waited;
    waited = 0;
    while ((phy_busy(0) || phy_busy(1) || phy_busy(2) || phy_busy(3)) && waited < 200000) begin
      wait_core(10);
      waited += 10;
    end
    still = 0;
    waited = 0;
    while (waited < 20000) begin
      last = atoms_delivered[0] + atoms_delivered[1] + atoms_delivered[2] + atoms_delivered[3];
      wait_core(20);
      waited += 20;
      if (last != atoms_delivered[0] + atoms_delivered[1] + atoms_delivered[2] + atoms_delivered[3])
        still = 0;
      else
        still += 20;
      if (still >= 300)
        break;
      if (still >= 60 && expected[0].size() == 0 && expected[1].size() == 0 && expected[2].size() == 0 && expected[3].size() == 0)
        break;
    end
    for (int n = 0; n < 4; n++) begin
      if (!check_atoms[n])
        continue;
      while (expected[n].size() > 0) begin
        if (read_policy[expected[n][0].read_id] == POL_FULL
            || (read_policy[expected[n][0].read_id] == POL_ALL_OR_NONE && read_delivered[expected[n][0].read_id] > 0)) begin
          fail($sformatf("%s: ch%0d: %0d atom(s) never delivered, first is atom %0d of read %0d",
                         what, n, expected[n].size(), expected[n][0].index, expected[n][0].read_id));
          expected[n].delete();
        end else if (read_policy[expected[n][0].read_id] == POL_HEAD) begin
          void'(expected[n].pop_front());
          atoms_dropped[n]++;
        end else begin
          atoms_lost[n] += drop_read(n, expected[n][0].read_id);
        end
      end
    end
    note($sformatf("%s: drained; delivered %0d/%0d/%0d/%0d atoms, lost to resets %0d/%0d/%0d/%0d", what,
                   atoms_delivered[0], atoms_delivered[1], atoms_delivered[2], atoms_delivered[3],
                   atoms_lost[0], atoms_lost[1], atoms_lost[2], atoms_lost[3]));
  endtask

  // Read a channel's error counters and compare with the bench's count
  task automatic check_errcnt(int n, string what);
    logic [31:0] value;
    longint want;
    for (int p = 0; p < PINS; p++) begin
      reg_read(part_addr(n, P_ERRCNT + p, 0), value);
      want = errors_expected[n][p];
      if (want > 64'hffffffff)
        want = 64'hffffffff;
      if (longint'(value) != want)
        fail($sformatf("%s: ch%0d ERRCNT[%0d] reads %0d, expected %0d", what, n, p, value, want));
    end
  endtask

  // code checks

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

  function automatic bit small_step(logic [CODE_W-1:0] from_bus, logic [CODE_W-1:0] to_bus);
    int delta;
    for (int i = 0; i < 8 * NCODES; i++) begin
      delta = int'(to_bus[7*i +: 7]) - int'(from_bus[7*i +: 7]);
      if (delta > 1 || delta < -1)
        return 0;
    end
    return 1;
  endfunction

  task automatic arm_capture(int n);
    capture_count[n] = 0;
    capture_armed[n] = 1;
  endtask

  // After a word-clock reset: codes must come back to the stored state first
  task automatic check_reload(int n, logic [CODE_W-1:0] want, string what);
    int waited;
    waited = 0;
    while (capture_count[n] == 0 && waited < 6000) begin
      wait_core(10);
      waited += 10;
    end
    if (capture_count[n] == 0) begin
      fail($sformatf("%s: ch%0d codes never changed after the reset", what, n));
      return;
    end
    if (want == all64_bus()) begin
      if (!small_step(all64_bus(), capture_value[n][0]))
        fail($sformatf("%s: ch%0d first code change after the reset is not an adaptation step from 64:%s",
                       what, n, code_text(capture_value[n][0])));
      else
        note($sformatf("%s: ch%0d stored state is all 64, adaptation resumed at %0.1f ns", what, n, capture_time[n][0]));
    end else if (capture_value[n][0] != want) begin
      fail($sformatf("%s: ch%0d codes after the reset\n    got %s\n    exp %s", what, n,
                     code_text(capture_value[n][0]), code_text(want)));
    end else begin
      note($sformatf("%s: ch%0d reloaded its stored codes at %0.1f ns", what, n, capture_time[n][0]));
    end
  endtask

  // rate switch

  real worst_switch_cycles;

  // Saved state: 1 the codes held after the freeze, 0 those before, -1 not seen yet
  int save_policy;

  task automatic rate_switch(int new_rate, bit full_readback, string what);
    logic [CODE_W-1:0] want [4];
    logic [63:0] value;
    logic [63:0] frozen;
    logic [63:0] earlier;
    int old_rate;
    int waited;
    real cycles;
    real new_period;
    old_rate = 1 - new_rate;
    new_period = new_rate ? 2.0 * period_f : period_f;
    for (int n = 0; n < 4; n++) begin
      want[n] = stored_state(n, new_rate);
      switch_state[n] = 0;
      switch_armed[n] = 1;
    end
    reg_write(REG_RATE, 32'(new_rate));
    waited = 0;
    while (waited < 30000 && !(switch_state[0] == 2 && switch_state[1] == 2 && switch_state[2] == 2 && switch_state[3] == 2)) begin
      wait_core(10);
      waited += 10;
    end
    wait_seq_idle(what);
    reg_expect(REG_RATE, {24'h0, {4{new_rate[0]}}, 3'b000, new_rate[0]}, 32'h000000f1, what);
    for (int n = 0; n < 4; n++) begin
      switch_armed[n] = 0;
      if (switch_state[n] != 2) begin
        fail($sformatf("%s: ch%0d no freeze and load seen on phy_code (state %0d)", what, n, switch_state[n]));
        continue;
      end
      if (switch_loaded[n] != want[n])
        fail($sformatf("%s: ch%0d codes after the load\n    got %s\n    exp %s", what, n,
                       code_text(switch_loaded[n]), code_text(want[n])));
      cycles = (switch_resume_time[n] - switch_last_change[n]) / new_period;
      if (cycles > worst_switch_cycles)
        worst_switch_cycles = cycles;
      if (cycles > 64.0)
        fail($sformatf("%s: ch%0d adaptation stopped for %0.1f cycles of the new word clock (last change %0.3f ns, first update after the load %0.3f ns)",
                       what, n, cycles, switch_last_change[n], switch_resume_time[n]));

      // saved state in the live entry of the old rate
      for (int p = 0; p < PINS; p++) begin
        frozen = pin_entry(switch_frozen[n], p) | (64'h1 << 63);
        earlier = pin_entry(switch_before[n], p) | (64'h1 << 63);
        if (save_policy < 0 || full_readback || urand(0, 6) == 0) begin
          store_read(store_index(n, p, old_rate, 1), value);
          if (value != frozen && value != earlier) begin
            fail($sformatf("%s: ch%0d pin%0d live entry of rate %0d reads %016h, expected the frozen codes %016h (or %016h)",
                           what, n, p, old_rate, value, frozen, earlier));
            value = frozen;
          end else if (save_policy < 0 && frozen != earlier) begin
            save_policy = value == frozen ? 1 : 0;
            note($sformatf("%s: saved states are the codes %s the freeze", what, save_policy ? "held after" : "from the cycle of"));
          end
        end else begin
          value = save_policy ? frozen : earlier;
        end
        store_model[store_index(n, p, old_rate, 1)] = value;
      end
    end
  endtask

  // tests

  task automatic test_workload();
    real start_time;
    real lowest;
    real figure;
    note("workload: streams on all four channels");
    stream_all(SRC_RANDOM);
    wait_core(800);
    for (int n = 0; n < 4; n++) begin
      window_atoms[n] = 0;
      window_edges[n] = 0;
    end
    start_time = $realtime;
    $display("FIGURE workload_start_ns %0.1f", start_time);
    window_on = 1;
    wait_core(3200);
    window_on = 0;
    lowest = 1.0e9;
    for (int n = 0; n < 4; n++) begin
      figure = 32.0 * real'(window_atoms[n]) / real'(window_edges[n]);
      note($sformatf("workload: ch%0d %0d atoms in %0d word-clock cycles, %0.3f per 32", n,
                     window_atoms[n], window_edges[n], figure));
      if (figure < lowest)
        lowest = figure;
    end
    $display("FIGURE atoms_per_32_wclk %0.3f", lowest);
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    if (lowest < 32.9)
      fail($sformatf("workload: lowest channel returns %0.3f atoms per 32 word-clock cycles", lowest));
    stop_all();
    drain("workload");
    for (int n = 0; n < 4; n++)
      check_errcnt(n, "workload");
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    wait_core(800);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
  endtask

  task automatic test_low_rate();
    logic [63:0] status;
    note("low_rate: loads and overrides at the high rate, no traffic");
    override_trials("high rate");
    note("low_rate: switch to WCLK_H");
    reg_write(REG_RATE, 32'h1);
    wait_seq_idle("low_rate switch");
    reg_expect(REG_RATE, 32'h000000f1, 32'h000000f1, "low_rate");
    for (int n = 0; n < 4; n++) begin
      part_read(n, P_STATUS, status);
      if (status[3] != 1'b1)
        fail($sformatf("low_rate: ch%0d STATUS %016h does not show the low rate", n, status));
    end
    for (int n = 0; n < 4; n++) begin
      phy_low[n] = 1;
      phy_source[n] = SRC_RANDOM;
      for (int r = 0; r < 10; r++)
        add_segment(n, r == 0 ? 32 : urange(0, 1, 70), urange(0, 1, 5));
      add_segment(n, 400, 2);
    end
    drain("low_rate traffic");
    for (int n = 0; n < 4; n++)
      check_errcnt(n, "low_rate");
    note("low_rate: loads and overrides on WCLK_H, no traffic");
    override_trials("low rate");
    note("low_rate: back to WCLK_F");
    reg_write(REG_RATE, 32'h0);
    wait_seq_idle("high_rate switch");
    reg_expect(REG_RATE, 32'h00000000, 32'h000000f1, "low_rate return");
    for (int n = 0; n < 4; n++) begin
      phy_low[n] = 0;
      add_segment(n, 64, 3);
      add_segment(n, 33, 3);
    end
    drain("high-rate traffic after the return");
  endtask

  task automatic test_rate_switch();
    int switches;
    int entry;
    int rate;
    note("rate_switch: GAIN 0 and stored states");
    for (int n = 0; n < 4; n++) begin
      part_write(n, P_GAIN, 64'h0);
      check_atoms[n] = 0;
    end
    for (int n = 0; n < 4; n++)
      for (int p = 0; p < PINS; p++)
        for (int r = 0; r < 2; r++)
          store_put(store_index(n, p, r, 0), random_entry(0, urand(0, 4) != 0));
    stream_all(SRC_RANDOM);
    wait_core(200);
    rate = 0;
    switches = 0;
    worst_switch_cycles = 0.0;
    while (switches < 10) begin
      // change a few stored states between switches
      for (int i = 0; i < 4; i++) begin
        entry = urand(0, 128);
        store_put(entry, random_entry(0, urand(0, 3) != 0));
      end
      wait_core(urange(0, 10, 150));
      random_phase(0);
      rate = 1 - rate;
      rate_switch(rate, 0, $sformatf("rate_switch %0d to %s", switches, rate ? "low" : "high"));
      switches++;
      note($sformatf("rate_switch: %0d switches, worst stop %0.1f new-clock cycles", switches, worst_switch_cycles));
    end
    stop_all();
    check_store(0, 127, "rate_switch final store");
    $display("rate_switch: worst interval %0.1f cycles", worst_switch_cycles);
  endtask

  task automatic test_resets();
    logic [63:0] value;
    logic [31:0] word;
    logic [CODE_W-1:0] want;
    real release_time;
    note("resets: stored states and traffic");
    for (int n = 0; n < 4; n++)
      for (int p = 0; p < PINS; p++) begin
        store_put(store_index(n, p, 0, 0), random_entry(0, p != 7));
        store_put(store_index(n, p, 0, 1), random_entry(0, p < 3));
      end
    for (int n = 0; n < 4; n++) begin
      phy_source[n] = SRC_RANDOM;
      phy_mode[n] = MODE_SCRIPT;
      auto_script[n] = 1;
    end

    // word-clock resets one at a time
    for (int n = 0; n < 4; n++) begin
      wait_core(urange(0, 150, 400));
      random_phase(0);
      want = stored_state(n, 0);
      note($sformatf("resets: rst_wclk_n%0d for %0.1f ns", n, RESET_LENGTH));
      release_time = $realtime + RESET_LENGTH;
      fork
        wclk_reset(n, 1);
        begin
          #(2.0);
          part_read(n, P_GAIN, value);
          if (reg_ack_time < release_time)
            fail($sformatf("resets: ch%0d partition access acknowledged during its word-clock reset", n));
          if (value != 64'h666)
            fail($sformatf("resets: ch%0d GAIN after its word-clock reset reads %016h", n, value));
        end
        begin
          #(RESET_LENGTH - 0.001);
          if (phy_code[n] != all64_bus())
            fail($sformatf("resets: ch%0d codes during its word-clock reset:%s", n, code_text(phy_code[n])));
          #(0.001);
          arm_capture(n);
        end
      join
      check_reload(n, want, "resets");
      wait_seq_idle("resets reload");
    end

    // word-clock reset of each idle channel
    for (int n = 0; n < 4; n++)
      idle_reset(n);

    // core reset alone
    wait_core(urange(0, 150, 400));
    random_phase(0);
    note("resets: rst_core_n alone");
    release_time = $realtime + RESET_LENGTH;
    post_not_before = release_time;
    fork
      core_reset();
      begin
        #(1.0);
        reg_read(REG_ID, word);
        if (word != ID_VALUE)
          fail($sformatf("resets: ID read after the core reset gives %08h", word));
      end
      begin
        #(RESET_LENGTH - 0.001);
        for (int n = 0; n < 4; n++) begin
          if (phy_code[n] == all64_bus())
            fail($sformatf("resets: ch%0d codes went to the reset value during a core reset", n));
          watch_all64[n] = 1;
        end
      end
    join
    post_not_before = 0.0;
    for (int n = 0; n < 4; n++)
      for (int p = 0; p < PINS; p++)
        for (int r = 0; r < 2; r++) begin
          store_model[store_index(n, p, r, 0)] = '0;
          store_model[store_index(n, p, r, 1)] = '0;
        end
    wait_seq_idle("resets core reload");
    wait_core(50);
    for (int n = 0; n < 4; n++) begin
      if (watch_all64[n])
        fail($sformatf("resets: ch%0d was not reloaded from the cleared store after the core reset", n));
      watch_all64[n] = 0;
    end
    check_store(0, 7, "resets store after core reset");
    for (int n = 0; n < 4; n++)
      reg_expect(REG_OVERFLOW + 16'(n), 32'h0, 32'hffffffff, "resets OVERFLOW");

    // word-clock reset at each step of a partition write
    for (int k = 0; k < 8; k++)
      reset_during_write(k % 4, k);

    // all resets together
    wait_core(urange(0, 150, 400));
    random_phase(0);
    note("resets: all resets together");
    release_time = $realtime + RESET_LENGTH;
    post_not_before = release_time;
    fork
      all_reset(1);
      begin
        #(1.0);
        store_read(5, value);
        if (value != 64'h0)
          fail($sformatf("resets: store entry 5 after the common reset reads %016h", value));
      end
      begin
        #(RESET_LENGTH - 0.001);
        for (int n = 0; n < 4; n++) begin
          if (phy_code[n] != all64_bus())
            fail($sformatf("resets: ch%0d codes during the common reset:%s", n, code_text(phy_code[n])));
        end
        #(0.001);
        for (int n = 0; n < 4; n++)
          arm_capture(n);
      end
    join
    post_not_before = 0.0;
    for (int n = 0; n < 4; n++)
      check_reload(n, all64_bus(), "resets common");
    wait_seq_idle("resets common reload");
    stop_all();
    drain("resets");

    // word-clock reset in every cycle of a partition write, at both rates
    reset_sweep(urand(0, 4), "high rate");
    note("resets: switch to WCLK_H");
    reg_write(REG_RATE, 32'h1);
    wait_seq_idle("resets switch to WCLK_H");
    reg_expect(REG_RATE, 32'h000000f1, 32'h000000f1, "resets switch to WCLK_H");
    for (int n = 0; n < 4; n++)
      phy_low[n] = 1;
    reset_sweep(urand(0, 4), "low rate");
  endtask

  // Word-clock reset of an idle channel whose registers all hold other values
  task automatic idle_reset(int n);
    logic [63:0] value;
    logic [63:0] enables;
    logic [CODE_W-1:0] want;
    string what;
    what = $sformatf("resets: ch%0d idle reset", n);
    stop_channel(n);
    phy_source[n] = SRC_ERRORS;
    bubble_percent = 20;
    invalid_percent = 10;
    part_write(n, P_CMD, CMD_WINDOW_OPEN);
    add_segment(n, 40, 2);
    while (phy_busy(n))
      wait_core(10);
    wait_core(60);
    for (int p = 0; p < PINS; p++)
      part_write(n, P_OVERRIDE + p, random_entry(0, 1'b0));
    enables = rand64(0);
    enables[63:8*NCODES] = '0;
    part_write(n, P_OVERRIDE_EN, enables);
    part_write(n, P_GAIN, 64'(rand64(0) & 64'hfff));
    part_write(n, P_CMD, CMD_FREEZE_SAVE);
    check_errcnt(n, what);
    wait_core(20);
    if (phy_code[n] == all64_bus())
      note($sformatf("%s: codes already at the reset value before the reset", what));
    want = stored_state(n, 0);
    fork
      wclk_reset(n, 0);
      begin
        #(RESET_LENGTH - 0.001);
        if (phy_code[n] != all64_bus())
          fail($sformatf("%s: codes at the end of the reset:%s", what, code_text(phy_code[n])));
        #(0.001);
        arm_capture(n);
      end
    join
    for (int p = 0; p < PINS; p++)
      errors_expected[n][p] = 0;
    check_reload(n, want, what);
    wait_seq_idle("resets idle reload");

    // check the reset values
    for (int p = 0; p < PINS; p++) begin
      part_read(n, P_OVERRIDE + p, value);
      if (value != all64_entry())
        fail($sformatf("%s: OVERRIDE[%0d] reads %016h", what, p, value));
      part_read(n, P_SAVE + p, value);
      if (value != 64'h0)
        fail($sformatf("%s: SAVE[%0d] reads %016h, expected 0", what, p, value));
      part_read(n, P_TRAIN + p, value);
      if (value != 64'h0)
        fail($sformatf("%s: TRAIN[%0d] reads %016h", what, p, value));
      part_read(n, P_SHADOW + p, value);
      if (value != pin_entry(want, p))
        fail($sformatf("%s: SHADOW[%0d] reads %016h, the reload wrote %016h", what, p, value, pin_entry(want, p)));
    end
    check_errcnt(n, what);
    part_read(n, P_OVERRIDE_EN, value);
    if (value != 64'h0)
      fail($sformatf("%s: OVERRIDE_EN reads %016h", what, value));
    part_read(n, P_GAIN, value);
    if (value != 64'h666)
      fail($sformatf("%s: GAIN reads %016h", what, value));
    part_read(n, P_STATUS, value);
    if (value[3:0] != 4'b0000)
      fail($sformatf("%s: STATUS reads %016h", what, value));
    bubble_percent = 0;
    invalid_percent = 0;
    phy_source[n] = SRC_RANDOM;
    phy_mode[n] = MODE_SCRIPT;
    auto_script[n] = 1;
  endtask

  // Assert a word-clock reset a given number of core cycles into a GAIN write of that channel
  task automatic reset_during_write(int n, int delay);
    logic [63:0] value;
    logic [11:0] gain;
    wait_seq_idle("resets before a partition write");
    gain = 12'(urange(0, 1, 12'h5ff));
    reg_write(part_addr(n, P_GAIN, 0), 32'(gain));
    fork
      reg_write(part_addr(n, P_GAIN, 1), 32'h0);
      begin
        wait (reg_state == 1);
        wait_core(delay);
        #(0.001 * real'(urange(0, 20, 800)));
        wclk_reset(n, 0);
      end
    join
    part_read(n, P_GAIN, value);
    if (value != 64'(gain) && value != 64'h666)
      fail($sformatf("resets: ch%0d GAIN write met by a reset %0d cycles in reads %016h, written %03h", n, delay, value, gain));
    note($sformatf("resets: ch%0d reset %0d cycles into a partition write, GAIN reads %03h", n, delay, value[11:0]));
    wait_seq_idle("resets after a partition write");
    part_write(n, P_GAIN, 64'h666);
  endtask

  // Word-clock reset of one channel in every core cycle of a high-half GAIN
  // write, from the cycle in which reg_req rises to the reg_ack cycle
  task automatic reset_sweep(int n, string rate_name);
    logic [63:0] value;
    logic [31:0] word;
    logic [11:0] gain;
    logic [11:0] held;
    logic [11:0] want;
    logic [11:0] other_gain [4];
    logic [63:0] other_enable [4];
    real start;
    real edge_time;
    real assert_time;
    real release_time;
    int ack_cycle;
    int first_ack;
    int last_ack;
    bit early;
    bit ack_first;
    int written_before;
    int written_during;
    int written_after;
    int count_before;
    int count_after_ack;
    int count_after;
    int count_twice;
    int count_early;
    int count_late;
    string what;
    string outcome;
    what = $sformatf("resets: %s ch%0d", rate_name, n);

    // other channels hold values of their own
    for (int m = 0; m < 4; m++) begin
      if (m == n)
        continue;
      other_gain[m] = 12'(urange(0, 0, 12'hfff));
      if (other_gain[m] == 12'h666)
        other_gain[m] = 12'h999;
      other_enable[m] = rand64(0);
      other_enable[m][63:8*NCODES] = '0;
      part_write(m, P_GAIN, 64'(other_gain[m]));
      part_write(m, P_OVERRIDE_EN, other_enable[m]);
    end

    // Clear AUTO_RELOAD for the sweep, because a reload after every reset
    // would take most of its time. The resets 0 to 7 cycles into a write
    // above keep it set.
    wait_seq_idle(what);
    reg_write(REG_AUTO_RELOAD, 32'h0);

    // find the reg_ack cycle of an undisturbed write
    first_ack = 1 << 30;
    last_ack = 0;
    for (int r = 0; r < 4; r++) begin
      reg_write(part_addr(n, P_GAIN, 0), 32'h666);
      fork
        reg_write(part_addr(n, P_GAIN, 1), 32'h0);
        begin
          wait (reg_state == 1);
          start = core_edge;
        end
      join
      ack_cycle = int'((reg_ack_time - start) / period_core);
      if (ack_cycle < first_ack)
        first_ack = ack_cycle;
      if (ack_cycle > last_ack)
        last_ack = ack_cycle;
      wait_core(urange(0, 0, 5));
    end
    note($sformatf("%s: undisturbed GAIN write acknowledged in cycle %0d to %0d", what, first_ack, last_ack));

    held = 12'h666;
    count_before = 0;
    count_after_ack = 0;
    count_after = 0;
    count_twice = 0;
    count_early = 0;
    count_late = 0;
    for (int cycle = 0; cycle <= last_ack; cycle++) begin
      reg_read(REG_SEQ_STATUS, word);
      if (word[0])
        fail($sformatf("%s: sequencer busy before the write of cycle %0d, SEQ_STATUS %08h", what, cycle, word));
      do
        gain = 12'(urange(0, 0, 12'hfff));
      while (gain == 12'h666 || gain == held);
      reg_write(part_addr(n, P_GAIN, 0), 32'(gain));
      for (int m = 0; m < 4; m++) begin
        write_time[m].delete();
        write_address[m].delete();
      end
      write_log_on = 1;

      // reset in the chosen cycle at a random point of it
      fork
        reg_write(part_addr(n, P_GAIN, 1), 32'h0);
        begin
          wait (reg_state == 1);
          start = core_edge;
          edge_time = start;
          if (cycle > 0) begin
            wait_core(cycle);
            edge_time = $realtime;
          end
          #(edge_time + 0.001 * real'(urange(0, 150, 750)) - $realtime);
          assert_time = $realtime;
          release_time = assert_time + RESET_LENGTH;
          wclk_reset(n, 0);
        end
      join
      ack_cycle = int'((reg_ack_time - start) / period_core);

      // An access taken before the reset is complete, and the reset then
      // clears GAIN. Any other access completes after the reset.
      early = reg_ack_time < release_time;
      ack_first = reg_ack_time < assert_time;
      want = early ? 12'h666 : gain;
      part_read(n, P_GAIN, value);
      if (value != 64'(want))
        fail($sformatf("%s: reset in cycle %0d, reg_ack in cycle %0d, GAIN reads %016h, expected %03h (written %03h)",
                       what, cycle, ack_cycle, value, want, gain));
      reg_read(part_addr(n, P_OVERRIDE_EN, 0), word);
      if (word != 32'h0)
        fail($sformatf("%s: reset in cycle %0d, OVERRIDE_EN reads %08h after the reset", what, cycle, word));
      write_log_on = 0;
      held = value[11:0];
      if (early)
        count_early++;
      else
        count_late++;

      // count the writes that the word side performed
      outcome = early ? "GAIN at its reset value" : "GAIN written";
      if (write_probe) begin
        written_before = 0;
        written_during = 0;
        written_after = 0;
        for (int m = 0; m < 4; m++)
          for (int i = 0; i < write_time[m].size(); i++) begin
            if (m == n && write_address[m][i] == P_GAIN) begin
              if (write_time[m][i] < assert_time)
                written_before++;
              else if (write_time[m][i] <= release_time)
                written_during++;
              else
                written_after++;
            end else begin
              fail($sformatf("%s: reset in cycle %0d, ch%0d register %02h written at %0.3f ns", what, cycle, m,
                             write_address[m][i], write_time[m][i]));
            end
          end
        if (written_during > 0)
          fail($sformatf("%s: reset in cycle %0d, GAIN written while the channel was in reset", what, cycle));
        if (early ? (written_before != 1 || written_after != 0) : (written_before > 1 || written_after != 1))
          fail($sformatf("%s: reset in cycle %0d, reg_ack in cycle %0d, GAIN written %0d time(s) before the reset and %0d after it",
                         what, cycle, ack_cycle, written_before, written_after));
        if (early) begin
          count_before++;
          if (ack_first)
            count_after_ack++;
          outcome = "written before the reset only";
        end else if (written_before == 1) begin
          count_twice++;
          outcome = "written before the reset and again after it";
        end else begin
          count_after++;
          outcome = "written after the reset only";
        end
      end
      note($sformatf("%s: reset in cycle %0d, reg_ack in cycle %0d, GAIN reads %03h, %s", what, cycle, ack_cycle,
                     value[11:0], outcome));
    end

    // other channels untouched
    for (int m = 0; m < 4; m++) begin
      if (m == n)
        continue;
      part_read(m, P_GAIN, value);
      if (value != 64'(other_gain[m]))
        fail($sformatf("%s: ch%0d GAIN reads %016h after the sweep, expected %03h", what, m, value, other_gain[m]));
      part_read(m, P_OVERRIDE_EN, value);
      if (value != other_enable[m])
        fail($sformatf("%s: ch%0d OVERRIDE_EN reads %016h after the sweep, expected %016h", what, m, value, other_enable[m]));
    end

    // reload the channel once
    reg_write(REG_AUTO_RELOAD, 32'h1);
    wait_seq_idle(what);

    // every outcome must have been met
    if (write_probe) begin
      $display("resets: %s sweep on ch%0d, reset in cycles 0 to %0d: write performed before the reset only %0d (reset after reg_ack %0d), after it only %0d, twice %0d",
               rate_name, n, last_ack, count_before, count_after_ack, count_after, count_twice);
      if (count_before == 0 || count_after == 0 || count_twice == 0)
        fail($sformatf("%s: the sweep missed an outcome (before %0d, after %0d, twice %0d)", what, count_before,
                       count_after, count_twice));
    end else begin
      $display("resets: %s sweep on ch%0d, reset in cycles 0 to %0d: acknowledged before the reset ended %0d, after it %0d (no write probe, word side not counted)",
               rate_name, n, last_ack, count_early, count_late);
      if (count_early == 0 || count_late == 0)
        fail($sformatf("%s: the sweep missed an outcome (acknowledged before the release %0d, after it %0d)", what,
                       count_early, count_late));
    end
  endtask

  // Expected log entry of one step, for some window word count
  function automatic bit log_matches(logic [63:0] entry, int ones [8], int scale, int words_low, int words_high, output int words);
    bit good;
    longint count;
    for (int w = words_low; w <= words_high; w++) begin
      good = 1;
      for (int p = 0; p < PINS; p++) begin
        count = (longint'(w) * longint'(ones[p]));
        if (count > 65535)
          count = 65535;
        count = count >> scale;
        if (count > 255)
          count = 255;
        if (entry[8*p +: 8] != 8'(count))
          good = 0;
      end
      if (good) begin
        words = w;
        return 1;
      end
    end
    return 0;
  endfunction

  task automatic train_sweep(int n, int kind, int start, int step, int steps, int window, int scale, bit to_baseline, bit probe);
    int eff_step;
    int eff_steps;
    int eff_window;
    int done_steps;
    int code;
    int ones [8];
    int found_code [8];
    bit found [8];
    int words_low;
    int words_high;
    int words;
    int sign_ones [8];
    logic [63:0] value;
    logic [31:0] word;
    logic [31:0] status;
    logic [31:0] result_lo;
    logic [31:0] result_hi;
    logic [63:0] before_enable;
    string what;
    what = $sformatf("training ch%0d kind %0d", n, kind);
    eff_step = step == 0 ? 1 : step;
    eff_steps = steps == 0 ? 1 : (steps > 128 ? 128 : steps);
    eff_window = window == 0 ? 1 : window;
    done_steps = 0;
    for (int s = 0; s < eff_steps; s++)
      if (start + s * eff_step <= 127)
        done_steps = s + 1;
    for (int p = 0; p < PINS; p++) begin
      train_cross[n][p] = start - 4 + urange(0, 0, (done_steps - 1) * eff_step + 8);
      if (p == 6)
        train_cross[n][p] = 127 + 12;
      train_signs[n][p] = 21'(rand64(0));
      sign_ones[p] = popcount64({43'b0, train_signs[n][p]});
    end
    train_kind[n] = kind;
    phy_source[n] = SRC_TRAIN;
    phy_mode[n] = MODE_STREAM;
    part_read(n, P_OVERRIDE_EN, before_enable);
    reg_write(REG_TRAIN_CFG0, 32'(start) | (32'(step) << 8) | (32'(steps) << 16));
    reg_write(REG_TRAIN_CFG1, 32'(window) | (32'(scale) << 16));
    wait_core(20);
    note($sformatf("%s: start %0d step %0d steps %0d window %0d scale %0d", what, start, step, steps, window, scale));
    reg_write(REG_TRAIN_START, 32'(n) | (32'(kind) << 2) | (32'(to_baseline) << 4));

    // a log read during the sweep must wait for the sequencer
    if (probe) begin
      reg_read(log_addr(done_steps - 1, 0), word);
      reg_read(REG_SEQ_STATUS, status);
      if (status[0])
        fail($sformatf("%s: log read acknowledged while the sequencer is still busy", what));
    end
    wait_seq_idle(what);

    // expected words per window
    words_low = int'(real'(eff_window) * period_core / period_f) - 3;
    if (words_low < 1)
      words_low = 1;
    words_high = int'(real'(eff_window) * period_core / period_f) + 30;
    reg_expect(REG_LOG_COUNT, 32'(done_steps), 32'hffffffff, what);
    for (int p = 0; p < PINS; p++) begin
      found[p] = 0;
      found_code[p] = 0;
    end
    for (int s = 0; s < done_steps; s++) begin
      code = start + s * eff_step;
      for (int p = 0; p < PINS; p++) begin
        ones[p] = code - train_cross[n][p] + 11;
        if (ones[p] < 0)
          ones[p] = 0;
        if (ones[p] > 21)
          ones[p] = 21;
        if (!found[p] && ones[p] >= 11) begin
          found[p] = 1;
          found_code[p] = code;
        end
      end
      read64(log_addr(s, 0), value);
      if (probe && s == done_steps - 1 && value[31:0] != word)
        fail($sformatf("%s: log entry read during the sweep gave %08h, final %08h", what, word, value[31:0]));
      if (!log_matches(value, ones, scale, words_low, words_high, words))
        fail($sformatf("%s: log entry %0d (code %0d) reads %016h; no window of %0d..%0d words gives it (ones %p)",
                       what, s, code, value, words_low, words_high, ones));
    end

    // result and found bits
    reg_read(REG_RESULT_LO, result_lo);
    reg_read(REG_RESULT_HI, result_hi);
    reg_read(REG_SEQ_STATUS, status);
    for (int p = 0; p < PINS; p++) begin
      if (status[16 + p] != found[p])
        fail($sformatf("%s: SEQ_STATUS %08h found bit of pin %0d, expected %0d", what, status, p, found[p]));
      if (p < 4 && status[12 + p] != found[p])
        fail($sformatf("%s: SEQ_STATUS %08h found bit [%0d], expected %0d", what, status, 12 + p, found[p]));
      if (found[p]) begin
        word = p < 4 ? result_lo : result_hi;
        if (int'(word[8*(p%4) +: 7]) != found_code[p])
          fail($sformatf("%s: result of pin %0d is %0d, expected %0d", what, p, word[8*(p%4) +: 7], found_code[p]));
      end
    end

    // counters of the last window
    for (int p = 0; p < PINS; p++) begin
      part_read(n, P_TRAIN + p, value);
      words = int'(value[63:48]);
      code = start + (done_steps - 1) * eff_step;
      ones[p] = code - train_cross[n][p] + 11;
      if (ones[p] < 0)
        ones[p] = 0;
      if (ones[p] > 21)
        ones[p] = 21;
      if (words < words_low || words > words_high)
        fail($sformatf("%s: TRAIN[%0d] counted %0d words in a window of %0d core cycles", what, p, words, eff_window));
      case (kind)
        0: if (value[15:0] != 16'(21 * words) || value[31:16] != 16'(ones[p] * words) || value[47:32] != 16'(sign_ones[p] * words))
             fail($sformatf("%s: TRAIN[%0d] = %016h, expected lo %0d up %0d es %0d per word", what, p, value, 21, ones[p], sign_ones[p]));
        1: if (value[15:0] != 16'(ones[p] * words) || value[31:16] != 16'(0) || value[47:32] != 16'(sign_ones[p] * words))
             fail($sformatf("%s: TRAIN[%0d] = %016h, expected lo %0d up 0 es %0d per word", what, p, value, ones[p], sign_ones[p]));
        default: if (value[15:0] != 16'(21 * words) || value[31:16] != 16'(0) || value[47:32] != 16'(ones[p] * words))
             fail($sformatf("%s: TRAIN[%0d] = %016h, expected lo 21 up 0 es %0d per word", what, p, value, ones[p]));
      endcase
    end

    // override enables restored
    part_read(n, P_OVERRIDE_EN, value);
    if (value != before_enable)
      fail($sformatf("%s: OVERRIDE_EN after the sweep %016h, before it %016h", what, value, before_enable));

    // baseline update
    if (to_baseline)
      for (int p = 0; p < PINS; p++)
        if (found[p])
          store_model[store_index(n, p, 0, 0)] = set_field(store_model[store_index(n, p, 0, 0)], TAPS + kind, 7'(found_code[p]))
                                                 | (64'h1 << 63);
    for (int p = 0; p < PINS; p++) begin
      store_read(store_index(n, p, 0, 0), value);
      if (value != store_model[store_index(n, p, 0, 0)])
        fail($sformatf("%s: baseline of pin %0d reads %016h, expected %016h", what, p, value, store_model[store_index(n, p, 0, 0)]));
    end
    stop_channel(n);
    phy_source[n] = SRC_RANDOM;
  endtask

  // TRAIN counters of every pin of every channel against random words
  task automatic check_train_counts();
    logic [63:0] value;
    logic [63:0] want;
    longint count;
    note("training: TRAIN counters with random words and bubbles on every channel");
    idle_noise = 1;
    bubble_percent = 25;
    invalid_percent = 10;
    for (int n = 0; n < 4; n++) begin
      part_write(n, P_CMD, CMD_WINDOW_OPEN);
      tally_words[n] = 0;
      for (int p = 0; p < PINS; p++)
        for (int f = 0; f < 3; f++)
          tally[n][p][f] = 0;
      tally_on[n] = 1;
    end

    // write with bit 3 set while the window is open
    for (int n = 0; n < 4; n++) begin
      part_write(n, P_SHADOW + 3, 64'hffff_ffff_ffff_fff8);
      part_read(n, P_STATUS, value);
      if (value[1] != 1'b1)
        fail($sformatf("training: ch%0d STATUS %016h, window closed by a SHADOW write", n, value));
    end
    for (int n = 0; n < 4; n++) begin
      phy_source[n] = SRC_ERRORS;
      for (int r = 0; r < 4; r++)
        add_segment(n, urange(0, 20, 60), urange(0, 1, 6));
    end
    while (phy_busy(0) || phy_busy(1) || phy_busy(2) || phy_busy(3))
      wait_core(10);
    wait_core(20);
    for (int n = 0; n < 4; n++) begin
      tally_on[n] = 0;
      part_write(n, P_CMD, CMD_WINDOW_CLOSE);
      add_segment(n, 20, 2);
    end
    drain("training counters");
    for (int n = 0; n < 4; n++)
      for (int p = 0; p < PINS; p++) begin
        part_read(n, P_TRAIN + p, value);
        want = '0;
        for (int f = 0; f < 3; f++) begin
          count = tally[n][p][f] > 65535 ? 65535 : tally[n][p][f];
          want[16*f +: 16] = 16'(count);
        end
        want[63:48] = 16'(tally_words[n]);
        if (value != want)
          fail($sformatf("training: ch%0d TRAIN[%0d] reads %016h, expected %016h (lo, up, es ones and %0d words)",
                         n, p, value, want, tally_words[n]));
      end
    for (int n = 0; n < 4; n++)
      part_write(n, P_SHADOW + 3, all64_entry());
    bubble_percent = 0;
    invalid_percent = 0;
    idle_noise = 0;
  endtask

  task automatic test_training();
    logic [63:0] value;
    note("training: baselines and an unrelated override");
    for (int p = 0; p < PINS; p++)
      store_put(store_index(0, p, 0, 0), random_entry(0, p % 2 == 0));
    part_write(0, P_OVERRIDE + 5, all64_entry());
    part_write(0, P_OVERRIDE_EN, 64'h1 << 5);
    train_sweep(0, 0, 16, 5, 7, 32, 1, 1, 1);
    train_sweep(1, 1, 90, 7, 200, 24, 0, 0, 1);
    train_sweep(3, 2, 30, 0, 0, 0, 0, 1, 0);
    part_write(0, P_OVERRIDE_EN, 64'h0);
    drain("training");
    check_train_counts();
  endtask

  task automatic test_regs();
    logic [63:0] value;
    logic [63:0] shadow [8];
    logic [31:0] word;
    logic [CODE_W-1:0] codes;
    logic [15:0] unlisted [11];
    int part_unlisted [6];
    longint delivered_before [4];
    longint dropped_before [4];
    longint held [4];
    longint dropped [4];
    logic [31:0] overflow [4];
    note("regs: identification and top registers");
    reg_expect(REG_ID, ID_VALUE, 32'hffffffff, "ID");
    reg_expect(REG_CONFIG, 32'(TAPS) | (32'(NCODES) << 4), 32'hffffffff, "CONFIG");
    reg_expect(REG_SEQ_STATUS, 32'h2, 32'h000000f7, "SEQ_STATUS after init");
    reg_expect(REG_RATE, 32'h0, 32'h000000f1, "RATE after reset");
    reg_expect(REG_AUTO_RELOAD, 32'h1, 32'h1, "AUTO_RELOAD reset");
    reg_write(REG_AUTO_RELOAD, 32'h0);
    reg_expect(REG_AUTO_RELOAD, 32'h0, 32'h1, "AUTO_RELOAD write");
    reg_write(REG_AUTO_RELOAD, 32'h1);
    reg_expect(REG_LOG_COUNT, 32'h0, 32'hffffffff, "LOG_COUNT after reset");
    reg_write(REG_TRAIN_CFG0, 32'h00a5_0355);
    reg_expect(REG_TRAIN_CFG0, 32'h00a5_0355, 32'h00ff_077f, "TRAIN_CFG0");
    reg_write(REG_TRAIN_CFG1, 32'h0007_beef);
    reg_expect(REG_TRAIN_CFG1, 32'h0007_beef, 32'h000f_ffff, "TRAIN_CFG1");
    for (int n = 0; n < 4; n++)
      reg_expect(REG_OVERFLOW + 16'(n), 32'h0, 32'hffffffff, "OVERFLOW after reset");

    // read-only and unlisted top addresses
    reg_write(REG_ID, 32'h12345678);
    reg_expect(REG_ID, ID_VALUE, 32'hffffffff, "ID after a write");
    reg_write(REG_LOG_COUNT, 32'h55);
    reg_expect(REG_LOG_COUNT, 32'h0, 32'hffffffff, "LOG_COUNT after a write");
    part_unlisted = '{'h24, 'h25, 'h27, 'h38, 'h3c, 'h3f};
    unlisted = '{16'h000b, 16'h000f, 16'h0014, 16'h00ff, 16'h0fff, 16'h1400, 16'h2100, 16'h3200, 16'h4000, 16'h8000, 16'hffff};
    foreach (unlisted[i]) begin
      reg_write(unlisted[i], 32'hffffffff);
      reg_expect(unlisted[i], 32'h0, 32'hffffffff, "unlisted address");
    end
    reg_expect(REG_RATE, 32'h0, 32'h000000f1, "RATE after unlisted writes");
    reg_write(REG_RATE, 32'h0);
    reg_expect(REG_SEQ_STATUS, 32'h2, 32'h00000007, "SEQ_STATUS after writing the current rate");

    // partition window
    note("regs: partition window");
    part_read(1, P_GAIN, value);
    if (value != 64'h666)
      fail($sformatf("GAIN reset reads %016h", value));
    reg_write(part_addr(1, P_GAIN, 0), 32'h123);
    part_read(1, P_GAIN, value);
    if (value != 64'h666)
      fail($sformatf("GAIN changed by a staged low half: %016h", value));
    reg_write(part_addr(1, P_GAIN, 1), 32'h0);
    part_read(1, P_GAIN, value);
    if (value != 64'h123)
      fail($sformatf("GAIN after the high half reads %016h, expected 0000000000000123", value));
    part_write(1, P_GAIN, 64'h666);
    part_read(1, P_CMD, value);
    if (value != 64'h0)
      fail($sformatf("CMD reads %016h", value));
    part_read(1, P_STATUS, value);
    if (value[3:0] != 4'b0000)
      fail($sformatf("STATUS after reset and reload reads %016h", value));
    for (int p = 0; p < PINS; p++) begin
      part_read(1, P_OVERRIDE + p, value);
      if (value != all64_entry())
        fail($sformatf("OVERRIDE[%0d] reset reads %016h", p, value));
      part_read(1, P_ERRCNT + p, value);
      if (value != 64'h0)
        fail($sformatf("ERRCNT[%0d] after reset reads %016h", p, value));
      part_read(1, P_TRAIN + p, value);
      if (value != 64'h0)
        fail($sformatf("TRAIN[%0d] after reset reads %016h", p, value));
    end
    for (int p = 0; p < PINS; p++) begin
      shadow[p] = random_entry(0, 1'b0);
      part_write(1, P_SHADOW + p, shadow[p] | 64'hfff0_0000_0000_0000 | ~code_mask());
      part_read(1, P_SHADOW + p, value);
      if (value != shadow[p])
        fail($sformatf("SHADOW[%0d] reads %016h, expected %016h", p, value, shadow[p]));
    end
    foreach (part_unlisted[i]) begin
      part_write(1, part_unlisted[i], 64'hffff_ffff_ffff_ffff);
      part_read(1, part_unlisted[i], value);
      if (value != 64'h0)
        fail($sformatf("partition address %02h reads %016h", part_unlisted[i], value));
    end

    // freeze, save, load
    part_write(1, P_CMD, CMD_FREEZE);
    part_read(1, P_STATUS, value);
    if (value[0] != 1'b1)
      fail($sformatf("STATUS after FREEZE reads %016h", value));
    wait_core(20);
    codes = phy_code[1];
    for (int p = 0; p < PINS; p++) begin
      part_read(1, P_LIVE + p, value);
      if (value != pin_entry(codes, p))
        fail($sformatf("LIVE[%0d] reads %016h, phy_code shows %016h", p, value, pin_entry(codes, p)));
    end
    part_write(1, P_LIVE, 64'h0);
    part_read(1, P_LIVE, value);
    if (value != pin_entry(codes, 0))
      fail($sformatf("LIVE[0] changed by a write: %016h", value));
    part_write(1, P_CMD, CMD_FREEZE_SAVE);
    part_read(1, P_STATUS, value);
    if (value[2:0] != 3'b101)
      fail($sformatf("STATUS after FREEZE_SAVE reads %016h", value));
    for (int p = 0; p < PINS; p++) begin
      part_read(1, P_SAVE + p, value);
      if (value != (pin_entry(codes, p) | (64'h1 << 63)))
        fail($sformatf("SAVE[%0d] reads %016h, expected %016h", p, value, pin_entry(codes, p) | (64'h1 << 63)));
    end
    part_write(1, P_CMD, CMD_INVALIDATE_SAVE);
    part_read(1, P_SAVE + 3, value);
    if (value[63] != 1'b0)
      fail($sformatf("SAVE[3] after INVALIDATE_SAVE reads %016h", value));
    part_write(1, P_CMD, CMD_FREEZE_SAVE | CMD_LOAD_RELEASE);
    part_read(1, P_STATUS, value);
    if (value[2:0] != 3'b100)
      fail($sformatf("STATUS after FREEZE_SAVE with LOAD_RELEASE reads %016h", value));
    wait_core(20);
    for (int p = 0; p < PINS; p++) begin
      part_read(1, P_LIVE + p, value);
      if (value != shadow[p])
        fail($sformatf("LIVE[%0d] after LOAD_RELEASE reads %016h, expected SHADOW %016h", p, value, shadow[p]));
      if (pin_entry(phy_code[1], p) != shadow[p])
        fail($sformatf("phy_code pin %0d after LOAD_RELEASE:%s", p, code_text(phy_code[1])));
    end
    part_read(1, P_SAVE + 6, value);
    if (value != (pin_entry(codes, 6) | (64'h1 << 63)))
      fail($sformatf("SAVE[6] after FREEZE_SAVE with LOAD_RELEASE reads %016h, expected the codes before the load %016h (SHADOW[6] is %016h)",
                     value, pin_entry(codes, 6) | (64'h1 << 63), shadow[6]));
    part_write(1, P_CMD, CMD_FREEZE | CMD_INVALIDATE_SAVE);
    part_write(1, P_CMD, CMD_RELEASE);
    part_read(1, P_STATUS, value);
    if (value[2:0] != 3'b000)
      fail($sformatf("STATUS after RELEASE reads %016h", value));
    part_write(1, P_CMD, CMD_WINDOW_OPEN);
    part_read(1, P_STATUS, value);
    if (value[1] != 1'b1)
      fail($sformatf("STATUS after WINDOW_OPEN reads %016h", value));
    part_write(1, P_CMD, CMD_WINDOW_CLOSE);
    part_read(1, P_STATUS, value);
    if (value[1] != 1'b0)
      fail($sformatf("STATUS after WINDOW_CLOSE reads %016h", value));

    // overrides reach phy_code
    note("regs: overrides");
    part_write(1, P_OVERRIDE + 2, set_field(all64_entry(), 1, 7'd5));
    part_write(1, P_OVERRIDE + 7, set_field(all64_entry(), NCODES - 1, 7'd120));
    part_write(1, P_OVERRIDE_EN, (64'h1 << (8 + 2)) | (64'h1 << ((NCODES - 1) * 8 + 7)));
    part_read(1, P_OVERRIDE_EN, value);
    if (value != ((64'h1 << (8 + 2)) | (64'h1 << ((NCODES - 1) * 8 + 7))))
      fail($sformatf("OVERRIDE_EN reads %016h", value));
    wait_core(20);
    codes = set_pin_entry(set_pin_entry(phy_code[1], 2, set_field(shadow[2], 1, 7'd5)), 7, set_field(shadow[7], NCODES - 1, 7'd120));
    for (int p = 0; p < PINS; p++)
      if (p != 2 && p != 7)
        codes = set_pin_entry(codes, p, shadow[p]);
    if (phy_code[1] != codes)
      fail($sformatf("phy_code with overrides\n    got %s\n    exp %s", code_text(phy_code[1]), code_text(codes)));
    part_write(1, P_OVERRIDE + 2, set_field(all64_entry(), 1, 7'd99));
    wait_core(20);
    if (phy_code[1][(2*NCODES + 1)*7 +: 7] != 7'd99)
      fail($sformatf("phy_code does not follow an OVERRIDE write:%s", code_text(phy_code[1])));
    part_read(1, P_LIVE + 2, value);
    if (value != shadow[2])
      fail($sformatf("LIVE[2] changed by an override: %016h", value));
    part_write(1, P_OVERRIDE_EN, 64'h0);
    wait_core(20);
    for (int p = 0; p < PINS; p++)
      if (pin_entry(phy_code[1], p) != shadow[p])
        fail($sformatf("phy_code after the overrides are cleared:%s", code_text(phy_code[1])));

    // holds on every channel, with traffic running
    note("regs: frozen and overridden codes with traffic running");
    for (int n = 0; n < 4; n++) begin
      phy_source[n] = SRC_RANDOM;
      phy_mode[n] = MODE_SCRIPT;
      auto_script[n] = 1;
    end
    for (int n = 0; n < 4; n++)
      check_hold(n);
    stop_all();
    drain("regs holds");

    // store and log windows
    note("regs: store and log windows");
    value = random_entry(0, 1'b1);
    store_put(5, value);
    check_store(5, 5, "store write");
    reg_write(store_addr(6, 0), 32'hdeadbeef);
    check_store(6, 6, "store staged low half");
    reg_write(store_addr(6, 1), 32'h8000_0155);
    store_model[6] = 64'h8000_0155_dead_beef;
    check_store(6, 6, "store committed by the high half");
    store_put(127, random_entry(0, 1'b1));
    store_put(0, 64'hffff_ffff_ffff_ffff);
    check_store(0, 0, "store entry 0");
    check_store(127, 127, "store entry 127");
    read64(log_addr(3, 0), value);
    write64(log_addr(3, 0), ~value);
    read64(log_addr(3, 0), shadow[0]);
    if (shadow[0] != value)
      fail($sformatf("log entry 3 changed by a write: %016h -> %016h", value, shadow[0]));

    // training kind 3 is rejected
    reg_write(REG_TRAIN_START, 32'hc);
    reg_read(REG_SEQ_STATUS, word);
    if (word[2] != 1'b1)
      fail($sformatf("TRAIN_START kind 3 not rejected, SEQ_STATUS %08h", word));
    reg_read(REG_SEQ_STATUS, word);
    if (word[2] != 1'b0 || word[0] != 1'b0)
      fail($sformatf("REJECT not cleared by reading SEQ_STATUS, or training started: %08h", word));

    // requests that meet the sequencer
    note("regs: accesses during a rate switch");
    reg_write(REG_RATE, 32'h1);
    reg_write(REG_RATE, 32'h0);
    reg_write(REG_TRAIN_START, 32'h2);
    reg_read(REG_SEQ_STATUS, word);
    if (word[0] != 1'b1 || word[2] != 1'b1)
      fail($sformatf("writes during the rate switch: SEQ_STATUS %08h, expected busy and reject", word));
    reg_read(REG_SEQ_STATUS, word);
    if (word[2] != 1'b0)
      fail($sformatf("REJECT not cleared by reading SEQ_STATUS: %08h", word));
    store_read(store_index(0, 0, 0, 1), value);
    reg_read(REG_SEQ_STATUS, word);
    if (word[0] != 1'b0)
      fail($sformatf("store read acknowledged while the sequencer is busy, SEQ_STATUS %08h", word));
    if (value[63] != 1'b1)
      fail($sformatf("live entry of ch0 pin0 after the switch reads %016h, expected a saved state", value));
    reg_expect(REG_RATE, 32'hf1, 32'hf1, "RATE after the rejected write");
    reg_write(REG_RATE, 32'h0);
    part_read(3, P_STATUS, value);
    reg_read(REG_SEQ_STATUS, word);
    if (word[0] != 1'b0)
      fail($sformatf("partition read acknowledged while the sequencer is busy, SEQ_STATUS %08h", word));
    if (value[3] != 1'b0)
      fail($sformatf("ch3 STATUS after the switch back reads %016h", value));
    reg_expect(REG_LOG_COUNT, 32'h0, 32'hffffffff, "LOG_COUNT after rejected trainings");

    // overflow on every channel
    note("regs: read-return overflow on every channel");
    for (int n = 0; n < 4; n++) begin
      delivered_before[n] = atoms_delivered[n];
      dropped_before[n] = atoms_dropped[n];
      default_policy[n] = POL_HEAD;
      rr_mode[n] = RR_OFF;
    end
    stream_all(SRC_RANDOM);
    wait_core(400);
    stop_all();
    wait_core(40);
    for (int n = 0; n < 4; n++)
      rr_mode[n] = RR_ON;
    drain("regs overflow");
    for (int n = 0; n < 4; n++) begin
      default_policy[n] = POL_FULL;
      held[n] = atoms_delivered[n] - delivered_before[n];
      dropped[n] = atoms_dropped[n] - dropped_before[n];
      reg_read(REG_OVERFLOW + 16'(n), overflow[n]);
      if (overflow[n][31] != 1'b1 || longint'(overflow[n][15:0]) != dropped[n] || dropped[n] == 0)
        fail($sformatf("OVERFLOW[%0d] reads %08h, bench saw %0d atoms dropped", n, overflow[n], dropped[n]));
      if (held[n] < 128 || held[n] > 131)
        fail($sformatf("ch%0d: %0d atoms delivered before the drops, the buffer holds 128 and the output stage at most 3", n, held[n]));
      note($sformatf("regs: ch%0d OVERFLOW %08h, %0d atoms held, %0d dropped", n, overflow[n], held[n], dropped[n]));
    end

    // clear one channel at a time
    for (int n = 0; n < 4; n++) begin
      reg_write(REG_OVERFLOW + 16'(n), 32'h7fff_ffff);
      reg_expect(REG_OVERFLOW + 16'(n), overflow[n], 32'hffffffff, $sformatf("OVERFLOW[%0d] after a write without bit 31", n));
      reg_write(REG_OVERFLOW + 16'(n), 32'h8000_0000);
      for (int m = 0; m < 4; m++)
        reg_expect(REG_OVERFLOW + 16'(m), m <= n ? 32'h0 : overflow[m], 32'hffffffff, $sformatf("OVERFLOW[%0d] after clearing OVERFLOW[%0d]", m, n));
    end

    // the buffers work normally after the overflow
    for (int n = 0; n < 4; n++) begin
      add_segment(n, 70, 2);
      add_segment(n, 33, 1);
    end
    drain("regs after the overflow");
    for (int n = 0; n < 4; n++)
      reg_expect(REG_OVERFLOW + 16'(n), 32'h0, 32'hffffffff, "OVERFLOW after normal traffic");
  endtask

  task automatic read_live(int n, output logic [63:0] live [8]);
    for (int p = 0; p < PINS; p++)
      part_read(n, P_LIVE + p, live[p]);
  endtask

  // Check that frozen codes and overridden accumulators hold under traffic
  task automatic check_hold(int n);
    logic [63:0] held_live [8];
    logic [63:0] later_live [8];
    logic [63:0] enables;
    logic [CODE_W-1:0] codes;
    logic [CODE_W-1:0] forced;
    longint changes;
    string what;
    what = $sformatf("regs: ch%0d hold", n);

    // Use GAIN 0 so that any update moves a code by whole steps
    part_write(n, P_GAIN, 64'h0);

    // nothing moves while frozen
    part_write(n, P_CMD, CMD_FREEZE);
    wait_core(20);
    codes = phy_code[n];
    changes = code_changes[n];
    read_live(n, held_live);
    wait_core(150);
    read_live(n, later_live);
    for (int p = 0; p < PINS; p++) begin
      if (held_live[p] != pin_entry(codes, p))
        fail($sformatf("%s: LIVE[%0d] %016h, phy_code shows %016h", what, p, held_live[p], pin_entry(codes, p)));
      if (later_live[p] != held_live[p])
        fail($sformatf("%s: LIVE[%0d] moved from %016h to %016h while frozen", what, p, held_live[p], later_live[p]));
    end
    if (code_changes[n] != changes)
      fail($sformatf("%s: phy_code changed %0d times while frozen", what, code_changes[n] - changes));

    // override every code and release
    forced = '0;
    for (int p = 0; p < PINS; p++) begin
      forced = set_pin_entry(forced, p, random_entry(0, 1'b0));
      part_write(n, P_OVERRIDE + p, pin_entry(forced, p));
    end
    enables = '0;
    enables[8*NCODES-1:0] = '1;
    part_write(n, P_OVERRIDE_EN, enables);
    part_write(n, P_CMD, CMD_RELEASE);
    wait_core(150);
    if (phy_code[n] != forced)
      fail($sformatf("%s: phy_code with every code overridden\n    got %s\n    exp %s", what, code_text(phy_code[n]), code_text(forced)));
    read_live(n, later_live);
    for (int p = 0; p < PINS; p++)
      if (later_live[p] != held_live[p])
        fail($sformatf("%s: LIVE[%0d] of overridden codes moved from %016h to %016h", what, p, held_live[p], later_live[p]));

    // drop the overrides while frozen
    part_write(n, P_CMD, CMD_FREEZE);
    part_write(n, P_OVERRIDE_EN, 64'h0);
    wait_core(20);
    if (phy_code[n] != codes)
      fail($sformatf("%s: phy_code after the overrides are dropped\n    got %s\n    exp %s", what, code_text(phy_code[n]), code_text(codes)));

    // release again
    part_write(n, P_GAIN, 64'h666);
    arm_capture(n);
    part_write(n, P_CMD, CMD_RELEASE);
    wait_core(100);
    capture_armed[n] = 0;
    if (capture_count[n] == 0)
      fail($sformatf("%s: codes did not move after RELEASE", what));
    else if (!small_step(codes, capture_value[n][0]))
      fail($sformatf("%s: first change after RELEASE is not one adaptation step:%s", what, code_text(capture_value[n][0])));
    for (int p = 0; p < PINS; p++)
      part_write(n, P_OVERRIDE + p, all64_entry());
  endtask

  task automatic test_stall();
    int baseline;
    int backlog;
    int worst;
    note("stall: rr_ready low 1 cycle in 100");
    stream_all(SRC_RANDOM);
    for (int n = 0; n < 4; n++)
      rr_mode[n] = RR_SPARSE;
    wait_core(300);
    baseline = 0;
    repeat (800) begin
      @(posedge core_clk);
      for (int n = 0; n < 4; n++)
        if (expected[n].size() > baseline)
          baseline = expected[n].size();
    end
    note($sformatf("stall: atoms in flight before the stall at most %0d", baseline));
    for (int n = 0; n < 4; n++) begin
      rr_mode[n] = RR_OFF;
      wait_core(100);
      rr_mode[n] = RR_SPARSE;
      wait_core(25);
    end
    note("stall: 100-cycle stalls done, draining at full rate");
    wait_core(2600);
    worst = 0;
    repeat (600) begin
      @(posedge core_clk);
      for (int n = 0; n < 4; n++) begin
        backlog = expected[n].size() - baseline;
        if (backlog > worst)
          worst = backlog;
      end
    end
    note($sformatf("stall: backlog after the drain at most %0d atoms above the unstalled level", worst));
    if (worst > 3)
      fail($sformatf("stall: backlog %0d atoms above the unstalled level after the drain", worst));

    note("stall: 20 atoms held on every channel, rr_ready toggling");
    for (int n = 0; n < 4; n++)
      rr_mode[n] = RR_OFF;
    for (int n = 0; n < 4; n++) begin
      while (expected[n].size() < baseline + 20)
        @(posedge core_clk);
      rr_mode[n] = RR_TOGGLE;
    end
    wait_core(150);
    for (int n = 0; n < 4; n++)
      rr_mode[n] = RR_ON;
    stop_all();
    drain("stall");
    for (int n = 0; n < 4; n++)
      reg_expect(REG_OVERFLOW + 16'(n), 32'h0, 32'hffffffff, "stall OVERFLOW");
  endtask

  task automatic test_bursts();
    longint changes [4];
    longint earlier [4];
    note("bursts: one 32-word burst per channel");
    for (int burst = 0; burst < 2; burst++) begin
      for (int n = 0; n < 4; n++) begin
        earlier[n] = atoms_delivered[n];
        phy_source[n] = SRC_RANDOM;
        add_segment(n, burst == 0 ? 32 : 64, 1);
      end
      wait_core(200);
      for (int n = 0; n < 4; n++)
        changes[n] = code_changes[n];
      wait_word(0, 2000);
      for (int n = 0; n < 4; n++) begin
        if (atoms_delivered[n] - earlier[n] != (burst == 0 ? 33 : 66))
          fail($sformatf("bursts: ch%0d %0d-word burst gave %0d atoms", n, burst == 0 ? 32 : 64, atoms_delivered[n] - earlier[n]));
        if (code_changes[n] != changes[n])
          fail($sformatf("bursts: ch%0d phy_code changed %0d times in 2000 idle cycles", n, code_changes[n] - changes[n]));
      end
      note($sformatf("bursts: %0d-word bursts gave %0d/%0d/%0d/%0d atoms", burst == 0 ? 32 : 64,
                     atoms_delivered[0] - earlier[0], atoms_delivered[1] - earlier[1],
                     atoms_delivered[2] - earlier[2], atoms_delivered[3] - earlier[3]));
    end
    drain("bursts");
  endtask

  task automatic test_decode_errors();
    logic [31:0] config_words [0:2];
    logic [263:0] model_words [0:2047];
    logic [31:0] model_errors [0:7];
    logic [263:0] word;
    logic [15:0] errors;
    int handle;
    int count;
    note("decode_errors: model vectors on every channel, random bits between words");
    idle_noise = 1;
    handle = $fopen("tests/cases/decode_errors_samples.hex", "r");
    if (handle == 0) begin
      fail("decode_errors: tests/cases/decode_errors_samples.hex missing");
    end else begin
      $fclose(handle);
      $readmemh("tests/cases/decode_errors_config.hex", config_words);
      $readmemh("tests/cases/decode_errors_samples.hex", vector_samples);
      $readmemh("tests/cases/decode_errors_words.hex", model_words);
      $readmemh("tests/cases/decode_errors_errcnt.hex", model_errors);
      count = int'(config_words[2]);
      vector_count = count;
      for (int i = 0; i < count; i++) begin
        word = decode_sample(vector_samples[i], errors);
        if (word != model_words[i])
          fail($sformatf("decode_errors: bench decode of vector %0d differs from the model's word", i));
      end
      for (int n = 0; n < 4; n++) begin
        vector_position[n] = 0;
        phy_source[n] = SRC_VECTOR;
        add_segment(n, count, 2);
      end
      drain("decode_errors vectors");
      for (int p = 0; p < PINS; p++)
        if (longint'(model_errors[p]) != errors_expected[1][p])
          fail($sformatf("decode_errors: model counts %0d errors on pin %0d, bench %0d", model_errors[p], p, errors_expected[1][p]));
      for (int n = 0; n < 4; n++)
        check_errcnt(n, "decode_errors vectors");
    end

    note("decode_errors: random bubbles and invalid patterns");
    bubble_percent = 12;
    invalid_percent = 12;
    for (int n = 0; n < 4; n++) begin
      phy_source[n] = SRC_ERRORS;
      for (int r = 0; r < 6; r++)
        add_segment(n, urange(0, 10, 60), urange(0, 1, 4));
    end
    drain("decode_errors random");
    for (int n = 0; n < 4; n++)
      check_errcnt(n, "decode_errors random");

    note("decode_errors: CLEAR_ERRCNT on each channel");
    for (int n = 0; n < 4; n++) begin
      part_write(n, P_CMD, CMD_CLEAR_ERRCNT);
      for (int p = 0; p < PINS; p++)
        errors_expected[n][p] = 0;
      check_errcnt(n, "decode_errors after clear");
      if (n < 3)
        check_errcnt(n + 1, "decode_errors next channel kept");
    end
    for (int n = 0; n < 4; n++)
      add_segment(n, 40, 2);
    drain("decode_errors after clear");
    for (int n = 0; n < 4; n++)
      check_errcnt(n, "decode_errors counting after clear");

    note("decode_errors: word-clock reset of each channel");
    for (int n = 0; n < 4; n++) begin
      wclk_reset(n, 0);
      for (int p = 0; p < PINS; p++)
        errors_expected[n][p] = 0;
      wait_seq_idle("decode_errors reload");
      check_errcnt(n, "decode_errors after the word-clock reset");
    end
    for (int n = 0; n < 4; n++)
      add_segment(n, 30, 2);
    drain("decode_errors after the resets");
    for (int n = 0; n < 4; n++)
      check_errcnt(n, "decode_errors counting after the reset");
    idle_noise = 0;
  endtask

  // adaptation model: accumulators and decision history per channel and pin

  int model_acc [4][8][NCODES];
  int model_history [4][8][TAPS];
  logic [CODE_W-1:0] expect_codes [4][0:2047];

  function automatic int symbol_level(logic [62:0] bits, int k);
    case (bits[3*k +: 2])
      2'b00: return -1;
      2'b11: return 1;
      default: return 0;
    endcase
  endfunction

  function automatic int gain_shift(logic [11:0] gain, int code);
    int field;
    if (code < TAPS)
      field = int'(gain[3:0]);
    else if (code < TAPS + 2)
      field = int'(gain[7:4]);
    else
      field = int'(gain[11:8]);
    return field > 10 ? 10 : field;
  endfunction

  function automatic void model_load(int n, logic [CODE_W-1:0] codes);
    for (int p = 0; p < PINS; p++)
      for (int c = 0; c < NCODES; c++)
        model_acc[n][p][c] = int'(codes[(p*NCODES + c)*7 +: 7]) * 1024 + 512;
  endfunction

  function automatic void model_clear_history(int n);
    for (int p = 0; p < PINS; p++)
      for (int m = 0; m < TAPS; m++)
        model_history[n][p][m] = 0;
  endfunction

  // Apply one valid word to the loops of a channel
  function automatic void model_word(int n, logic [503:0] sample, logic [11:0] gain);
    logic [62:0] bits;
    int decision [TAPS + 21];
    int error [21];
    int sum;
    int acc;
    for (int p = 0; p < PINS; p++) begin
      bits = sample[63*p +: 63];
      for (int m = 1; m <= TAPS; m++)
        decision[TAPS - m] = model_history[n][p][m - 1];
      for (int k = 0; k < 21; k++) begin
        decision[TAPS + k] = symbol_level(bits, k);
        error[k] = bits[3*k + 2] ? 1 : -1;
      end
      for (int c = 0; c < NCODES; c++) begin
        sum = 0;
        for (int k = 0; k < 21; k++) begin
          if (c < TAPS)
            sum += error[k] * decision[TAPS + k - c - 1];
          else if (c == TAPS && decision[TAPS + k] >= 0)
            sum += error[k];
          else if (c == TAPS + 1 && decision[TAPS + k] <= 0)
            sum += error[k];
          else if (c == TAPS + 2)
            sum += error[k] * decision[TAPS + k];
        end
        acc = model_acc[n][p][c] + sum * (1 << (10 - gain_shift(gain, c)));
        if (acc < 0)
          acc = 0;
        if (acc > 131071)
          acc = 131071;
        model_acc[n][p][c] = acc;
      end
      for (int m = 1; m <= TAPS; m++)
        model_history[n][p][m - 1] = decision[TAPS + 21 - m];
    end
  endfunction

  function automatic logic [CODE_W-1:0] model_codes(int n);
    logic [CODE_W-1:0] bus;
    for (int p = 0; p < PINS; p++)
      for (int c = 0; c < NCODES; c++)
        bus[(p*NCODES + c)*7 +: 7] = 7'(model_acc[n][p][c] >> 10);
    return bus;
  endfunction

  // Load SHADOW of every pin and release from it
  task automatic load_codes(int n, logic [11:0] gain, logic [CODE_W-1:0] codes);
    part_write(n, P_GAIN, 64'(gain));
    part_write(n, P_CMD, CMD_FREEZE);
    for (int p = 0; p < PINS; p++)
      part_write(n, P_SHADOW + p, pin_entry(codes, p));
    part_write(n, P_CMD, CMD_LOAD_RELEASE);
    model_load(n, codes);
  endtask

  // Send vector_samples on every channel and match phy_code after every word
  task automatic run_adapt_words(int count, string what);
    int latency;
    int first_bad;
    bit good;
    for (int n = 0; n < 4; n++) begin
      vector_position[n] = 0;
      vector_first_edge[n] = 0;
      trace_length[n] = 0;
      trace_on[n] = 1;
      phy_source[n] = SRC_VECTOR;
      add_segment(n, count, 2);
    end
    wait (vector_position[0] == count && vector_position[1] == count && vector_position[2] == count && vector_position[3] == count);
    wait_core(16);
    for (int n = 0; n < 4; n++) begin
      trace_on[n] = 0;
      phy_source[n] = SRC_RANDOM;
      latency = -1;
      for (int d = 0; d <= 6 && latency < 0; d++) begin
        good = 1;
        for (int i = 0; i < count && good; i++)
          if (i + d >= trace_length[n] || trace[n][i + d] != expect_codes[n][i])
            good = 0;
        if (good)
          latency = d;
      end
      if (latency < 0) begin
        first_bad = -1;
        for (int i = 0; i < count && first_bad < 0; i++)
          if (i + 4 >= trace_length[n] || trace[n][i + 4] != expect_codes[n][i])
            first_bad = i;
        fail($sformatf("adapt_model: %s: ch%0d no loop latency up to 7 edges matches; at 5 edges word %0d differs\n    got %s\n    exp %s",
                       what, n, first_bad, code_text(trace[n][first_bad + 4]), code_text(expect_codes[n][first_bad])));
      end else begin
        note($sformatf("adapt_model: %s: ch%0d %0d words match, loop latency %0d word-clock edges", what, n, count, latency + 1));
      end
    end
  endtask

  task automatic test_adapt_model();
    logic [31:0] config_words [0:2];
    logic [CODE_W-1:0] codes [0:2047];
    logic [CODE_W-1:0] loaded [4];
    logic [63:0] live [8];
    logic [11:0] gains [4];
    logic [11:0] gain;
    logic [503:0] sample;
    string prefix;
    int handle;
    int count;
    int first_bad;
    prefix = $sformatf("tests/cases/adapt_taps%0d", TAPS);
    note($sformatf("adapt_model: model vectors %s_* on all four channels", prefix));
    handle = $fopen({prefix, "_codes.hex"}, "r");
    if (handle == 0) begin
      fail($sformatf("adapt_model: %s_codes.hex missing", prefix));
      return;
    end
    $fclose(handle);
    $readmemh({prefix, "_config.hex"}, config_words);
    $readmemh({prefix, "_samples.hex"}, vector_samples);
    $readmemh({prefix, "_codes.hex"}, codes);
    if (int'(config_words[1]) != TAPS) begin
      fail($sformatf("adapt_model: vectors are for TAPS %0d, the design has %0d", config_words[1], TAPS));
      return;
    end
    count = int'(config_words[2]);
    vector_count = count;
    gain = config_words[0][11:0];

    // check the bench's loop model against the vectors
    first_bad = -1;
    for (int n = 0; n < 4; n++) begin
      model_load(n, all64_bus());
      model_clear_history(n);
    end
    for (int i = 0; i < count; i++) begin
      for (int n = 0; n < 4; n++) begin
        model_word(n, vector_samples[i], gain);
        expect_codes[n][i] = codes[i];
      end
      if (model_codes(0) != codes[i] && first_bad < 0) begin
        first_bad = i;
        fail($sformatf("adapt_model: bench loop model differs from the model's codes at word %0d\n    bench %s\n    model %s",
                       i, code_text(model_codes(0)), code_text(codes[i])));
      end
    end

    // vectors on every channel, random bits on phy_sample between words
    idle_noise = 1;
    for (int n = 0; n < 4; n++)
      load_codes(n, gain, all64_bus());
    wait_core(10);
    for (int n = 0; n < 4; n++)
      if (phy_code[n] != all64_bus())
        fail($sformatf("adapt_model: ch%0d codes before the vectors:%s", n, code_text(phy_code[n])));
    run_adapt_words(count, "vectors");

    // random words at four gain settings
    for (int n = 0; n < 4; n++) begin
      for (int i = 0; i < CODE_W / 64 + 1; i++)
        loaded[n] = (loaded[n] << 64) | CODE_W'(rand64(0));

      // Start code 0 at 64 or above on alternate pins, so that a LIVE read
      // that takes bits from another pin shows in the top bit of the field
      for (int p = 0; p < PINS; p++)
        loaded[n][p*ENTRY_CODE_W + 6] = 1'((p + n) % 2);
      load_codes(n, 12'h666, loaded[n]);
    end
    wait_core(10);
    for (int n = 0; n < 4; n++)
      if (phy_code[n] != loaded[n])
        fail($sformatf("adapt_model: ch%0d codes after LOAD_RELEASE\n    got %s\n    exp %s", n, code_text(phy_code[n]), code_text(loaded[n])));

    // read LIVE before the first word
    note("adapt_model: LIVE of every pin against the loaded codes");
    for (int n = 0; n < 4; n++) begin
      read_live(n, live);
      for (int p = 0; p < PINS; p++)
        if (live[p] != pin_entry(loaded[n], p))
          fail($sformatf("adapt_model: ch%0d LIVE[%0d] reads %016h, expected the loaded codes %016h", n, p, live[p], pin_entry(loaded[n], p)));
    end

    count = 200;
    for (int setting = 0; setting < 4; setting++) begin
      // every field value 0 to 15 over the four channels
      for (int n = 0; n < 4; n++) begin
        gains[n][3:0] = 4'(4 * setting + n);
        gains[n][7:4] = 4'(4 * setting + n + 6);
        gains[n][11:8] = 4'(4 * setting + n + 11);
        part_write(n, P_GAIN, 64'(gains[n]));
      end
      note($sformatf("adapt_model: random words, GAIN %03h %03h %03h %03h", gains[0], gains[1], gains[2], gains[3]));

      // Give each pin random bits or steady levels in turn, because steady
      // levels drive the codes into saturation
      for (int i = 0; i < count; i++) begin
        for (int w = 0; w < 8; w++)
          sample[64*w +: 64] = rand64(0);
        for (int p = 0; p < PINS; p++)
          for (int k = 0; k < 21; k++)
            case ((p + setting) % 4)
              1: sample[63*p + 3*k +: 3] = 3'b111;
              2: sample[63*p + 3*k +: 3] = 3'b100;
              3: sample[63*p + 3*k +: 3] = 3'b000;
              default: ;
            endcase
        vector_samples[i] = sample;
      end
      for (int i = 0; i < count; i++)
        for (int n = 0; n < 4; n++) begin
          model_word(n, vector_samples[i], gains[n]);
          expect_codes[n][i] = model_codes(n);
        end
      run_adapt_words(count, $sformatf("random words %0d", setting));
    end
    idle_noise = 0;
    drain("adapt_model");
  endtask

  task automatic test_partial_read();
    note("partial_read: 10 words, rst_wclk_n0, 32 words");
    phy_source[0] = SRC_RANDOM;
    add_segment(0, 10, 1);
    wait_core(150);
    if (atoms_delivered[0] != 10)
      fail($sformatf("partial_read: 10-word read gave %0d atoms", atoms_delivered[0]));
    random_phase(0);
    wclk_reset(0, 0);
    wait_seq_idle("partial_read reload");
    add_segment(0, 32, 1);
    wait_core(200);
    if (atoms_delivered[0] != 43)
      fail($sformatf("partial_read: 32-word read after the reset gave %0d atoms", atoms_delivered[0] - 10));
    note("partial_read: 10 words then 32 words, no reset");
    add_segment(0, 10, 1);
    add_segment(0, 32, 1);
    add_segment(1, 10, 3);
    add_segment(1, 32, 1);
    wait_core(300);
    if (atoms_delivered[0] != 86)
      fail($sformatf("partial_read: 10 + 32 words gave %0d atoms", atoms_delivered[0] - 43));
    if (atoms_delivered[1] != 43)
      fail($sformatf("partial_read: ch1 10 + 32 words gave %0d atoms", atoms_delivered[1]));
    drain("partial_read");
  endtask

  task automatic test_wclk_reset_reload();
    logic [CODE_W-1:0] want;
    logic [63:0] value;
    note("wclk_reset_reload: stored states and training of ch0");
    for (int p = 0; p < PINS; p++)
      for (int r = 0; r < 2; r++) begin
        store_put(store_index(0, p, r, 0), random_entry(0, p != 5));
        store_put(store_index(0, p, r, 1), random_entry(0, p % 3 == 0));
      end
    train_sweep(0, 1, 40, 6, 6, 16, 2, 1, 0);
    for (int n = 0; n < 4; n++) begin
      phy_source[n] = SRC_RANDOM;
      phy_mode[n] = MODE_SCRIPT;
      auto_script[n] = 1;
    end
    wait_core(500);
    want = stored_state(0, 0);
    random_phase(0);
    note("wclk_reset_reload: rst_wclk_n0 pulse");
    fork
      wclk_reset(0, 0);
      begin
        #(RESET_LENGTH - 0.001);
        if (phy_code[0] != all64_bus())
          fail($sformatf("wclk_reset_reload: codes during the reset:%s", code_text(phy_code[0])));
        #(0.001);
        arm_capture(0);
      end
    join
    check_reload(0, want, "wclk_reset_reload");
    wait_core(300);
    if (capture_count[0] < 2)
      fail("wclk_reset_reload: adaptation did not resume after the reload");
    else if (!small_step(capture_value[0][0], capture_value[0][1]))
      fail($sformatf("wclk_reset_reload: second change after the reset is not an adaptation step:%s", code_text(capture_value[0][1])));
    wait_seq_idle("wclk_reset_reload");
    check_store(0, 31, "wclk_reset_reload store after the reload");
    part_read(0, P_SAVE, value);
    if (value[63] != 1'b0)
      fail($sformatf("wclk_reset_reload: SAVE[0] valid after the reset: %016h", value));

    note("wclk_reset_reload: rate switch after the reload");
    stop_all();
    drain("wclk_reset_reload traffic");
    for (int n = 0; n < 4; n++) begin
      check_atoms[n] = 0;
      phy_mode[n] = MODE_STREAM;
      part_write(n, P_GAIN, 64'h0);
    end
    rate_switch(1, 1, "wclk_reset_reload switch");
    check_store(0, 127, "wclk_reset_reload store after the switch");
    stop_all();
  endtask

  // thr_hi of every pin at one code
  function automatic bit swept_codes_at(int n, int code);
    for (int p = 0; p < PINS; p++)
      if (int'(phy_code[n][(p*NCODES + TAPS)*7 +: 7]) != code)
        return 0;
    return 1;
  endfunction

  // Core reset in an early window of a thr_hi sweep of channel n
  task automatic core_reset_in_sweep(int n);
    logic [63:0] value;
    longint start_cycle;
    real length;
    bit settled;
    int waited;
    string what;
    what = $sformatf("reset_in_training: ch%0d core reset", n);

    // start from the idle sequencer with a stream on the channel
    reg_expect(REG_SEQ_STATUS, 32'h2, 32'hffffffff, what);
    phy_source[n] = SRC_RANDOM;
    phy_mode[n] = MODE_STREAM;
    wait_core(100);

    // start the sweep
    note($sformatf("%s: thr_hi sweep from 10 in 30 steps of 3, window 60", what));
    reg_write(REG_TRAIN_CFG0, 32'h001E030A);
    reg_write(REG_TRAIN_CFG1, 32'd60);
    reg_write(REG_TRAIN_START, 32'(n));

    // The window of a step opens a few accesses after the last override
    // write of that step, so time the reset from the swept codes on phy_code
    // to let it fall into the window of step 0 or step 1.
    start_cycle = core_cycles;
    while (core_cycles - start_cycle < 800) begin
      if (swept_codes_at(n, 10) && core_cycles - start_cycle >= 180)
        break;
      if (swept_codes_at(n, 13))
        break;
      wait_core(1);
    end

    // assert the reset 200 to 900 core cycles after the acknowledge
    wait_core(urange(0, 20, 80));
    random_phase(0);
    length = 0.001 * real'(urange(0, 16000, 40000));
    note($sformatf("%s: rst_core_n for %0.3f ns, %0d core cycles after TRAIN_START, codes before it:%s",
                   what, length, core_cycles - start_cycle, code_text(phy_code[n])));
    core_reset(length);
    for (int e = 0; e < 128; e++)
      store_model[e] = '0;

    // The reload loads codes of 64 and adaptation moves them again a few
    // words later, so capture the next change from the monitor itself.
    watch_all64[n] = 1;
    settled = 0;
    fork
      begin
        wait_seq_idle(what);
        wait_core(50);
        settled = 1;
      end
      begin
        while (watch_all64[n] && !settled)
          @(posedge wclk_f[n]);
        if (!watch_all64[n])
          arm_capture(n);
      end
    join
    reg_expect(REG_SEQ_STATUS, 32'h2, 32'hffffffff, what);
    if (watch_all64[n]) begin
      watch_all64[n] = 0;
      fail($sformatf("%s: codes never all 64 after the reload, now:%s", what, code_text(phy_code[n])));
    end else begin
      note($sformatf("%s: all codes 64 at %0.1f ns", what, all64_time[n]));
    end

    // check overrides and window
    part_read(n, P_OVERRIDE_EN, value);
    if (value != 64'h0)
      fail($sformatf("%s: OVERRIDE_EN reads %016h after the reload, expected 0", what, value));
    part_read(n, P_STATUS, value);
    if (value[1] != 1'b0)
      fail($sformatf("%s: STATUS reads %016h, the training window is still open", what, value));

    // check that adaptation resumes from 64
    if (capture_armed[n]) begin
      waited = 0;
      while (capture_count[n] == 0 && waited < 4000) begin
        wait_core(10);
        waited += 10;
      end
      capture_armed[n] = 0;
      if (capture_count[n] == 0)
        fail($sformatf("%s: codes stayed at 64 for %0d core cycles of random words after the reload", what, waited));
      else if (!small_step(all64_bus(), capture_value[n][0]))
        fail($sformatf("%s: first change after the reload is not an adaptation step from 64:%s",
                       what, code_text(capture_value[n][0])));
      else
        note($sformatf("%s: adaptation resumed at %0.1f ns", what, capture_time[n][0]));
    end
    stop_channel(n);
  endtask

  // Word-clock reset of the swept channel while the sweep is at code 8 to 14
  task automatic wclk_reset_in_sweep(int n, int kind, bit to_baseline);
    logic [63:0] value;
    logic [63:0] baseline [8];
    logic [31:0] word;
    logic [31:0] status;
    logic [CODE_W-1:0] want;
    int target;
    int logged;
    int count;
    int polls;
    int ones [8];
    int words_low;
    int words_high;
    int words;
    string what;
    what = $sformatf("reset_in_training: ch%0d kind %0d word-clock reset", n, kind);

    // set up comparators that switch at code 40
    for (int p = 0; p < PINS; p++) begin
      train_cross[n][p] = 40;
      train_below[n][p] = urange(0, 0, 8);
      train_above[n][p] = urange(0, 13, 21);
      train_signs[n][p] = 21'(rand64(0));
      ones[p] = train_below[n][p];
    end
    train_abrupt[n] = 1;
    train_kind[n] = kind;

    // Clear the overrides that a failed core-reset case leaves behind, so
    // that this case starts from its own state.
    part_write(n, P_OVERRIDE_EN, 64'h0);

    // give the channel valid baselines
    for (int p = 0; p < PINS; p++)
      store_put(store_index(n, p, 0, 0), random_entry(0, 1'b1));
    for (int p = 0; p < PINS; p++)
      store_read(store_index(n, p, 0, 0), baseline[p]);
    want = stored_state(n, 0);

    // start the stream as a new read
    phy_source[n] = SRC_TRAIN;
    phy_mode[n] = MODE_STREAM;
    wait_core(100);

    // start the sweep
    note($sformatf("%s: sweep from 6 in 40 steps of 2, window 200, baseline write %0d, ones below code 40 %p",
                   what, to_baseline, ones));
    reg_write(REG_TRAIN_CFG0, 32'h00280206);
    reg_write(REG_TRAIN_CFG1, 32'd200);
    reg_write(REG_TRAIN_START, 32'(n) | (32'(kind) << 2) | (32'(to_baseline) << 4));
    wait_core(20);

    // wait for a few logged steps
    target = urange(0, 1, 3);
    polls = 0;
    do begin
      reg_read(REG_LOG_COUNT, word);
      polls++;
    end while (int'(word) < target && polls < 2000);
    wait_core(urange(0, 0, 450));
    reg_read(REG_LOG_COUNT, word);
    logged = int'(word);
    if (logged < 1 || logged > 4)
      fail($sformatf("%s: LOG_COUNT reads %0d when the reset is due, expected 1 to 4", what, logged));

    // reset the channel
    #(0.001 * real'(urange(0, 20, 800)));
    note($sformatf("%s: rst_wclk_n%0d at LOG_COUNT %0d", what, n, logged));
    fork
      wclk_reset(n, 0);
      begin
        #(RESET_LENGTH - 0.001);
        if (phy_code[n] != all64_bus())
          fail($sformatf("%s: codes at the end of the reset:%s", what, code_text(phy_code[n])));
        #(0.001);
        arm_capture(n);
      end
    join
    wait_seq_idle(what, 1600);

    // check the log
    reg_read(REG_LOG_COUNT, word);
    count = int'(word);
    if (count < logged || count > logged + 1)
      fail($sformatf("%s: LOG_COUNT reads %0d, expected %0d or %0d", what, count, logged, logged + 1));
    else
      note($sformatf("%s: sweep stopped with LOG_COUNT %0d", what, count));
    words_low = int'(200.0 * period_core / period_f) - 3;
    words_high = int'(200.0 * period_core / period_f) + 30;
    for (int s = 0; s < count && s <= logged; s++) begin
      read64(log_addr(s, 0), value);
      if (!log_matches(value, ones, 0, words_low, words_high, words))
        fail($sformatf("%s: log entry %0d (code %0d) reads %016h; no window of %0d..%0d words gives it",
                       what, s, 6 + 2 * s, value, words_low, words_high));
    end

    // check found bits and results
    reg_read(REG_SEQ_STATUS, status);
    if (status[23:12] != 12'h0)
      fail($sformatf("%s: SEQ_STATUS %08h shows found bits", what, status));
    reg_expect(REG_RESULT_LO, 32'h0, 32'hffffffff, what);
    reg_expect(REG_RESULT_HI, 32'h0, 32'hffffffff, what);

    // check the baselines, overrides and reload
    for (int p = 0; p < PINS; p++) begin
      store_read(store_index(n, p, 0, 0), value);
      if (value != baseline[p])
        fail($sformatf("%s: baseline of pin %0d reads %016h, before the sweep %016h", what, p, value, baseline[p]));
    end
    part_read(n, P_OVERRIDE_EN, value);
    if (value != 64'h0)
      fail($sformatf("%s: OVERRIDE_EN reads %016h after the sweep, expected 0", what, value));
    check_reload(n, want, what);
    capture_armed[n] = 0;
    train_abrupt[n] = 0;
    stop_channel(n);
    phy_source[n] = SRC_RANDOM;
    drain(what);
  endtask

  task automatic test_reset_in_training();
    int n;
    int errors_before;
    n = urand(0, 4);
    note($sformatf("reset_in_training: sweeps on ch%0d", n));
    core_reset_in_sweep(n);
    drain("reset_in_training core reset");

    // Skip the second sweep after a failure, so that a failing run stays short.
    errors_before = error_count;
    wclk_reset_in_sweep(n, 0, 1'b1);
    if (error_count == errors_before)
      wclk_reset_in_sweep(n, urange(0, 1, 2), 1'b0);
    else
      note("reset_in_training: second sweep skipped after a failure");
  endtask

  // Write a partition register that changes phy_code once, and give the time
  // from that change to reg_ack of the write, or -1000 if the change was wrong
  task automatic timed_code_write(int n, int address, logic [63:0] value, logic [CODE_W-1:0] want,
                                  string what, output real lead);
    lead = -1000.0;
    arm_capture(n);
    part_write(n, address, value);
    wait_core(24);
    capture_armed[n] = 0;
    if (capture_count[n] != 1)
      fail($sformatf("%s: ch%0d phy_code changed %0d times after the write (once expected)", what, n, capture_count[n]));
    else if (capture_value[n][0] != want)
      fail($sformatf("%s: ch%0d phy_code after the write\n    got %s\n    exp %s", what, n,
                     code_text(capture_value[n][0]), code_text(want)));
    else
      lead = reg_ack_time - capture_time[n][0];
  endtask

  function automatic logic [63:0] other_entry(logic [63:0] current);
    logic [63:0] entry;
    entry = random_entry(0, 1'b0);
    if (entry == current)
      entry[6:0] = ~entry[6:0];
    return entry;
  endfunction

  // Loads, OVERRIDE writes and OVERRIDE_EN writes on every channel at one rate.
  // All three reach phy_code through the code port register on the same edge
  // after the partition performs the write, and reg_ack follows that edge by a
  // fixed number of core cycles, so their leads on reg_ack must all fit in one
  // core cycle. At the low rate a word-clock cycle is longer than a core
  // cycle, so a path one edge shorter or longer always falls outside.
  task automatic override_trials(string rate_name);
    logic [63:0] enables;
    logic [63:0] value;
    logic [63:0] held [4];
    logic [63:0] forced [4];
    logic [CODE_W-1:0] want;
    bit enabled [4];
    real lead;
    real lowest [4][3];
    real highest [4][3];
    real spread_low;
    real spread_high;
    string kinds [3];
    string what;
    kinds = '{"LOAD_RELEASE", "OVERRIDE", "OVERRIDE_EN"};

    // Copy the live codes to SHADOW, so a load changes only pin 0. Pin 1 is
    // overridden throughout and pin 2 toggled.
    for (int n = 0; n < 4; n++) begin
      for (int p = 0; p < PINS; p++)
        part_write(n, P_SHADOW + p, pin_entry(phy_code[n], p));
      enables = '0;
      for (int c = 0; c < NCODES; c++)
        enables[8*c + 1] = 1'b1;
      part_write(n, P_OVERRIDE + 1, other_entry(pin_entry(phy_code[n], 1)));
      part_write(n, P_OVERRIDE_EN, enables);
      held[n] = pin_entry(phy_code[n], 2);
      forced[n] = other_entry(held[n]);
      part_write(n, P_OVERRIDE + 2, forced[n]);
      enabled[n] = 0;
      for (int k = 0; k < 3; k++) begin
        lowest[n][k] = 1.0e9;
        highest[n][k] = -1.0e9;
      end
    end
    wait_core(24);

    for (int t = 0; t < 12; t++)
      for (int n = 0; n < 4; n++)
        for (int k = 0; k < 3; k++) begin
          what = $sformatf("override timing %s %s", rate_name, kinds[k]);
          wait_core(urange(0, 0, 9));
          random_phase(0);
          case (k)
            0: begin
              value = other_entry(pin_entry(phy_code[n], 0));
              part_write(n, P_SHADOW, value);
              want = set_pin_entry(phy_code[n], 0, value);
              timed_code_write(n, P_CMD, CMD_LOAD_RELEASE, want, what, lead);
            end
            1: begin
              value = other_entry(pin_entry(phy_code[n], 1));
              want = set_pin_entry(phy_code[n], 1, value);
              timed_code_write(n, P_OVERRIDE + 1, value, want, what, lead);
            end
            default: begin
              enables = '0;
              for (int c = 0; c < NCODES; c++) begin
                enables[8*c + 1] = 1'b1;
                enables[8*c + 2] = !enabled[n];
              end
              want = set_pin_entry(phy_code[n], 2, enabled[n] ? held[n] : forced[n]);
              enabled[n] = !enabled[n];
              timed_code_write(n, P_OVERRIDE_EN, enables, want, what, lead);
            end
          endcase
          if (lead > -999.0) begin
            if (lead < lowest[n][k])
              lowest[n][k] = lead;
            if (lead > highest[n][k])
              highest[n][k] = lead;
          end
        end

    // one core cycle holds every lead of a channel
    for (int n = 0; n < 4; n++) begin
      spread_low = 1.0e9;
      spread_high = -1.0e9;
      for (int k = 0; k < 3; k++) begin
        if (lowest[n][k] < spread_low)
          spread_low = lowest[n][k];
        if (highest[n][k] > spread_high)
          spread_high = highest[n][k];
      end
      note($sformatf("override timing %s: ch%0d phy_code leads reg_ack by %0.3f..%0.3f ns (load), %0.3f..%0.3f (OVERRIDE), %0.3f..%0.3f (OVERRIDE_EN)",
                     rate_name, n, lowest[n][0], highest[n][0], lowest[n][1], highest[n][1], lowest[n][2], highest[n][2]));
      if (spread_high - spread_low > period_core + 0.005)
        fail($sformatf("override timing %s: ch%0d leads of phy_code on reg_ack spread over %0.3f ns, more than one core cycle: load %0.3f..%0.3f, OVERRIDE %0.3f..%0.3f, OVERRIDE_EN %0.3f..%0.3f",
                       rate_name, n, spread_high - spread_low, lowest[n][0], highest[n][0], lowest[n][1], highest[n][1],
                       lowest[n][2], highest[n][2]));
    end

    // drop the overrides
    for (int n = 0; n < 4; n++)
      part_write(n, P_OVERRIDE_EN, 64'h0);
  endtask

  // main

  initial begin
    real period_arg;
    real watchdog_ns;

    // defaults
    wclk_f = '0;
    wclk_h = '0;
    core_clk = 1'b0;
    scan_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_core_n = 1'b0;
    rst_wclk_n = 4'h0;
    rr_ready = '0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    phy_valid = '0;
    error_count = 0;
    next_read_id = 0;
    reg_posted = 0;
    reg_done = 0;
    reg_state = 0;
    post_not_before = 0.0;
    core_reset_start = 1.0e12;
    core_reset_end = 1.0e12;
    core_release_edges = 1000;
    core_cycles = 0;
    window_on = 0;
    monitors_on = 0;
    bubble_percent = 0;
    invalid_percent = 0;
    idle_noise = 0;
    vector_count = 0;
    worst_switch_cycles = 0.0;
    save_policy = -1;
    write_probe = 0;
    write_log_on = 0;
    for (int n = 0; n < 4; n++) begin
      phy_sample[n] = '0;
      phy_mode[n] = MODE_IDLE;
      phy_source[n] = SRC_RANDOM;
      phy_low[n] = 0;
      auto_script[n] = 0;
      segment_left[n] = 0;
      gap_left[n] = 0;
      driven_valid[n] = 0;
      wclk_edge[n] = 0.0;
      wclk_edges[n] = 0;
      words_sent[n] = 0;
      force_armed[n] = 0;
      force_time[n] = 0.0;
      force_policy[n] = POL_FULL;
      pending_policy[n] = -1;
      check_atoms[n] = 1;
      default_policy[n] = POL_FULL;
      current_read[n] = 0;
      residue_count[n] = 0;
      atom_index[n] = 0;
      atoms_delivered[n] = 0;
      atoms_lost[n] = 0;
      atoms_dropped[n] = 0;
      atoms_generated[n] = 0;
      lossy_until[n] = 0.0;
      rr_mode[n] = RR_ON;
      rr_held[n] = 0;
      rr_held_data[n] = '0;
      code_last[n] = '0;
      code_before[n] = '0;
      code_change_time[n] = 0.0;
      quiet[n] = 0;
      code_changes[n] = 0;
      capture_armed[n] = 0;
      capture_count[n] = 0;
      watch_all64[n] = 0;
      all64_time[n] = 0.0;
      switch_armed[n] = 0;
      switch_state[n] = 0;
      trace_on[n] = 0;
      trace_length[n] = 0;
      tally_on[n] = 0;
      tally_words[n] = 0;
      vector_position[n] = 0;
      vector_first_edge[n] = 0;
      train_kind[n] = 0;
      train_abrupt[n] = 0;
      window_atoms[n] = 0;
      window_edges[n] = 0;
      for (int p = 0; p < PINS; p++) begin
        residue[n][p] = '0;
        errors_expected[n][p] = 0;
        train_cross[n][p] = 0;
        train_signs[n][p] = '0;
        train_below[n][p] = 0;
        train_above[n][p] = 0;
        for (int f = 0; f < 3; f++)
          tally[n][p][f] = 0;
      end
    end
    for (int e = 0; e < 128; e++)
      store_model[e] = '0;

    // plusargs
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    period_f = 0.9167;
    period_core = 0.8334;
    if ($value$plusargs("period_ns=%f", period_arg)) begin
      if (period_arg > 0.99 * 0.9167 && period_arg < 1.01 * 0.9167)
        period_f = period_arg;
      else if (period_arg > 0.99 * 0.8334 && period_arg < 1.01 * 0.8334)
        period_core = period_arg;
      else
        note($sformatf("period_ns=%0.4f matches no clock of the bench, kept the default periods", period_arg));
    end
    for (int i = 0; i < 6; i++)
      rng_state[i] = 64'h9E3779B97F4A7C15 * longint'(seed * 8 + i + 1) ^ 64'h5DEECE66D;
    for (int i = 0; i < 6; i++)
      void'(rand64(i));
    for (int n = 0; n < 4; n++)
      phase_f[n] = 0.001 * real'(urand(0, int'(period_f * 1000.0)));
    phase_core = 0.001 * real'(urand(0, int'(period_core * 1000.0)));
    note($sformatf("test %s seed %0d, WCLK_F %0.4f ns, CORE_CLK %0.4f ns, phases %0.3f %0.3f %0.3f %0.3f core %0.3f",
                   test_name, seed, period_f, period_core, phase_f[0], phase_f[1], phase_f[2], phase_f[3], phase_core));

    // watchdog
    watchdog_ns = 60000.0;
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, watchdog_ns));
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    join_none

    fork
      run_word_clock(0);
      run_word_clock(1);
      run_word_clock(2);
      run_word_clock(3);
      run_core_clock();
    join_none

    // reset from power-up
    #(24.0);
    rst_wclk_n = 4'hf;
    #(0.37);
    rst_core_n = 1'b1;
    monitors_on = 1;
    wait_core(5);
    wait_seq_idle("start-up");
    note("start-up: store initialized, channels reloaded");

    case (test_name)
      "workload": test_workload();
      "low_rate": test_low_rate();
      "rate_switch": test_rate_switch();
      "resets": test_resets();
      "training": test_training();
      "regs": test_regs();
      "stall": test_stall();
      "bursts": test_bursts();
      "decode_errors": test_decode_errors();
      "adapt_model": test_adapt_model();
      "partial_read": test_partial_read();
      "wclk_reset_reload": begin
        test_reset_in_training();
        test_wclk_reset_reload();
      end
      "reset_in_training": test_reset_in_training();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    note($sformatf("test %s done, %0d core cycles", test_name, core_cycles));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d error(s)", error_count);
    $finish;
  end

endmodule
