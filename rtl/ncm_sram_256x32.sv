// 256x32 single-port SRAM
module ncm_sram_256x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic        macro_clk;
  logic [31:0] macro_dout;

  // gate the macro clock on access
  ncm_clock_gate u_gate (
    .clk      (clk),
    .enable   (enable),
    .scan_en  (scan_en),
    .gated_clk(macro_clk)
  );

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK      (macro_clk),
    .A_MEN      (enable),
    .A_WEN      (write),
    .A_REN      (~write),
    .A_ADDR     (address),
    .A_DIN      (write_data),
    .A_DLY      (1'b1),
    .A_DOUT     (macro_dout),
    .A_BM       ({32{1'b1}}),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN (32'd0),
    .A_BIST_BM  (32'd0)
  );

  // register the read data at the macro pins
  always_ff @(posedge clk) begin
    read_data <= macro_dout;
  end

endmodule
