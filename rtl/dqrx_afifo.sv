// Word FIFO into the core clock

module dqrx_afifo (
  input  logic                        test_en,

  input  logic                        wr_clk,
  input  logic                        wr_rst_n,
  input  logic                        wr_valid,
  input  logic                        wr_mark,
  input  logic [dqrx_pkg::WORD_W-1:0] wr_word,
  output logic                        overflow,

  input  logic                        rd_clk,
  input  logic                        rd_rst_n,
  input  logic                        rd_ready,
  output logic                        rd_valid,
  output logic                        rd_mark,
  output logic [dqrx_pkg::WORD_W-1:0] rd_word
);

  localparam int WORD_W = dqrx_pkg::WORD_W;
  localparam int ENTRY_W = WORD_W + 1;
  localparam int DEPTH = 8;

  logic [ENTRY_W-1:0] store [DEPTH];
  logic [DEPTH-1:0]   store_clk;
  logic [DEPTH-1:0]   store_en;

  logic [3:0] wr_bin;
  logic [3:0] wr_bin_next;
  logic [3:0] wr_gray;
  logic [3:0] rd_gray_wr;
  logic       full;
  logic       write;

  logic [3:0] rd_bin;
  logic [3:0] rd_bin_next;
  logic [3:0] rd_gray;
  logic [3:0] wr_gray_rd;
  logic       empty;
  logic       read;
  logic       out_clk;
  logic [ENTRY_W-1:0] out_entry;

  // Write pointer
  assign full = (wr_gray == {~rd_gray_wr[3:2], rd_gray_wr[1:0]});
  assign write = wr_valid & ~full & wr_rst_n;
  assign wr_bin_next = wr_bin + 4'd1;

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else if (write) begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // Record a dropped word
  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      overflow <= 1'b0;
    end else if (wr_valid & full) begin
      overflow <= 1'b1;
    end
  end

  // Storage, one clock gate per entry
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    assign store_en[e] = (write & (wr_bin[2:0] == 3'(e))) | ~wr_rst_n;

    dqrx_icg u_icg (
      .clk(wr_clk),
      .en(store_en[e]),
      .test_en(test_en),
      .gclk(store_clk[e])
    );

    logic [ENTRY_W-1:0] entry;

    always_ff @(posedge store_clk[e]) begin
      if (!wr_rst_n) begin
        entry <= '0;
      end else begin
        entry <= {wr_mark, wr_word};
      end
    end

    assign store[e] = entry;
  end

  // Pointer crossings
  dqrx_sync2 #(.W(4)) u_sync_rd (
    .clk(wr_clk),
    .rst_n(wr_rst_n),
    .d(rd_gray),
    .q(rd_gray_wr)
  );

  dqrx_sync2 #(.W(4)) u_sync_wr (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .d(wr_gray),
    .q(wr_gray_rd)
  );

  // Read pointer
  assign empty = (rd_gray == wr_gray_rd);
  assign read = ~empty & (~rd_valid | rd_ready) & rd_rst_n;
  assign rd_bin_next = rd_bin + 4'd1;

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else if (read) begin
      rd_bin <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  // Output register
  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_valid <= 1'b0;
    end else if (read) begin
      rd_valid <= 1'b1;
    end else if (rd_ready) begin
      rd_valid <= 1'b0;
    end
  end

  dqrx_icg u_icg_out (
    .clk(rd_clk),
    .en(read | ~rd_rst_n),
    .test_en(test_en),
    .gclk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!rd_rst_n) begin
      out_entry <= '0;
    end else begin
      out_entry <= store[rd_bin[2:0]];
    end
  end

  assign rd_mark = out_entry[ENTRY_W-1];
  assign rd_word = out_entry[ENTRY_W-2:0];

endmodule
