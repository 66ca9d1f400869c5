// Top level of the 32-channel timer processing unit.
module detmold_tpu
  import tpu_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic        core_clk,
  input  logic        hclk,
  input  logic        tb_clk,
  input  logic        scan_clk,
  input  logic        core_rst_n,
  input  logic        hresetn,
  input  logic        tb_rst_n,
  // TEST
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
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
  // REQUEST LINES
  output logic [31:0] irq,
  output logic [31:0] dma_req,
  // CHANNEL PINS
  output logic [31:0] ch_out,
  output logic [31:0] ch_oe,
  input  logic [31:0] ch_in
);

  // CLOCKS AND RESETS
  logic core_clk_root;
  logic hclk_root;
  logic tb_clk_root;
  logic core_rst_async_n;
  logic core_rst_sync_n;
  logic host_rst_sync_n;
  logic load_rst_sync_n;
  logic tb_rst_async_n;
  logic tb_rst_sync_n;

  tpu_clock_reset u_clocks (
    .core_clk(core_clk),
    .hclk(hclk),
    .tb_clk(tb_clk),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .core_rst_n(core_rst_n),
    .hresetn(hresetn),
    .tb_rst_n(tb_rst_n),
    .core_clk_root(core_clk_root),
    .hclk_root(hclk_root),
    .tb_clk_root(tb_clk_root),
    .core_rst_async_n(core_rst_async_n),
    .core_rst_sync_n(core_rst_sync_n),
    .host_rst_sync_n(host_rst_sync_n),
    .load_rst_sync_n(load_rst_sync_n),
    .tb_rst_async_n(tb_rst_async_n),
    .tb_rst_sync_n(tb_rst_sync_n)
  );

  // Chains are stitched after placement; until then the outputs stay low.
  assign scan_out = '0;

  // HOST SIDE (HCLK)
  logic        hclk_phase;
  logic        req_toggle;
  logic [13:2] req_addr;
  logic        req_write;
  logic [31:0] req_wdata;
  logic [3:0]  req_wmask;
  logic        ack_toggle;
  logic [31:0] ack_rdata;
  logic        bridge_ready;
  logic        rl_sel;
  logic        rl_write;
  logic [1:0]  rl_idx;
  logic [31:0] rl_wdata;
  logic [31:0] rl_rdata;
  logic [NUM_CHANNELS-1:0] irq_set;
  logic [NUM_CHANNELS-1:0] dma_set;

  tpu_ahb_slave u_host (
    .clk(hclk_root),
    .rst_n(host_rst_sync_n),
    .core_rst_n_raw(core_rst_n),
    .hresetn_raw(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hclk_phase(hclk_phase),
    .req_toggle(req_toggle),
    .req_addr(req_addr),
    .req_write(req_write),
    .req_wdata(req_wdata),
    .req_wmask(req_wmask),
    .ack_toggle(ack_toggle),
    .ack_rdata(ack_rdata),
    .bridge_ready(bridge_ready),
    .rl_sel(rl_sel),
    .rl_write(rl_write),
    .rl_idx(rl_idx),
    .rl_wdata(rl_wdata),
    .rl_rdata(rl_rdata)
  );

  tpu_request_lines u_irq (
    .clk(hclk_root),
    .rst_n(host_rst_sync_n),
    .rl_sel(rl_sel),
    .rl_write(rl_write),
    .rl_idx(rl_idx),
    .rl_wdata(rl_wdata),
    .rl_rdata(rl_rdata),
    .irq_set(irq_set),
    .dma_set(dma_set),
    .irq(irq),
    .dma_req(dma_req)
  );

  // CORE SIDE SIGNALS
  logic                    cs_rd_en;
  logic [PC_W-1:0]         cs_rd_addr;
  logic [31:0]             cs_rd_data;
  logic                    pr_rd_en;
  logic [9:0]              pr_rd_addr;
  logic [31:0]             pr_rd_data;
  logic                    pr_wr_active;
  logic [9:0]              pr_wr_addr;
  logic [31:0]             pr_wdata;
  logic                    cw_req;
  logic [PC_W-1:0]         cw_addr;
  logic [31:0]             cw_data;
  logic [3:0]              cw_wmask;
  logic                    cw_done;
  logic                    pw_req;
  logic [9:0]              pw_addr;
  logic [31:0]             pw_data;
  logic [3:0]              pw_wmask;
  logic                    pw_done;
  logic                    chw_req;
  logic [TID_W-1:0]        chw_chan;
  logic [3:0]              chw_idx;
  logic [31:0]             chw_data;
  logic                    chw_done;
  logic [TID_W-1:0]        chr_chan;
  logic [3:0]              chr_idx;
  logic [31:0]             chr_data;
  logic                    tb_cfg_wr;
  logic [15:0]             tb_cfg_wdata;
  logic                    tb_loading;
  logic [NUM_CHANNELS-1:0] running;
  logic [NUM_CHANNELS-1:0] pending;
  logic [NUM_CHANNELS-1:0] enable;
  logic [1:0]              prio [NUM_CHANNELS];
  logic [PC_W-1:0]         entry [NUM_CHANNELS];
  logic                    issued;
  logic [NUM_CHANNELS-1:0] irq_pulse;
  logic [NUM_CHANNELS-1:0] dma_pulse;

  // TIME BASE
  logic [7:0]        cfg_pre;
  logic              cfg_en;
  logic              cfg_toggle;
  logic              cfg_ack;
  logic              valid_return;
  logic [TIME_W-1:0] tb_gray;
  logic              tb_valid_raw;
  logic [TIME_W-1:0] time_binary;
  logic [TIME_W-1:0] tb_time;
  logic              tb_valid;

  tpu_time_base u_tbase (
    .clk(tb_clk_root),
    .rst_async_n(tb_rst_async_n),
    .rst_sync_n(tb_rst_sync_n),
    .cfg_pre(cfg_pre),
    .cfg_en(cfg_en),
    .cfg_toggle(cfg_toggle),
    .valid_return(valid_return),
    .gray(tb_gray),
    .valid(tb_valid_raw),
    .cfg_ack(cfg_ack)
  );

  tpu_time_sync u_tsync (
    .clk(core_clk_root),
    .rst_n(core_rst_sync_n),
    .load_rst_n(load_rst_sync_n),
    .cfg_wr(tb_cfg_wr),
    .cfg_wdata(tb_cfg_wdata),
    .loading(tb_loading),
    .cfg_pre(cfg_pre),
    .cfg_en(cfg_en),
    .cfg_toggle(cfg_toggle),
    .cfg_ack(cfg_ack),
    .gray(tb_gray),
    .valid(tb_valid_raw),
    .valid_return(valid_return),
    .time_binary(time_binary)
  );

  // HOST BRIDGE
  tpu_host_bridge u_bridge (
    .clk(core_clk_root),
    .rst_n(core_rst_sync_n),
    .host_rst_n(host_rst_sync_n),
    .hclk_phase(hclk_phase),
    .req_toggle(req_toggle),
    .req_addr(req_addr),
    .req_write(req_write),
    .req_wdata(req_wdata),
    .req_wmask(req_wmask),
    .ack_toggle(ack_toggle),
    .ack_rdata(ack_rdata),
    .bridge_ready(bridge_ready),
    .irq_set(irq_set),
    .dma_set(dma_set),
    .cs_rd_en(cs_rd_en),
    .cs_rd_addr(cs_rd_addr),
    .cs_rd_data(cs_rd_data),
    .pr_rd_en(pr_rd_en),
    .pr_rd_addr(pr_rd_addr),
    .pr_rd_data(pr_rd_data),
    .pr_wr_active(pr_wr_active),
    .pr_wr_addr(pr_wr_addr),
    .pr_wr_data(pr_wdata),
    .cw_req(cw_req),
    .cw_addr(cw_addr),
    .cw_data(cw_data),
    .cw_wmask(cw_wmask),
    .cw_done(cw_done),
    .pw_req(pw_req),
    .pw_addr(pw_addr),
    .pw_data(pw_data),
    .pw_wmask(pw_wmask),
    .pw_done(pw_done),
    .chw_req(chw_req),
    .chw_chan(chw_chan),
    .chw_idx(chw_idx),
    .chw_data(chw_data),
    .chw_done(chw_done),
    .chr_chan(chr_chan),
    .chr_idx(chr_idx),
    .chr_data(chr_data),
    .tb_cfg_wr(tb_cfg_wr),
    .tb_cfg_wdata(tb_cfg_wdata),
    .tb_loading(tb_loading),
    .tb_valid(tb_valid),
    .tb_time(tb_time),
    .running(running),
    .pending(pending),
    .issued(issued),
    .irq_pulse(irq_pulse),
    .dma_pulse(dma_pulse)
  );

  // SCHEDULER
  logic                    fe_valid;
  logic [TID_W-1:0]        fe_tid;
  logic                    fe_start;
  logic                    fe_host;
  logic [NUM_CHANNELS-1:0] inflight;
  logic                    end_valid;
  logic [TID_W-1:0]        end_tid;

  tpu_scheduler u_sched (
    .clk(core_clk_root),
    .rst_n(core_rst_sync_n),
    .pending(pending),
    .enable(enable),
    .prio(prio),
    .end_valid(end_valid),
    .end_tid(end_tid),
    .cw_req(cw_req),
    .pw_req(pw_req),
    .chw_req(chw_req),
    .chw_chan(chw_chan),
    .cw_done(cw_done),
    .pw_done(pw_done),
    .chw_done(chw_done),
    .fe_valid(fe_valid),
    .fe_tid(fe_tid),
    .fe_start(fe_start),
    .fe_host(fe_host),
    .inflight(inflight),
    .running(running),
    .issued(issued)
  );

  // PIPELINE AND MEMORIES
  logic [TID_W-1:0]  rd_chan;
  logic [3:0]        rd_idx;
  logic [DATA_W-1:0] rd_data;
  logic              wr_en;
  logic [TID_W-1:0]  wr_chan;
  logic [3:0]        wr_idx;
  logic [31:0]       wr_data;
  logic              cs_en;
  logic              cs_we;
  logic [3:0]        cs_wmask;
  logic [PC_W-1:0]   cs_addr;
  logic [31:0]       cs_wdata;
  logic [31:0]       cs_rdata;
  logic              rb_a_en;
  logic [7:0]        rb_a_addr;
  logic [31:0]       rb_a_rdata;
  logic              rb_b_en;
  logic [7:0]        rb_b_addr;
  logic [31:0]       rb_b_rdata;
  logic              rb_w_en;
  logic [7:0]        rb_w_addr;
  logic [31:0]       rb_w_data;
  logic              pr_en;
  logic              pr_we;
  logic [3:0]        pr_wmask;
  logic [9:0]        pr_addr;
  logic [31:0]       pr_rdata;

  tpu_pipeline u_pipe (
    .clk(core_clk_root),
    .rst_n(core_rst_sync_n),
    .fe_valid(fe_valid),
    .fe_tid(fe_tid),
    .fe_start(fe_start),
    .fe_host(fe_host),
    .inflight(inflight),
    .end_valid(end_valid),
    .end_tid(end_tid),
    .entry(entry),
    .rd_chan(rd_chan),
    .rd_idx(rd_idx),
    .rd_data(rd_data),
    .wr_en(wr_en),
    .wr_chan(wr_chan),
    .wr_idx(wr_idx),
    .wr_data(wr_data),
    .cs_en(cs_en),
    .cs_we(cs_we),
    .cs_wmask(cs_wmask),
    .cs_addr(cs_addr),
    .cs_wdata(cs_wdata),
    .cs_rdata(cs_rdata),
    .rb_a_en(rb_a_en),
    .rb_a_addr(rb_a_addr),
    .rb_a_rdata(rb_a_rdata),
    .rb_b_en(rb_b_en),
    .rb_b_addr(rb_b_addr),
    .rb_b_rdata(rb_b_rdata),
    .rb_w_en(rb_w_en),
    .rb_w_addr(rb_w_addr),
    .rb_w_data(rb_w_data),
    .pr_en(pr_en),
    .pr_we(pr_we),
    .pr_wmask(pr_wmask),
    .pr_addr(pr_addr),
    .pr_wdata(pr_wdata),
    .pr_rdata(pr_rdata),
    .pr_wr_active(pr_wr_active),
    .pr_wr_addr(pr_wr_addr),
    .cw_req(cw_req),
    .cw_addr(cw_addr),
    .cw_data(cw_data),
    .cw_wmask(cw_wmask),
    .cw_done(cw_done),
    .pw_req(pw_req),
    .pw_addr(pw_addr),
    .pw_data(pw_data),
    .pw_wmask(pw_wmask),
    .pw_done(pw_done),
    .chw_req(chw_req),
    .chw_chan(chw_chan),
    .chw_idx(chw_idx),
    .chw_data(chw_data),
    .chw_done(chw_done)
  );

  tpu_code_store u_code (
    .clk(core_clk_root),
    .rst_n(core_rst_sync_n),
    .p0_en(cs_en),
    .p0_we(cs_we),
    .p0_wmask(cs_wmask),
    .p0_addr(cs_addr),
    .p0_wdata(cs_wdata),
    .p0_rdata(cs_rdata),
    .p1_en(cs_rd_en),
    .p1_addr(cs_rd_addr),
    .p1_rdata(cs_rd_data)
  );

  tpu_param_ram u_pram (
    .clk(core_clk_root),
    .rst_n(core_rst_sync_n),
    .p0_en(pr_en),
    .p0_we(pr_we),
    .p0_wmask(pr_wmask),
    .p0_addr(pr_addr),
    .p0_wdata(pr_wdata),
    .p0_rdata(pr_rdata),
    .p1_en(pr_rd_en),
    .p1_addr(pr_rd_addr),
    .p1_rdata(pr_rd_data)
  );

  tpu_reg_banks u_regs (
    .clk(core_clk_root),
    .w_en(rb_w_en),
    .w_addr(rb_w_addr),
    .w_data(rb_w_data),
    .a_en(rb_a_en),
    .a_addr(rb_a_addr),
    .a_rdata(rb_a_rdata),
    .b_en(rb_b_en),
    .b_addr(rb_b_addr),
    .b_rdata(rb_b_rdata)
  );

  // EVENT UNIT
  tpu_event_unit u_events (
    .clk(core_clk_root),
    .rst_n(core_rst_sync_n),
    .rst_async_n(core_rst_async_n),
    .scan_en(scan_en),
    .ch_in(ch_in),
    .ch_out(ch_out),
    .ch_oe(ch_oe),
    .time_binary(time_binary),
    .time_valid(valid_return),
    .tb_time(tb_time),
    .tb_valid(tb_valid),
    .rd_chan(rd_chan),
    .rd_idx(rd_idx),
    .rd_data(rd_data),
    .chr_chan(chr_chan),
    .chr_idx(chr_idx),
    .chr_data(chr_data),
    .wr_en(wr_en),
    .wr_chan(wr_chan),
    .wr_idx(wr_idx),
    .wr_data(wr_data),
    .pending(pending),
    .enable(enable),
    .prio(prio),
    .entry(entry),
    .irq_pulse(irq_pulse),
    .dma_pulse(dma_pulse)
  );

endmodule
