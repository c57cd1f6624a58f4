// SRAM models with clock delays

`timescale 1ps/1fs

// Give each instance the clock wire and clock-to-output delay of its SDF
// entry. Without them a zero-delay read would race the registers that take
// rd_out.

`define RATE_SWITCH_SRAM(name, words, width, address_width) \
module name ( \
  output [width-1:0] rd_out, \
  input [address_width-1:0] addr_in, \
  input we_in, \
  input [width-1:0] wd_in, \
  input clk, \
  input ce_in \
); \
  parameter real CLOCK_WIRE = 0.0; \
  parameter real CLOCK_TO_OUT = 0.0; \
  wire clock_late; \
  wire [width-1:0] array_out; \
  assign #(CLOCK_WIRE) clock_late = clk; \
  assign #(CLOCK_TO_OUT) rd_out = array_out; \
  name``_array array ( \
    .rd_out(array_out), \
    .addr_in(addr_in), \
    .we_in(we_in), \
    .wd_in(wd_in), \
    .clk(clock_late), \
    .ce_in(ce_in) \
  ); \
endmodule

`RATE_SWITCH_SRAM(fakeram7_64x256, 64, 256, 6)
`RATE_SWITCH_SRAM(fakeram7_128x64, 128, 64, 7)
`RATE_SWITCH_SRAM(fakeram_256x64, 256, 64, 8)
