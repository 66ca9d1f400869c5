// Core side of the time base: TBCTRL, Gray synchronizers and registered copies.
module tpu_time_sync
  import tpu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  // HOST CONFIGURATION
  input  logic              cfg_wr,
  input  logic [15:0]       cfg_wdata,
  output logic              loading,
  // TO AND FROM TBCLK
  output logic [7:0]        cfg_pre,
  output logic              cfg_en,
  output logic              cfg_toggle,
  input  logic              cfg_ack,
  input  logic [TIME_W-1:0] gray,
  input  logic              valid,
  output logic              valid_return,
  // TO THE CORE
  output logic [TIME_W-1:0] time_copy [4],
  output logic [3:0]        valid_copy,
  output logic              tb_restart
);
endmodule
