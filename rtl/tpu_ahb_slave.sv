// AHB-Lite slave and HCLK half of the host bridge.
module tpu_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n_raw,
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
  // The synchronizer and its history reset to "core running", so that a
  // transfer right after hresetn waits for the bridge instead of failing.
  logic       core_sync;
  logic [1:0] core_history;
  logic       core_ok;

  tpu_sync2 #(
    .RESET_VALUE(1'b1)
  ) u_core_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(core_rst_n_raw),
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

  assign start = hsel & hready & htrans[1];
  assign in_global = haddr[13:11] == 3'b111;
  assign in_channel = haddr[13:11] == 3'b110;
  assign in_lines = in_global & (haddr[10:5] == 6'd0) & haddr[4];
  assign size_bad = hsize[2] | (hsize[1] & hsize[0]);
  assign misaligned = (hsize[1:0] == 2'd1 && haddr[0]) || (hsize[1:0] == 2'd2 && haddr[1:0] != 2'd0);
  assign narrow_write = hwrite & (in_global | in_channel) & (hsize[1:0] != 2'd2);
  assign fault = size_bad | misaligned | narrow_write | (~in_lines & ~core_ok);

  always_comb begin
    case (hsize[1:0])
      2'd0: lanes = 4'b0001 << haddr[1:0];
      2'd1: lanes = haddr[1] ? 4'b1100 : 4'b0011;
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
              rl_write <= hwrite;
              rl_idx <= haddr[3:2];
            end else begin
              state <= CORE_WAIT;
              req_addr <= haddr[13:2];
              req_write <= hwrite;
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
  assign hreadyout = (state == IDLE) || (state == ERROR2);
  assign hresp = (state == ERROR1) || (state == ERROR2);
  assign rl_sel = state == LINES;
  assign rl_wdata = hwdata;

endmodule
