`timescale 1ns / 1ps

// The kit's Liberty gives this cell as a state table, from which no model is
// read. The enable is latched while CLK is low, and SCE forces it on.
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input  GATE, CLK, SCE;
  reg    latched;

  always @*
    if (!CLK)
      latched = GATE | SCE;

  assign GCLK = CLK & latched;
endmodule
