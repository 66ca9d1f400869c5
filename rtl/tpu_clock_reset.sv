// Clock multiplexers for scan and reset synchronizers of the three domains.
module tpu_clock_reset (
  input  logic core_clk,
  input  logic hclk,
  input  logic tb_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic core_rst_n,
  input  logic hresetn,
  input  logic tb_rst_n,
  output logic core_clk_root,
  output logic hclk_root,
  output logic tb_clk_root,
  output logic core_rst_async_n,
  output logic core_rst_sync_n,
  output logic host_rst_sync_n,
  output logic tb_rst_async_n,
  output logic tb_rst_sync_n
);
endmodule
