// Channel control and resets

module dqrx_chan_ctrl #(
  parameter int TAPS = dqrx_pkg::TAPS
) (
  input  logic         wclk,
  input  logic         core,
  input  logic         rst_wclk_n,
  input  logic         rst_core_n,
  input  logic         test_mode,
  input  logic         test_en,

  // Synchronized resets
  output logic         wclk_rst_n,
  output logic         wclk_flush_n,
  output logic         core_flush_n,

  // Core-side port
  input  logic         ctl_req,
  input  logic         ctl_we,
  input  logic [5:0]   ctl_addr,
  input  logic [63:0]  ctl_wdata,
  output logic         sts_ack,
  output logic [63:0]  sts_rdata,
  input  logic         ctl_rate,
  output logic         sts_rate,
  output logic         sts_wclk_reset,
  input  logic         ctl_wclk_reset_clear,

  // Rate mux
  output logic         rate_low,
  input  logic         en_h,

  // Word-clock registers and commands
  output logic [7:0]   shadow_we,
  output logic [63:0]  shadow_wdata,
  output logic         cmd_freeze_save,
  output logic         cmd_load_release,
  output logic         cmd_open,
  output logic         cmd_close,
  output logic         err_clear,
  output logic         cmd_freeze,
  output logic         cmd_release,
  output logic         cmd_invalidate_save,
  output logic [511:0] override_code,
  output logic [63:0]  override_en,
  output logic         override_we,
  output logic [11:0]  gain,

  // Word-clock status
  input  logic [511:0] shadow,
  input  logic [511:0] live,
  input  logic [511:0] save,
  input  logic         frozen,
  input  logic [255:0] err_count,
  input  logic [383:0] counts,
  input  logic [15:0]  words,
  input  logic         window_open,
  input  logic         overflow
);

  localparam int NCODES = TAPS + 3;
  localparam int CODES_W = NCODES * 7;
  localparam int ENABLE_W = NCODES * 8;
  localparam logic [63:0] CODE_MASK = 64'((65'd1 << CODES_W) - 65'd1);
  localparam logic [CODES_W-1:0] CODE_RESET = {NCODES{7'd64}};

  // Registers 0x20 to 0x23 by their low address bits
  localparam int SLOT_OVERRIDE_EN = 0;
  localparam int SLOT_GAIN = 1;
  localparam int SLOT_CMD = 2;
  localparam int SLOT_STATUS = 3;

  logic both_n;
  logic core_rst_n;

  logic        req_level;
  logic        ack_seen;
  logic        accept;
  logic        take;
  logic        hold_clk;
  logic        req_we;
  logic [5:0]  req_addr;
  logic [63:0] req_wdata;
  logic        sts_clk;
  logic        wclk_up;

  logic        req_seen;
  logic        capture;
  logic        pending;
  logic        access;
  logic        ack_level;
  logic        write;
  logic        command;
  logic        access_clk;
  logic        acc_we;
  logic [5:0]  acc_addr;
  logic [63:0] acc_wdata;
  logic [7:0]  group;
  logic [7:0]  pin;
  logic [63:0] pick [8];
  logic        rdata_clk;
  logic [63:0] rdata;
  logic [63:0] read_value;
  logic [63:0] status;
  logic        rate_wclk;

  logic [ENABLE_W-1:0] override_en_reg;
  logic [7:0]          override_clk;
  logic                enable_clk;
  logic                gain_clk;

  // Reset synchronizers
  assign both_n = rst_wclk_n & rst_core_n;

  dqrx_rst_sync u_rst_wclk (
    .clk(wclk),
    .rst_in_n(rst_wclk_n),
    .test_mode(test_mode),
    .rst_out_n(wclk_rst_n)
  );

  dqrx_rst_sync u_rst_core (
    .clk(core),
    .rst_in_n(rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  dqrx_rst_sync u_rst_wclk_flush (
    .clk(wclk),
    .rst_in_n(both_n),
    .test_mode(test_mode),
    .rst_out_n(wclk_flush_n)
  );

  dqrx_rst_sync u_rst_core_flush (
    .clk(core),
    .rst_in_n(both_n),
    .test_mode(test_mode),
    .rst_out_n(core_flush_n)
  );

  // Requested rate
  always_ff @(posedge core) begin
    if (!core_rst_n) begin
      rate_low <= 1'b0;
    end else begin
      rate_low <= ctl_rate;
    end
  end

  dqrx_sync2 u_sync_rate (
    .clk(core),
    .rst_n(core_rst_n),
    .d(en_h),
    .q(sts_rate)
  );

  // Word-clock reset status
  dqrx_sync2 u_sync_wclk_rst (
    .clk(core),
    .rst_n(core_rst_n),
    .d(wclk_rst_n),
    .q(wclk_up)
  );

  always_ff @(posedge core) begin
    if (!core_rst_n) begin
      sts_wclk_reset <= 1'b1;
    end else if (!wclk_up) begin
      sts_wclk_reset <= 1'b1;
    end else if (ctl_wclk_reset_clear) begin
      sts_wclk_reset <= 1'b0;
    end
  end

  // Accept a request once the previous acknowledge has dropped.
  // Both handshake halves are reset by either reset, so no stale level survives.
  // take comes from registers alone: it opens the gate of sts_rdata, which the
  // flush does not reset, and the flush asserts at any moment of the cycle.
  assign accept = ctl_req & ~req_level & ~ack_seen & core_flush_n;
  assign take = req_level & ack_seen;

  always_ff @(posedge core) begin
    if (!core_flush_n) begin
      req_level <= 1'b0;
      sts_ack <= 1'b0;
    end else begin
      sts_ack <= take;
      if (accept) begin
        req_level <= 1'b1;
      end else if (take) begin
        req_level <= 1'b0;
      end
    end
  end

  dqrx_icg u_icg_hold (
    .clk(core),
    .en(accept | ~core_flush_n),
    .test_en(test_en),
    .gclk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (!core_flush_n) begin
      req_we <= 1'b0;
      req_addr <= '0;
      req_wdata <= '0;
    end else begin
      req_we <= ctl_we;
      req_addr <= ctl_addr;
      req_wdata <= ctl_wdata;
    end
  end

  dqrx_sync2 u_sync_ack (
    .clk(core),
    .rst_n(core_flush_n),
    .d(ack_level),
    .q(ack_seen)
  );

  // Read data into the core clock
  dqrx_icg u_icg_sts (
    .clk(core),
    .en(take | ~core_rst_n),
    .test_en(test_en),
    .gclk(sts_clk)
  );

  always_ff @(posedge sts_clk) begin
    if (!core_rst_n) begin
      sts_rdata <= '0;
    end else begin
      sts_rdata <= rdata;
    end
  end

  // Request into the word clock
  dqrx_sync2 u_sync_req (
    .clk(wclk),
    .rst_n(wclk_flush_n),
    .d(req_level),
    .q(req_seen)
  );

  // Copy the request, decode its address, then perform it. write comes from
  // registers alone: it opens the gates of OVERRIDE, OVERRIDE_EN and GAIN and
  // drives the strobes, which the flush does not reset, and the flush asserts
  // at any moment of the cycle. access is cleared by the flush at the next
  // edge, so a write in flight is performed whole or dropped.
  assign capture = req_seen & ~ack_level & ~pending & ~access & wclk_flush_n;
  assign write = access & acc_we;

  always_ff @(posedge wclk) begin
    if (!wclk_flush_n) begin
      pending <= 1'b0;
      access <= 1'b0;
      ack_level <= 1'b0;
    end else begin
      pending <= capture;
      access <= pending;
      if (access) begin
        ack_level <= 1'b1;
      end else if (!req_seen) begin
        ack_level <= 1'b0;
      end
    end
  end

  dqrx_icg u_icg_access (
    .clk(wclk),
    .en(capture | ~wclk_flush_n),
    .test_en(test_en),
    .gclk(access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (!wclk_flush_n) begin
      acc_we <= 1'b0;
      acc_addr <= '0;
      acc_wdata <= '0;
    end else begin
      acc_we <= req_we;
      acc_addr <= req_addr;
      acc_wdata <= req_wdata;
    end
  end

  // Register the address as one-hot group and pin selects
  always_ff @(posedge wclk) begin
    if (!wclk_flush_n) begin
      group <= '0;
      pin <= '0;
    end else begin
      group <= 8'(1) << acc_addr[5:3];
      pin <= 8'(1) << acc_addr[2:0];
    end
  end

  // Override codes
  for (genvar p = 0; p < 8; p++) begin : g_override
    dqrx_icg u_icg (
      .clk(wclk),
      .en((write & group[3] & pin[p]) | ~wclk_rst_n),
      .test_en(test_en),
      .gclk(override_clk[p])
    );

    logic [CODES_W-1:0] codes;

    always_ff @(posedge override_clk[p]) begin
      if (!wclk_rst_n) begin
        codes <= CODE_RESET;
      end else begin
        codes <= acc_wdata[CODES_W-1:0];
      end
    end

    assign override_code[64*p +: 64] = 64'(codes);
  end

  // Override enables and gains
  dqrx_icg u_icg_enable (
    .clk(wclk),
    .en((write & group[4] & pin[SLOT_OVERRIDE_EN]) | ~wclk_rst_n),
    .test_en(test_en),
    .gclk(enable_clk)
  );

  always_ff @(posedge enable_clk) begin
    if (!wclk_rst_n) begin
      override_en_reg <= '0;
    end else begin
      override_en_reg <= acc_wdata[ENABLE_W-1:0];
    end
  end

  assign override_en = 64'(override_en_reg);

  dqrx_icg u_icg_gain (
    .clk(wclk),
    .en((write & group[4] & pin[SLOT_GAIN]) | ~wclk_rst_n),
    .test_en(test_en),
    .gclk(gain_clk)
  );

  always_ff @(posedge gain_clk) begin
    if (!wclk_rst_n) begin
      gain <= 12'h666;
    end else begin
      gain <= acc_wdata[11:0];
    end
  end

  // Write strobes and commands, one cycle after the access
  assign command = write & group[4] & pin[SLOT_CMD];

  always_ff @(posedge wclk) begin
    if (!wclk_rst_n) begin
      shadow_we <= '0;
      override_we <= 1'b0;
      cmd_freeze_save <= 1'b0;
      cmd_load_release <= 1'b0;
      cmd_open <= 1'b0;
      cmd_close <= 1'b0;
      err_clear <= 1'b0;
      cmd_freeze <= 1'b0;
      cmd_release <= 1'b0;
      cmd_invalidate_save <= 1'b0;
    end else begin
      shadow_we <= {8{write & group[0]}} & pin;
      override_we <= write & (group[3] | (group[4] & pin[SLOT_OVERRIDE_EN]));
      cmd_freeze_save <= command & acc_wdata[0];
      cmd_load_release <= command & acc_wdata[1];
      cmd_open <= command & acc_wdata[2];
      cmd_close <= command & acc_wdata[3];
      err_clear <= command & acc_wdata[4];
      cmd_freeze <= command & acc_wdata[5];
      cmd_release <= command & acc_wdata[6];
      cmd_invalidate_save <= command & acc_wdata[7];
    end
  end

  assign shadow_wdata = acc_wdata;

  // Status
  dqrx_sync2 u_sync_rate_wclk (
    .clk(wclk),
    .rst_n(wclk_rst_n),
    .d(en_h),
    .q(rate_wclk)
  );

  assign status = {59'd0, overflow, rate_wclk, save[63], window_open, frozen};

  // Read mux, pin first and then group
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      pick[g] = '0;
    end
    for (int p = 0; p < 8; p++) begin
      pick[0] = pick[0] | ({64{pin[p]}} & shadow[64*p +: 64] & CODE_MASK);
      pick[1] = pick[1] | ({64{pin[p]}} & live[64*p +: 64] & CODE_MASK);
      pick[2] = pick[2] | ({64{pin[p]}} & save[64*p +: 64] & (CODE_MASK | 64'h8000_0000_0000_0000));
      pick[3] = pick[3] | ({64{pin[p]}} & override_code[64*p +: 64]);
      pick[5] = pick[5] | ({64{pin[p]}} & {32'd0, err_count[32*p +: 32]});
      pick[6] = pick[6] | ({64{pin[p]}} & {words, counts[48*p +: 48]});
    end
    pick[4] = ({64{pin[SLOT_OVERRIDE_EN]}} & override_en) | ({64{pin[SLOT_GAIN]}} & {52'd0, gain}) | ({64{pin[SLOT_STATUS]}} & status);
    read_value = '0;
    for (int g = 0; g < 8; g++) begin
      read_value = read_value | ({64{group[g]}} & pick[g]);
    end
  end

  // The read data has no reset, so that a flush never changes it while the
  // core side may take it; sts_rdata loads it only behind an access.
  dqrx_icg u_icg_rdata (
    .clk(wclk),
    .en(access),
    .test_en(test_en),
    .gclk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata <= read_value;
  end

endmodule
