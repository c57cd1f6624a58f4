// Read-return bank

module dqrx_bank_ram (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic access;
  logic gate_en;
  logic ram_clk;

  // block every access while in reset
  assign access = ce & rst_n;

  // clock the macro only on an access or a reset edge
  assign gate_en = ce | !rst_n;

  dqrx_icg u_icg (
    .clk(clk),
    .en(gate_en),
    .test_en(test_en),
    .gclk(ram_clk)
  );

  fakeram7_64x256 u_ram (
    .rd_out(rdata),
    .addr_in(addr),
    .we_in(we),
    .wd_in(wdata),
    .clk(ram_clk),
    .ce_in(access)
  );

endmodule
