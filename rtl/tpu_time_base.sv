// Time base in TBCLK: configuration copy, prescaler, counter and Gray register.
module tpu_time_base (
  input  logic        clk,
  input  logic        rst_async_n,
  input  logic        rst_sync_n,
  input  logic [7:0]  cfg_pre,
  input  logic        cfg_en,
  input  logic        cfg_toggle,
  input  logic        valid_return,
  output logic [23:0] gray,
  output logic        valid,
  output logic        cfg_ack
);
endmodule
