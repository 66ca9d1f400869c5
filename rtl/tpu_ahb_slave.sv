// AHB-Lite slave and HCLK half of the host bridge.
module tpu_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n_raw,
  input  logic        hresetn_raw,
  // AHB-LITE
  input  logic        hsel,
  input  logic [13:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  // TO THE CORE
  output logic        hclk_phase,
  output logic        req_toggle,
  output logic [13:2] req_addr,
  output logic        req_write,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_wmask,
  // FROM THE CORE
  input  logic        ack_toggle,
  input  logic [31:0] ack_rdata,
  input  logic        bridge_ready,
  // REQUEST-LINE REGISTERS
  output logic        rl_sel,
  output logic        rl_write,
  output logic [1:0]  rl_idx,
  output logic [31:0] rl_wdata,
  input  logic [31:0] rl_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    LINES,
    CORE_WAIT,
    CORE_OPEN,
    ERROR1,
    ERROR2
  } state_t;

  state_t state;

  // PHASE TOGGLE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hclk_phase <= 1'b0;
    end else begin
      hclk_phase <= ~hclk_phase;
    end
  end

  // CORE RESET VIEW
  // core_rst_n clears core_caught at once, so that a pulse between two HCLK
  // edges, which resets the core and the bridge, still reaches the
  // synchronizer. The synchronizer and its history reset to "core running",
  // so that a transfer right after hresetn waits for the bridge instead of
  // failing.
  logic       core_caught;
  logic       core_sync;
  logic [1:0] core_history;
  logic       core_ok;

  always_ff @(posedge clk or negedge core_rst_n_raw) begin
    if (!core_rst_n_raw) begin
      core_caught <= 1'b0;
    end else begin
      core_caught <= 1'b1;
    end
  end

  tpu_sync2 #(
    .RESET_VALUE(1'b1)
  ) u_core_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(core_caught),
    .q(core_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_history <= 2'b11;
    end else begin
      core_history <= {core_history[0], core_sync};
    end
  end

  assign core_ok = core_sync & core_history[0] & core_history[1];

  // ADDRESS PHASE DECODE
  logic       start;
  logic       in_global;
  logic       in_channel;
  logic       in_lines;
  logic       size_bad;
  logic       misaligned;
  logic       narrow_write;
  logic       fault;
  logic [3:0] lanes;

  // ADDRESS PHASE HELD ACROSS RESET
  // The slave leaves its synchronized reset three HCLK edges after hresetn
  // rises, but a master may start a transfer in the first cycle. These flops
  // follow every completed address phase, so such a transfer is held with
  // wait states and served in the first cycle out of reset. The valid flag is
  // cleared by hresetn itself, which AHB-Lite releases on an HCLK edge, so
  // that no address phase seen while the bus is in reset is taken.
  logic        held_valid;
  logic [13:0] held_addr;
  logic        held_write;
  logic [2:0]  held_size;
  logic        live;
  logic        take_held;
  logic [13:0] phase_addr;
  logic        phase_write;
  logic [2:0]  phase_size;

  always_ff @(posedge clk or negedge hresetn_raw) begin
    if (!hresetn_raw) begin
      held_valid <= 1'b0;
    end else if (hready) begin
      held_valid <= hsel & htrans[1];
    end
  end

  always_ff @(posedge clk) begin
    if (hready) begin
      held_addr <= haddr;
      held_write <= hwrite;
      held_size <= hsize;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live <= 1'b0;
    end else begin
      live <= 1'b1;
    end
  end

  assign take_held = ~live & held_valid;
  assign phase_addr = take_held ? held_addr : haddr;
  assign phase_write = take_held ? held_write : hwrite;
  assign phase_size = take_held ? held_size : hsize;

  assign start = take_held | (hsel & hready & htrans[1]);
  assign in_global = phase_addr[13:11] == 3'b111;
  assign in_channel = phase_addr[13:11] == 3'b110;
  assign in_lines = in_global & (phase_addr[10:5] == 6'd0) & phase_addr[4];
  assign size_bad = phase_size[2] | (phase_size[1] & phase_size[0]);
  assign misaligned = (phase_size[1:0] == 2'd1 && phase_addr[0]) || (phase_size[1:0] == 2'd2 && phase_addr[1:0] != 2'd0);
  assign narrow_write = phase_write & (in_global | in_channel) & (phase_size[1:0] != 2'd2);
  assign fault = size_bad | misaligned | narrow_write | (~in_lines & ~core_ok);

  always_comb begin
    case (phase_size[1:0])
      2'd0: lanes = 4'b0001 << phase_addr[1:0];
      2'd1: lanes = phase_addr[1] ? 4'b1100 : 4'b0011;
      default: lanes = 4'b1111;
    endcase
  end

  // TRANSFER STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      req_toggle <= 1'b0;
      req_addr <= '0;
      req_write <= 1'b0;
      req_wdata <= '0;
      req_wmask <= '0;
      rl_write <= 1'b0;
      rl_idx <= '0;
      hrdata <= '0;
    end else begin
      case (state)
        IDLE, ERROR2: begin
          state <= IDLE;
          if (start) begin
            if (fault) begin
              state <= ERROR1;
            end else if (in_lines) begin
              state <= LINES;
              rl_write <= phase_write;
              rl_idx <= phase_addr[3:2];
            end else begin
              state <= CORE_WAIT;
              req_addr <= phase_addr[13:2];
              req_write <= phase_write;
              req_wmask <= lanes;
            end
          end
        end
        LINES: begin
          state <= IDLE;
          hrdata <= rl_rdata;
        end
        CORE_WAIT: begin
          req_wdata <= hwdata;
          if (!core_ok) begin
            state <= ERROR1;
          end else if (bridge_ready) begin
            state <= CORE_OPEN;
            req_toggle <= ~req_toggle;
          end
        end
        CORE_OPEN: begin
          if (!core_sync) begin
            state <= ERROR1;
          end else if (bridge_ready && ack_toggle == req_toggle) begin
            state <= IDLE;
            hrdata <= ack_rdata;
          end
        end
        ERROR1: begin
          state <= ERROR2;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // RESPONSE AND REQUEST-LINE PORT
  // hreadyout is high while hresetn is low, as AHB-Lite requires, and low
  // while a transfer held across reset waits for the slave to come out.
  assign hreadyout = !hresetn_raw || (!take_held && ((state == IDLE) || (state == ERROR2)));
  assign hresp = (state == ERROR1) || (state == ERROR2);
  assign rl_sel = state == LINES;
  assign rl_wdata = hwdata;

endmodule
