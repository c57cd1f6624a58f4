// DQRX PHY channel model

module dqrx_phy #(
  parameter real PERIOD_F = 0.9166,
  parameter real PHASE = 0.0,
  parameter real LAUNCH = 0.2,
  parameter real RESET_LENGTH = 20.0
) (
  output logic         wclk_f,
  output logic         wclk_h,
  output logic         rst_wclk_n,
  output logic [503:0] phy_sample,
  output logic         phy_valid,
  input  logic [279:0] phy_code
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PINS = 8;
  localparam int NCODES = 5;

  logic low_rate = 1'b0;
  logic [503:0] words [$];
  logic [279:0] code_q;
  longint edges;
  longint words_sent;

  // Word clocks, WCLK_H on every rising WCLK_F
  initial begin
    wclk_f = 1'b0;
    wclk_h = 1'b0;
    #(PHASE);
    forever begin
      #(PERIOD_F / 2.0);
      wclk_f = ~wclk_f;
      if (wclk_f)
        wclk_h = ~wclk_h;
    end
  end

  // Reset at start, held for RESET_LENGTH
  initial begin
    rst_wclk_n = 1'b0;
    phy_valid = 1'b0;
    phy_sample = '0;
    #(RESET_LENGTH);
    rst_wclk_n = 1'b1;
  end

  // Launch one word after every edge of the rate's clock. The launch delay
  // must stay inside the PHY's 350 ps output window.
  wire word_clock = low_rate ? wclk_h : wclk_f;

  initial begin
    edges = 0;
    words_sent = 0;
    code_q = {PINS * NCODES {7'd64}};
    forever begin
      @(posedge word_clock);
      edges++;
      code_q = phy_code;
      #(LAUNCH);
      if (words.size() > 0) begin
        phy_sample = words.pop_front();
        phy_valid = 1'b1;
        words_sent++;
      end else begin
        phy_sample = '0;
        phy_valid = 1'b0;
      end
    end
  end

  // Encode one pin's 33 bits as three 11b7s groups with their error signs
  function automatic logic [62:0] encode_pin(logic [32:0] data, logic [20:0] signs);
    logic [62:0] bits;
    int value;
    int trit;
    bits = '0;
    for (int g = 0; g < 3; g++) begin
      value = int'(data[11*g +: 11]);
      for (int i = 6; i >= 0; i--) begin
        trit = value % 3;
        value = value / 3;
        bits[3*(7*g + i)] = trit != 0;
        bits[3*(7*g + i) + 1] = trit == 2;
      end
    end
    for (int k = 0; k < 21; k++)
      bits[3*k + 2] = signs[k];
    return bits;
  endfunction

  // Queue a raw sample word
  task automatic send_sample(logic [503:0] sample);
    words.push_back(sample);
  endtask

  // Queue a decoded word (pin p at word[33p +: 33]) with its error signs
  task automatic send_data(logic [263:0] word, logic [167:0] signs);
    logic [503:0] sample;
    for (int p = 0; p < PINS; p++)
      sample[63*p +: 63] = encode_pin(word[33*p +: 33], signs[21*p +: 21]);
    words.push_back(sample);
  endtask

  // Launch on WCLK_H (1) or WCLK_F (0) from the next edge
  task automatic set_rate(logic low);
    low_rate = low;
  endtask

  // Word-clock reset of this channel
  task automatic reset(real length);
    rst_wclk_n = 1'b0;
    #(length);
    rst_wclk_n = 1'b1;
  endtask

  // Code c of pin p as captured on the last edge
  function automatic logic [6:0] code(int pin, int index);
    return code_q[(pin*NCODES + index)*7 +: 7];
  endfunction

  function automatic int pending();
    return words.size();
  endfunction

endmodule
