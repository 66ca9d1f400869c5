// Core half of the host bridge, with the core's global registers.
module tpu_host_bridge
  import tpu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    hresetn_raw,
  // FROM THE AHB SLAVE (HCLK)
  input  logic                    hclk_phase,
  input  logic                    req_toggle,
  input  logic [13:2]             req_addr,
  input  logic                    req_write,
  input  logic [31:0]             req_wdata,
  input  logic [3:0]              req_wmask,
  // TO THE AHB SLAVE AND REQUEST LINES (HCLK)
  output logic                    ack_toggle,
  output logic [31:0]             ack_rdata,
  output logic                    bridge_ready,
  output logic [NUM_CHANNELS-1:0] irq_set,
  output logic [NUM_CHANNELS-1:0] dma_set,
  // CODE STORE AND PRAM READ PORTS
  output logic                    cs_rd_en,
  output logic [PC_W-1:0]         cs_rd_addr,
  input  logic [31:0]             cs_rd_data,
  output logic                    pr_rd_en,
  output logic [9:0]              pr_rd_addr,
  input  logic [31:0]             pr_rd_data,
  input  logic                    pr_wr_active,
  input  logic [9:0]              pr_wr_addr,
  // HOST WRITES INTO THE PIPELINE
  output logic                    cw_req,
  output logic [PC_W-1:0]         cw_addr,
  output logic [31:0]             cw_data,
  output logic [3:0]              cw_wmask,
  input  logic                    cw_done,
  output logic                    pw_req,
  output logic [9:0]              pw_addr,
  output logic [31:0]             pw_data,
  output logic [3:0]              pw_wmask,
  input  logic                    pw_done,
  output logic                    chw_req,
  output logic [TID_W-1:0]        chw_chan,
  output logic [3:0]              chw_idx,
  output logic [31:0]             chw_data,
  input  logic                    chw_done,
  // CHANNEL REGISTER READS
  output logic [TID_W-1:0]        chr_chan,
  output logic [3:0]              chr_idx,
  input  logic [31:0]             chr_data,
  // TIME BASE
  output logic                    tb_cfg_wr,
  output logic [15:0]             tb_cfg_wdata,
  input  logic                    tb_loading,
  input  logic                    tb_valid,
  input  logic [TIME_W-1:0]       tb_time,
  // STATUS
  input  logic [NUM_CHANNELS-1:0] running,
  input  logic [NUM_CHANNELS-1:0] pending,
  input  logic                    issued,
  input  logic [NUM_CHANNELS-1:0] irq_pulse,
  input  logic [NUM_CHANNELS-1:0] dma_pulse
);
endmodule
