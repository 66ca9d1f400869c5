// Core side of the time base: TBCTRL, Gray synchronizers and binary time.
module tpu_time_sync
  import tpu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              load_rst_n,       // load handshake, cleared only with both domains in reset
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

  // LOAD HANDSHAKE
  // The held words and the toggle survive a core reset, since TBCLK may be
  // taking a load at that moment. The reset instead leaves a load of the
  // cleared TBCTRL due, which goes out once any load in flight is taken.
  logic ack_sync;
  logic in_flight;
  logic clear_due;

  tpu_sync2 u_ack_sync (
    .clk(clk),
    .rst_n(load_rst_n),
    .d(cfg_ack),
    .q(ack_sync)
  );

  assign in_flight = cfg_toggle ^ ack_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_due <= 1'b1;
    end else if (!in_flight) begin
      clear_due <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge load_rst_n) begin
    if (!load_rst_n) begin
      cfg_pre <= 8'd0;
      cfg_en <= 1'b0;
      cfg_toggle <= 1'b0;
    end else if (clear_due && !in_flight) begin
      cfg_pre <= 8'd0;
      cfg_en <= 1'b0;
      cfg_toggle <= ~cfg_toggle;
    end else if (cfg_wr) begin
      cfg_pre <= cfg_wdata[15:8];
      cfg_en <= cfg_wdata[0];
      cfg_toggle <= ~cfg_toggle;
    end
  end

  assign loading = in_flight | clear_due;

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
