// Stand-ins for the lane's clock gates and macros

// keep the clock running
module ncm_clock_gate (input clk, input enable, input scan_en, output gated_clk);
  assign gated_clk = clk;
endmodule

// read any data
module RM_IHPSG13_1P_64x64_c2_bm_bist (
  input A_CLK, input A_MEN, input A_WEN, input A_REN, input [5:0] A_ADDR, input [63:0] A_DIN, input A_DLY,
  output [63:0] A_DOUT, input [63:0] A_BM, input A_BIST_CLK, input A_BIST_EN, input A_BIST_MEN, input A_BIST_WEN,
  input A_BIST_REN, input [5:0] A_BIST_ADDR, input [63:0] A_BIST_DIN, input [63:0] A_BIST_BM);
  assign A_DOUT = $anyseq;
endmodule
