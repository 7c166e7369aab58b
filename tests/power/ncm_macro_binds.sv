// SRAM monitors bound to the wrappers

bind ncm_sram_64x64 ncm_macro_monitor #(
  .WIDTH        (64),
  .ADDRESS_WIDTH(6)
) u_monitor (
  .clk       (clk),
  .macro_clk (macro_clk),
  .enable    (enable),
  .write     (write),
  .address   (address),
  .write_data(write_data)
);

bind ncm_sram_256x32 ncm_macro_monitor #(
  .WIDTH        (32),
  .ADDRESS_WIDTH(8)
) u_monitor (
  .clk       (clk),
  .macro_clk (macro_clk),
  .enable    (enable),
  .write     (write),
  .address   (address),
  .write_data(write_data)
);
