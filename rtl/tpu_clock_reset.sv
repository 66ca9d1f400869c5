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
  output logic load_rst_sync_n,
  output logic tb_rst_async_n,
  output logic tb_rst_sync_n
);

  // CLOCK ROOTS
  tpu_clock_mux u_core_mux (
    .clk_func(core_clk),
    .clk_scan(scan_clk),
    .select_scan(scan_mode),
    .clk_out(core_clk_root)
  );

  tpu_clock_mux u_hclk_mux (
    .clk_func(hclk),
    .clk_scan(scan_clk),
    .select_scan(scan_mode),
    .clk_out(hclk_root)
  );

  tpu_clock_mux u_tb_mux (
    .clk_func(tb_clk),
    .clk_scan(scan_clk),
    .select_scan(scan_mode),
    .clk_out(tb_clk_root)
  );

  // RESET SYNCHRONIZERS
  tpu_reset_sync u_core_rst (
    .clk(core_clk_root),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .rst_async_n(core_rst_async_n),
    .rst_sync_n(core_rst_sync_n)
  );

  // The time-base load handshake clears only while both the core and the
  // time base are in reset, as at power-up, since either side alone may be
  // passing a load.
  tpu_reset_sync u_load_rst (
    .clk(core_clk_root),
    .rst_n(core_rst_n | tb_rst_n),
    .scan_mode(scan_mode),
    .rst_async_n(),
    .rst_sync_n(load_rst_sync_n)
  );

  // The host domain has no flop on the asynchronous copy.
  tpu_reset_sync u_host_rst (
    .clk(hclk_root),
    .rst_n(hresetn),
    .scan_mode(scan_mode),
    .rst_async_n(),
    .rst_sync_n(host_rst_sync_n)
  );

  tpu_reset_sync u_tb_rst (
    .clk(tb_clk_root),
    .rst_n(tb_rst_n),
    .scan_mode(scan_mode),
    .rst_async_n(tb_rst_async_n),
    .rst_sync_n(tb_rst_sync_n)
  );

endmodule
