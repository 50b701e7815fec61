// Clock gate models for the scan shift simulation, which read_liberty leaves out.
module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire CLK,
  input  wire SCE
);

  reg enable;

  always @*
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule

module sg13g2_lgcp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire CLK
);

  reg enable;

  always @*
    if (!CLK)
      enable = GATE;

  assign GCLK = CLK & enable;

endmodule
