// Time base in TBCLK: configuration copy, prescaler, counter and Gray register.
module tpu_time_base (
  input  logic        clk,
  input  logic        rst_async_n,
  input  logic        rst_sync_n,
  input  logic [7:0]  cfg_pre,
  input  logic        cfg_en,
  input  logic        cfg_toggle,
  input  logic        valid_return,
  output logic [23:0] gray,
  output logic        valid,
  output logic        cfg_ack
);

  // SYNCHRONIZERS
  logic toggle_sync;
  logic return_sync;

  tpu_sync2 u_toggle_sync (
    .clk(clk),
    .rst_n(rst_sync_n),
    .d(cfg_toggle),
    .q(toggle_sync)
  );

  // Never reset: the synchronizer follows the core's view through a
  // time-base reset, so that the counter can clear while the domain is still
  // in reset.
  tpu_sync2 u_return_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(valid_return),
    .q(return_sync)
  );

  // CONFIGURATION COPY
  logic [7:0]  pre_cur;
  logic        en_cur;
  logic        reload;
  logic [1:0]  settle;           // synchronizer outputs are real once settle[1] is set
  logic [7:0]  pre_count;
  logic [23:0] count;
  logic        running;
  logic        boundary;
  logic        take;

  assign running = valid & en_cur;
  assign boundary = running & (pre_count == pre_cur);
  assign take = settle[1] & (reload | (toggle_sync != cfg_ack)) & (boundary | ~running);

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      settle <= 2'b00;
      reload <= 1'b1;
      pre_cur <= 8'd0;
      en_cur <= 1'b0;
      cfg_ack <= 1'b0;
    end else begin
      settle <= {settle[0], 1'b1};
      if (take) begin
        pre_cur <= cfg_pre;
        en_cur <= cfg_en;
        cfg_ack <= toggle_sync;
        reload <= 1'b0;
      end
    end
  end

  // PRESCALER
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      pre_count <= 8'd0;
    end else if (!running || boundary) begin
      pre_count <= 8'd0;
    end else begin
      pre_count <= pre_count + 8'd1;
    end
  end

  // COUNTER AND GRAY REGISTER
  // They clear only once valid is low and the core's view of it, returned
  // through the synchronizer above, is low too. The core then holds valid low
  // before any Gray bit of the restart reaches it, whatever the wire delays.
  logic restart;

  assign restart = ~valid & ~return_sync;

  always_ff @(posedge clk) begin
    if (restart) begin
      count <= 24'd0;
      gray <= 24'd0;
    end else begin
      if (boundary) begin
        count <= count + 24'd1;
      end
      gray <= count ^ (count >> 1);
    end
  end

  // TIME VALID
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      valid <= 1'b0;
    end else if (!reload && count == 24'd0 && gray == 24'd0 && !return_sync) begin
      valid <= 1'b1;
    end
  end

endmodule
