// Scan clock gate cell model
// The kit's Liberty describes this cell by a state table, which the
// generated models leave out.
module sg13g2_slgcp_1 (
  input  GATE,
  input  SCE,
  input  CLK,
  output GCLK
);

  reg enable;

  // Latch the enable while the clock is low
  always @(*) begin
    if (!CLK) enable = GATE | SCE;
  end

  assign GCLK = CLK & enable;

endmodule
