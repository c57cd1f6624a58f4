// NAND2x2 behavioural model

module NAND2x2_ASAP7_75t_R (
  output logic Y,
  input  logic A,
  input  logic B
);

  assign Y = ~(A & B);

endmodule
