// Cells that the models written from the kit's Liberty lack. The clock gate is described in
// Liberty by a state table, which the model writer skips, and the corner cell is only in the
// dummy I/O library.

module sg13g2_slgcp_1 (
  input  wire GATE,
  input  wire SCE,
  input  wire CLK,
  output wire GCLK
);

  reg enable;

  // transparent while CLK is low
  always @*
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule

module sg13g2_Corner;
endmodule
