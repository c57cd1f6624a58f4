// Clock NAND2 wrapper

module dqrx_clk_nand2 (
  input  logic a,
  input  logic b,
  output logic y
);

  NAND2x2_ASAP7_75t_R u_nand (
    .A(a),
    .B(b),
    .Y(y)
  );

endmodule
