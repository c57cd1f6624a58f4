// PHY sample input register

module dqrx_ingress (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [dqrx_pkg::SAMPLE_W-1:0] phy_sample,
  input  logic                          phy_valid,
  output logic [dqrx_pkg::SAMPLE_W-1:0] sample,
  output logic                          valid,
  output logic                          mark
);

  logic prev_valid;

  // Register the pins and mark the first word of each read.
  // prev_valid comes out of reset set, so a stream already running is not marked.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample <= '0;
      valid <= 1'b0;
      mark <= 1'b0;
      prev_valid <= 1'b1;
    end else begin
      sample <= phy_sample;
      valid <= phy_valid;
      mark <= phy_valid & ~prev_valid;
      prev_valid <= phy_valid;
    end
  end

endmodule
