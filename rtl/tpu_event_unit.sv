// Channel event unit: 32 channels and their register read and write paths.
module tpu_event_unit
  import tpu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    rst_async_n,
  input  logic                    scan_en,
  // PINS
  input  logic [NUM_CHANNELS-1:0] ch_in,
  output logic [NUM_CHANNELS-1:0] ch_out,
  output logic [NUM_CHANNELS-1:0] ch_oe,
  // TIME BASE
  input  logic [TIME_W-1:0]       time_copy [4],
  input  logic [3:0]              valid_copy,
  input  logic                    tb_restart,
  // THREAD READ (OP STAGE)
  input  logic [TID_W-1:0]        rd_chan,
  input  logic [3:0]              rd_idx,
  output logic [DATA_W-1:0]       rd_data,
  // HOST READ
  input  logic [TID_W-1:0]        chr_chan,
  input  logic [3:0]              chr_idx,
  output logic [31:0]             chr_data,
  // WRITE PORT (ME STAGE OR HOST)
  input  logic                    wr_en,
  input  logic [TID_W-1:0]        wr_chan,
  input  logic [3:0]              wr_idx,
  input  logic [31:0]             wr_data,
  // SCHEDULER AND PIPELINE
  output logic [NUM_CHANNELS-1:0] pending,
  output logic [NUM_CHANNELS-1:0] enable,
  output logic [1:0]              prio [NUM_CHANNELS],
  output logic [PC_W-1:0]         entry [NUM_CHANNELS],
  // REQUEST LINES
  output logic [NUM_CHANNELS-1:0] irq_pulse,
  output logic [NUM_CHANNELS-1:0] dma_pulse
);
endmodule
