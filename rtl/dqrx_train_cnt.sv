// Training comparator counters

module dqrx_train_cnt (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_en,
  input  logic                          in_valid,
  input  logic [dqrx_pkg::SAMPLE_W-1:0] in_sample,
  input  logic                          cmd_open,
  input  logic                          cmd_close,
  output logic [383:0]                  counts,
  output logic [15:0]                   words,
  output logic                          window_open
);

  localparam int PINS = dqrx_pkg::PINS;
  localparam int SYMS = dqrx_pkg::SYMS;
  localparam int FIELDS = 3;

  function automatic logic [1:0] full_add(input logic a, input logic b, input logic c);
    return {(a & b) | (a & c) | (b & c), a ^ b ^ c};
  endfunction

  function automatic logic [2:0] count7(input logic [6:0] bits);
    logic [1:0] first;
    logic [1:0] second;
    logic [1:0] third;
    logic [1:0] fourth;
    first = full_add(bits[0], bits[1], bits[2]);
    second = full_add(bits[3], bits[4], bits[5]);
    third = full_add(first[0], second[0], bits[6]);
    fourth = full_add(first[1], second[1], third[1]);
    return {fourth, third[0]};
  endfunction

  logic        stage_valid;
  logic        stage_enable;
  logic        count_enable;
  logic        words_clk;
  logic [16:0] words_sum;

  // Open and close the window, close acts last
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_open <= 1'b0;
      stage_valid <= 1'b0;
    end else begin
      if (cmd_open) begin
        window_open <= 1'b1;
      end
      if (cmd_close) begin
        window_open <= 1'b0;
      end
      stage_valid <= in_valid & window_open;
    end
  end

  assign stage_enable = (in_valid & window_open) | stage_valid | ~rst_n;
  assign count_enable = (stage_valid & window_open) | cmd_open | ~rst_n;

  // Count valid words in the window
  dqrx_icg u_icg_words (
    .clk(clk),
    .en(count_enable),
    .test_en(test_en),
    .gclk(words_clk)
  );

  assign words_sum = {1'b0, words} + 17'd1;

  always_ff @(posedge words_clk) begin
    if (!rst_n || cmd_open) begin
      words <= '0;
    end else if (words_sum[16]) begin
      words <= '1;
    end else begin
      words <= words_sum[15:0];
    end
  end

  for (genvar p = 0; p < PINS; p++) begin : g_pin
    logic stage_clk;
    logic count_clk;

    dqrx_icg u_icg_stage (
      .clk(clk),
      .en(stage_enable),
      .test_en(test_en),
      .gclk(stage_clk)
    );

    dqrx_icg u_icg_count (
      .clk(clk),
      .en(count_enable),
      .test_en(test_en),
      .gclk(count_clk)
    );

    // Fields in sample order: lower comparator, upper comparator, error sign
    for (genvar f = 0; f < FIELDS; f++) begin : g_field
      logic [SYMS-1:0] bits;
      logic [2:0]      group_count [3];
      logic [4:0]      ones_next;
      logic [4:0]      ones;
      logic [16:0]     total;
      logic [15:0]     count;

      for (genvar k = 0; k < SYMS; k++) begin : g_symbol
        assign bits[k] = in_sample[63*p+3*k+f];
      end

      // Stage 1: count the ones of the word
      for (genvar g = 0; g < 3; g++) begin : g_group
        assign group_count[g] = count7(bits[7*g +: 7]);
      end

      assign ones_next = 5'(group_count[0]) + 5'(group_count[1]) + 5'(group_count[2]);

      always_ff @(posedge stage_clk) begin
        if (!rst_n) begin
          ones <= '0;
        end else begin
          ones <= ones_next;
        end
      end

      // Stage 2: add into the saturating counter
      assign total = {1'b0, count} + {12'd0, ones};

      always_ff @(posedge count_clk) begin
        if (!rst_n || cmd_open) begin
          count <= '0;
        end else if (total[16]) begin
          count <= '1;
        end else begin
          count <= total[15:0];
        end
      end

      assign counts[48*p+16*f +: 16] = count;
    end
  end

endmodule
