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

  logic [NUM_CHANNELS-1:0] irq_status;
  logic [NUM_CHANNELS-1:0] irq_enable;
  logic [NUM_CHANNELS-1:0] dma_status;
  logic [NUM_CHANNELS-1:0] dma_enable;
  logic [NUM_CHANNELS-1:0] irq_clear;
  logic [NUM_CHANNELS-1:0] dma_clear;
  logic                    write;

  // WRITE DECODE
  assign write = rl_sel & rl_write;
  assign irq_clear = (write && rl_idx == 2'd0) ? rl_wdata[NUM_CHANNELS-1:0] : '0;
  assign dma_clear = (write && rl_idx == 2'd2) ? rl_wdata[NUM_CHANNELS-1:0] : '0;

  // FLAGS AND ENABLES
  // A set in the same cycle as a write-one-to-clear wins.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq_enable <= '0;
      dma_status <= '0;
      dma_enable <= '0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      dma_status <= (dma_status & ~dma_clear) | dma_set;
      if (write && rl_idx == 2'd1) begin
        irq_enable <= rl_wdata[NUM_CHANNELS-1:0];
      end
      if (write && rl_idx == 2'd3) begin
        dma_enable <= rl_wdata[NUM_CHANNELS-1:0];
      end
    end
  end

  // REQUEST OUTPUTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= '0;
      dma_req <= '0;
    end else begin
      irq <= irq_status & irq_enable;
      dma_req <= dma_status & dma_enable;
    end
  end

  // READ MULTIPLEXER
  always_comb begin
    case (rl_idx)
      2'd0: rl_rdata = irq_status;
      2'd1: rl_rdata = irq_enable;
      2'd2: rl_rdata = dma_status;
      default: rl_rdata = dma_enable;
    endcase
  end

endmodule
