// Clock gate cell for simulation
// The kit's model of this cell does not build in Verilator, so the project's
// own simulations use this latch-and-AND equivalent of its function.
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  reg enable_latch;
  always @(CLK or GATE or SCE)
    if (!CLK) enable_latch = GATE | SCE;
  assign GCLK = CLK & enable_latch;
endmodule
