// Reset reach case, good

module reset_reach_good (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       load,
  input  logic [7:0] d,
  output logic [7:0] data,
  output logic [7:0] held
);

  logic sync_rst_n;
  logic data_clk;

  dqrx_rst_sync u_rst_sync (
    .clk(clk),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .rst_out_n(sync_rst_n)
  );

  // The reset opens the gate and loads zero
  dqrx_icg u_icg_data (
    .clk(clk),
    .en(load | ~sync_rst_n),
    .test_en(test_mode | scan_en),
    .gclk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    data <= sync_rst_n ? d : '0;
  end

  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      held <= '0;
    end else begin
      held <= d;
    end
  end

endmodule
