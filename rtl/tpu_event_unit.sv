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
  input  logic [TIME_W-1:0]       time_binary,
  input  logic                    time_valid,
  output logic [TIME_W-1:0]       tb_time,
  output logic                    tb_valid,
  // THREAD READ (OP STAGE, DATA IN EX)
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

  // TIME COPIES
  logic [TIME_W-1:0] time_copy [4];   // one per eight channels
  logic [3:0]        valid_copy;
  logic              tb_restart;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < 4; j++) begin
        time_copy[j] <= '0;
      end
      valid_copy <= 4'd0;
      tb_restart <= 1'b0;
    end else begin
      for (int j = 0; j < 4; j++) begin
        time_copy[j] <= time_binary;
      end
      valid_copy <= {4{time_valid}};
      tb_restart <= valid_copy[0] & ~time_valid;
    end
  end

  assign tb_time = time_copy[0];
  assign tb_valid = valid_copy[0];

  // CHANNELS
  logic [14:0]       ctrl [SLOTS];
  logic [PC_W-1:0]   entry_value [SLOTS];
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
      .entry(entry_value[k]),
      .status(status[k]),
      .match_a(match_a[k]),
      .match_b(match_b[k]),
      .capt_a(capt_a[k]),
      .capt_b(capt_b[k]),
      .pending(pending[k]),
      .irq_pulse(irq_pulse[k]),
      .dma_pulse(dma_pulse[k])
    );

    assign enable[k] = ctrl[k][2];
    assign prio[k] = ctrl[k][1:0];
    assign entry[k] = entry_value[k];
  end

  // Channel numbers above NUM_CHANNELS read as 0.
  for (genvar k = NUM_CHANNELS; k < SLOTS; k++) begin : u_unused
    assign ctrl[k] = '0;
    assign entry_value[k] = '0;
    assign status[k] = '0;
    assign match_a[k] = '0;
    assign match_b[k] = '0;
    assign capt_a[k] = '0;
    assign capt_b[k] = '0;
  end

  // THREAD READ MULTIPLEXER
  logic [DATA_W-1:0] rd_value;
  logic [31:0]       chr_value;

  always_comb begin
    case (rd_idx)
      CH_CTRL: rd_value = DATA_W'(ctrl[rd_chan]);
      CH_ENTRY: rd_value = DATA_W'(entry_value[rd_chan]);
      CH_STATUS: rd_value = DATA_W'(status[rd_chan]);
      CH_MATCHA: rd_value = match_a[rd_chan];
      CH_MATCHB: rd_value = match_b[rd_chan];
      CH_CAPTA: rd_value = capt_a[rd_chan];
      CH_CAPTB: rd_value = capt_b[rd_chan];
      CH_TIME: rd_value = time_copy[rd_chan[TID_W-1:3]];
      default: rd_value = '0;
    endcase
  end

  // HOST READ MULTIPLEXER
  always_comb begin
    case (chr_idx)
      CH_CTRL: chr_value = 32'(ctrl[chr_chan]);
      CH_ENTRY: chr_value = 32'(entry_value[chr_chan]);
      CH_STATUS: chr_value = 32'(status[chr_chan]);
      CH_MATCHA: chr_value = 32'(match_a[chr_chan]);
      CH_MATCHB: chr_value = 32'(match_b[chr_chan]);
      CH_CAPTA: chr_value = 32'(capt_a[chr_chan]);
      CH_CAPTB: chr_value = 32'(capt_b[chr_chan]);
      CH_TIME: chr_value = 32'(time_copy[chr_chan[TID_W-1:3]]);
      default: chr_value = '0;
    endcase
  end

  // READ REGISTERS
  // Both are loaded next to the channels, so that the wires to the pipeline
  // and the bridge get a whole cycle. rd_data shows in EX the register value
  // at the end of OP.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data <= '0;
      chr_data <= '0;
    end else begin
      rd_data <= rd_value;
      chr_data <= chr_value;
    end
  end

endmodule
