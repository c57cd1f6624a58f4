// 11b7s symbol decoder

module dqrx_decode (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_en,
  input  logic                          in_valid,
  input  logic                          in_mark,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [dqrx_pkg::SAMPLE_W-1:0] in_sample,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                          err_clear,
  output logic                          word_valid,
  output logic                          word_mark,
  output logic [dqrx_pkg::WORD_W-1:0]   word,
  output logic [255:0]                  err_count
);

  localparam int PINS = dqrx_pkg::PINS;
  localparam int GROUPS = 3;

  // Trit of one symbol as a 2-bit number, a bubble counts as the middle level
  function automatic logic [1:0] trit(input logic upper, input logic lower);
    return {upper & lower, upper ^ lower};
  endfunction

  logic stage_valid;
  logic stage_mark;
  logic stage_enable;
  logic word_enable;

  // Carry valid and mark alongside the data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_mark <= 1'b0;
      word_valid <= 1'b0;
      word_mark <= 1'b0;
    end else begin
      stage_valid <= in_valid;
      stage_mark <= in_mark;
      word_valid <= stage_valid;
      word_mark <= stage_mark;
    end
  end

  assign stage_enable = in_valid | stage_valid | ~rst_n;
  assign word_enable = stage_valid | word_valid | ~rst_n;

  for (genvar p = 0; p < PINS; p++) begin : g_pin
    logic        stage_clk;
    logic        word_clk;
    logic        count_clk;
    logic [2:0]  error;
    logic [1:0]  error_sum;
    logic [32:0] count_sum;
    logic [31:0] count;

    dqrx_icg u_icg_stage (
      .clk(clk),
      .en(stage_enable),
      .test_en(test_en),
      .gclk(stage_clk)
    );

    dqrx_icg u_icg_word (
      .clk(clk),
      .en(word_enable),
      .test_en(test_en),
      .gclk(word_clk)
    );

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [1:0]  t [7];
      logic [6:0]  bubbles;
      logic [4:0]  high_next;
      logic [6:0]  low_next;
      logic [4:0]  high;
      logic [6:0]  low;
      logic        bubble_seen;
      logic [11:0] value;
      logic [10:0] data;
      logic        code_error;

      for (genvar i = 0; i < 7; i++) begin : g_symbol
        assign t[i] = trit(in_sample[63*p+3*(7*g+i)+1], in_sample[63*p+3*(7*g+i)]);
        assign bubbles[i] = in_sample[63*p+3*(7*g+i)+1] & ~in_sample[63*p+3*(7*g+i)];
      end

      // Weigh the first three and the last four trits
      assign high_next = 5'd9 * 5'(t[0]) + 5'd3 * 5'(t[1]) + 5'(t[2]);
      assign low_next = 7'd27 * 7'(t[3]) + 7'd9 * 7'(t[4]) + 7'd3 * 7'(t[5]) + 7'(t[6]);

      always_ff @(posedge stage_clk) begin
        if (!rst_n) begin
          high <= '0;
          low <= '0;
          bubble_seen <= 1'b0;
        end else begin
          high <= high_next;
          low <= low_next;
          bubble_seen <= |bubbles;
        end
      end

      // Join the halves, values from 2048 up are code errors with data 0
      assign value = {1'b0, high, 6'd0} + {3'd0, high, 4'd0} + {7'd0, high} + {5'd0, low};

      always_ff @(posedge word_clk) begin
        if (!rst_n) begin
          data <= '0;
          code_error <= 1'b0;
        end else begin
          data <= value[10:0] & {11{~value[11]}};
          code_error <= bubble_seen | value[11];
        end
      end

      assign word[33*p+11*g +: 11] = data;
      assign error[g] = code_error;
    end

    // Count code errors, saturating
    dqrx_icg u_icg_count (
      .clk(clk),
      .en((word_valid & (|error)) | err_clear | ~rst_n),
      .test_en(test_en),
      .gclk(count_clk)
    );

    assign error_sum = {1'b0, error[0]} + {1'b0, error[1]} + {1'b0, error[2]};
    assign count_sum = {1'b0, count} + {31'd0, error_sum};

    always_ff @(posedge count_clk) begin
      if (!rst_n || err_clear) begin
        count <= '0;
      end else if (count_sum[32]) begin
        count <= '1;
      end else begin
        count <= count_sum[31:0];
      end
    end

    assign err_count[32*p +: 32] = count;
  end

endmodule
