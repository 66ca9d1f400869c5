// Core side of the time base: TBCTRL, Gray synchronizers and binary time.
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
  // TO THE EVENT UNIT
  output logic [TIME_W-1:0] time_binary
);

  // TBCTRL AND LOAD TOGGLE
  logic ack_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_pre <= 8'd0;
      cfg_en <= 1'b0;
      cfg_toggle <= 1'b0;
    end else if (cfg_wr) begin
      cfg_pre <= cfg_wdata[15:8];
      cfg_en <= cfg_wdata[0];
      cfg_toggle <= ~cfg_toggle;
    end
  end

  tpu_sync2 u_ack_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(cfg_ack),
    .q(ack_sync)
  );

  assign loading = cfg_toggle ^ ack_sync;

  // GRAY AND VALID SYNCHRONIZERS
  logic [TIME_W-1:0] gray_sync;

  tpu_sync2 #(
    .WIDTH(TIME_W)
  ) u_gray_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(gray),
    .q(gray_sync)
  );

  tpu_sync2 u_valid_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(valid),
    .q(valid_return)
  );

  // GRAY TO BINARY
  // Each bit is its own XOR reduction, so the conversion is a shallow tree
  // and the long wire to the copies in the event unit keeps most of the cycle.
  always_comb begin
    for (int i = 0; i < TIME_W; i++) begin
      time_binary[i] = ^(gray_sync >> i);
    end
  end

endmodule
