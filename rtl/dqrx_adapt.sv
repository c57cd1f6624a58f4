// Receiver adaptation loops

module dqrx_adapt #(
  parameter int TAPS = dqrx_pkg::TAPS,
  localparam int NCODES = TAPS + 3,
  localparam int CODE_W = 8 * NCODES * 7
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_en,
  input  logic                          in_valid,
  input  logic [dqrx_pkg::SAMPLE_W-1:0] in_sample,
  input  logic [7:0]                    shadow_we,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]                   shadow_wdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                          cmd_freeze_save,
  input  logic                          cmd_load_release,
  input  logic                          cmd_freeze,
  input  logic                          cmd_release,
  input  logic                          cmd_invalidate_save,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [511:0]                  override_code,
  input  logic [63:0]                   override_en,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                          override_we,
  input  logic [11:0]                   gain,
  output logic [CODE_W-1:0]             phy_code,
  output logic [511:0]                  live,
  output logic [511:0]                  shadow,
  output logic [511:0]                  save,
  output logic                          frozen
);

  localparam int PINS = dqrx_pkg::PINS;
  localparam int SYMS = dqrx_pkg::SYMS;
  localparam int GROUPS = 3;
  localparam logic [6:0] CODE_RESET = 7'd64;
  localparam logic [9:0] FRACTION_RESET = 10'd512;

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

  // Gain field to a one-hot left shift of 10 - field, fields above 10 act as 10
  function automatic logic [10:0] gain_shift(input logic [3:0] field);
    return (field > 4'd10) ? 11'd1 : 11'h400 >> field;
  endfunction

  logic        sum_valid;
  logic        increment_valid;
  logic        update;
  logic        code_change;
  logic        save_valid;
  logic [10:0] tap_shift;
  logic [10:0] threshold_shift;
  logic [10:0] level_shift;
  logic        sum_enable;
  logic        increment_enable;
  logic        history_enable;
  logic        code_enable;
  logic        save_enable;
  logic        history_clk;

  assign tap_shift = gain_shift(gain[3:0]);
  assign threshold_shift = gain_shift(gain[7:4]);
  assign level_shift = gain_shift(gain[11:8]);

  // Track valid words through stages 2 and 3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      increment_valid <= 1'b0;
    end else begin
      sum_valid <= in_valid;
      increment_valid <= sum_valid;
    end
  end

  assign update = increment_valid & ~frozen;

  // Apply commands in bit order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frozen <= 1'b1;
      save_valid <= 1'b0;
    end else begin
      if (cmd_freeze_save) begin
        frozen <= 1'b1;
        save_valid <= 1'b1;
      end
      if (cmd_load_release) begin
        frozen <= 1'b0;
      end
      if (cmd_freeze) begin
        frozen <= 1'b1;
      end
      if (cmd_release) begin
        frozen <= 1'b0;
      end
      if (cmd_invalidate_save) begin
        save_valid <= 1'b0;
      end
    end
  end

  // Flag edges that may change a code output.
  // override_we comes with or after the new override values, so the code
  // register takes them on the following edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code_change <= 1'b0;
    end else begin
      code_change <= update | cmd_load_release | override_we;
    end
  end

  assign sum_enable = in_valid | sum_valid | ~rst_n;
  assign increment_enable = sum_valid | increment_valid | ~rst_n;
  assign history_enable = in_valid | ~rst_n;
  assign code_enable = code_change | ~rst_n;
  assign save_enable = cmd_freeze_save | ~rst_n;

  dqrx_icg u_icg_history (
    .clk(clk),
    .en(history_enable),
    .test_en(test_en),
    .gclk(history_clk)
  );

  for (genvar p = 0; p < PINS; p++) begin : g_pin
    logic [TAPS+SYMS-1:0] upper;
    logic [TAPS+SYMS-1:0] lower;
    logic [SYMS-1:0]      sign;
    logic [TAPS-1:0]      history_upper;
    logic [TAPS-1:0]      history_lower;
    logic                 sum_clk;
    logic                 increment_clk;
    logic                 code_clk;
    logic                 save_clk;
    logic                 shadow_clk;

    // Split symbols, history first
    for (genvar k = 0; k < SYMS; k++) begin : g_symbol
      assign lower[TAPS+k] = in_sample[63*p+3*k];
      assign upper[TAPS+k] = in_sample[63*p+3*k+1];
      assign sign[k] = in_sample[63*p+3*k+2];
    end

    assign upper[TAPS-1:0] = history_upper;
    assign lower[TAPS-1:0] = history_lower;

    // Keep the last decisions of the previous valid word
    always_ff @(posedge history_clk) begin
      if (!rst_n) begin
        history_upper <= '0;
        history_lower <= '1;
      end else begin
        history_upper <= upper[SYMS +: TAPS];
        history_lower <= lower[SYMS +: TAPS];
      end
    end

    dqrx_icg u_icg_sum (
      .clk(clk),
      .en(sum_enable),
      .test_en(test_en),
      .gclk(sum_clk)
    );

    dqrx_icg u_icg_increment (
      .clk(clk),
      .en(increment_enable),
      .test_en(test_en),
      .gclk(increment_clk)
    );

    dqrx_icg u_icg_code (
      .clk(clk),
      .en(code_enable),
      .test_en(test_en),
      .gclk(code_clk)
    );

    dqrx_icg u_icg_save (
      .clk(clk),
      .en(save_enable),
      .test_en(test_en),
      .gclk(save_clk)
    );

    dqrx_icg u_icg_shadow (
      .clk(clk),
      .en(shadow_we[p] | ~rst_n),
      .test_en(test_en),
      .gclk(shadow_clk)
    );

    for (genvar c = 0; c < NCODES; c++) begin : g_code
      logic [SYMS-1:0]      term_a;
      logic [SYMS-1:0]      term_b;
      logic [4*GROUPS-1:0]  stage_sums;
      logic [4*GROUPS-1:0]  partials;
      logic [10:0]          shift;
      logic [5:0]           total;
      logic [15:0]          increment_next;
      logic [15:0]          increment;
      logic [10:0]          fraction_sum;
      logic [7:0]           code_sum;
      logic [7:0]           code_sum_carry;
      logic [7:0]           code_next;
      logic [16:0]          saturated;
      logic [16:0]          acc;
      logic                 acc_clk;
      logic [6:0]           code;
      logic [6:0]           saved;
      logic [6:0]           shadow_code;

      // Form terms so that term_a + term_b = t + 1 for a term t of -1, 0 or +1.
      // A group sum is then a plain bit count, biased by 7.
      for (genvar k = 0; k < SYMS; k++) begin : g_term
        if (c < TAPS) begin : g_tap
          assign term_a[k] = upper[TAPS+k-c-1] ~^ sign[k];
          assign term_b[k] = lower[TAPS+k-c-1] ~^ sign[k];
        end else if (c == TAPS) begin : g_high
          assign term_a[k] = sign[k] | ~(upper[TAPS+k] | lower[TAPS+k]);
          assign term_b[k] = sign[k] & (upper[TAPS+k] | lower[TAPS+k]);
        end else if (c == TAPS + 1) begin : g_low
          assign term_a[k] = sign[k] | (upper[TAPS+k] & lower[TAPS+k]);
          assign term_b[k] = sign[k] & ~(upper[TAPS+k] & lower[TAPS+k]);
        end else begin : g_level
          assign term_a[k] = upper[TAPS+k] ~^ sign[k];
          assign term_b[k] = lower[TAPS+k] ~^ sign[k];
        end
      end

      // Stage 2: count each group of seven terms
      for (genvar g = 0; g < GROUPS; g++) begin : g_group
        assign stage_sums[4*g +: 4] = {1'b0, count7(term_a[7*g +: 7])} + {1'b0, count7(term_b[7*g +: 7])};
      end

      always_ff @(posedge sum_clk) begin
        if (!rst_n) begin
          partials <= '0;
        end else begin
          partials <= stage_sums;
        end
      end

      // Stage 3: remove the bias of 21 and scale by the gain
      if (c < TAPS) begin : g_tap_shift
        assign shift = tap_shift;
      end else if (c < TAPS + 2) begin : g_threshold_shift
        assign shift = threshold_shift;
      end else begin : g_level_shift
        assign shift = level_shift;
      end

      assign total = 6'(partials[3:0]) + 6'(partials[7:4]) + 6'(partials[11:8]) + 6'd43;

      // Shift by AND-OR on the one-hot shift, sign-extending above the sum
      for (genvar i = 0; i < 16; i++) begin : g_shift
        logic [10:0] candidates;

        for (genvar j = 0; j < 11; j++) begin : g_place
          if (i < j) begin : g_zero
            assign candidates[j] = 1'b0;
          end else if (i - j > 5) begin : g_sign
            assign candidates[j] = total[5];
          end else begin : g_bit
            assign candidates[j] = total[i-j];
          end
        end

        assign increment_next[i] = |(candidates & shift);
      end

      always_ff @(posedge increment_clk) begin
        if (!rst_n) begin
          increment <= '0;
        end else begin
          increment <= increment_next;
        end
      end

      // Stage 4: accumulate and saturate to 0..131071 in one cycle.
      // The fraction is added on its own while the code part is added for
      // both carries out of it, so no carry runs through all 17 bits.
      // Bit 7 of the code sum is set exactly when the result leaves the range,
      // and the sign of the increment tells which end to hold.
      assign fraction_sum = {1'b0, acc[9:0]} + {1'b0, increment[9:0]};
      assign code_sum = {1'b0, acc[16:10]} + {{2{increment[15]}}, increment[15:10]};
      assign code_sum_carry = {1'b0, acc[16:10]} + {{2{increment[15]}}, increment[15:10]} + 8'd1;
      assign code_next = fraction_sum[10] ? code_sum_carry : code_sum;
      assign saturated = code_next[7] ? {17{~increment[15]}} : {code_next[6:0], fraction_sum[9:0]};

      dqrx_icg u_icg_acc (
        .clk(clk),
        .en((update & ~override_en[8*c+p]) | cmd_load_release | ~rst_n),
        .test_en(test_en),
        .gclk(acc_clk)
      );

      always_ff @(posedge acc_clk) begin
        if (!rst_n) begin
          acc <= {CODE_RESET, FRACTION_RESET};
        end else if (cmd_load_release) begin
          acc <= {shadow_code, FRACTION_RESET};
        end else begin
          acc <= saturated;
        end
      end

      // Stage 5: code output register
      always_ff @(posedge code_clk) begin
        if (!rst_n) begin
          code <= CODE_RESET;
        end else if (override_en[8*c+p]) begin
          code <= override_code[64*p+7*c +: 7];
        end else begin
          code <= acc[16:10];
        end
      end

      // Save and shadow copies
      always_ff @(posedge save_clk) begin
        if (!rst_n) begin
          saved <= '0;
        end else begin
          saved <= acc[16:10];
        end
      end

      always_ff @(posedge shadow_clk) begin
        if (!rst_n) begin
          shadow_code <= CODE_RESET;
        end else begin
          shadow_code <= shadow_wdata[7*c +: 7];
        end
      end

      assign phy_code[7*(NCODES*p+c) +: 7] = code;
      assign live[64*p+7*c +: 7] = acc[16:10];
      assign shadow[64*p+7*c +: 7] = shadow_code;
      assign save[64*p+7*c +: 7] = saved;
    end

    // Tie unused register bits
    assign live[64*p+63 : 64*p+7*NCODES] = '0;
    assign shadow[64*p+63 : 64*p+7*NCODES] = '0;
    assign save[64*p+62 : 64*p+7*NCODES] = '0;
    assign save[64*p+63] = save_valid;
  end

endmodule
