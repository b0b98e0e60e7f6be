// Kit clock gate models

module sg13g2_lgcp_1 (input CLK, input GATE, output GCLK);
  reg enable;
  always @(CLK or GATE)
    if (!CLK) enable = GATE;
  assign GCLK = CLK & enable;
endmodule

// The capture bench sets stuck to hold the enable at stuck_value
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable;
  reg stuck = 1'b0;
  reg stuck_value = 1'b0;
  wire gate = stuck ? stuck_value : GATE;
  always @(CLK or gate or SCE)
    if (!CLK) enable = gate | SCE;
  assign GCLK = CLK & enable;
endmodule
