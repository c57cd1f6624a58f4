// State store

module dqrx_state_ram (
  input  logic         clk,
  input  logic         test_en,
  input  logic         ce,
  input  logic         we,
  input  logic [6:0]   addr,
  input  logic [63:0]  wdata,
  output logic [63:0]  rdata
);

  logic ram_clk;

  // Clock the macro only on an access. ce comes from registers that the
  // reset clears, so a reset never cuts an access short.
  dqrx_icg u_icg (
    .clk(clk),
    .en(ce),
    .test_en(test_en),
    .gclk(ram_clk)
  );

  fakeram7_128x64 u_ram (
    .rd_out(rdata),
    .addr_in(addr),
    .we_in(we),
    .wd_in(wdata),
    .clk(ram_clk),
    .ce_in(ce)
  );

endmodule
