// Word to atom packing

module dqrx_gearbox (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_en,
  input  logic                        in_valid,
  input  logic                        in_mark,
  input  logic [dqrx_pkg::WORD_W-1:0] in_word,
  output logic                        in_ready,
  output logic                        atom_valid,
  output logic [255:0]                atom_data
);

  localparam int PINS = dqrx_pkg::PINS;

  logic [6:0]  fill;
  logic [6:0]  fill_base;
  logic [6:0]  fill_next;
  logic        aligned;
  logic        emit;
  logic        take;
  logic        restart;
  logic [4:0]  offset;
  logic        residue_clk;
  logic        atom_clk;
  logic [63:0] residue [PINS];

  // Every pin holds the same number of bits, at most 64
  assign emit = fill[6] | fill[5];
  assign in_ready = rst_n & ~fill[6];
  assign take = in_valid & ~fill[6] & (aligned | in_mark);
  assign restart = take & in_mark;
  assign offset = in_mark ? 5'd0 : fill[4:0];

  // Fill level after the atom leaves and the word arrives
  assign fill_base = fill[6] ? 7'd32 : {2'b00, fill[4:0]};
  assign fill_next = restart ? 7'd33 : (take ? fill_base + 7'd33 : fill_base);

  // Drop words after a reset until a read starts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= '0;
      aligned <= 1'b0;
    end else begin
      fill <= fill_next;
      if (take) begin
        aligned <= 1'b1;
      end
    end
  end

  // Residue per pin
  dqrx_icg u_icg_residue (
    .clk(clk),
    .en(in_valid | emit | ~rst_n),
    .test_en(test_en),
    .gclk(residue_clk)
  );

  for (genvar p = 0; p < PINS; p++) begin : g_pin
    logic [63:0] shifted;
    logic [63:0] kept;
    logic [63:0] stage [6];
    logic [63:0] placed;

    // Drop the atom that leaves, or everything at a read start
    assign shifted = emit ? {32'd0, residue[p][63:32]} : residue[p];
    assign kept = restart ? '0 : shifted;

    // Place the word at the fill level with a five-stage log shifter
    assign stage[0] = {31'd0, in_word[33*p +: 33]};
    for (genvar k = 0; k < 5; k++) begin : g_shift
      assign stage[k+1] = offset[k] ? {stage[k][63-(1<<k):0], {(1<<k){1'b0}}} : stage[k];
    end
    assign placed = take ? stage[5] : '0;

    // Bits above the fill level are always zero, so the word is ORed in
    always_ff @(posedge residue_clk) begin
      if (!rst_n) begin
        residue[p] <= '0;
      end else begin
        residue[p] <= kept | placed;
      end
    end
  end

  // Atom output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      atom_valid <= 1'b0;
    end else begin
      atom_valid <= emit;
    end
  end

  dqrx_icg u_icg_atom (
    .clk(clk),
    .en(emit | ~rst_n),
    .test_en(test_en),
    .gclk(atom_clk)
  );

  for (genvar p = 0; p < PINS; p++) begin : g_atom
    always_ff @(posedge atom_clk) begin
      if (!rst_n) begin
        atom_data[32*p +: 32] <= '0;
      end else begin
        atom_data[32*p +: 32] <= residue[p][31:0];
      end
    end
  end

endmodule
