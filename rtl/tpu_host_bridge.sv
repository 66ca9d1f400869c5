// Core half of the host bridge, with the core's global registers.
module tpu_host_bridge
  import tpu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    host_rst_n,       // the AHB slave's own synchronized reset
  // FROM THE AHB SLAVE (HCLK)
  input  logic                    hclk_phase,
  input  logic                    req_toggle,
  input  logic [13:2]             req_addr,
  input  logic                    req_write,
  input  logic [31:0]             req_wdata,
  input  logic [3:0]              req_wmask,
  // TO THE AHB SLAVE AND REQUEST LINES (HCLK)
  output logic                    ack_toggle,
  output logic [31:0]             ack_rdata,
  output logic                    bridge_ready,
  output logic [NUM_CHANNELS-1:0] irq_set,
  output logic [NUM_CHANNELS-1:0] dma_set,
  // CODE STORE AND PRAM READ PORTS
  output logic                    cs_rd_en,
  output logic [PC_W-1:0]         cs_rd_addr,
  input  logic [31:0]             cs_rd_data,
  output logic                    pr_rd_en,
  output logic [9:0]              pr_rd_addr,
  input  logic [31:0]             pr_rd_data,
  input  logic                    pr_wr_active,
  input  logic [9:0]              pr_wr_addr,
  input  logic [31:0]             pr_wr_data,
  // HOST WRITES INTO THE PIPELINE
  output logic                    cw_req,
  output logic [PC_W-1:0]         cw_addr,
  output logic [31:0]             cw_data,
  output logic [3:0]              cw_wmask,
  input  logic                    cw_done,
  output logic                    pw_req,
  output logic [9:0]              pw_addr,
  output logic [31:0]             pw_data,
  output logic [3:0]              pw_wmask,
  input  logic                    pw_done,
  output logic                    chw_req,
  output logic [TID_W-1:0]        chw_chan,
  output logic [3:0]              chw_idx,
  output logic [31:0]             chw_data,
  input  logic                    chw_done,
  // CHANNEL REGISTER READS
  output logic [TID_W-1:0]        chr_chan,
  output logic [3:0]              chr_idx,
  input  logic [31:0]             chr_data,
  // TIME BASE
  output logic                    tb_cfg_wr,
  output logic [15:0]             tb_cfg_wdata,
  input  logic                    tb_loading,
  input  logic                    tb_valid,
  input  logic [TIME_W-1:0]       tb_time,
  // STATUS
  input  logic [NUM_CHANNELS-1:0] running,
  input  logic [NUM_CHANNELS-1:0] pending,
  input  logic                    issued,
  input  logic [NUM_CHANNELS-1:0] irq_pulse,
  input  logic [NUM_CHANNELS-1:0] dma_pulse
);

  typedef enum logic [1:0] {
    IDLE,
    SERVE,
    DONE
  } state_t;

  // HRESETN VIEW
  // The bridge follows the slave's reset, which leaves hresetn on HCLK
  // edges, so the path into this synchronizer is timed from an HCLK register
  // and the bridge never sees the host out of reset before the slave is.
  logic host_ok;

  tpu_sync2 u_hresetn_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(host_rst_n),
    .q(host_ok)
  );

  // HCLK PHASE
  // A change between the last two samples shows that the edge before the
  // last one was aligned with HCLK, so the coming edge is aligned too.
  logic       phase_now;
  logic       phase_before;
  logic [1:0] phase_known;
  logic       aligned;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_now <= 1'b0;
      phase_before <= 1'b0;
      phase_known <= 2'b00;
    end else begin
      phase_now <= hclk_phase;
      phase_before <= phase_now;
      phase_known <= {phase_known[0], 1'b1};
    end
  end

  assign aligned = phase_known[1] & (phase_now ^ phase_before);

  // REQUEST STATE
  state_t      state;
  logic        last_seen;
  logic        discard;          // completion of an access abandoned by hresetn
  logic [12:2] addr_q;
  logic        write_q;
  logic [31:0] wdata_q;
  logic [3:0]  wmask_q;
  logic [31:0] rdata_q;
  logic        code_q;
  logic        pram_q;
  logic        chan_q;
  logic        pr_pending;
  logic        pr_collide;       // a port-0 write of the pending read's word
  logic        pr_retry;         // the cycle in which such a read counts as issued
  logic        pr_forward;       // the read returns the word that write stored
  logic [31:0] pr_stored;
  logic        data_due;
  logic        data_ready;       // registered port-1 data is valid
  logic        settled;          // channel and global read registers are valid
  logic        take;
  logic        write_busy;
  logic        write_done;
  logic        req_code;
  logic        req_pram;
  logic        req_chan;
  logic [8:0]  global_idx;
  logic [31:0] global_rdata;
  logic [31:0] global_q;

  assign take = (state == IDLE) && bridge_ready && host_ok && (req_toggle != last_seen);
  assign req_code = ~req_addr[13];
  assign req_pram = req_addr[13:12] == 2'b10;
  assign req_chan = req_addr[13:11] == 3'b110;
  assign write_busy = cw_req | pw_req | chw_req;
  assign write_done = (cw_req & cw_done) | (pw_req & pw_done) | (chw_req & chw_done);
  assign global_idx = addr_q[10:2];

  // A PRAM read that meets a port-0 write of its word does not read the
  // macro. It takes the stored word instead and completes as a read issued
  // one cycle later, so that stores in every cycle cannot hold it off.
  assign pr_collide = pr_pending & pr_wr_active & (pr_wr_addr == pr_rd_addr);
  assign pr_rd_en = pr_pending & ~pr_collide;

  // ACCESS PORTS
  assign cs_rd_addr = addr_q[12:2];
  assign pr_rd_addr = addr_q[11:2];
  assign cw_addr = addr_q[12:2];
  assign cw_data = wdata_q;
  assign cw_wmask = wmask_q;
  assign pw_addr = addr_q[11:2];
  assign pw_data = wdata_q;
  assign pw_wmask = wmask_q;
  assign chw_chan = addr_q[10:6];
  assign chw_idx = addr_q[5:2];
  assign chw_data = wdata_q;
  assign chr_chan = addr_q[10:6];
  assign chr_idx = addr_q[5:2];

  // GLOBAL REGISTERS
  logic [31:0] issue_count;
  logic [31:0] cycle_count;
  logic [31:0] issue_snap;
  logic [31:0] cycle_snap;

  always_comb begin
    case (global_idx)
      GL_ID: global_rdata = BLOCK_ID;
      GL_TBCTRL: global_rdata = {16'd0, tb_cfg_wdata};
      GL_TBSTAT: global_rdata = {30'd0, tb_loading, tb_valid};
      GL_TIME: global_rdata = {{(32 - TIME_W){1'b0}}, tb_time};
      GL_RUNNING: global_rdata = running;
      GL_PENDING: global_rdata = pending;
      GL_ISSUE_SNAP: global_rdata = issue_snap;
      GL_CYCLE_SNAP: global_rdata = cycle_snap;
      default: global_rdata = 32'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_count <= 32'd0;
      cycle_count <= 32'd0;
      global_q <= '0;
    end else begin
      cycle_count <= cycle_count + 32'd1;
      if (issued) begin
        issue_count <= issue_count + 32'd1;
      end
      global_q <= global_rdata;
    end
  end

  // ACCESS SEQUENCE
  // An abandoned write stays requested until its done pulse, because the
  // scheduler may already have granted its slot; only the answer is dropped.
  // rdata_q loads only registered read data and is cleared while idle, so
  // that no address decode or done pulse reaches its input.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      last_seen <= 1'b0;
      discard <= 1'b0;
      addr_q <= '0;
      write_q <= 1'b0;
      wdata_q <= '0;
      wmask_q <= '0;
      rdata_q <= '0;
      code_q <= 1'b0;
      pram_q <= 1'b0;
      chan_q <= 1'b0;
      cs_rd_en <= 1'b0;
      pr_pending <= 1'b0;
      pr_retry <= 1'b0;
      pr_forward <= 1'b0;
      pr_stored <= '0;
      data_due <= 1'b0;
      data_ready <= 1'b0;
      settled <= 1'b0;
      cw_req <= 1'b0;
      pw_req <= 1'b0;
      chw_req <= 1'b0;
      tb_cfg_wr <= 1'b0;
      tb_cfg_wdata <= '0;
      issue_snap <= '0;
      cycle_snap <= '0;
    end else begin
      cs_rd_en <= 1'b0;
      tb_cfg_wr <= 1'b0;
      data_due <= cs_rd_en | pr_rd_en | pr_retry;
      data_ready <= data_due;
      pr_retry <= pr_collide;
      if (pr_collide) begin
        pr_forward <= 1'b1;
        pr_stored <= pr_wr_data;
      end
      settled <= state == SERVE;

      if (!bridge_ready) begin
        last_seen <= req_toggle;
      end

      case (state)
        IDLE: begin
          rdata_q <= 32'd0;
          if (take) begin
            state <= SERVE;
            last_seen <= req_toggle;
            addr_q <= req_addr[12:2];
            write_q <= req_write;
            wdata_q <= req_wdata;
            wmask_q <= req_wmask;
            code_q <= req_code;
            pram_q <= req_pram;
            chan_q <= req_chan;
            cs_rd_en <= req_code & ~req_write;
            pr_pending <= req_pram & ~req_write;
            pr_forward <= 1'b0;
            cw_req <= req_code & req_write;
            pw_req <= req_pram & req_write;
            chw_req <= req_chan & req_write;
          end
        end
        SERVE: begin
          if (write_busy) begin
            if (!host_ok) begin
              discard <= 1'b1;
            end
            if (write_done) begin
              cw_req <= 1'b0;
              pw_req <= 1'b0;
              chw_req <= 1'b0;
              state <= (discard || !host_ok) ? IDLE : DONE;
              discard <= 1'b0;
            end
          end else if (!host_ok) begin
            state <= IDLE;
            pr_pending <= 1'b0;
          end else if (code_q || pram_q) begin
            if (pr_rd_en || pr_collide) begin
              pr_pending <= 1'b0;
            end
            if (data_ready) begin
              rdata_q <= code_q ? cs_rd_data : pr_forward ? pr_stored : pr_rd_data;
              state <= DONE;
            end
          end else if (chan_q) begin
            if (settled) begin
              rdata_q <= chr_data;
              state <= DONE;
            end
          end else if (!write_q) begin
            if (settled) begin
              rdata_q <= global_q;
              state <= DONE;
            end
          end else if (global_idx == GL_TBCTRL) begin
            if (!tb_loading) begin
              tb_cfg_wr <= 1'b1;
              tb_cfg_wdata <= {wdata_q[15:8], 7'd0, wdata_q[0]};
              state <= DONE;
            end
          end else begin
            if (global_idx == GL_PERF_SNAP) begin
              issue_snap <= issue_count;
              cycle_snap <= cycle_count;
            end
            state <= DONE;
          end
        end
        default: begin
          if (!host_ok) begin
            state <= IDLE;
          end else if (aligned) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // ANSWERS TOWARD HCLK
  // Updated only on aligned edges, so that HCLK samples each value once.
  // Reset by hresetn acts at once because the slave then ignores them.
  logic [NUM_CHANNELS-1:0] irq_collect;
  logic [NUM_CHANNELS-1:0] dma_collect;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_toggle <= 1'b0;
      ack_rdata <= '0;
      bridge_ready <= 1'b0;
      irq_set <= '0;
      dma_set <= '0;
      irq_collect <= '0;
      dma_collect <= '0;
    end else if (!host_ok) begin
      ack_toggle <= req_toggle;
      bridge_ready <= 1'b0;
      irq_set <= '0;
      dma_set <= '0;
      irq_collect <= '0;
      dma_collect <= '0;
    end else if (aligned) begin
      if (!bridge_ready) begin
        ack_toggle <= req_toggle;
        bridge_ready <= (state == IDLE) && !discard;
      end else if (state == DONE) begin
        ack_toggle <= last_seen;
        ack_rdata <= rdata_q;
      end
      irq_set <= irq_collect | irq_pulse;
      dma_set <= dma_collect | dma_pulse;
      irq_collect <= '0;
      dma_collect <= '0;
    end else begin
      irq_collect <= irq_collect | irq_pulse;
      dma_collect <= dma_collect | dma_pulse;
    end
  end

endmodule
