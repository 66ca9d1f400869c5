// One timer channel: input filter, captures, two match registers, flags and output.
module tpu_channel
  import tpu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              rst_async_n,
  input  logic              scan_en,
  // PIN
  input  logic              pin_in,
  output logic              pin_out,
  output logic              pin_oe,
  // TIME BASE
  input  logic [TIME_W-1:0] time_value,
  input  logic              time_valid,
  input  logic              tb_restart,
  // WRITE PORT
  input  logic              wr_sel,      // write port addresses this channel
  input  logic [3:0]        wr_idx,
  input  logic [31:0]       wr_data,
  // REGISTER VALUES
  output logic [14:0]       ctrl,
  output logic [PC_W-1:0]   entry,
  output logic [11:0]       status,
  output logic [TIME_W-1:0] match_a,
  output logic [TIME_W-1:0] match_b,
  output logic [TIME_W-1:0] capt_a,
  output logic [TIME_W-1:0] capt_b,
  // SERVICE
  output logic              pending,
  output logic              irq_pulse,
  output logic              dma_pulse
);

  // STATUS FLAG POSITIONS
  localparam int TRANS = 0;
  localparam int MATCHA = 1;
  localparam int MATCHB = 2;
  localparam int HOSTREQ = 3;
  localparam int TBRST = 4;
  localparam int OVR = 5;

  logic [13:0]       ctrl_q;       // CTRL[13:0], OE is kept apart
  logic [PC_W-1:0]   entry_q;
  logic [5:0]        flags;
  logic              arm_a;
  logic              arm_b;
  logic              out_level;
  logic              oe_level;

  // WRITE DECODE
  logic ctrl_write;
  logic entry_write;
  logic status_write;
  logic match_a_write;
  logic match_b_write;
  logic hostreq_write;
  logic outctl_write;

  assign ctrl_write = wr_sel && wr_idx == CH_CTRL;
  assign entry_write = wr_sel && wr_idx == CH_ENTRY;
  assign status_write = wr_sel && wr_idx == CH_STATUS;
  assign match_a_write = wr_sel && wr_idx == CH_MATCHA;
  assign match_b_write = wr_sel && wr_idx == CH_MATCHB;
  assign hostreq_write = wr_sel && wr_idx == CH_HOSTREQ;
  assign outctl_write = wr_sel && wr_idx == CH_OUTCTL;

  // CONTROL FIELDS
  logic       bypass;
  logic [3:0] filter_length;
  logic [1:0] edge_select;
  logic [1:0] action_a;
  logic [1:0] action_b;

  assign bypass = ctrl_q[3];
  assign filter_length = ctrl_q[7:4];
  assign edge_select = ctrl_q[9:8];
  assign action_a = ctrl_q[11:10];
  assign action_b = ctrl_q[13:12];

  // CONTROL AND ENTRY REGISTERS
  logic ctrl_clk;
  logic entry_clk;

  tpu_clock_gate u_ctrl_gate (
    .clk(clk),
    .enable(ctrl_write),
    .test_enable(scan_en),
    .gated_clk(ctrl_clk)
  );

  tpu_clock_gate u_entry_gate (
    .clk(clk),
    .enable(entry_write),
    .test_enable(scan_en),
    .gated_clk(entry_clk)
  );

  always_ff @(posedge ctrl_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_q <= '0;
    end else if (ctrl_write) begin
      ctrl_q <= wr_data[13:0];
    end
  end

  always_ff @(posedge entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_q <= '0;
    end else if (entry_write) begin
      entry_q <= wr_data[PC_W-1:0];
    end
  end

  // INPUT SYNCHRONIZER
  logic pin_sync;

  tpu_sync2 #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_pin_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(pin_in),
    .q(pin_sync)
  );

  // INPUT FILTER
  // While bypassed the filter follows the synchronizer, so that turning the
  // filter on or off never shows a stale level.
  logic       filter_level;
  logic [3:0] filter_count;
  logic       pin_level;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_level <= 1'b0;
      filter_count <= '0;
    end else if (bypass || pin_sync == filter_level) begin
      filter_level <= pin_sync;
      filter_count <= '0;
    end else if (filter_count >= filter_length) begin
      filter_level <= pin_sync;
      filter_count <= '0;
    end else begin
      filter_count <= filter_count + 4'd1;
    end
  end

  assign pin_level = bypass ? pin_sync : filter_level;

  // EDGE DETECTION
  logic pin_last;
  logic rise;
  logic fall;
  logic capture_a;
  logic capture_b;
  logic trans_set;
  logic ovr_set;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_last <= 1'b0;
    end else begin
      pin_last <= pin_level;
    end
  end

  assign rise = pin_level && !pin_last;
  assign fall = !pin_level && pin_last;
  assign capture_a = rise && time_valid;
  assign capture_b = fall && time_valid;
  assign trans_set = time_valid && ((rise && edge_select[0]) || (fall && edge_select[1]));

  // An edge met by a W1C of TRANS in the same cycle is not an overrun,
  // because the earlier edge has just been taken.
  assign ovr_set = trans_set && flags[TRANS] && !(status_write && wr_data[TRANS]);

  // CAPTURE REGISTERS
  logic [11:0] capt_a_low;
  logic [11:0] capt_a_high;
  logic [11:0] capt_b_low;
  logic [11:0] capt_b_high;
  logic        capt_a_clk_low;
  logic        capt_a_clk_high;
  logic        capt_b_clk_low;
  logic        capt_b_clk_high;

  tpu_clock_gate u_capt_a_gate_low (
    .clk(clk),
    .enable(capture_a),
    .test_enable(scan_en),
    .gated_clk(capt_a_clk_low)
  );

  tpu_clock_gate u_capt_a_gate_high (
    .clk(clk),
    .enable(capture_a),
    .test_enable(scan_en),
    .gated_clk(capt_a_clk_high)
  );

  tpu_clock_gate u_capt_b_gate_low (
    .clk(clk),
    .enable(capture_b),
    .test_enable(scan_en),
    .gated_clk(capt_b_clk_low)
  );

  tpu_clock_gate u_capt_b_gate_high (
    .clk(clk),
    .enable(capture_b),
    .test_enable(scan_en),
    .gated_clk(capt_b_clk_high)
  );

  always_ff @(posedge capt_a_clk_low or negedge rst_n) begin
    if (!rst_n) begin
      capt_a_low <= '0;
    end else if (capture_a) begin
      capt_a_low <= time_value[11:0];
    end
  end

  always_ff @(posedge capt_a_clk_high or negedge rst_n) begin
    if (!rst_n) begin
      capt_a_high <= '0;
    end else if (capture_a) begin
      capt_a_high <= time_value[23:12];
    end
  end

  always_ff @(posedge capt_b_clk_low or negedge rst_n) begin
    if (!rst_n) begin
      capt_b_low <= '0;
    end else if (capture_b) begin
      capt_b_low <= time_value[11:0];
    end
  end

  always_ff @(posedge capt_b_clk_high or negedge rst_n) begin
    if (!rst_n) begin
      capt_b_high <= '0;
    end else if (capture_b) begin
      capt_b_high <= time_value[23:12];
    end
  end

  assign capt_a = {capt_a_high, capt_a_low};
  assign capt_b = {capt_b_high, capt_b_low};

  // MATCH REGISTERS
  logic [11:0] match_a_low;
  logic [11:0] match_a_high;
  logic [11:0] match_b_low;
  logic [11:0] match_b_high;
  logic        match_a_clk_low;
  logic        match_a_clk_high;
  logic        match_b_clk_low;
  logic        match_b_clk_high;

  tpu_clock_gate u_match_a_gate_low (
    .clk(clk),
    .enable(match_a_write),
    .test_enable(scan_en),
    .gated_clk(match_a_clk_low)
  );

  tpu_clock_gate u_match_a_gate_high (
    .clk(clk),
    .enable(match_a_write),
    .test_enable(scan_en),
    .gated_clk(match_a_clk_high)
  );

  tpu_clock_gate u_match_b_gate_low (
    .clk(clk),
    .enable(match_b_write),
    .test_enable(scan_en),
    .gated_clk(match_b_clk_low)
  );

  tpu_clock_gate u_match_b_gate_high (
    .clk(clk),
    .enable(match_b_write),
    .test_enable(scan_en),
    .gated_clk(match_b_clk_high)
  );

  always_ff @(posedge match_a_clk_low or negedge rst_n) begin
    if (!rst_n) begin
      match_a_low <= '0;
    end else if (match_a_write) begin
      match_a_low <= wr_data[11:0];
    end
  end

  always_ff @(posedge match_a_clk_high or negedge rst_n) begin
    if (!rst_n) begin
      match_a_high <= '0;
    end else if (match_a_write) begin
      match_a_high <= wr_data[23:12];
    end
  end

  always_ff @(posedge match_b_clk_low or negedge rst_n) begin
    if (!rst_n) begin
      match_b_low <= '0;
    end else if (match_b_write) begin
      match_b_low <= wr_data[11:0];
    end
  end

  always_ff @(posedge match_b_clk_high or negedge rst_n) begin
    if (!rst_n) begin
      match_b_high <= '0;
    end else if (match_b_write) begin
      match_b_high <= wr_data[23:12];
    end
  end

  assign match_a = {match_a_high, match_a_low};
  assign match_b = {match_b_high, match_b_low};

  // COMPARATORS
  logic [TIME_W-1:0] distance_a;
  logic [TIME_W-1:0] distance_b;
  logic              fire_a;
  logic              fire_b;

  assign distance_a = time_value - match_a;
  assign distance_b = time_value - match_b;
  assign fire_a = arm_a && time_valid && !distance_a[TIME_W-1];
  assign fire_b = arm_b && time_valid && !distance_b[TIME_W-1];

  // ARM BITS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm_a <= 1'b0;
    end else if (tb_restart) begin
      arm_a <= 1'b0;
    end else if (match_a_write) begin
      arm_a <= !flags[TBRST];
    end else if (fire_a) begin
      arm_a <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm_b <= 1'b0;
    end else if (tb_restart) begin
      arm_b <= 1'b0;
    end else if (match_b_write) begin
      arm_b <= !flags[TBRST];
    end else if (fire_b) begin
      arm_b <= 1'b0;
    end
  end

  // STATUS FLAGS
  logic [5:0] flag_set;
  logic [5:0] flag_clear;

  assign flag_set[TRANS] = trans_set;
  assign flag_set[MATCHA] = fire_a;
  assign flag_set[MATCHB] = fire_b;
  assign flag_set[HOSTREQ] = hostreq_write && wr_data[0];
  assign flag_set[TBRST] = tb_restart;
  assign flag_set[OVR] = ovr_set;
  assign flag_clear = status_write ? wr_data[5:0] : 6'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags <= '0;
    end else begin
      flags <= (flags & ~flag_clear) | flag_set;
    end
  end

  assign pending = |flags[TBRST:TRANS];

  // OUTPUT ACTIONS
  function automatic logic apply_action(input logic level, input logic [1:0] action);
    case (action)
      2'd1: return 1'b1;
      2'd2: return 1'b0;
      2'd3: return !level;
      default: return level;
    endcase
  endfunction

  // The four outcomes are formed ahead of the compare, and the two fire bits
  // only select among them, to keep the comparator path short.
  logic level_a;
  logic level_b;
  logic level_both;
  logic out_none;
  logic out_a;
  logic out_b;
  logic out_both;
  logic out_next;

  assign level_a = apply_action(out_level, action_a);
  assign level_b = apply_action(out_level, action_b);
  assign level_both = apply_action(level_a, action_b);
  assign out_none = outctl_write ? apply_action(out_level, wr_data[1:0]) : out_level;
  assign out_a = outctl_write ? apply_action(level_a, wr_data[1:0]) : level_a;
  assign out_b = outctl_write ? apply_action(level_b, wr_data[1:0]) : level_b;
  assign out_both = outctl_write ? apply_action(level_both, wr_data[1:0]) : level_both;

  always_comb begin
    case ({fire_b, fire_a})
      2'b01: out_next = out_a;
      2'b10: out_next = out_b;
      2'b11: out_next = out_both;
      default: out_next = out_none;
    endcase
  end

  // PIN DRIVERS
  // OUT and OE clear on the asynchronous reset copy, so the pins go safe as
  // soon as the reset port falls.
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      out_level <= 1'b0;
      oe_level <= 1'b0;
    end else begin
      out_level <= out_next;
      if (ctrl_write) begin
        oe_level <= wr_data[14];
      end
    end
  end

  assign pin_out = out_level;
  assign pin_oe = oe_level;

  // REQUEST PULSES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_pulse <= 1'b0;
      dma_pulse <= 1'b0;
    end else begin
      irq_pulse <= outctl_write && wr_data[2];
      dma_pulse <= outctl_write && wr_data[3];
    end
  end

  // READ VIEWS
  assign ctrl = {oe_level, ctrl_q};
  assign entry = entry_q;
  assign status = {out_level, pin_level, arm_b, arm_a, 2'b00, flags};

endmodule
