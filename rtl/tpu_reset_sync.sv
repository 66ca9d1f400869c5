// Reset synchronizer with an asynchronous and a synchronously asserted copy.
module tpu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_async_n,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;
  logic stage3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // No reset here: this copy must assert on a clock edge, so that every
  // register that can start an SRAM access clears on the same edge.
  always_ff @(posedge clk) begin
    stage3 <= stage2;
  end

  assign rst_async_n = stage2 | scan_mode;
  assign rst_sync_n = stage3 | scan_mode;

endmodule
