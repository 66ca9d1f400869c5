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
  logic [TIME_W-1:0] binary;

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

  always_comb begin
    binary[TIME_W-1] = gray_sync[TIME_W-1];
    for (int i = TIME_W - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray_sync[i];
    end
  end

  // REGISTERED COPIES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < 4; j++) begin
        time_copy[j] <= '0;
      end
      valid_copy <= 4'd0;
      tb_restart <= 1'b0;
    end else begin
      for (int j = 0; j < 4; j++) begin
        time_copy[j] <= binary;
      end
      valid_copy <= {4{valid_return}};
      tb_restart <= valid_copy[0] & ~valid_return;
    end
  end

endmodule
