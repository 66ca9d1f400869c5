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

  localparam int SLOTS = 2 ** TID_W;

  // CHANNELS
  logic [25:0]       ctrl [SLOTS];
  logic [11:0]       status [SLOTS];
  logic [TIME_W-1:0] match_a [SLOTS];
  logic [TIME_W-1:0] match_b [SLOTS];
  logic [TIME_W-1:0] capt_a [SLOTS];
  logic [TIME_W-1:0] capt_b [SLOTS];

  for (genvar k = 0; k < NUM_CHANNELS; k++) begin : u_chan
    logic wr_sel;

    assign wr_sel = wr_en && wr_chan == TID_W'(k);

    tpu_channel u_channel (
      .clk(clk),
      .rst_n(rst_n),
      .rst_async_n(rst_async_n),
      .scan_en(scan_en),
      .pin_in(ch_in[k]),
      .pin_out(ch_out[k]),
      .pin_oe(ch_oe[k]),
      .time_value(time_copy[k / 8]),
      .time_valid(valid_copy[k / 8]),
      .tb_restart(tb_restart),
      .wr_sel(wr_sel),
      .wr_idx(wr_idx),
      .wr_data(wr_data),
      .ctrl(ctrl[k]),
      .status(status[k]),
      .match_a(match_a[k]),
      .match_b(match_b[k]),
      .capt_a(capt_a[k]),
      .capt_b(capt_b[k]),
      .pending(pending[k]),
      .irq_pulse(irq_pulse[k]),
      .dma_pulse(dma_pulse[k])
    );

    assign enable[k] = ctrl[k][13];
    assign prio[k] = ctrl[k][12:11];
    assign entry[k] = ctrl[k][10:0];
  end

  // Channel numbers above NUM_CHANNELS read as 0.
  for (genvar k = NUM_CHANNELS; k < SLOTS; k++) begin : u_unused
    assign ctrl[k] = '0;
    assign status[k] = '0;
    assign match_a[k] = '0;
    assign match_b[k] = '0;
    assign capt_a[k] = '0;
    assign capt_b[k] = '0;
  end

  // THREAD READ MULTIPLEXER
  always_comb begin
    case (rd_idx)
      CH_CTRL: rd_data = ctrl[rd_chan][DATA_W-1:0];
      CH_STATUS: rd_data = DATA_W'(status[rd_chan]);
      CH_MATCHA: rd_data = match_a[rd_chan];
      CH_MATCHB: rd_data = match_b[rd_chan];
      CH_CAPTA: rd_data = capt_a[rd_chan];
      CH_CAPTB: rd_data = capt_b[rd_chan];
      CH_TIME: rd_data = time_copy[rd_chan[TID_W-1:3]];
      default: rd_data = '0;
    endcase
  end

  // HOST READ MULTIPLEXER
  always_comb begin
    case (chr_idx)
      CH_CTRL: chr_data = 32'(ctrl[chr_chan]);
      CH_STATUS: chr_data = 32'(status[chr_chan]);
      CH_MATCHA: chr_data = 32'(match_a[chr_chan]);
      CH_MATCHB: chr_data = 32'(match_b[chr_chan]);
      CH_CAPTA: chr_data = 32'(capt_a[chr_chan]);
      CH_CAPTB: chr_data = 32'(capt_b[chr_chan]);
      CH_TIME: chr_data = 32'(time_copy[chr_chan[TID_W-1:3]]);
      default: chr_data = '0;
    endcase
  end

endmodule
