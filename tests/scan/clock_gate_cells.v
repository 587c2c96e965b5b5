`timescale 1ns / 1ps

// The kit's Liberty gives the clock gates as a state table, which yields no
// model when it is read, so these follow the table by hand: the enable is
// caught while CLK is low.
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE, CLK, SCE;
  reg enable;

  always @*
    if (!CLK) enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule

module sg13g2_lgcp_1 (GCLK, GATE, CLK);
  output GCLK;
  input GATE, CLK;
  reg enable;

  always @*
    if (!CLK) enable = GATE;

  assign GCLK = CLK & enable;
endmodule
