`timescale 1ns/1ps

// Yosys reads no Liberty state table, so the two gate cells are modelled here from theirs.

module sg13g2_lgcp_1 (GCLK, GATE, CLK);
  output GCLK;
  input GATE, CLK;
  logic enabled;

  always_latch begin
    if (!CLK) enabled = GATE;
  end

  assign GCLK = CLK & enabled;
endmodule

module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE, CLK, SCE;
  logic enabled;

  always_latch begin
    if (!CLK) enabled = GATE | SCE;
  end

  assign GCLK = CLK & enabled;
endmodule
