// Interrupt and DMA request flags with their enables.
module tpu_request_lines
  import tpu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    rl_sel,
  input  logic                    rl_write,
  input  logic [1:0]              rl_idx,
  input  logic [31:0]             rl_wdata,
  output logic [31:0]             rl_rdata,
  input  logic [NUM_CHANNELS-1:0] irq_set,
  input  logic [NUM_CHANNELS-1:0] dma_set,
  output logic [NUM_CHANNELS-1:0] irq,
  output logic [NUM_CHANNELS-1:0] dma_req
);
endmodule
