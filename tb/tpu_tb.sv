// Self-checking top-level testbench of the timer processing unit.
`timescale 1ns/1ps
module tpu_tb;

  import tpu_pkg::*;
  import tpu_model_pkg::*;

  // CLOCKS
  localparam real TB_PERIOD = 50.0;   // tb_clk and scan_clk, ns
  real core_period = 12.658;
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic tb_clk = 1'b0;
  logic scan_clk = 1'b0;

  // DUT PORTS
  logic        core_rst_n = 1'b1;
  logic        hresetn = 1'b1;
  logic        tb_rst_n = 1'b1;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic        hsel = 1'b0;
  logic [13:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] irq;
  logic [31:0] dma_req;
  logic [31:0] ch_out;
  logic [31:0] ch_oe;
  logic [31:0] ch_in;
  logic [31:0] pins = '0;          // levels driven by the tests
  logic [31:0] loopback = '0;      // channels whose input follows ch_out of channel k - 16

  assign hready = hreadyout;

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      ch_in[k] = (k >= 16 && loopback[k]) ? ch_out[k - 16] : pins[k];
    end
  end

  detmold_tpu dut (
    .core_clk(core_clk),
    .hclk(hclk),
    .tb_clk(tb_clk),
    .scan_clk(scan_clk),
    .core_rst_n(core_rst_n),
    .hresetn(hresetn),
    .tb_rst_n(tb_rst_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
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
    .irq(irq),
    .dma_req(dma_req),
    .ch_out(ch_out),
    .ch_oe(ch_oe),
    .ch_in(ch_in)
  );

  // hclk toggles on every rising core edge, so its rising edges line up
  // with every second core edge.
  bit clocks_held = 0;             // core_clk, hclk and tb_clk stop low
  real tb_clk_slip = 0.0;          // one-off delay of the next tb_clk edge, ns

  initial begin
    #3.0;
    forever begin
      #(core_period / 2.0);
      if (!clocks_held) begin
        core_clk = 1'b1;
        hclk = !hclk;
      end
      #(core_period / 2.0);
      core_clk = 1'b0;
    end
  end

  initial begin
    #7.3;
    forever begin
      #(TB_PERIOD / 2.0);
      if (tb_clk_slip > 0.0) begin
        #(tb_clk_slip);
        tb_clk_slip = 0.0;
      end
      tb_clk = clocks_held ? 1'b0 : !tb_clk;
    end
  end

  initial begin
    #11.9;
    forever #(TB_PERIOD / 2.0) scan_clk = !scan_clk;
  end

  longint core_cycle = 0;
  longint hclk_cycle = 0;

  always @(posedge core_clk) core_cycle <= core_cycle + 1;
  always @(posedge hclk) hclk_cycle <= hclk_cycle + 1;

  // REPORTING
  string test_name = "workload";
  int    errors = 0;
  bit    checks_on = 0;
  longint watchdog_cycles = 200000;
  tpu_model m;

  task automatic fail(string what);
    $display("%0.1f ns  %s  MISMATCH %s", $realtime, test_name, what);
    errors++;
    if (errors >= 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("%s: done at %0d core cycles", test_name, core_cycle);
      $display("BENCH PASS");
    end else begin
      $display("%s: %0d mismatches", test_name, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  always @(posedge core_clk) begin
    if (core_cycle > watchdog_cycles) begin
      $display("%0.1f ns  %s  watchdog expired after %0d core cycles", $realtime, test_name, core_cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // AHB MASTER
  typedef struct {
    bit          sel;
    logic [1:0]  trans;
    logic [13:0] addr;
    bit          write;
    logic [2:0]  size;
    logic [31:0] wdata;
    int          id;
  } xfer_t;

  xfer_t       xfer_queue[$];
  int          next_id = 0;
  logic [31:0] res_data[int];
  bit          res_error[int];
  int          res_waits[int];
  bit          res_done[int];
  bit          res_abort[int];
  xfer_t       addr_phase;
  xfer_t       data_phase;
  bit          addr_on = 0;
  bit          data_on = 0;
  bit          wdata_due = 0;
  int          data_waits = 0;
  bit          prev_error_first = 0;
  int          host_limit = 8;      // HCLK cycles of one data phase

  task automatic drive_idle();
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
  endtask

  task automatic drive_xfer(xfer_t x);
    hsel = x.sel;
    htrans = x.trans;
    haddr = x.addr;
    hwrite = x.write;
    hsize = x.size;
  endtask

  // The master acts in the middle of the high phase of hclk, a quarter
  // HCLK period away from every clock edge.
  int hresetn_low_samples = 0;
  int hclk_since_release = 0;     // the slave may hold hreadyout low while it leaves reset
  logic [31:0] irq_enable_m [3] = '{default: '0};    // now and the two samples before
  logic [31:0] dma_enable_m [3] = '{default: '0};

  // irq and dma_req never show a channel whose enable was clear in the last
  // two HCLK cycles.
  task automatic request_line_check();
    logic [31:0] irq_allowed;
    logic [31:0] dma_allowed;
    irq_allowed = irq_enable_m[0] | irq_enable_m[1] | irq_enable_m[2];
    dma_allowed = dma_enable_m[0] | dma_enable_m[1] | dma_enable_m[2];
    if (checks_on && ((irq & ~irq_allowed) != 0))
      fail($sformatf("irq 0x%08h with IRQ_ENABLE 0x%08h", irq, irq_enable_m[0]));
    if (checks_on && ((dma_req & ~dma_allowed) != 0))
      fail($sformatf("dma_req 0x%08h with DMA_ENABLE 0x%08h", dma_req, dma_enable_m[0]));
    irq_enable_m[2] = irq_enable_m[1];
    irq_enable_m[1] = irq_enable_m[0];
    dma_enable_m[2] = dma_enable_m[1];
    dma_enable_m[1] = dma_enable_m[0];
    if (!hresetn) begin
      irq_enable_m[0] = '0;
      dma_enable_m[0] = '0;
    end
  endtask

  task automatic ahb_sample();
    request_line_check();
    hresetn_low_samples = hresetn ? 0 : hresetn_low_samples + 1;
    hclk_since_release = hresetn ? hclk_since_release + 1 : 0;
    if (!hresetn) begin
      if (data_on) begin
        res_abort[data_phase.id] = 1;
        res_done[data_phase.id] = 1;
        data_on = 0;
      end
      if (addr_on) begin
        res_abort[addr_phase.id] = 1;
        res_done[addr_phase.id] = 1;
        addr_on = 0;
      end
      wdata_due = 0;
      prev_error_first = 0;
      drive_idle();
      // The slave clears on the first HCLK edge after hresetn falls.
      if (checks_on && hresetn_low_samples >= 2 && (hreadyout !== 1'b1 || hresp !== 1'b0))
        fail($sformatf("hreadyout %b hresp %b while hresetn is low, expected 1 0", hreadyout, hresp));
      return;
    end

    if (checks_on) begin
      if (prev_error_first && !(hreadyout === 1'b1 && hresp === 1'b1))
        fail($sformatf("ERROR second cycle shows hreadyout %b hresp %b", hreadyout, hresp));
      if (!prev_error_first && hreadyout === 1'b1 && hresp === 1'b1)
        fail("ERROR completed without its first cycle");
    end
    prev_error_first = (hreadyout === 1'b0 && hresp === 1'b1);

    if (wdata_due) begin
      hwdata = data_phase.wdata;
      wdata_due = 0;
    end

    // hreadyout seen now is its value at the next edge, which also samples
    // what is driven now.
    if (data_on) begin
      if (hreadyout) begin
        res_data[data_phase.id] = hrdata;
        res_error[data_phase.id] = hresp;
        res_waits[data_phase.id] = data_waits;
        res_done[data_phase.id] = 1;
        data_on = 0;
        if (data_phase.write && data_phase.sel && data_phase.trans[1] && !hresp && data_phase.size == 3'd2) begin
          if (data_phase.addr == glob_addr(GL_IRQ_ENABLE)) irq_enable_m[0] = data_phase.wdata;
          if (data_phase.addr == glob_addr(GL_DMA_ENABLE)) dma_enable_m[0] = data_phase.wdata;
        end
      end else begin
        data_waits++;
      end
    end else if (checks_on && hresp !== 1'b0) begin
      fail("hresp 1 with no transfer in its data phase");
    end else if (checks_on && hreadyout !== 1'b1 && hclk_since_release >= 12) begin
      fail("hreadyout 0 with no transfer in its data phase");
    end

    if (!addr_on && xfer_queue.size() > 0) begin
      addr_phase = xfer_queue.pop_front();
      addr_on = 1;
    end
    if (addr_on) drive_xfer(addr_phase);
    else drive_idle();
    if (hreadyout && addr_on) begin
      data_phase = addr_phase;
      data_on = 1;
      data_waits = 0;
      wdata_due = 1;
      addr_on = 0;
    end
  endtask

  always @(negedge core_clk) begin
    if (hclk) ahb_sample();
  end

  function automatic int ahb_issue(logic [13:0] addr, bit write, logic [2:0] size, logic [31:0] wdata,
                                   bit sel = 1, logic [1:0] trans = 2'b10);
    xfer_t x;
    x.sel = sel;
    x.trans = trans;
    x.addr = addr;
    x.write = write;
    x.size = size;
    x.wdata = wdata;
    x.id = next_id;
    res_done[x.id] = 0;
    res_abort[x.id] = 0;
    next_id++;
    xfer_queue.push_back(x);
    return x.id;
  endfunction

  task automatic ahb_wait(int id);
    while (!res_done[id]) @(negedge core_clk);
  endtask

  // Waits for a transfer and checks an OKAY response within the bound.
  task automatic ahb_collect(int id, output logic [31:0] data);
    ahb_wait(id);
    data = res_data[id];
    if (res_abort[id]) fail($sformatf("transfer %0d abandoned by hresetn", id));
    else if (res_error[id]) fail($sformatf("transfer %0d got ERROR, expected OKAY", id));
    else if (res_waits[id] + 1 > host_limit)
      fail($sformatf("transfer %0d took %0d HCLK cycles, bound %0d", id, res_waits[id] + 1, host_limit));
    res_data.delete(id);
    res_error.delete(id);
    res_waits.delete(id);
    res_done.delete(id);
    res_abort.delete(id);
  endtask

  task automatic host_read(logic [13:0] addr, output logic [31:0] data);
    int id;
    id = ahb_issue(addr, 0, 3'd2, 32'd0);
    ahb_collect(id, data);
  endtask

  task automatic host_write(logic [13:0] addr, logic [31:0] data, logic [2:0] size = 3'd2);
    int id;
    logic [31:0] unused;
    id = ahb_issue(addr, 1, size, data);
    ahb_collect(id, unused);
  endtask

  task automatic rd_check(logic [13:0] addr, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    host_read(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s at 0x%04h: expected 0x%08h got 0x%08h (mask 0x%08h)", what, addr, expected, data, mask));
  endtask

  // Full response of one transfer without judging it.
  task automatic ahb_raw(logic [13:0] addr, bit write, logic [2:0] size, logic [31:0] wdata,
                         output logic [31:0] data, output bit error, output int waits, output bit aborted);
    int id;
    id = ahb_issue(addr, write, size, wdata);
    ahb_wait(id);
    data = res_data.exists(id) ? res_data[id] : 32'd0;
    error = res_error.exists(id) ? res_error[id] : 1'b0;
    waits = res_waits.exists(id) ? res_waits[id] : 0;
    aborted = res_abort[id];
  endtask

  // ADDRESSES
  function automatic logic [13:0] code_addr(int word);
    return 14'(4 * word);
  endfunction

  function automatic logic [13:0] pram_addr(int word);
    return 14'h2000 + 14'(4 * word);
  endfunction

  function automatic logic [13:0] chan_addr(int k, logic [3:0] index);
    return 14'h3000 + 14'(64 * k) + 14'(4 * index);
  endfunction

  function automatic logic [13:0] glob_addr(int index);
    return 14'h3800 + 14'(4 * index);
  endfunction

  function automatic logic [31:0] ctrl_word(int prio, bit en, bit fbyp = 1, int flen = 0,
                                            int edge_sel = 0, int acta = 0, int actb = 0, bit oe = 0);
    return {17'd0, oe, 2'(actb), 2'(acta), 2'(edge_sel), 4'(flen), fbyp, en, 2'(prio)};
  endfunction

  // OUTPUT MONITORS
  logic [31:0] exp_oe = '0;
  logic [31:0] exp_out = '0;
  bit          out_check = 0;     // ch_out must equal exp_out
  int          oe_busy = 0;       // CTRL writes in flight
  logic [31:0] prev_out = '0;
  int          toggles [32];
  bit          log_on = 0;
  longint      log_cycle[$];
  int          log_chan[$];
  int          core_reset_cycles = 0;

  initial foreach (toggles[k]) toggles[k] = 0;

  always @(negedge core_clk) begin
    if (!core_rst_n) core_reset_cycles++;
    else core_reset_cycles = 0;

    if (checks_on && !scan_mode && scan_out !== 16'd0)
      fail($sformatf("scan_out 0x%04h while scan_mode is 0", scan_out));

    if (core_reset_cycles >= 2) begin
      if (ch_out !== 32'd0 || ch_oe !== 32'd0)
        fail($sformatf("ch_out 0x%08h ch_oe 0x%08h in core reset, expected 0", ch_out, ch_oe));
    end else if (checks_on && core_rst_n) begin
      if (oe_busy == 0 && ch_oe !== exp_oe)
        fail($sformatf("ch_oe expected 0x%08h got 0x%08h", exp_oe, ch_oe));
      if (out_check && ch_out !== exp_out)
        fail($sformatf("ch_out expected 0x%08h got 0x%08h", exp_out, ch_out));
      for (int k = 0; k < 32; k++) begin
        if (ch_out[k] !== prev_out[k]) begin
          toggles[k]++;
          if (log_on) begin
            log_cycle.push_back(core_cycle);
            log_chan.push_back(k);
          end
        end
      end
    end
    prev_out = ch_out;
  end

  // COMMON SEQUENCES
  task automatic core_cycles(int n);
    repeat (n) @(negedge core_clk);
  endtask

  // Core cycles that cover n TBCLK periods at the present core period.
  function automatic int tb_cycles(int n);
    return int'($ceil(n * TB_PERIOD / core_period));
  endfunction

  // The resets start inactive for a few cycles, so that every synchronizer
  // fills with ones and the assertion reaches each flop as a falling edge.
  // A random start state may otherwise leave no edge for a simulated
  // asynchronous clear, for example behind a clock gate that is off.
  task automatic reset_all();
    checks_on = 0;
    repeat (4) @(posedge tb_clk);
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    tb_rst_n = 1'b0;
    pins = '0;
    loopback = '0;
    repeat (10) @(posedge tb_clk);
    #(core_period * 0.37);
    tb_rst_n = 1'b1;
    @(posedge hclk);
    #(core_period * 0.41);
    hresetn = 1'b1;
    core_rst_n = 1'b1;
    exp_oe = '0;
    exp_out = '0;
    repeat (6) @(posedge hclk);
    @(negedge core_clk);
    prev_out = ch_out;
    checks_on = 1;
  endtask

  task automatic ch_write(int k, logic [3:0] index, logic [31:0] value);
    if (index == CH_CTRL) oe_busy++;
    host_write(chan_addr(k, index), value);
    m.channel_write(k, index, value);
    if (index == CH_CTRL) begin
      exp_oe[k] = m.chan[k][CH_CTRL][14];
      core_cycles(2);
      oe_busy--;
    end
  endtask

  // ENTRY is written first, so that a thread enabled by the CTRL write
  // never starts at the previous address.
  task automatic ch_setup(int k, int entry, logic [31:0] ctrl);
    ch_write(k, CH_ENTRY, 32'(entry));
    ch_write(k, CH_CTRL, ctrl);
  endtask

  // Writes a block of words back to back.
  task automatic write_block(logic [13:0] base, logic [31:0] words[$]);
    int ids[$];
    logic [31:0] unused;
    foreach (words[i]) ids.push_back(ahb_issue(base + 14'(4 * i), 1, 3'd2, words[i]));
    foreach (ids[i]) ahb_collect(ids[i], unused);
  endtask

  task automatic load_code(int base, logic [31:0] prog[$]);
    write_block(code_addr(base), prog);
    foreach (prog[i]) m.code[base + i] = prog[i];
  endtask

  task automatic load_pram(int base, logic [31:0] words[$]);
    write_block(pram_addr(base), words);
    foreach (words[i]) m.pram[base + i] = words[i];
  endtask

  // Reads words back to back and compares them with the model.
  task automatic check_pram(int first, int count, string what);
    int ids[$];
    logic [31:0] data;
    for (int i = 0; i < count; i++) ids.push_back(ahb_issue(pram_addr(first + i), 0, 3'd2, 32'd0));
    foreach (ids[i]) begin
      ahb_collect(ids[i], data);
      if (data !== m.pram[first + i])
        fail($sformatf("%s PRAM[%0d] expected 0x%08h got 0x%08h", what, first + i, m.pram[first + i], data));
    end
  endtask

  task automatic check_code(int first, int count, string what);
    int ids[$];
    logic [31:0] data;
    for (int i = 0; i < count; i++) ids.push_back(ahb_issue(code_addr(first + i), 0, 3'd2, 32'd0));
    foreach (ids[i]) begin
      ahb_collect(ids[i], data);
      if (data !== m.code[first + i])
        fail($sformatf("%s code[%0d] expected 0x%08h got 0x%08h", what, first + i, m.code[first + i], data));
    end
  endtask

  // Clears every W1C flag, including a TBRST left by the power-up reset.
  task automatic clear_all_status();
    int ids[$];
    logic [31:0] unused;
    for (int k = 0; k < 32; k++) ids.push_back(ahb_issue(chan_addr(k, CH_STATUS), 1, 3'd2, 32'h3f));
    foreach (ids[i]) ahb_collect(ids[i], unused);
  endtask

  // Reads STATUS of every channel back to back and expects TBRST clear.
  task automatic check_tbrst_clear(string what);
    int ids[$];
    logic [31:0] data;
    for (int k = 0; k < 32; k++) ids.push_back(ahb_issue(chan_addr(k, CH_STATUS), 0, 3'd2, 32'd0));
    foreach (ids[k]) begin
      ahb_collect(ids[k], data);
      if (data[4] !== 1'b0) fail($sformatf("%s: STATUS of channel %0d is 0x%08h, expected TBRST clear", what, k, data));
    end
  endtask

  task automatic wait_valid();
    logic [31:0] data;
    int tries;
    tries = 0;
    do begin
      host_read(glob_addr(GL_TBSTAT), data);
      tries++;
    end while (!data[0] && tries < 200);
    if (!data[0]) fail("TBSTAT.VALID never rose after time-base reset");
  endtask

  task automatic set_timebase(bit en, int pre);
    logic [31:0] data;
    int tries;
    host_write(glob_addr(GL_TBCTRL), {16'd0, 8'(pre), 7'd0, en});
    tries = 0;
    do begin
      host_read(glob_addr(GL_TBSTAT), data);
      tries++;
    end while (data[1] && tries < 400);
    if (data[1]) fail("TBSTAT.LOADING never cleared");
  endtask

  // Polls RUNNING and PENDING until the threads in mask are idle.
  task automatic wait_idle(logic [31:0] mask, int limit, string what);
    logic [31:0] running;
    logic [31:0] pending;
    int tries;
    tries = 0;
    do begin
      host_read(glob_addr(GL_RUNNING), running);
      host_read(glob_addr(GL_PENDING), pending);
      tries++;
    end while ((((running | pending) & mask) != 0) && tries < limit);
    if (((running | pending) & mask) != 0)
      fail($sformatf("%s: threads not idle, RUNNING 0x%08h PENDING 0x%08h", what, running, pending));
  endtask

  task automatic start_threads(logic [31:0] mask);
    int ids[$];
    logic [31:0] unused;
    for (int k = 0; k < 32; k++) begin
      if (mask[k]) begin
        ids.push_back(ahb_issue(chan_addr(k, CH_HOSTREQ), 1, 3'd2, 32'd1));
        m.chan[k][CH_STATUS][3] = 1'b1;
      end
    end
    foreach (ids[i]) ahb_collect(ids[i], unused);
  endtask

  // Program that sets r1 to 3 (toggle), r2 to 1 (TRANS), r0 to 0 and clears HOSTREQ.
  function automatic void asm_setup(ref logic [31:0] prog[$]);
    logic [63:0] pair;
    pair = asm_const(1, 24'd3);
    prog.push_back(pair[63:32]);
    prog.push_back(pair[31:0]);
    pair = asm_const(2, 24'd1);
    prog.push_back(pair[63:32]);
    prog.push_back(pair[31:0]);
    prog.push_back(asm_lui(0, 0));
    pair = asm_const(6, 24'd8);
    prog.push_back(pair[63:32]);
    prog.push_back(pair[31:0]);
    prog.push_back(asm_wrc(6, CH_STATUS));
  endfunction

  function automatic void push_const(ref logic [31:0] prog[$], input int rd, input logic [23:0] value);
    logic [63:0] pair;
    pair = asm_const(rd, value);
    prog.push_back(pair[63:32]);
    prog.push_back(pair[31:0]);
  endfunction

  // Entry stubs: stub k at 4 k loads r7 with base k and branches to main.
  task automatic load_stubs(int main, int stride, bit scramble);
    logic [31:0] prog[$];
    logic [23:0] base;
    for (int k = 0; k < 32; k++) begin
      base = 24'(stride * k);
      if (scramble) base = base | 24'((k * 32'h9e3) << 10);
      push_const(prog, 7, base);
      prog.push_back(asm_br(COND_ALWAYS, 0, 0, main));
      prog.push_back(asm_end());
    end
    load_code(0, prog);
  endtask

  // ISA
  task automatic test_isa();
    logic [31:0] prog[$];
    logic [31:0] words[$];
    logic [4:0]  ops[11];
    int          imms[11];
    int          main;
    int          out;
    int          bit_index;
    int          target;
    int          entry_slot;
    int          ctrl_slot;
    logic [31:0] ctrl;

    ops = '{OP_ADD, OP_SUB, OP_AND, OP_OR, OP_XOR, OP_SLL, OP_SRL, OP_SRA, OP_SLT, OP_SLTU, OP_TGE};
    imms = '{32'h80000, 32'h7ffff, 32'hfffff, 32'h12345, 32'hfff0f, 24, 5, 31, 32'h00001, 32'hfffff, 32'h80001};
    watchdog_cycles = 80000;
    reset_all();
    clear_all_status();

    // Inputs at words 0 to 3 of each 32-word region, outputs at 4 to 31
    for (int k = 0; k < 32; k++) begin
      logic [31:0] v [4];
      foreach (v[i]) v[i] = $urandom;
      case (k)
        0: v = '{32'h0, 32'h0, 32'h0, 32'h0};
        1: v = '{32'hff80_0000, 32'h007f_ffff, 32'h0080_0000, 32'h0000_0018};
        2: v = '{32'h00ff_ffff, 32'h0000_0001, 32'h00ff_ffff, 32'h0000_001f};
        3: v = '{32'h1234_5678, 32'h0034_5678, 32'h0080_0001, 32'h0000_0017};
        4: v = '{32'h0000_0005, 32'h00ff_fffb, 32'h007f_ffff, 32'h0000_0001};
        default: ;
      endcase
      for (int i = 0; i < 4; i++) words.push_back(v[i]);
      for (int i = 4; i < 32; i++) words.push_back(32'hdead_0000 | 32'(k * 32 + i));
    end
    load_pram(0, words);

    main = 128;
    load_stubs(main, 32, 1);
    push_const(prog, 6, 24'd8);
    prog.push_back(asm_wrc(6, CH_STATUS));
    for (int i = 0; i < 4; i++) prog.push_back(asm_ld(i + 1, 7, i));
    out = 4;
    foreach (ops[i]) begin
      prog.push_back(asm_r(ops[i], 5, 1, 2));
      prog.push_back(asm_st(5, 7, out++));
    end
    foreach (ops[i]) begin
      prog.push_back(asm_i(ops[i], 5, 3, imms[i]));
      prog.push_back(asm_st(5, 7, out++));
    end
    prog.push_back(asm_r(OP_SLL, 5, 1, 4));
    prog.push_back(asm_st(5, 7, out++));
    prog.push_back(asm_r(OP_SRL, 5, 3, 4));
    prog.push_back(asm_st(5, 7, out++));
    prog.push_back(asm_r(OP_SRA, 5, 3, 4));
    prog.push_back(asm_st(5, 7, out++));
    entry_slot = out;
    prog.push_back(asm_rdc(5, CH_ENTRY));
    prog.push_back(asm_st(5, 7, out++));
    push_const(prog, 6, 24'h000400);
    prog.push_back(asm_rdc(5, CH_CTRL));
    prog.push_back(asm_r(OP_OR, 5, 5, 6));
    prog.push_back(asm_wrc(5, CH_CTRL));
    ctrl_slot = out;
    prog.push_back(asm_rdc(5, CH_CTRL));
    prog.push_back(asm_st(5, 7, out++));
    prog.push_back(asm_lui(6, 12'ha5c));
    bit_index = 0;
    for (int cond = 0; cond < 8; cond++) begin
      for (int pair = 0; pair < 2; pair++) begin
        target = main + prog.size() + 2;
        prog.push_back(asm_br(3'(cond), pair ? 3 : 1, pair ? 4 : 2, target));
        prog.push_back(asm_i(OP_OR, 6, 6, 1 << bit_index));
        bit_index++;
      end
    end
    prog.push_back(asm_st(6, 7, out++));
    prog.push_back(asm_end());
    load_code(main, prog);
    if (out != 32) fail($sformatf("bench: ISA program stores %0d words", out));

    // Channels 2, 6, 18 and 22 have ACTB 2 and OE set, which the thread
    // read-modify-write of CTRL must keep.
    for (int k = 0; k < 32; k++) begin
      ch_setup(k, 4 * k, ctrl_word(k % 4, 1, k[0], k % 16, 0, 0, k % 4, k[1] ^ k[3]));
    end
    out_check = 1;
    start_threads('1);
    wait_idle('1, 400, "isa");
    for (int k = 0; k < 32; k++) void'(m.run_service(k, 1000));
    check_pram(0, 1024, "isa");

    // Thread view of ENTRY and CTRL
    for (int k = 0; k < 32; k++) begin
      ctrl = ctrl_word(k % 4, 1, k[0], k % 16, 0, 1, k % 4, k[1] ^ k[3]);
      if (m.pram[32 * k + entry_slot] !== 32'(4 * k) || m.pram[32 * k + ctrl_slot] !== ctrl)
        fail($sformatf("bench: model of channel %0d disagrees with the programmed ENTRY and CTRL", k));
      rd_check(pram_addr(32 * k + entry_slot), 32'(4 * k), '1, $sformatf("isa RDC ENTRY of channel %0d", k));
      rd_check(pram_addr(32 * k + ctrl_slot), ctrl, '1, $sformatf("isa RDC CTRL after WRC of channel %0d", k));
      rd_check(chan_addr(k, CH_CTRL), ctrl, '1, $sformatf("isa CTRL of channel %0d", k));
      rd_check(chan_addr(k, CH_ENTRY), 32'(4 * k), '1, $sformatf("isa ENTRY of channel %0d", k));
    end
    if (ch_oe !== exp_oe) fail($sformatf("isa: ch_oe 0x%08h after CTRL read-modify-writes, expected 0x%08h", ch_oe, exp_oe));
  endtask

  // WORKLOAD
  int workload_seed [32];

  function automatic logic [23:0] workload_step(logic [23:0] x);
    logic [23:0] y;
    y = x ^ (x << 3);
    y = y + 24'h1234;
    y = y ^ (y >> 7);
    return y;
  endfunction

  task automatic workload_program(int main);
    logic [31:0] prog[$];
    int loop;
    asm_setup(prog);
    push_const(prog, 4, 24'd3);
    prog.push_back(asm_lui(3, 0));
    prog.push_back(asm_ld(1, 7, 0));
    loop = main + prog.size();
    prog.push_back(asm_i(OP_ADD, 3, 3, 1));
    prog.push_back(asm_i(OP_SLL, 5, 1, 3));
    prog.push_back(asm_r(OP_XOR, 1, 1, 5));
    prog.push_back(asm_i(OP_ADD, 1, 1, 32'h1234));
    prog.push_back(asm_i(OP_SRL, 5, 1, 7));
    prog.push_back(asm_r(OP_XOR, 1, 1, 5));
    prog.push_back(asm_wrc(4, CH_OUTCTL));
    prog.push_back(asm_rdc(5, CH_TIME));
    prog.push_back(asm_st(1, 7, 1));
    prog.push_back(asm_st(3, 7, 2));
    prog.push_back(asm_ld(2, 7, 3));
    prog.push_back(asm_rdc(5, CH_STATUS));
    prog.push_back(asm_br(COND_EQ, 2, 0, loop));
    prog.push_back(asm_end());
    load_code(main, prog);
  endtask

  task automatic test_workload();
    logic [31:0] words[$];
    logic [31:0] data;
    logic [31:0] issue0;
    logic [31:0] cycle0;
    logic [31:0] issue1;
    logic [31:0] cycle1;
    logic [23:0] last_count [32];
    logic [23:0] x;
    int ids[$];
    int window;
    int per_kcycle;

    watchdog_cycles = 120000;
    reset_all();
    clear_all_status();
    set_timebase(1, 0);
    wait_valid();

    for (int k = 0; k < 32; k++) begin
      workload_seed[k] = $urandom;
      words.push_back(workload_seed[k]);
      words.push_back(32'd0);
      words.push_back(32'd0);
      words.push_back(32'd0);
      for (int i = 4; i < 32; i++) words.push_back($urandom);
      last_count[k] = 0;
    end
    load_pram(0, words);
    load_stubs(128, 32, 0);
    workload_program(128);

    for (int k = 0; k < 32; k++) begin
      ch_setup(k, 4 * k, ctrl_word(2 + k % 2, 1, 1, 0, 0, 0, 0, 1));
      toggles[k] = 0;
    end
    start_threads('1);
    core_cycles(1000);

    // Measured window with host traffic
    host_limit = 40;
    host_write(glob_addr(GL_PERF_SNAP), 32'd1);
    host_read(glob_addr(GL_ISSUE_SNAP), issue0);
    host_read(glob_addr(GL_CYCLE_SNAP), cycle0);
    for (int round = 0; round < 40; round++) begin
      int k;
      int w;
      k = $urandom_range(31);
      w = 32 * k + 4 + $urandom_range(27);
      ids.delete();
      m.pram[w] = $urandom;
      ids.push_back(ahb_issue(pram_addr(w), 1, 3'd2, m.pram[w]));
      ids.push_back(ahb_issue(pram_addr(32 * k + 2), 0, 3'd2, 32'd0));
      ids.push_back(ahb_issue(pram_addr(w), 0, 3'd2, 32'd0));
      ids.push_back(ahb_issue(chan_addr(k, CH_STATUS), 0, 3'd2, 32'd0));
      ids.push_back(ahb_issue(chan_addr(k, CH_CTRL), 0, 3'd2, 32'd0));
      ids.push_back(ahb_issue(glob_addr(GL_RUNNING), 0, 3'd2, 32'd0));
      ids.push_back(ahb_issue(chan_addr((k + 7) % 32, CH_TIME), 0, 3'd2, 32'd0));
      ahb_collect(ids[0], data);
      ahb_collect(ids[1], data);
      if (data[23:0] < last_count[k] || data[31:24] != 0)
        fail($sformatf("workload: iteration count of thread %0d went from %0d to 0x%08h", k, last_count[k], data));
      last_count[k] = data[23:0];
      ahb_collect(ids[2], data);
      if (data !== m.pram[w]) fail($sformatf("workload PRAM[%0d] expected 0x%08h got 0x%08h", w, m.pram[w], data));
      ahb_collect(ids[3], data);
      if (data[4:0] != 0) fail($sformatf("workload STATUS of channel %0d shows request flags 0x%08h", k, data));
      ahb_collect(ids[4], data);
      if (data !== m.chan[k][CH_CTRL]) fail($sformatf("workload CTRL of channel %0d expected 0x%08h got 0x%08h", k, m.chan[k][CH_CTRL], data));
      ahb_collect(ids[5], data);
      if (data !== 32'hffff_ffff) fail($sformatf("workload RUNNING expected 0xffffffff got 0x%08h", data));
      ahb_collect(ids[6], data);
    end
    host_write(glob_addr(GL_PERF_SNAP), 32'd1);
    host_read(glob_addr(GL_ISSUE_SNAP), issue1);
    host_read(glob_addr(GL_CYCLE_SNAP), cycle1);
    window = int'(cycle1 - cycle0);
    per_kcycle = (window > 0) ? int'((longint'(issue1 - issue0) * 1000) / window) : 0;
    $display("FIGURE issue_per_kcycle %0d", per_kcycle);
    if (window < 1000 || window > 100000) fail($sformatf("workload: CYCLE_SNAP window of %0d cycles", window));
    if (issue1 - issue0 != cycle1 - cycle0)
      fail($sformatf("workload: %0d issues in %0d cycles, expected one per cycle", issue1 - issue0, window));

    // Stop and check every thread's state against the model
    ids.delete();
    for (int k = 0; k < 32; k++) begin
      m.pram[32 * k + 3] = 32'd1;
      ids.push_back(ahb_issue(pram_addr(32 * k + 3), 1, 3'd2, 32'd1));
    end
    foreach (ids[i]) ahb_collect(ids[i], data);
    host_limit = 8;
    wait_idle('1, 200, "workload");
    for (int k = 0; k < 32; k++) begin
      logic [31:0] count;
      logic [31:0] state;
      host_read(pram_addr(32 * k + 2), count);
      host_read(pram_addr(32 * k + 1), state);
      x = workload_seed[k][23:0];
      for (int i = 0; i < int'(count); i++) x = workload_step(x);
      if (state !== {8'd0, x})
        fail($sformatf("workload thread %0d after %0d iterations: expected 0x%08h got 0x%08h", k, count, {8'd0, x}, state));
      if (toggles[k] != int'(count))
        fail($sformatf("workload ch_out[%0d] toggled %0d times in %0d iterations", k, toggles[k], count));
      if (count < 5) fail($sformatf("workload thread %0d ran only %0d iterations", k, count));
    end
  endtask

  // LATENCY
  // The latency is counted in rising core edges: from the pin transition up
  // to the edge that ends EX of the first instruction, plus the cycle in
  // which the transition falls. The first instruction is a WRC OUTCTL
  // toggle, which acts at the end of ME, one edge after the end of EX. The
  // number of rising edges from the transition up to and including the edge
  // that changes ch_out[k] is therefore exactly the latency.
  task automatic test_latency();
    logic [31:0] prog[$];
    int worst;
    int expected [32];
    longint edge_in;
    longint limit;
    real phase;

    watchdog_cycles = 60000;
    reset_all();
    clear_all_status();
    set_timebase(1, 0);
    wait_valid();

    asm_setup(prog);
    prog.push_back(asm_end());
    load_code(0, prog);
    prog.delete();
    prog.push_back(asm_wrc(1, CH_OUTCTL));
    prog.push_back(asm_wrc(2, CH_STATUS));
    prog.push_back(asm_end());
    load_code(32, prog);

    for (int k = 0; k < 32; k++) ch_setup(k, 0, ctrl_word(2, 1, 1, 0, 3));
    start_threads('1);
    wait_idle('1, 100, "latency setup");
    for (int k = 0; k < 32; k++) ch_write(k, CH_ENTRY, 32'd32);
    foreach (expected[k]) expected[k] = toggles[k];

    worst = 0;
    for (int k = 0; k < 32; k++) begin
      for (int trial = 0; trial < 4; trial++) begin
        phase = 0.04 + 0.23 * trial + 0.007 * k;
        @(posedge core_clk);
        #(core_period * phase);
        edge_in = core_cycle;
        pins[k] = !pins[k];
        limit = edge_in + 40;
        while (toggles[k] == expected[k] && core_cycle < limit) @(negedge core_clk);
        if (toggles[k] == expected[k]) begin
          fail($sformatf("latency: no ch_out[%0d] response to ch_in transition at phase %0.2f", k, phase));
        end else begin
          int latency;
          latency = int'(core_cycle - edge_in);
          if (latency > worst) worst = latency;
          if (latency > 11)
            fail($sformatf("latency: channel %0d phase %0.2f took %0d cycles, bound 11", k, phase, latency));
        end
        expected[k]++;
        core_cycles(16);
        foreach (expected[j]) begin
          if (toggles[j] != expected[j])
            fail($sformatf("latency: ch_out[%0d] toggled %0d times, expected %0d", j, toggles[j], expected[j]));
          expected[j] = toggles[j];
        end
      end
    end
    $display("FIGURE pin_latency_cycles %0d", worst);
    wait_idle('1, 100, "latency");
  endtask

  // SCHEDULER
  bit traffic_on = 0;

  task automatic host_traffic();
    int word;
    logic [31:0] unused;
    word = 0;
    while (traffic_on) begin
      int ids[$];
      ids.push_back(ahb_issue(code_addr(1500 + word % 500), 1, 3'd2, $urandom));
      ids.push_back(ahb_issue(pram_addr(word % 1024), 1, 3'd2, $urandom));
      ids.push_back(ahb_issue(pram_addr((word * 7) % 1024), 0, 3'd2, 32'd0));
      foreach (ids[i]) ahb_collect(ids[i], unused);
      word++;
    end
  endtask

  task automatic sched_phase(int high[6], int middle, int low, bit with_host);
    logic [31:0] mask;
    int first [32];
    int last [32];
    int grant_of [longint];
    int start;
    int stop;
    string error;
    tpu_sched_model s;

    s = new();
    mask = '0;
    foreach (high[i]) begin
      mask[high[i]] = 1'b1;
      s.prio[high[i]] = 2 + i % 2;
    end
    mask[middle] = 1'b1;
    mask[low] = 1'b1;
    s.prio[middle] = 1;
    s.prio[low] = 0;
    for (int k = 0; k < 32; k++) begin
      s.active[k] = mask[k];
      if (mask[k]) ch_setup(k, 0, ctrl_word(s.prio[k], 1));
      first[k] = -1;
      last[k] = -1;
    end

    log_cycle.delete();
    log_chan.delete();
    log_on = 1;
    if (with_host) begin
      traffic_on = 1;
      fork
        host_traffic();
      join_none
    end
    host_limit = 64;
    start_threads(mask);
    begin
      int most;
      do begin
        core_cycles(8);
        most = 0;
        for (int k = 0; k < 32; k++) if (mask[k] && toggles[k] > most) most = toggles[k];
      end while (most < 200);
    end
    log_on = 0;
    traffic_on = 0;
    core_cycles(200);
    host_limit = 8;

    foreach (log_cycle[i]) begin
      int k;
      k = log_chan[i];
      if (!mask[k]) fail($sformatf("scheduler: ch_out[%0d] of an idle thread toggled", k));
      if (grant_of.exists(log_cycle[i]))
        fail($sformatf("scheduler: two grants at cycle %0d (threads %0d and %0d)", log_cycle[i], grant_of[log_cycle[i]], k));
      grant_of[log_cycle[i]] = k;
      if (first[k] < 0) first[k] = int'(log_cycle[i]);
      last[k] = int'(log_cycle[i]);
    end
    start = 0;
    stop = 1 << 30;
    for (int k = 0; k < 32; k++) begin
      if (mask[k]) begin
        if (first[k] > start) start = first[k];
        if (last[k] < stop) stop = last[k];
      end
    end
    if (stop - start < 300) fail($sformatf("scheduler: observed window of only %0d cycles", stop - start));

    // Last grant of each thread before the window
    foreach (log_cycle[i]) begin
      if (log_cycle[i] < start) s.last_grant[log_chan[i]] = log_cycle[i];
    end
    for (int k = 0; k < 32; k++) if (mask[k] && first[k] == start) s.last_grant[k] = start - 6;
    s.cycle = start;
    for (int c = start; c <= stop; c++) begin
      error = s.step(grant_of.exists(c) ? grant_of[c] : -1, with_host);
      if (error != "") fail($sformatf("scheduler cycle %0d: %s", c - start, error));
    end
    $display("%s: %0d cycles, grants high %0d middle %0d low %0d, host slots %0d, worst wait middle %0d low %0d",
             with_host ? "with host" : "no host", stop - start, s.level_grants[2], s.level_grants[1],
             s.level_grants[0], s.host_slots, s.worst_wait[1], s.worst_wait[0]);
    if (s.worst_wait[1] > 6) fail($sformatf("scheduler: middle thread waited %0d higher grants", s.worst_wait[1]));
    if (s.worst_wait[0] > 7) fail($sformatf("scheduler: low thread waited %0d higher grants", s.worst_wait[0]));
    if (s.level_grants[1] == 0 || s.level_grants[0] == 0) fail("scheduler: a lower level was never granted");
    wait_idle(mask, 400, "scheduler");
  endtask

  task automatic test_scheduler();
    logic [31:0] prog[$];
    watchdog_cycles = 60000;
    reset_all();
    clear_all_status();
    asm_setup(prog);
    for (int i = 0; i < 230; i++) prog.push_back(asm_wrc(1, CH_OUTCTL));
    prog.push_back(asm_end());
    load_code(0, prog);
    sched_phase('{1, 4, 9, 17, 22, 30}, 12, 27, 0);
    sched_phase('{0, 3, 7, 14, 20, 25}, 31, 16, 1);
  endtask

  // HOST INTERFACE
  task automatic expect_error(logic [13:0] addr, bit write, logic [2:0] size, string what);
    logic [31:0] data;
    bit error;
    int waits;
    bit aborted;
    ahb_raw(addr, write, size, 32'hffff_ffff, data, error, waits, aborted);
    if (!error) fail($sformatf("%s at 0x%04h size %0d write %0d: OKAY, expected ERROR", what, addr, size, write));
  endtask

  function automatic logic [31:0] lane_mask(logic [13:0] addr, logic [2:0] size);
    case (size)
      3'd0: return 32'hff << (8 * addr[1:0]);
      3'd1: return 32'hffff << (8 * addr[1:0]);
      default: return 32'hffff_ffff;
    endcase
  endfunction

  task automatic test_host();
    logic [31:0] prog[$];
    logic [31:0] data;
    logic [31:0] value;
    bit error;
    int waits;
    bit aborted;
    int ids[$];
    logic [13:0] addrs[$];
    logic [31:0] expect_data[$];
    bit          is_write[$];
    int undefined_globals[6] = '{13, 14, 31, 64, 255, 511};
    logic [31:0] words[$];

    watchdog_cycles = 150000;
    reset_all();

    // Reset values
    host_read(glob_addr(GL_ID), data);
    if (data !== BLOCK_ID) fail($sformatf("ID expected 0x%08h got 0x%08h", BLOCK_ID, data));
    for (int i = GL_TBCTRL; i <= GL_CYCLE_SNAP; i++) begin
      if (i != GL_TBSTAT && i != GL_TIME && i != GL_PENDING)
        rd_check(glob_addr(i), 32'd0, 32'hffff_ffff, $sformatf("global register %0d after reset", i));
    end
    for (int k = 0; k < 32; k++) begin
      for (int i = 0; i < 16; i++) begin
        if (i == CH_TIME) continue;
        rd_check(chan_addr(k, 4'(i)), 32'd0, (i == CH_STATUS) ? 32'hffff_ffef : 32'hffff_ffff,
                 $sformatf("channel %0d register %0d after reset", k, i));
      end
    end
    clear_all_status();
    rd_check(glob_addr(GL_PENDING), 32'd0, 32'hffff_ffff, "PENDING after clearing STATUS");
    for (int i = 0; i < 1024; i++) words.push_back(32'(i) * 32'h0101_0101);
    load_pram(0, words);

    // Code store and PRAM byte lanes
    for (int i = 0; i < 48; i++) begin
      int word;
      logic [13:0] addr;
      logic [2:0] size;
      bit code;
      code = i[0];
      word = code ? $urandom_range(1500, 2047) : $urandom_range(1023);
      value = $urandom;
      host_write(code ? code_addr(word) : pram_addr(word), value);
      if (code) m.code[word] = value;
      else m.pram[word] = value;
      for (int j = 0; j < 3; j++) begin
        size = 3'($urandom_range(1));
        addr = (code ? code_addr(word) : pram_addr(word)) | 14'($urandom_range(3) & (size == 0 ? 3 : 2));
        value = $urandom;
        host_write(addr, value, size);
        if (code) m.code[word] = (m.code[word] & ~lane_mask(addr, size)) | (value & lane_mask(addr, size));
        else m.pram[word] = (m.pram[word] & ~lane_mask(addr, size)) | (value & lane_mask(addr, size));
      end
      size = 3'($urandom_range(2));
      addr = (code ? code_addr(word) : pram_addr(word)) | ((size == 2) ? 14'd0 : 14'(size == 1 ? 2 : 3));
      ahb_raw(addr, 0, size, 32'd0, data, error, waits, aborted);
      if (error || data !== (code ? m.code[word] : m.pram[word]))
        fail($sformatf("lanes: read of 0x%04h size %0d expected 0x%08h got 0x%08h error %0d",
                       addr, size, code ? m.code[word] : m.pram[word], data, error));
    end

    // Back-to-back mixed transfers
    for (int i = 0; i < 8; i++) load_pram(16 * i, '{$urandom, $urandom, $urandom});
    ids.delete();
    for (int i = 0; i < 60; i++) begin
      int word;
      bit write;
      word = 16 * (i % 8) + i % 3;
      write = ($urandom_range(2) == 0);
      value = $urandom;
      ids.push_back(ahb_issue(pram_addr(word), write, 3'd2, value));
      if (write) m.pram[word] = value;
      expect_data.push_back(m.pram[word]);
      is_write.push_back(write);
    end
    foreach (ids[i]) begin
      ahb_collect(ids[i], data);
      if (!is_write[i] && data !== expect_data[i])
        fail($sformatf("back-to-back read %0d expected 0x%08h got 0x%08h", i, expect_data[i], data));
    end

    // Back-to-back byte and halfword writes, each on other lanes than the last
    for (int i = 0; i < 16; i++) begin
      int word;
      bit code;
      logic [13:0] addr;
      logic [2:0] size;
      code = i[0];
      word = code ? 1900 + i : 700 + i;
      // The memories are not cleared by reset, so the lanes that a group
      // leaves alone are read first.
      host_read(code ? code_addr(word) : pram_addr(word), data);
      if (code) m.code[word] = data;
      else m.pram[word] = data;
      ids.delete();
      for (int j = 0; j < 6; j++) begin
        size = (j == 0 && i >= 8) ? 3'd2 : 3'((i + j) % 2);
        addr = code ? code_addr(word) : pram_addr(word);
        if (size == 3'd0) addr += 14'((i + 3 * j) % 4);
        if (size == 3'd1) addr += 14'(2 * ((i + j) % 2));
        value = $urandom;
        ids.push_back(ahb_issue(addr, 1, size, value));
        if (code) m.code[word] = (m.code[word] & ~lane_mask(addr, size)) | (value & lane_mask(addr, size));
        else m.pram[word] = (m.pram[word] & ~lane_mask(addr, size)) | (value & lane_mask(addr, size));
      end
      ids.push_back(ahb_issue(code ? code_addr(word) : pram_addr(word), 0, 3'd2, 32'd0));
      foreach (ids[j]) ahb_collect(ids[j], data);
      if (data !== (code ? m.code[word] : m.pram[word]))
        fail($sformatf("back-to-back lanes: %s word %0d expected 0x%08h got 0x%08h", code ? "code" : "PRAM", word,
                       code ? m.code[word] : m.pram[word], data));
    end

    // Channel and global registers
    for (int k = 0; k < 32; k++) begin
      ch_write(k, CH_CTRL, $urandom & 32'hffff_c3fb);
      ch_write(k, CH_ENTRY, $urandom);
      ch_write(k, CH_MATCHA, {8'hff, 24'($urandom_range(24'h1000, 24'h7fffff))});
      ch_write(k, CH_MATCHB, {8'h5a, 24'($urandom_range(24'h1000, 24'h7fffff))});
      host_write(chan_addr(k, 4'(10 + k % 6)), $urandom);
      host_write(chan_addr(k, CH_CAPTA), $urandom);
    end
    for (int k = 0; k < 32; k++) begin
      rd_check(chan_addr(k, CH_CTRL), m.chan[k][CH_CTRL], '1, $sformatf("CTRL of channel %0d", k));
      rd_check(chan_addr(k, CH_MATCHA), m.chan[k][CH_MATCHA], '1, $sformatf("MATCHA of channel %0d", k));
      rd_check(chan_addr(k, CH_MATCHB), m.chan[k][CH_MATCHB], '1, $sformatf("MATCHB of channel %0d", k));
      rd_check(chan_addr(k, CH_STATUS), 32'h300, 32'hfff, $sformatf("STATUS of channel %0d after arming", k));
      rd_check(chan_addr(k, CH_CAPTA), 32'd0, '1, $sformatf("CAPTA of channel %0d after a write", k));
      rd_check(chan_addr(k, CH_ENTRY), m.chan[k][CH_ENTRY], '1, $sformatf("ENTRY of channel %0d", k));
      rd_check(chan_addr(k, 4'(10 + k % 6)), 32'd0, '1, $sformatf("undefined register %0d of channel %0d", 10 + k % 6, k));
      rd_check(chan_addr(k, CH_HOSTREQ), 32'd0, '1, "HOSTREQ read");
      rd_check(chan_addr(k, CH_OUTCTL), 32'd0, '1, "OUTCTL read");
    end
    host_write(glob_addr(GL_IRQ_ENABLE), 32'ha5c3_0f96);
    host_write(glob_addr(GL_DMA_ENABLE), 32'h5a3c_f069);
    rd_check(glob_addr(GL_IRQ_ENABLE), 32'ha5c3_0f96, '1, "IRQ_ENABLE");
    rd_check(glob_addr(GL_DMA_ENABLE), 32'h5a3c_f069, '1, "DMA_ENABLE");
    foreach (undefined_globals[i]) begin
      int index;
      index = undefined_globals[i];
      host_write(glob_addr(index), $urandom);
      rd_check(glob_addr(index), 32'd0, '1, $sformatf("undefined global register %0d", index));
    end
    host_write(glob_addr(GL_TBCTRL), 32'hffff_ff00);
    rd_check(glob_addr(GL_TBCTRL), 32'h0000_ff00, '1, "TBCTRL fields");
    set_timebase(0, 0);
    rd_check(glob_addr(GL_ID), BLOCK_ID, '1, "ID after reads");
    if (irq !== 32'd0 || dma_req !== 32'd0) fail($sformatf("irq 0x%08h dma_req 0x%08h with empty status", irq, dma_req));

    // Sub-word reads of registers return the whole word
    ahb_raw(chan_addr(5, CH_CTRL) + 14'd1, 0, 3'd0, 32'd0, data, error, waits, aborted);
    if (error || data !== m.chan[5][CH_CTRL]) fail($sformatf("byte read of CTRL got 0x%08h error %0d", data, error));
    ahb_raw(glob_addr(GL_ID) + 14'd2, 0, 3'd1, 32'd0, data, error, waits, aborted);
    if (error || data !== BLOCK_ID) fail($sformatf("halfword read of ID got 0x%08h error %0d", data, error));

    // ERROR responses
    for (int size = 3; size < 8; size++) begin
      expect_error(pram_addr(7), 1, 3'(size), "wide write");
      expect_error(code_addr(1600), 0, 3'(size), "wide read");
      expect_error(chan_addr(3, CH_CTRL), 1, 3'(size), "wide channel write");
      expect_error(glob_addr(GL_IRQ_ENABLE), 0, 3'(size), "wide global read");
    end
    expect_error(pram_addr(9) + 14'd1, 1, 3'd1, "misaligned halfword write");
    expect_error(pram_addr(9) + 14'd3, 0, 3'd1, "misaligned halfword read");
    expect_error(pram_addr(9) + 14'd2, 1, 3'd2, "misaligned word write");
    expect_error(code_addr(1601) + 14'd1, 0, 3'd2, "misaligned word read");
    expect_error(chan_addr(3, CH_CTRL) + 14'd3, 1, 3'd2, "misaligned channel write");
    expect_error(chan_addr(3, CH_CTRL), 1, 3'd0, "byte write to CTRL");
    expect_error(chan_addr(3, CH_MATCHA) + 14'd2, 1, 3'd1, "halfword write to MATCHA");
    expect_error(glob_addr(GL_IRQ_ENABLE) + 14'd1, 1, 3'd0, "byte write to IRQ_ENABLE");
    expect_error(glob_addr(GL_TBCTRL), 1, 3'd1, "halfword write to TBCTRL");
    expect_error(chan_addr(3, CH_HOSTREQ), 1, 3'd0, "byte write to HOSTREQ");
    rd_check(pram_addr(9), m.pram[9], '1, "PRAM after ERROR writes");
    rd_check(pram_addr(7), m.pram[7], '1, "PRAM after ERROR writes");
    rd_check(chan_addr(3, CH_CTRL), m.chan[3][CH_CTRL], '1, "CTRL after ERROR writes");
    rd_check(chan_addr(3, CH_MATCHA), m.chan[3][CH_MATCHA], '1, "MATCHA after ERROR writes");
    rd_check(chan_addr(3, CH_STATUS), 32'd0, 32'h3f, "STATUS after an ERROR HOSTREQ write");
    rd_check(glob_addr(GL_IRQ_ENABLE), 32'ha5c3_0f96, '1, "IRQ_ENABLE after ERROR writes");
    rd_check(glob_addr(GL_TBCTRL), 32'd0, '1, "TBCTRL after ERROR writes");

    // IDLE, BUSY and unselected cycles, IRQ and DMA wait state
    ids.delete();
    ids.push_back(ahb_issue(pram_addr(3), 0, 3'd2, 32'd0, 1, 2'b00));
    ids.push_back(ahb_issue(pram_addr(3), 1, 3'd2, 32'd0, 1, 2'b01));
    ids.push_back(ahb_issue(pram_addr(3), 1, 3'd2, 32'd0, 0, 2'b10));
    ids.push_back(ahb_issue(code_addr(2000), 0, 3'd7, 32'd0, 0, 2'b11));
    foreach (ids[i]) begin
      ahb_wait(ids[i]);
      if (res_error[ids[i]] || res_waits[ids[i]] != 0)
        fail($sformatf("idle transfer %0d: error %0d, %0d wait states", i, res_error[ids[i]], res_waits[ids[i]]));
    end
    rd_check(pram_addr(3), m.pram[3], '1, "PRAM after IDLE and BUSY writes");
    for (int i = GL_IRQ_STATUS; i <= GL_DMA_ENABLE; i++) begin
      ahb_raw(glob_addr(i), 0, 3'd2, 32'd0, data, error, waits, aborted);
      if (error || waits != 1) fail($sformatf("request-line register read: error %0d, %0d wait states, expected 1", error, waits));
    end
    ahb_raw(glob_addr(GL_DMA_ENABLE), 1, 3'd2, 32'h5a3c_f069, data, error, waits, aborted);
    if (error || waits != 1) fail($sformatf("request-line register write: error %0d, %0d wait states, expected 1", error, waits));

    pram_write_beside_loads();
    host_collisions();
  endtask

  // A lone thread that only loads leaves five free EX stages in six, so a
  // host PRAM write beside it must not wait longer than with the threads idle.
  task automatic pram_write_beside_loads();
    logic [31:0] prog[$];
    logic [31:0] data;
    bit error;
    int waits;
    bit aborted;
    int idle_waits;
    int loop;

    asm_setup(prog);
    loop = 700 + prog.size();
    for (int i = 0; i < 30; i++) prog.push_back(asm_ld(1, 0, 960));
    prog.push_back(asm_br(COND_EQ, 1, 0, loop));
    prog.push_back(asm_end());
    load_code(700, prog);
    load_pram(960, '{32'd0});
    clear_all_status();

    idle_waits = 0;
    for (int i = 0; i < 8; i++) begin
      m.pram[961 + i] = $urandom;
      ahb_raw(pram_addr(961 + i), 1, 3'd2, m.pram[961 + i], data, error, waits, aborted);
      if (waits > idle_waits) idle_waits = waits;
      core_cycles(i % 3);
    end

    ch_setup(6, 700, ctrl_word(1, 1));
    start_threads(32'h40);
    core_cycles(40);
    for (int i = 0; i < 24; i++) begin
      m.pram[970 + i] = $urandom;
      ahb_raw(pram_addr(970 + i), 1, 3'd2, m.pram[970 + i], data, error, waits, aborted);
      if (error || waits > idle_waits + 1)
        fail($sformatf("PRAM write beside a loading thread: %0d wait states, %0d with the threads idle", waits, idle_waits));
      core_cycles(i % 5);
    end
    host_write(pram_addr(960), 32'd1);
    m.pram[960] = 32'd1;
    wait_idle(32'h40, 50, "loading thread");
    ch_write(6, CH_CTRL, 32'd0);
    check_pram(960, 40, "PRAM writes beside a loading thread");
  endtask

  task automatic host_collisions();
    logic [31:0] prog[$];
    logic [31:0] data;
    logic [31:0] words[$];
    logic [31:0] last;
    int loop;
    int ids[$];
    int overwritten;

    for (int k = 0; k < 32; k++) ch_write(k, CH_CTRL, 32'd0);
    clear_all_status();

    // Thread ST against host reads of the same word
    prog.delete();
    asm_setup(prog);
    prog.push_back(asm_lui(3, 0));
    loop = 300 + prog.size();
    prog.push_back(asm_i(OP_ADD, 3, 3, 1));
    prog.push_back(asm_st(3, 0, 200));
    prog.push_back(asm_ld(4, 0, 201));
    prog.push_back(asm_br(COND_EQ, 4, 0, loop));
    prog.push_back(asm_end());
    load_code(300, prog);
    load_pram(200, '{32'd0, 32'd0});
    ch_setup(5, 300, ctrl_word(1, 1));
    start_threads(32'h20);
    last = 0;
    ids.delete();
    for (int i = 0; i < 120; i++) ids.push_back(ahb_issue(pram_addr(200), 0, 3'd2, 32'd0));
    foreach (ids[i]) begin
      ahb_collect(ids[i], data);
      if (data < last || data[31:24] != 0) fail($sformatf("ST collision: read %0d returned 0x%08h after 0x%08h", i, data, last));
      last = data;
    end
    host_write(pram_addr(201), 32'd1);
    wait_idle(32'h20, 50, "ST collision");
    host_read(pram_addr(200), data);
    if (data < last || last == 0) fail($sformatf("ST collision: final count 0x%08h, last read 0x%08h", data, last));
    m.pram[200] = data;
    m.pram[201] = 32'd1;

    // Busy threads reading their channel registers while the host reads them
    load_stubs(128, 32, 0);
    prog.delete();
    asm_setup(prog);
    loop = 128 + prog.size();
    prog.push_back(asm_rdc(1, CH_CTRL));
    prog.push_back(asm_rdc(2, CH_MATCHA));
    prog.push_back(asm_st(1, 7, 4));
    prog.push_back(asm_st(2, 7, 5));
    prog.push_back(asm_ld(3, 7, 3));
    prog.push_back(asm_br(COND_EQ, 3, 0, loop));
    prog.push_back(asm_end());
    load_code(128, prog);
    for (int k = 0; k < 32; k++) begin
      load_pram(32 * k + 3, '{32'd0, 32'd0, 32'd0});
      ch_write(k, CH_MATCHA, 24'($urandom_range(24'h1000, 24'h7fffff)));
      ch_setup(k, 4 * k, ctrl_word(k % 3, 1, 1, 0, 0, 0, 0, k[2]));
    end
    start_threads('1);
    host_limit = 40;
    for (int round = 0; round < 4; round++) begin
      int order[$];
      ids.delete();
      for (int i = 0; i < 64; i++) begin
        order.push_back(i);
        ids.push_back(ahb_issue(chan_addr(i % 32, (i / 32) ? CH_MATCHA : CH_CTRL), 0, 3'd2, 32'd0));
      end
      foreach (ids[i]) begin
        logic [3:0] index;
        index = (i / 32) ? CH_MATCHA : CH_CTRL;
        ahb_collect(ids[i], data);
        if (data !== m.chan[i % 32][index])
          fail($sformatf("busy read of channel %0d register %0d expected 0x%08h got 0x%08h", i % 32, index, m.chan[i % 32][index], data));
      end
    end
    ids.delete();
    for (int k = 0; k < 32; k++) begin
      m.pram[32 * k + 3] = 32'd1;
      ids.push_back(ahb_issue(pram_addr(32 * k + 3), 1, 3'd2, 32'd1));
    end
    foreach (ids[i]) ahb_collect(ids[i], data);
    host_limit = 8;
    wait_idle('1, 200, "busy channel reads");
    for (int k = 0; k < 32; k++) begin
      m.pram[32 * k + 4] = {8'd0, m.chan[k][CH_CTRL][23:0]};
      m.pram[32 * k + 5] = {8'd0, m.chan[k][CH_MATCHA][23:0]};
    end
    check_pram(0, 1024, "busy channel reads");

    // Host channel write to a thread polling that register
    prog.delete();
    asm_setup(prog);
    push_const(prog, 4, 24'h000123);
    loop = 400 + prog.size();
    prog.push_back(asm_rdc(1, CH_MATCHB));
    prog.push_back(asm_br(COND_EQ, 1, 4, loop));
    prog.push_back(asm_st(1, 0, 300));
    prog.push_back(asm_end());
    load_code(400, prog);
    ch_write(9, CH_MATCHB, 32'h000123);
    ch_setup(9, 400, ctrl_word(0, 1));
    start_threads(32'h200);
    core_cycles(100);
    host_limit = 24;
    ch_write(9, CH_MATCHB, 32'h345678);
    host_limit = 8;
    wait_idle(32'h200, 50, "polling thread");
    rd_check(pram_addr(300), 32'h345678, '1, "value seen by the polling thread");

    // Host write at every offset of a read-modify-write
    prog.delete();
    asm_setup(prog);
    push_const(prog, 5, 24'd6);
    loop = 450 + prog.size();
    prog.push_back(asm_rdc(1, CH_MATCHA));
    prog.push_back(asm_i(OP_ADD, 1, 1, 1));
    prog.push_back(asm_wrc(1, CH_MATCHA));
    prog.push_back(asm_i(OP_SUB, 5, 5, 1));
    prog.push_back(asm_br(COND_NE, 5, 0, loop));
    prog.push_back(asm_end());
    load_code(450, prog);
    ch_setup(20, 450, ctrl_word(2, 1));
    overwritten = 0;
    for (int offset = 0; offset < 120; offset += 3) begin
      ch_write(20, CH_MATCHA, 32'h10);
      start_threads(32'h100000);
      core_cycles(offset);
      host_limit = 24;
      ch_write(20, CH_MATCHA, 32'h400000);
      host_limit = 8;
      wait_idle(32'h100000, 50, "read-modify-write");
      host_read(chan_addr(20, CH_MATCHA), data);
      if (data == 32'h16) overwritten++;
      else if (data < 32'h400000 || data > 32'h400006)
        fail($sformatf("host write at offset %0d: MATCHA 0x%08h, expected 0x400000 to 0x400006", offset, data));
    end
    // The host write is done whenever thread 20 has nothing in flight, which
    // includes the cycles between its RDC and its WRC.
    $display("host writes overwritten by a thread read-modify-write: %0d of 40 offsets", overwritten);
  endtask

  // STORE COLLISIONS
  // Threads store to one PRAM word in every cycle while the host reads it.
  // A read that meets a store of its word waits one cycle and no more.
  task automatic store_round(int threads, logic [31:0] first_value);
    logic [31:0] mask;
    logic [31:0] data;
    int          ids[$];
    int          worst;
    int          waits;
    bit          error;
    bit          known;

    mask = (32'd1 << threads) - 1;
    load_pram(40, '{first_value});
    for (int k = 0; k < threads; k++) ch_setup(k, 4 * k, ctrl_word(2, 1));
    start_threads(mask);
    core_cycles(60);

    worst = 0;
    for (int i = 0; i < 20; i++) ids.push_back(ahb_issue(pram_addr(40), 0, 3'd2, 32'd0));
    foreach (ids[i]) begin
      ahb_wait(ids[i]);
      data = res_data[ids[i]];
      error = res_error[ids[i]];
      waits = res_waits[ids[i]];
      forget(ids[i]);
      if (waits + 1 > worst) worst = waits + 1;
      known = data === first_value;
      for (int k = 0; k < threads; k++) if (data === 32'(k * 24'h010101)) known = 1;
      if (error) fail($sformatf("%0d threads storing: read %0d of PRAM[40] got ERROR", threads, i));
      else if (waits + 1 > 9)
        fail($sformatf("%0d threads storing: read %0d of PRAM[40] took %0d HCLK cycles, bound 9", threads, i, waits + 1));
      if (!error && !known)
        fail($sformatf("%0d threads storing: read %0d of PRAM[40] returned 0x%08h, a value never stored", threads, i, data));
    end
    $display("%0d threads storing: longest PRAM read %0d HCLK cycles", threads, worst);

    // Stop the threads
    host_limit = 24;
    for (int k = 0; k < threads; k++) host_write(chan_addr(k, CH_STATUS), 32'h8);
    host_limit = 8;
    wait_idle(mask, 200, $sformatf("%0d storing threads", threads));
    host_read(pram_addr(40), data);
    if (data[31:24] != 0 || data[23:0] % 24'h010101 != 0 || data[23:0] / 24'h010101 >= threads)
      fail($sformatf("%0d threads storing: PRAM[40] ends at 0x%08h", threads, data));
    m.pram[40] = data;
  endtask

  task automatic test_host_store_collision();
    logic [31:0] prog[$];
    int          loop;

    watchdog_cycles = core_cycle + 80000;   // may follow another test in its run
    reset_all();
    clear_all_status();
    load_stubs(1024, 24'h010101, 0);
    prog.push_back(asm_lui(0, 0));
    push_const(prog, 6, 24'h8);
    loop = 1024 + prog.size();
    repeat (120) prog.push_back(asm_st(7, 0, 40));
    prog.push_back(asm_rdc(2, CH_STATUS));
    prog.push_back(asm_r(OP_AND, 2, 2, 6));
    prog.push_back(asm_br(COND_NE, 2, 0, loop));
    prog.push_back(asm_end());
    load_code(1024, prog);

    store_round(6, 32'ha5c3_0028);
    store_round(9, 32'h5a3c_0028);
    store_round(12, 32'hc3a5_0028);
  endtask

  // CHANNEL MODEL
  // Follows synchronizer, filter and edge flags of every channel from the
  // pin levels seen at each rising core edge.
  bit          chan_model_on = 0;
  logic [31:0] sync1_m = '0;
  logic [31:0] sync2_m = '0;
  logic [31:0] pin_m = '0;
  logic [31:0] trans_m = '0;
  logic [31:0] ovr_m = '0;
  logic [31:0] rise_m = '0;       // a rising edge of PIN was seen
  logic [31:0] fall_m = '0;
  int          filter_count [32];

  always @(posedge core_clk) begin
    if (chan_model_on) begin
      for (int k = 0; k < 32; k++) begin
        logic [31:0] ctrl;
        logic next;
        ctrl = m.chan[k][CH_CTRL];
        next = pin_m[k];
        if (ctrl[3]) begin
          next = sync2_m[k];
        end else if (sync2_m[k] != pin_m[k]) begin
          filter_count[k]++;
          if (filter_count[k] >= int'(ctrl[7:4]) + 1) begin
            next = sync2_m[k];
            filter_count[k] = 0;
          end
        end else begin
          filter_count[k] = 0;
        end
        if (next != pin_m[k]) begin
          if (next) rise_m[k] = 1'b1;
          else fall_m[k] = 1'b1;
          if ((next && ctrl[8]) || (!next && ctrl[9])) begin
            if (trans_m[k]) ovr_m[k] = 1'b1;
            trans_m[k] = 1'b1;
          end
        end
        pin_m[k] = next;
      end
      sync2_m = sync1_m;
      sync1_m = ch_in;
    end
  end

  task automatic check_edge_flags(string what);
    logic [31:0] data;
    for (int k = 0; k < 32; k++) begin
      host_read(chan_addr(k, CH_STATUS), data);
      if (data[0] !== trans_m[k] || data[5] !== ovr_m[k] || data[10] !== pin_m[k])
        fail($sformatf("%s: channel %0d STATUS 0x%08h, expected TRANS %0d OVR %0d PIN %0d",
                       what, k, data, trans_m[k], ovr_m[k], pin_m[k]));
    end
  endtask

  // Drives one pulse per channel; start and width in core cycles.
  task automatic drive_pulses(int start[32], int width[32], int length);
    @(posedge core_clk);
    for (int c = 0; c < length; c++) begin
      #(core_period * 0.25);
      for (int k = 0; k < 32; k++) begin
        if (c == start[k]) pins[k] = !pins[k];
        if (c == start[k] + width[k] && width[k] > 0) pins[k] = !pins[k];
      end
      @(posedge core_clk);
    end
  endtask

  task automatic test_channel();
    int flens[8] = '{0, 0, 1, 2, 3, 6, 10, 15};
    int start[32];
    int width[32];
    logic [31:0] data;
    logic [31:0] t0;
    logic [31:0] t1;
    logic [31:0] prog[$];
    logic [23:0] now;
    int base;

    watchdog_cycles = 150000;
    reset_all();
    clear_all_status();
    set_timebase(1, 0);
    wait_valid();

    // Filter and edge selection
    for (int k = 0; k < 32; k++) begin
      ch_write(k, CH_CTRL, ctrl_word(0, 0, k % 8 == 0, flens[k % 8], k / 8, 0, 0, k[0]));
      filter_count[k] = 0;
    end
    chan_model_on = 1;
    for (int round = 0; round < 12; round++) begin
      for (int k = 0; k < 32; k++) begin
        int flen;
        flen = flens[k % 8];
        start[k] = $urandom_range(3);
        case ($urandom_range(4))
          0: width[k] = flen;
          1: width[k] = flen + 1;
          2: width[k] = flen + 2;
          3: width[k] = 1;
          default: width[k] = 0;
        endcase
      end
      drive_pulses(start, width, 24);
      core_cycles(8);
      check_edge_flags($sformatf("filter round %0d", round));
      if (round % 3 == 2) begin
        for (int k = 0; k < 32; k++) host_write(chan_addr(k, CH_STATUS), 32'h21);
        trans_m = '0;
        ovr_m = '0;

        // Every channel takes each EDGE setting in turn
        for (int k = 0; k < 32; k++)
          ch_write(k, CH_CTRL, ctrl_word(0, 0, k % 8 == 0, flens[k % 8], (k / 8 + round / 3 + 1) % 4, 0, 0, k[0]));
      end
    end

    // Captures of rising and falling edges
    for (int k = 0; k < 32; k++) begin
      start[k] = 0;
      width[k] = 0;
    end
    rise_m = '0;
    fall_m = '0;
    host_read(glob_addr(GL_TIME), t0);
    drive_pulses(start, width, 20);
    core_cycles(8);
    host_read(glob_addr(GL_TIME), t1);
    for (int k = 0; k < 32; k++) begin
      host_read(chan_addr(k, pin_m[k] ? CH_CAPTA : CH_CAPTB), data);
      if ((rise_m[k] || fall_m[k]) && (data < t0 || data > t1))
        fail($sformatf("channel %0d capture 0x%06h outside the time window 0x%06h to 0x%06h", k, data, t0, t1));
    end
    check_edge_flags("captures");
    chan_model_on = 0;
    pins = '0;
    core_cycles(40);
    clear_all_status();
    capture_rounds();
    w1c_host_sweep();

    // Match actions, their order within one cycle and the wrap of the compare
    for (int k = 16; k < 24; k++) ch_write(k, CH_CTRL, ctrl_word(0, 0, 1, 0, 1));
    loopback[23:16] = 8'hff;
    core_cycles(10);
    clear_all_status();
    ch_write(0, CH_CTRL, ctrl_word(0, 0, 1, 0, 0, 1, 0, 1));
    ch_write(1, CH_CTRL, ctrl_word(0, 0, 1, 0, 0, 3, 1, 1));
    ch_write(2, CH_CTRL, ctrl_word(0, 0, 1, 0, 0, 1, 3, 1));
    ch_write(3, CH_CTRL, ctrl_word(0, 0, 1, 0, 0, 1, 2, 1));
    ch_write(4, CH_CTRL, ctrl_word(0, 0, 1, 0, 0, 1, 1, 1));
    ch_write(5, CH_CTRL, ctrl_word(0, 0, 1, 0, 0, 1, 1, 1));
    foreach (toggles[k]) toggles[k] = 0;
    host_read(glob_addr(GL_TIME), t0);
    now = t0[23:0];
    base = 200;
    ch_write(0, CH_MATCHA, now + base);
    ch_write(1, CH_MATCHA, now + base + 20);
    ch_write(1, CH_MATCHB, now + base + 20);
    ch_write(2, CH_MATCHA, now + base + 30);
    ch_write(2, CH_MATCHB, now + base + 30);
    ch_write(3, CH_MATCHA, now + base + 40);
    ch_write(3, CH_MATCHB, now + base + 90);
    ch_write(4, CH_MATCHB, now + 24'h7ffff0);
    ch_write(4, CH_MATCHA, now - 24'h7ff000);
    ch_write(5, CH_MATCHA, now + 24'h7ff000);
    ch_write(5, CH_MATCHB, now - 24'h801000);
    repeat (400) begin
      host_read(glob_addr(GL_TIME), t1);
      if (t1[23:0] - now > base + 120) break;
    end
    core_cycles(20);
    begin
      logic [31:0] expected_status [6];
      int expected_toggles [6];
      expected_status = '{32'h802, 32'h806, 32'h006, 32'h006, 32'ha02, 32'h300};
      expected_toggles = '{1, 1, 0, 2, 1, 0};
      for (int k = 0; k < 6; k++) begin
        rd_check(chan_addr(k, CH_STATUS), expected_status[k], 32'hf3f, $sformatf("match STATUS of channel %0d", k));
        if (toggles[k] != expected_toggles[k])
          fail($sformatf("match: ch_out[%0d] changed %0d times, expected %0d", k, toggles[k], expected_toggles[k]));
      end
      host_read(chan_addr(16, CH_CAPTA), data);
      if (data != {8'd0, now + 24'(base)} && data != {8'd0, now + 24'(base + 1)})
        fail($sformatf("match A of channel 0 at 0x%06h acted when the time was 0x%06h", now + base, data));
      host_read(chan_addr(17, CH_CAPTA), data);
      if (data != {8'd0, now + 24'(base + 20)} && data != {8'd0, now + 24'(base + 21)})
        fail($sformatf("matches of channel 1 at 0x%06h acted when the time was 0x%06h", now + base + 20, data));
      host_read(chan_addr(19, CH_CAPTB), data);
      if (data != {8'd0, now + 24'(base + 90)} && data != {8'd0, now + 24'(base + 91)})
        fail($sformatf("match B of channel 3 at 0x%06h acted when the time was 0x%06h", now + base + 90, data));
    end
    loopback = '0;
    for (int k = 0; k < 24; k++) ch_write(k, CH_CTRL, 32'd0);

    // OUTCTL requests reaching irq and dma_req
    clear_all_status();
    load_stubs(128, 32, 0);
    prog.delete();
    asm_setup(prog);
    prog.push_back(asm_ld(3, 7, 6));
    prog.push_back(asm_wrc(3, CH_OUTCTL));
    prog.push_back(asm_end());
    load_code(128, prog);
    load_pram(32 * 8 + 6, '{32'h4});
    load_pram(32 * 9 + 6, '{32'h8});
    load_pram(32 * 10 + 6, '{32'hc});
    load_pram(32 * 11 + 6, '{32'hd});
    host_write(glob_addr(GL_IRQ_ENABLE), 32'h0000_0500);
    host_write(glob_addr(GL_DMA_ENABLE), 32'h0000_0a00);
    for (int k = 8; k < 12; k++) ch_setup(k, 4 * k, ctrl_word(1, 1, 1, 0, 0, 0, 0, 1));
    foreach (toggles[k]) toggles[k] = 0;
    start_threads(32'h0000_0f00);
    wait_idle(32'h0000_0f00, 50, "OUTCTL threads");
    core_cycles(8);
    rd_check(glob_addr(GL_IRQ_STATUS), 32'h0000_0d00, '1, "IRQ_STATUS after OUTCTL writes");
    rd_check(glob_addr(GL_DMA_STATUS), 32'h0000_0e00, '1, "DMA_STATUS after OUTCTL writes");
    if (irq !== 32'h0000_0500 || dma_req !== 32'h0000_0a00)
      fail($sformatf("irq 0x%08h dma_req 0x%08h, expected 0x00000500 0x00000a00", irq, dma_req));
    if (toggles[11] != 1 || ch_out[11] !== 1'b1) fail("OUTCTL set action on channel 11 not seen");
    host_write(glob_addr(GL_IRQ_STATUS), 32'h0000_0100);
    host_write(glob_addr(GL_DMA_ENABLE), 32'h0000_0200);
    core_cycles(6);
    if (irq !== 32'h0000_0400 || dma_req !== 32'h0000_0200)
      fail($sformatf("irq 0x%08h dma_req 0x%08h, expected 0x00000400 0x00000200", irq, dma_req));
    rd_check(glob_addr(GL_IRQ_STATUS), 32'h0000_0c00, '1, "IRQ_STATUS after W1C");
    host_write(glob_addr(GL_IRQ_STATUS), 32'hffff_ffff);
    host_write(glob_addr(GL_DMA_STATUS), 32'hffff_ffff);
    core_cycles(6);
    if (irq !== 32'd0 || dma_req !== 32'd0) fail($sformatf("irq 0x%08h dma_req 0x%08h after W1C, expected 0", irq, dma_req));
    rd_check(glob_addr(GL_DMA_STATUS), 32'd0, '1, "DMA_STATUS after W1C");
    outctl_actions();
    request_flags_w1c();
    both_match_actions();
    both_match_outctl_sweep();
    single_match_outctl_sweep();

    w1c_offsets();
  endtask

  // Every channel captures the same pin edges. PRE 7 makes a time step
  // last 400 ns, over 30 core cycles, so the two TIME reads around an edge
  // differ by at most one and every bit of a capture is checked.
  task automatic capture_rounds();
    logic [31:0] t0;
    logic [31:0] t1;
    logic [31:0] data;
    logic [31:0] other [32];
    int ids[$];
    int exact;

    set_timebase(1, 7);
    for (int k = 0; k < 32; k++) ch_write(k, CH_CTRL, ctrl_word(0, 0, 1, 0, k % 4));
    exact = 0;
    for (int round = 0; round < 32; round++) begin
      bit rising;
      logic [3:0] index;
      rising = !round[0];
      index = rising ? CH_CAPTA : CH_CAPTB;
      ids.delete();
      for (int k = 0; k < 32; k++) ids.push_back(ahb_issue(chan_addr(k, rising ? CH_CAPTB : CH_CAPTA), 0, 3'd2, 32'd0));
      foreach (ids[k]) ahb_collect(ids[k], other[k]);
      host_read(glob_addr(GL_TIME), t0);
      @(posedge core_clk);
      #(core_period * 0.25);
      pins = rising ? '1 : '0;
      core_cycles(6);
      host_read(glob_addr(GL_TIME), t1);
      if (t1 == t0) exact++;
      if (t1[23:0] - t0[23:0] > 24'd1)
        fail($sformatf("capture round %0d: time moved from 0x%06h to 0x%06h around the edge", round, t0, t1));

      ids.delete();
      for (int k = 0; k < 32; k++) ids.push_back(ahb_issue(chan_addr(k, index), 0, 3'd2, 32'd0));
      for (int k = 0; k < 32; k++) ids.push_back(ahb_issue(chan_addr(k, rising ? CH_CAPTB : CH_CAPTA), 0, 3'd2, 32'd0));
      for (int k = 0; k < 32; k++) begin
        ahb_collect(ids[k], data);
        if (data !== t0 && data !== t1)
          fail($sformatf("%s edge of channel %0d captured 0x%08h, time read 0x%06h before and 0x%06h after",
                         rising ? "rising" : "falling", k, data, t0, t1));
      end
      for (int k = 0; k < 32; k++) begin
        ahb_collect(ids[32 + k], data);
        if (data !== other[k])
          fail($sformatf("%s edge of channel %0d changed %s from 0x%08h to 0x%08h", rising ? "rising" : "falling",
                         k, rising ? "CAPTB" : "CAPTA", other[k], data));
      end
    end
    $display("capture rounds with one time value around the edge: %0d of 32", exact);
    if (exact < 4) fail($sformatf("captures: only %0d rounds saw one time value around the edge", exact));
    clear_all_status();
    set_timebase(1, 0);
  endtask

  // Host W1C of TRANS against a pin edge. An edge before the write sets OVR
  // and one from the write's cycle on sets TRANS alone, so the two flags
  // must never be seen set together.
  task automatic host_w1c_trial(int k, int offset, output logic [1:0] flags);
    int id;
    logic [31:0] data;
    host_write(chan_addr(k, CH_STATUS), 32'h3f);
    pins[k] = !pins[k];
    core_cycles(6);
    @(negedge core_clk iff !hclk);
    id = ahb_issue(chan_addr(k, CH_STATUS), 1, 3'd2, 32'h01);
    repeat (offset) @(posedge core_clk);
    #(core_period * 0.25);
    pins[k] = !pins[k];
    ahb_collect(id, data);
    core_cycles(8);
    host_read(chan_addr(k, CH_STATUS), data);
    flags = {data[5], data[0]};
  endtask

  task automatic w1c_host_sweep();
    logic [1:0] flags;
    int boundary;

    for (int k = 0; k < 32; k++) ch_write(k, CH_CTRL, ctrl_word(0, 0, 1, 0, 3));
    boundary = -1;
    for (int offset = 1; offset <= 20 && boundary < 0; offset++) begin
      host_w1c_trial(0, offset, flags);
      if (flags == 2'b11) fail($sformatf("host W1C of channel 0 against an edge at offset %0d: TRANS and OVR both set", offset));
      else if (flags == 2'b01) boundary = offset;
      else if (flags != 2'b10) fail($sformatf("host W1C of channel 0 against an edge at offset %0d: TRANS %0d OVR %0d",
                                             offset, flags[0], flags[1]));
    end
    $display("host W1C meets an edge placed %0d cycles after the transfer", boundary);
    if (boundary < 3) fail($sformatf("host W1C sweep found its boundary at offset %0d", boundary));

    for (int k = 0; k < 32; k++) begin
      int first_trans;
      first_trans = -1;
      for (int offset = boundary - 2; offset <= boundary + 2; offset++) begin
        host_w1c_trial(k, offset, flags);
        if (flags == 2'b01 && first_trans < 0) first_trans = offset;
        if (flags == 2'b11 || flags == 2'b00 || (flags == 2'b10 && first_trans >= 0))
          fail($sformatf("host W1C of channel %0d against an edge at offset %0d: TRANS %0d OVR %0d",
                         k, offset, flags[0], flags[1]));
      end
      if (first_trans <= boundary - 2)
        fail($sformatf("host W1C of channel %0d: no edge before the write set OVR", k));
    end
    pins = '0;
    core_cycles(8);
    for (int k = 0; k < 32; k++) ch_write(k, CH_CTRL, 32'd0);
    clear_all_status();
  endtask

  // OUTCTL actions from both levels
  task automatic outctl_actions();
    logic [1:0] actions[8] = '{2'd1, 2'd0, 2'd1, 2'd2, 2'd0, 2'd2, 2'd3, 2'd3};
    logic [31:0] level;
    logic [31:0] data;
    int ids[$];

    level = ch_out;
    foreach (actions[step]) begin
      ids.delete();
      for (int k = 0; k < 32; k++) begin
        ids.push_back(ahb_issue(chan_addr(k, CH_OUTCTL), 1, 3'd2, {30'd0, actions[step]}));
        level[k] = apply_action(level[k], actions[step]);
      end
      foreach (ids[i]) ahb_collect(ids[i], data);
      core_cycles(4);
      if (ch_out !== level)
        fail($sformatf("OUTCTL action %0d: ch_out 0x%08h, expected 0x%08h", actions[step], ch_out, level));
      host_read(chan_addr(step * 4 + 3, CH_STATUS), data);
      if (data[11] !== level[step * 4 + 3])
        fail($sformatf("OUTCTL action %0d: STATUS.OUT of channel %0d is %0d", actions[step], step * 4 + 3, data[11]));
    end
  endtask

  // IRQ and DMA flags, one W1C bit at a time
  task automatic request_flags_w1c();
    logic [31:0] irq_left;
    logic [31:0] dma_left;
    logic [31:0] data;
    int ids[$];

    host_write(glob_addr(GL_IRQ_ENABLE), '1);
    host_write(glob_addr(GL_DMA_ENABLE), '1);
    for (int k = 0; k < 32; k++) ids.push_back(ahb_issue(chan_addr(k, CH_OUTCTL), 1, 3'd2, 32'hc));
    foreach (ids[i]) ahb_collect(ids[i], data);
    core_cycles(8);
    rd_check(glob_addr(GL_IRQ_STATUS), '1, '1, "IRQ_STATUS after OUTCTL writes to every channel");
    rd_check(glob_addr(GL_DMA_STATUS), '1, '1, "DMA_STATUS after OUTCTL writes to every channel");
    if (irq !== '1 || dma_req !== '1) fail($sformatf("irq 0x%08h dma_req 0x%08h, expected all set", irq, dma_req));

    irq_left = '1;
    dma_left = '1;
    for (int i = 0; i < 32; i++) begin
      int irq_bit;
      int dma_bit;
      irq_bit = (i * 7) % 32;
      dma_bit = 31 - irq_bit;
      host_write(glob_addr(GL_IRQ_STATUS), 32'd1 << irq_bit);
      host_write(glob_addr(GL_DMA_STATUS), 32'd1 << dma_bit);
      irq_left[irq_bit] = 1'b0;
      dma_left[dma_bit] = 1'b0;
      rd_check(glob_addr(GL_IRQ_STATUS), irq_left, '1, $sformatf("IRQ_STATUS after W1C of bit %0d", irq_bit));
      rd_check(glob_addr(GL_DMA_STATUS), dma_left, '1, $sformatf("DMA_STATUS after W1C of bit %0d", dma_bit));
      core_cycles(4);
      if (irq !== irq_left || dma_req !== dma_left)
        fail($sformatf("irq 0x%08h dma_req 0x%08h, expected 0x%08h 0x%08h", irq, dma_req, irq_left, dma_left));
    end
    host_write(glob_addr(GL_IRQ_ENABLE), 32'd0);
    host_write(glob_addr(GL_DMA_ENABLE), 32'd0);
  endtask

  // Both matches of every channel in one cycle. The time is held while the
  // matches are armed one step ahead, so that all 64 fire together.
  task automatic both_match_actions();
    logic [31:0] start_level;
    logic [31:0] level;
    logic [31:0] t0;
    logic [31:0] data;
    int ids[$];

    clear_all_status();
    for (int k = 0; k < 32; k++) ch_write(k, CH_CTRL, ctrl_word(0, 0, 1, 0, 0, k % 4, (k / 4) % 4));
    for (int round = 0; round < 2; round++) begin
      set_timebase(0, 0);
      ids.delete();
      for (int k = 0; k < 32; k++) begin
        start_level[k] = k[4] ^ round[0];
        level[k] = apply_action(apply_action(start_level[k], 2'(k % 4)), 2'((k / 4) % 4));
        ids.push_back(ahb_issue(chan_addr(k, CH_OUTCTL), 1, 3'd2, start_level[k] ? 32'd1 : 32'd2));
        m.channel_write(k, CH_OUTCTL, start_level[k] ? 32'd1 : 32'd2);
      end
      foreach (ids[i]) ahb_collect(ids[i], data);
      core_cycles(20);
      host_read(glob_addr(GL_TIME), t0);
      ids.delete();
      for (int k = 0; k < 32; k++) begin
        ids.push_back(ahb_issue(chan_addr(k, CH_MATCHA), 1, 3'd2, {8'd0, t0[23:0] + 24'd1}));
        ids.push_back(ahb_issue(chan_addr(k, CH_MATCHB), 1, 3'd2, {8'd0, t0[23:0] + 24'd1}));
      end
      foreach (ids[i]) ahb_collect(ids[i], data);
      core_cycles(8);
      if (ch_out !== start_level)
        fail($sformatf("both matches: ch_out 0x%08h while the time was held, expected 0x%08h", ch_out, start_level));

      foreach (toggles[k]) toggles[k] = 0;
      set_timebase(1, 0);
      core_cycles(40);
      if (ch_out !== level)
        fail($sformatf("both matches, round %0d: ch_out 0x%08h, expected 0x%08h", round, ch_out, level));
      for (int k = 0; k < 32; k++) begin
        if (toggles[k] != int'(level[k] != start_level[k]))
          fail($sformatf("both matches: ch_out[%0d] changed %0d times, expected %0d",
                         k, toggles[k], int'(level[k] != start_level[k])));
        rd_check(chan_addr(k, CH_STATUS), {20'd0, level[k], 11'h006}, 32'hf3f,
                 $sformatf("both matches: STATUS of channel %0d", k));
        m.chan[k][CH_STATUS][11] = level[k];
      end
      clear_all_status();
    end
  endtask

  // Position of the n-th change of ch_out[k] in the log, or -1.
  function automatic longint logged_change(int k, int n);
    int seen;
    seen = 0;
    foreach (log_cycle[i]) begin
      if (log_chan[i] == k) begin
        if (seen == n) return log_cycle[i];
        seen++;
      end
    end
    return -1;
  endfunction

  function automatic int logged_count(int k);
    int count;
    count = 0;
    foreach (log_chan[i]) if (log_chan[i] == k) count++;
    return count;
  endfunction

  task automatic wait_change(int k, int n, int limit);
    for (int i = 0; i < limit && logged_change(k, n) < 0; i++) @(negedge core_clk);
  endtask

  // Both matches and an OUTCTL clear of one channel in one cycle. The two
  // toggle actions cancel, so the output ends low in any order. The probe
  // channel toggles one time step earlier and again with the channel, which
  // marks the cycle of the fire. A step lasts 20 TBCLK cycles with PRE 19,
  // 79 core cycles at 12.658 ns and 90 at 11.111 ns. With an odd step one of
  // the next two steps lets the write start on an HCLK edge. With an even
  // step both end on the same HCLK phase, so the next tb_clk edge is delayed
  // by one core period instead, which moves every later fire by one cycle.
  task automatic both_match_outctl_sweep();
    longint issue;
    longint step_cycles;
    longint host_latency;
    real step_expected;
    longint lead [3];              // core cycles from a fire to the fire n steps later
    int wait_limit;
    int grid;
    int met;
    int trials;
    int slips;
    int id;
    logic [31:0] t0;
    logic [31:0] data;

    set_timebase(1, 19);
    step_expected = 20 * TB_PERIOD / core_period;
    foreach (lead[n]) lead[n] = longint'($floor(n * step_expected + 0.5));
    wait_limit = int'($ceil(5.0 * step_expected)) + 4;
    for (int k = 0; k < 32; k++) ch_write(k, CH_CTRL, ctrl_word(0, 0, 1, 0, 0, 3, 3));
    clear_all_status();
    log_on = 1;

    // Host write latency and length of a time step
    log_cycle.delete();
    log_chan.delete();
    @(negedge core_clk iff !hclk);
    issue = core_cycle;
    grid = int'(issue % 2);
    id = ahb_issue(chan_addr(0, CH_OUTCTL), 1, 3'd2, 32'd3);
    ahb_collect(id, data);
    wait_change(0, 0, 40);
    host_latency = logged_change(0, 0) - issue;
    host_read(glob_addr(GL_TIME), t0);
    host_write(chan_addr(0, CH_MATCHA), {8'd0, t0[23:0] + 24'd2});
    host_write(chan_addr(0, CH_MATCHB), {8'd0, t0[23:0] + 24'd3});
    wait_change(0, 2, wait_limit);
    step_cycles = logged_change(0, 2) - logged_change(0, 1);
    $display("OUTCTL write lands %0d cycles after its transfer starts, time step %0d cycles", host_latency, step_cycles);
    if (host_latency < 2 || host_latency > 20 || step_cycles < $floor(step_expected) || step_cycles > $ceil(step_expected))
      fail($sformatf("both matches with OUTCTL: latency %0d and step %0d cycles, expected %0.2f", host_latency,
                     step_cycles, step_expected));
    clear_all_status();

    met = 0;
    trials = 0;
    slips = 0;
    for (int k = 0; k < 32; k++) begin
      int probe;
      bit hit;
      probe = (k + 1) % 32;
      hit = 0;
      for (int trial = 0; trial < 4 && !hit; trial++) begin
        longint first;
        longint fire;
        longint fall;
        logic [23:0] step;
        int ahead;
        bit slip;
        int ids[$];

        host_write(chan_addr(k, CH_OUTCTL), 32'd1);
        log_cycle.delete();
        log_chan.delete();
        host_read(glob_addr(GL_TIME), t0);
        step = t0[23:0] + 24'd2;
        host_write(chan_addr(probe, CH_MATCHA), {8'd0, step});
        wait_change(probe, 0, wait_limit);
        first = logged_change(probe, 0);

        // Pick the step whose fire the write can meet
        ahead = 0;
        for (int n = 2; n >= 1; n--) if ((first + lead[n] - host_latency) % 2 == grid) ahead = n;
        slip = ahead == 0;
        if (slip) begin
          ahead = 1;
          tb_clk_slip = core_period;
        end
        issue = first + lead[ahead] + slip - host_latency;
        trials++;
        slips += slip;
        ids.push_back(ahb_issue(chan_addr(k, CH_MATCHA), 1, 3'd2, {8'd0, step + 24'(ahead)}));
        ids.push_back(ahb_issue(chan_addr(k, CH_MATCHB), 1, 3'd2, {8'd0, step + 24'(ahead)}));
        ids.push_back(ahb_issue(chan_addr(probe, CH_MATCHA), 1, 3'd2, {8'd0, step + 24'(ahead)}));
        foreach (ids[i]) ahb_collect(ids[i], data);
        while (core_cycle < issue) @(negedge core_clk iff !hclk);
        id = ahb_issue(chan_addr(k, CH_OUTCTL), 1, 3'd2, 32'd2);
        ahb_collect(id, data);
        wait_change(probe, 1, wait_limit);
        core_cycles(6);

        fire = logged_change(probe, 1);
        fall = logged_change(k, 0);
        if (ch_out[k] !== 1'b0 || logged_count(k) != 1)
          fail($sformatf("both matches of channel %0d with an OUTCTL clear: ch_out %0d after %0d changes, expected 0 after 1",
                         k, ch_out[k], logged_count(k)));
        rd_check(chan_addr(k, CH_STATUS), 32'h006, 32'hf3f, $sformatf("both matches with OUTCTL: STATUS of channel %0d", k));
        hit = fire >= 0 && fall == fire;
        ids.delete();
        ids.push_back(ahb_issue(chan_addr(k, CH_STATUS), 1, 3'd2, 32'h3f));
        ids.push_back(ahb_issue(chan_addr(probe, CH_STATUS), 1, 3'd2, 32'h3f));
        foreach (ids[i]) ahb_collect(ids[i], data);
      end
      if (!hit) fail($sformatf("both matches with OUTCTL: no trial placed the write of channel %0d in the cycle of the fire", k));
      met += hit;
    end
    $display("OUTCTL write met both matches in their cycle on %0d of 32 channels in %0d trials, %0d with tb_clk delayed",
             met, trials, slips);
    log_on = 0;
    for (int k = 0; k < 32; k++) m.chan[k][CH_STATUS][11] = ch_out[k];
    for (int k = 0; k < 32; k++) ch_write(k, CH_CTRL, 32'd0);
    clear_all_status();
    set_timebase(1, 0);
  endtask

  // One match and an OUTCTL write of its channel in one cycle, over every
  // start level, match action and write action. Round 0 fires match A alone
  // and round 1 match B alone. Channel k takes combination k in round 0 and
  // (k + 11) % 32 in round 1: start level in bit 0, write action in bits 2:1,
  // match action in bits 4:3, so each round holds all 32 combinations. In one
  // cycle the match action applies first and the write's second.
  // The write lands the host latency after its transfer starts, measured
  // first with no match armed, and the probe channel's second toggle marks
  // the cycle of the fire. A trial is a hit from those two alone, never
  // from the output that it judges. Every trial is judged: a hit by the
  // in-cycle order, a miss by the write and the fire as two events in their
  // own cycles. A channel that has no hit in four trials fails.
  task automatic single_match_outctl_sweep();
    longint issue;
    longint host_latency;
    real step_expected;
    longint lead [3];              // core cycles from a fire to the fire n steps later
    int wait_limit;
    int grid;
    int met;
    int trials;
    int slips;
    int id;
    logic [31:0] t0;
    logic [31:0] data;

    set_timebase(1, 19);
    step_expected = 20 * TB_PERIOD / core_period;
    foreach (lead[n]) lead[n] = longint'($floor(n * step_expected + 0.5));
    wait_limit = int'($ceil(5.0 * step_expected)) + 4;
    clear_all_status();
    log_on = 1;

    // Host write latency, from the start of an OUTCTL toggle to the change
    ch_write(0, CH_CTRL, 32'd0);
    host_write(chan_addr(0, CH_OUTCTL), 32'd2);
    core_cycles(12);
    log_cycle.delete();
    log_chan.delete();
    @(negedge core_clk iff !hclk);
    issue = core_cycle;
    grid = int'(issue % 2);
    id = ahb_issue(chan_addr(0, CH_OUTCTL), 1, 3'd2, 32'd3);
    ahb_collect(id, data);
    wait_change(0, 0, 40);
    host_latency = logged_change(0, 0) - issue;
    if (host_latency < 2 || host_latency > 20)
      fail($sformatf("one match with OUTCTL: write latency %0d cycles", host_latency));

    met = 0;
    trials = 0;
    slips = 0;
    for (int round = 0; round < 2; round++) begin
      for (int k = 0; k < 32; k++) begin
        int probe;
        int combo;
        logic start;
        logic [1:0] write_action;
        logic [1:0] match_action;
        bit hit;

        probe = (k + 1) % 32;
        combo = round == 0 ? k : (k + 11) % 32;
        start = combo[0];
        write_action = 2'(combo >> 1);
        match_action = 2'(combo >> 3);
        ch_write(probe, CH_CTRL, ctrl_word(0, 0, 1, 0, 0, 3, 0));
        ch_write(k, CH_CTRL, ctrl_word(0, 0, 1, 0, 0, round == 0 ? int'(match_action) : 0,
                                      round == 1 ? int'(match_action) : 0));
        hit = 0;
        for (int trial = 0; trial < 4 && !hit; trial++) begin
          longint first;
          longint fire;
          longint landed;
          longint expect_cycle[$];
          logic level;
          logic after;
          logic [23:0] step;
          int ahead;
          bit slip;
          int ids[$];

          host_write(chan_addr(k, CH_OUTCTL), start ? 32'd1 : 32'd2);
          core_cycles(12);
          log_cycle.delete();
          log_chan.delete();
          host_read(glob_addr(GL_TIME), t0);
          step = t0[23:0] + 24'd2;
          host_write(chan_addr(probe, CH_MATCHA), {8'd0, step});
          wait_change(probe, 0, wait_limit);
          first = logged_change(probe, 0);

          // Pick the step whose fire the write can meet
          ahead = 0;
          for (int n = 2; n >= 1; n--) if ((first + lead[n] - host_latency) % 2 == grid) ahead = n;
          slip = ahead == 0;
          if (slip) begin
            ahead = 1;
            tb_clk_slip = core_period;
          end
          issue = first + lead[ahead] + slip - host_latency;
          trials++;
          slips += slip;
          ids.push_back(ahb_issue(chan_addr(k, round == 0 ? CH_MATCHA : CH_MATCHB), 1, 3'd2, {8'd0, step + 24'(ahead)}));
          ids.push_back(ahb_issue(chan_addr(probe, CH_MATCHA), 1, 3'd2, {8'd0, step + 24'(ahead)}));
          foreach (ids[i]) ahb_collect(ids[i], data);
          while (core_cycle < issue) @(negedge core_clk iff !hclk);
          landed = core_cycle + host_latency;
          id = ahb_issue(chan_addr(k, CH_OUTCTL), 1, 3'd2, {30'd0, write_action});
          ahb_collect(id, data);
          wait_change(probe, 1, wait_limit);
          core_cycles(6);
          fire = logged_change(probe, 1);
          if (fire < 0) begin
            fail($sformatf("one match with OUTCTL: probe channel %0d did not fire", probe));
            break;
          end
          if (landed > fire) core_cycles(int'(landed - fire));
          hit = landed == fire;

          // Changes of ch_out[k] that the order of the actions gives
          level = start;
          if (hit) begin
            after = apply_action(apply_action(level, match_action), write_action);
            if (after != level) expect_cycle.push_back(fire);
            level = after;
          end else begin
            for (int e = 0; e < 2; e++) begin
              bit write_first;
              write_first = landed < fire;
              if ((e == 0) == write_first) begin
                after = apply_action(level, write_action);
                if (after != level) expect_cycle.push_back(landed);
              end else begin
                after = apply_action(level, match_action);
                if (after != level) expect_cycle.push_back(fire);
              end
              level = after;
            end
          end
          if (ch_out[k] !== level || logged_count(k) != expect_cycle.size())
            fail($sformatf("match %s of channel %0d (action %0d, from %0d) %s an OUTCTL write of action %0d: ch_out %0d after %0d changes, expected %0d after %0d",
                           round == 0 ? "A" : "B", k, match_action, start, hit ? "in the cycle of" : "apart from",
                           write_action, ch_out[k], logged_count(k), level, expect_cycle.size()));
          foreach (expect_cycle[i])
            if (logged_change(k, i) != expect_cycle[i])
              fail($sformatf("match %s of channel %0d with an OUTCTL write: change %0d at cycle %0d, expected %0d",
                             round == 0 ? "A" : "B", k, i, logged_change(k, i), expect_cycle[i]));
          rd_check(chan_addr(k, CH_STATUS), {20'd0, level, 11'(round == 0 ? 3'h2 : 3'h4)}, 32'hf3f,
                   $sformatf("match %s with OUTCTL: STATUS of channel %0d", round == 0 ? "A" : "B", k));
          ids.delete();
          ids.push_back(ahb_issue(chan_addr(k, CH_STATUS), 1, 3'd2, 32'h3f));
          ids.push_back(ahb_issue(chan_addr(probe, CH_STATUS), 1, 3'd2, 32'h3f));
          foreach (ids[i]) ahb_collect(ids[i], data);
        end
        if (!hit)
          fail($sformatf("match %s with OUTCTL: no trial placed the write of channel %0d in the cycle of the fire",
                         round == 0 ? "A" : "B", k));
        met += hit;
      end
    end
    $display("OUTCTL write met one match in its cycle on %0d of 64 channel rounds in %0d trials, %0d with tb_clk delayed",
             met, trials, slips);
    log_on = 0;
    for (int k = 0; k < 32; k++) m.chan[k][CH_STATUS][11] = ch_out[k];
    for (int k = 0; k < 32; k++) ch_write(k, CH_CTRL, 32'd0);
    clear_all_status();
    set_timebase(1, 0);
  endtask

  // A thread W1C of TRANS against a pin edge, swept over the cycles around
  // the write. TRANS left set makes the thread serve again, which shows as a
  // second marker toggle. The pin-to-TRANS delay is measured first, as the
  // latency of a service whose first instruction is the marker, less the
  // six cycles of SEL to ME.
  task automatic w1c_offsets();
    logic [31:0] prog[$];
    int previous;
    int set_delay;
    longint marker;
    longint edge_in;

    prog.delete();
    asm_setup(prog);
    prog.push_back(asm_wrc(1, CH_OUTCTL));
    prog.push_back(asm_wrc(2, CH_STATUS));
    prog.push_back(asm_end());
    load_code(500, prog);
    ch_setup(12, 500, ctrl_word(2, 1, 1, 0, 1));
    pins[12] = 1'b0;
    start_threads(32'h1000);
    wait_idle(32'h1000, 50, "W1C setup");

    ch_write(12, CH_ENTRY, 32'd508);
    previous = toggles[12];
    @(posedge core_clk);
    #(core_period * 0.25);
    edge_in = core_cycle;
    pins[12] = 1'b1;
    while (toggles[12] == previous && core_cycle < edge_in + 40) @(negedge core_clk);
    set_delay = int'(core_cycle - edge_in) - 6;
    wait_idle(32'h1000, 50, "W1C calibration");
    pins[12] = 1'b0;
    if (set_delay < 1 || set_delay > 6) fail($sformatf("W1C offsets: pin to TRANS delay of %0d cycles", set_delay));
    $display("pin to TRANS delay %0d cycles", set_delay);
    ch_write(12, CH_ENTRY, 32'd500);

    for (int offset = -3; offset <= 3; offset++) begin
      previous = toggles[12];
      start_threads(32'h1000);
      while (toggles[12] == previous) @(negedge core_clk);
      marker = core_cycle;
      // The W1C acts at the edge marker + 6, and a pin change after edge n
      // sets TRANS at edge n + set_delay.
      if (marker + 6 - set_delay + offset < marker) begin
        wait_idle(32'h1000, 50, "W1C offsets");
        continue;
      end
      while (core_cycle < marker + 6 - set_delay + offset) @(negedge core_clk);
      #(core_period * 0.25);
      pins[12] = 1'b1;
      core_cycles(120);
      pins[12] = 1'b0;
      core_cycles(4);
      if (toggles[12] - previous != (offset >= 0 ? 2 : 1))
        fail($sformatf("W1C against an edge at offset %0d: %0d services, expected %0d",
                       offset, toggles[12] - previous, offset >= 0 ? 2 : 1));
      wait_idle(32'h1000, 50, "W1C offsets");
    end
  endtask

  // TIME BASE
  task automatic check_rate(int pre, int cycles, string what);
    logic [31:0] t0;
    logic [31:0] t1;
    real s0;
    real s1;
    real expected;
    host_read(glob_addr(GL_TIME), t0);
    s0 = $realtime;
    core_cycles(cycles);
    host_read(glob_addr(GL_TIME), t1);
    s1 = $realtime;
    expected = (s1 - s0) / (TB_PERIOD * (pre + 1));
    if (real'(t1[23:0] - t0[23:0]) > expected + 2.0 || real'(t1[23:0] - t0[23:0]) < expected - 2.0)
      fail($sformatf("%s: time advanced %0d in %0.0f ns, expected %0.1f for PRE %0d",
                     what, t1[23:0] - t0[23:0], s1 - s0, expected, pre));
  endtask

  task automatic check_frozen(string what);
    logic [31:0] t0;
    logic [31:0] t1;
    host_read(glob_addr(GL_TIME), t0);
    core_cycles(300);
    host_read(glob_addr(GL_TIME), t1);
    if (t1 !== t0) fail($sformatf("%s: time moved from 0x%06h to 0x%06h", what, t0, t1));
  endtask

  task automatic test_timebase();
    int pres[5] = '{0, 1, 3, 7, 2};
    logic [31:0] data;
    logic [31:0] now;
    bit error;
    int waits;
    bit aborted;

    watchdog_cycles = 60000;
    reset_all();
    clear_all_status();
    wait_valid();
    check_frozen("time base disabled after reset");
    foreach (pres[i]) begin
      set_timebase(1, pres[i]);
      check_rate(pres[i], 400 + 100 * pres[i], "prescaler");
    end
    set_timebase(0, 3);
    check_frozen("time base disabled");

    // Changes at random TBCLK phases, the second write waits for the first
    for (int trial = 0; trial < 6; trial++) begin
      int first;
      int second;
      first = $urandom_range(4);
      second = $urandom_range(3);
      #($urandom_range(50000) * 0.001);
      host_write(glob_addr(GL_TBCTRL), {16'd0, 8'(first), 8'd1});
      ahb_raw(glob_addr(GL_TBCTRL), 1, 3'd2, {16'd0, 8'(second), 8'd1}, data, error, waits, aborted);
      if (error) fail("second TBCTRL write got ERROR");
      if (waits == 0) fail("second TBCTRL write completed without waiting for the first to be taken");
      host_read(glob_addr(GL_TBCTRL), data);
      if (data !== {16'd0, 8'(second), 8'd1}) fail($sformatf("TBCTRL expected 0x%08h got 0x%08h", {16'd0, 8'(second), 8'd1}, data));
      do host_read(glob_addr(GL_TBSTAT), data); while (data[1]);
      check_rate(second, 300 + 60 * second, $sformatf("prescaler change %0d", trial));
    end

    // Slow core clock: reached compares still fire exactly once
    set_timebase(1, 0);
    core_period = 250.0;
    core_cycles(20);
    check_rate(0, 60, "time base with a slow core clock");
    for (int k = 0; k < 8; k++) ch_write(k, CH_CTRL, ctrl_word(0, 0, 1, 0, 0, 3, 3, 1));
    foreach (toggles[k]) toggles[k] = 0;
    host_read(glob_addr(GL_TIME), now);
    for (int k = 0; k < 8; k++) begin
      ch_write(k, CH_MATCHA, now[23:0] + 24'(300 + k));
      ch_write(k, CH_MATCHB, now[23:0] + 24'(500 + 3 * k));
    end
    core_cycles(200);
    for (int k = 0; k < 8; k++) begin
      rd_check(chan_addr(k, CH_STATUS), 32'h006, 32'h33f, $sformatf("slow clock matches of channel %0d", k));
      if (toggles[k] != 2) fail($sformatf("slow clock: ch_out[%0d] changed %0d times, expected 2", k, toggles[k]));
    end
  endtask

  // CORE RESET
  logic [31:0] pram_alt [int];    // second allowed value of a word hit by reset
  logic [31:0] code_alt [int];

  task automatic core_reset_trial(int kind, int offset, int hold);
    logic [31:0] data;
    logic [31:0] irq_before;
    logic [31:0] value;
    int word;
    int id;
    int probe;
    longint asserted;

    word = $urandom_range(255);
    value = $urandom;
    irq_before = irq;
    case (kind)
      0: id = ahb_issue(pram_addr(word), 1, 3'd2, value);
      1: id = ahb_issue(pram_addr(word), 0, 3'd2, 32'd0);
      default: id = ahb_issue(code_addr(1024 + word), 1, 3'd2, value);
    endcase
    while (!((data_on && data_phase.id == id) || res_done[id])) @(negedge core_clk);
    core_cycles(offset);
    #(core_period * 0.3);
    core_rst_n = 1'b0;
    exp_oe = '0;
    asserted = hclk_cycle;
    while (!res_done[id] && hclk_cycle < asserted + 7) @(negedge core_clk);
    if (!res_done[id]) fail($sformatf("core reset: transfer still waiting %0d HCLK cycles after reset", hclk_cycle - asserted));
    ahb_wait(id);
    if (kind == 1 && !res_error[id] && res_data[id] !== m.pram[word])
      fail($sformatf("core reset: read of PRAM[%0d] returned 0x%08h, expected 0x%08h", word, res_data[id], m.pram[word]));
    if (kind == 0) begin
      if (res_error[id]) pram_alt[word] = value;
      else m.pram[word] = value;
    end
    if (kind == 2) begin
      if (res_error[id]) code_alt[word] = value;
      else m.code[1024 + word] = value;
    end

    // Core-range transfers during reset get ERROR
    core_cycles(10);
    probe = ahb_issue(pram_addr((word + 1) % 256), 0, 3'd2, 32'd0);
    ahb_wait(probe);
    if (!res_error[probe]) fail("core reset: PRAM read during reset answered OKAY");
    probe = ahb_issue(code_addr(1024), 0, 3'd2, 32'd0);
    ahb_wait(probe);
    if (!res_error[probe]) fail("core reset: code read during reset answered OKAY");
    host_read(glob_addr(GL_IRQ_ENABLE), data);
    if (data !== 32'hffff_ffff) fail($sformatf("core reset: IRQ_ENABLE 0x%08h, expected 0xffffffff", data));
    if (irq !== irq_before) fail($sformatf("core reset: irq changed from 0x%08h to 0x%08h", irq_before, irq));
    core_cycles(hold);
    #(core_period * (0.1 + 0.08 * offset));
    core_rst_n = 1'b1;

    // Access in the first cycle after release, then one that must succeed
    probe = ahb_issue(pram_addr((word + 3) % 256), 0, 3'd2, 32'd0);
    ahb_wait(probe);
    if (!res_error[probe] && res_data[probe] !== m.pram[(word + 3) % 256] && !pram_alt.exists((word + 3) % 256))
      fail($sformatf("core reset: first read after release returned 0x%08h, expected 0x%08h",
                     res_data[probe], m.pram[(word + 3) % 256]));
    core_cycles(16);
    host_limit = 16;
    if (!pram_alt.exists((word + 5) % 256))
      rd_check(pram_addr((word + 5) % 256), m.pram[(word + 5) % 256], '1, "core reset: read after release");
    host_limit = 8;
    rd_check(glob_addr(GL_RUNNING), 32'd0, '1, "RUNNING after core reset");
    rd_check(chan_addr(2, CH_CTRL), 32'd0, '1, "CTRL after core reset");
    rd_check(chan_addr(2, CH_ENTRY), 32'd0, '1, "ENTRY after core reset");
  endtask

  task automatic core_traffic_start();
    logic [31:0] prog[$];
    clear_all_status();
    for (int k = 0; k < 4; k++) ch_setup(k, 600, ctrl_word(2, 1));
    start_threads(32'h0f);
  endtask

  task automatic test_reset_core();
    logic [31:0] words[$];
    logic [31:0] prog[$];
    logic [31:0] data;
    int loop;

    watchdog_cycles = 80000;
    reset_all();
    clear_all_status();
    for (int i = 0; i < 256; i++) words.push_back($urandom);
    load_pram(0, words);
    load_pram(900, '{32'd0});
    words.delete();
    for (int i = 0; i < 256; i++) words.push_back($urandom);
    load_code(1024, words);
    asm_setup(prog);
    push_const(prog, 3, 24'h4);
    prog.push_back(asm_wrc(3, CH_OUTCTL));
    loop = 600 + prog.size();
    prog.push_back(asm_wrc(1, CH_OUTCTL));
    prog.push_back(asm_ld(4, 0, 900));
    prog.push_back(asm_br(COND_ALWAYS, 0, 0, loop));
    load_code(600, prog);
    host_write(glob_addr(GL_IRQ_ENABLE), 32'hffff_ffff);
    core_traffic_start();
    core_cycles(100);
    if (irq[3:0] !== 4'hf) fail($sformatf("irq 0x%08h before core reset, expected bits 3:0 set", irq));

    for (int trial = 0; trial < 24; trial++) begin
      core_reset_trial(trial % 3, (trial / 3) % 8, 8 + trial % 5);
      core_traffic_start();
      core_cycles(20 + trial);
    end

    // Contents survive, except the one access in flight
    for (int i = 0; i < 256; i++) begin
      host_read(pram_addr(i), data);
      if (data !== m.pram[i] && !(pram_alt.exists(i) && data === pram_alt[i]))
        fail($sformatf("core reset: PRAM[%0d] expected 0x%08h got 0x%08h", i, m.pram[i], data));
      host_read(code_addr(1024 + i), data);
      if (data !== m.code[1024 + i] && !(code_alt.exists(i) && data === code_alt[i]))
        fail($sformatf("core reset: code[%0d] expected 0x%08h got 0x%08h", 1024 + i, m.code[1024 + i], data));
    end
    reset_armed_channels();
  endtask

  // Core reset of armed channels
  task automatic reset_armed_channels();
    int cleared[5] = '{GL_TBCTRL, GL_RUNNING, GL_PENDING, GL_ISSUE_SNAP, GL_CYCLE_SNAP};
    logic [31:0] now;
    logic [31:0] data;
    int ids[$];

    for (int k = 0; k < 32; k++) ch_write(k, CH_CTRL, ctrl_word(k % 4, 0, 1, k % 16, 3, 1, 2, 1));
    clear_all_status();
    set_timebase(1, 0);
    wait_valid();
    host_read(glob_addr(GL_TIME), now);
    for (int k = 0; k < 32; k++) begin
      ch_write(k, CH_ENTRY, 32'(37 * k + 5));
      ch_write(k, CH_MATCHA, now[23:0] + 24'h400000 + 24'(k));
      ch_write(k, CH_MATCHB, now[23:0] + 24'h300000 + 24'(k));
      host_write(chan_addr(k, CH_OUTCTL), 32'h1);
    end
    core_cycles(20);
    pins = '1;
    core_cycles(20);
    pins = '0;
    core_cycles(20);
    pins = '1;
    start_threads('1);
    core_cycles(10);
    for (int k = 0; k < 32; k++)
      rd_check(chan_addr(k, CH_STATUS), 32'hf29, 32'hf3f, $sformatf("STATUS of channel %0d before core reset", k));
    if (ch_out !== '1) fail($sformatf("ch_out 0x%08h before core reset, expected all set", ch_out));

    pins = '0;
    @(negedge core_clk);
    #(core_period * 0.3);
    core_rst_n = 1'b0;
    exp_oe = '0;
    core_cycles(12);
    core_rst_n = 1'b1;
    core_cycles(16);
    if (ch_out !== '0) fail($sformatf("ch_out 0x%08h after core reset", ch_out));
    for (int k = 0; k < 32; k++) begin
      ids.delete();
      for (int i = 0; i < 16; i++) ids.push_back(ahb_issue(chan_addr(k, 4'(i)), 0, 3'd2, 32'd0));
      foreach (ids[i]) begin
        ahb_collect(ids[i], data);
        if (i != CH_TIME && data !== 32'd0)
          fail($sformatf("core reset: channel %0d register %0d is 0x%08h, expected 0", k, i, data));
      end
      for (int i = 0; i < 16; i++) m.chan[k][i] = 32'd0;
    end
    foreach (cleared[i])
      rd_check(glob_addr(cleared[i]), 32'd0, '1, $sformatf("global register %0d after core reset", cleared[i]));
  endtask

  // CORE RESET PULSE
  // A core_rst_n pulse that holds no HCLK rising edge, dropped into the data
  // phase of a PRAM access. The slave must end the transfer with ERROR, or
  // with OKAY and the access done.
  int pulse_okay = 0;
  int pulse_error = 0;
  int pulse_late = 0;              // transfers that ended before their pulse
  int pulse_longest = 0;           // HCLK cycles from a pulse to the end of its transfer

  task automatic core_pulse_trial(bit write, int slot, real start, real length, int word);
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] data;
    bit          ended_error;
    bit          error;
    bit          aborted;
    int          waits;
    int          tries;
    int          id;
    longint      edges;
    longint      pulse_end;
    string       what;

    value = $urandom;
    old_value = m.pram[word];
    what = $sformatf("core reset pulse of %0.3f ns at %0.3f ns into data cycle %0d of a PRAM[%0d] ", length, start, slot, word);
    if (write) what = {what, "write"};
    else what = {what, "read"};

    id = ahb_issue(pram_addr(word), write, 3'd2, value);
    while (!(data_on && data_phase.id == id)) @(posedge hclk);
    repeat (slot) @(posedge hclk);
    #(start);
    if (res_done[id]) begin
      pulse_late++;
      if (res_error[id]) fail($sformatf("%s: ERROR before the pulse", what));
      else if (write) m.pram[word] = value;
      else if (res_data[id] !== old_value) fail($sformatf("%s: 0x%08h before the pulse, expected 0x%08h", what, res_data[id], old_value));
      forget(id);
      core_cycles(2);
      return;
    end
    edges = hclk_cycle;
    core_rst_n = 1'b0;
    exp_oe = '0;
    #(length);
    core_rst_n = 1'b1;
    if (hclk_cycle != edges) fail($sformatf("bench: %s holds an HCLK edge", what));

    pulse_end = hclk_cycle;
    while (!res_done[id] && hclk_cycle < pulse_end + 32) @(negedge core_clk);
    if (!res_done[id]) fail($sformatf("%s: transfer still waiting 32 HCLK cycles after the pulse", what));
    ahb_wait(id);
    if (hclk_cycle - pulse_end > pulse_longest) pulse_longest = int'(hclk_cycle - pulse_end);
    ended_error = res_error[id];
    data = res_data[id];
    forget(id);
    if (ended_error) pulse_error++;
    else pulse_okay++;
    if (!write && !ended_error && data !== old_value)
      fail($sformatf("%s: OKAY with 0x%08h, expected 0x%08h", what, data, old_value));

    // Core range answers again
    tries = 0;
    do begin
      core_cycles(4);
      ahb_raw(pram_addr(word), 0, 3'd2, 32'd0, data, error, waits, aborted);
      tries++;
    end while (error && tries < 20);
    if (error) begin
      fail($sformatf("%s: PRAM reads still answer ERROR", what));
    end else if (write) begin
      if (!ended_error && data !== value)
        fail($sformatf("%s: OKAY but PRAM[%0d] reads 0x%08h, expected 0x%08h", what, word, data, value));
      else if (data !== value && data !== old_value)
        fail($sformatf("%s: PRAM[%0d] reads 0x%08h, neither old 0x%08h nor new 0x%08h", what, word, data, old_value, value));
      m.pram[word] = data;
    end else if (data !== old_value) begin
      fail($sformatf("%s: PRAM[%0d] read back 0x%08h, expected 0x%08h", what, word, data, old_value));
    end
  endtask

  task automatic test_reset_core_pulse();
    real         starts[5] = '{0.03, 0.2, 0.45, 0.52, 0.75};
    real         lengths[5] = '{0.005, 0.9, 6.2, 0.0, 0.0};
    logic [31:0] words[$];
    logic [31:0] data;
    bit          error;
    bit          aborted;
    int          waits;
    int          span[2];
    real         hclk_period;
    int          trial;

    watchdog_cycles = core_cycle + 90000;   // may follow another test in its run
    reset_all();
    clear_all_status();
    for (int i = 0; i < 64; i++) words.push_back($urandom);
    load_pram(600, words);
    hclk_period = 2.0 * core_period;

    // Data phase of each kind, in HCLK cycles
    for (int write = 0; write < 2; write++) begin
      ahb_raw(pram_addr(627), write, 3'd2, m.pram[627], data, error, waits, aborted);
      span[write] = waits + 1;
    end

    trial = 0;
    for (int slot = 0; slot < span[0] || slot < span[1]; slot++) begin
      foreach (starts[i]) begin
        foreach (lengths[j]) begin
          real start;
          real length;
          start = starts[i] * hclk_period;
          length = lengths[j];
          if (j == 3) length = 0.4 * hclk_period;
          if (j == 4 || length > (0.98 - starts[i]) * hclk_period) length = (0.98 - starts[i]) * hclk_period;
          for (int write = 1; write >= 0; write--) begin
            if (slot < span[write]) begin
              core_pulse_trial(write, slot, start, length, trial % 3 == 0 ? 627 : 600 + (trial * 7) % 64);
              trial++;
            end
          end
        end
      end
    end
    $display("core reset pulses: %0d transfers, %0d OKAY, %0d ERROR, %0d ended before the pulse, longest end %0d HCLK cycles after it",
             trial, pulse_okay, pulse_error, pulse_late, pulse_longest);
    if (pulse_okay + pulse_error < trial / 2)
      fail($sformatf("bench: only %0d of %0d pulses met a waiting transfer", pulse_okay + pulse_error, trial));
    check_pram(600, 64, "after core reset pulses");
  endtask

  // CORE RESET OF THE TIME BASE
  task automatic wait_loaded(int limit, string what);
    logic [31:0] data;
    int tries;
    tries = 0;
    do begin
      host_read(glob_addr(GL_TBSTAT), data);
      tries++;
    end while (data[1] && tries < limit);
    if (data[1]) fail($sformatf("%s: TBSTAT.LOADING still set after %0d reads", what, tries));
  endtask

  task automatic check_held(int cycles, string what);
    logic [31:0] t0;
    logic [31:0] t1;
    host_read(glob_addr(GL_TIME), t0);
    core_cycles(cycles);
    host_read(glob_addr(GL_TIME), t1);
    if (t1 !== t0) fail($sformatf("%s: time moved from 0x%06h to 0x%06h in %0d core cycles", what, t0, t1, cycles));
  endtask

  task automatic pulse_core_reset(int hold);
    @(negedge core_clk);
    #(core_period * 0.3);
    core_rst_n = 1'b0;
    exp_oe = '0;
    core_cycles(hold);
    #(core_period * 0.2);
    core_rst_n = 1'b1;
  endtask

  task automatic timebase_reset_trial(int loads, int hold);
    logic [31:0] settings[4] = '{32'h0101, 32'h0301, 32'h0001, 32'h0201};
    string what;

    what = $sformatf("core reset of %0d cycles after TBCTRL load %0d", hold, loads);
    reset_all();
    clear_all_status();
    wait_valid();
    for (int i = 0; i < loads; i++) begin
      host_write(glob_addr(GL_TBCTRL), settings[i]);
      wait_loaded(400, $sformatf("%s, load %0d", what, i + 1));
    end
    check_rate(settings[loads - 1][15:8], 300, {what, ": before the reset"});

    pulse_core_reset(hold);
    core_cycles(40);
    rd_check(glob_addr(GL_TBCTRL), 32'd0, '1, {what, ": TBCTRL"});
    wait_loaded(400, what);
    check_held(200, what);

    // A later write still acts
    set_timebase(1, 0);
    check_rate(0, 300, {what, ": TBCTRL write after the reset"});
  endtask

  // A load that waits for a 256-cycle prescaler boundary when the core
  // reset comes. Both it and the disabled setting are taken, in that order.
  task automatic timebase_reset_waiting(bit extra, bit write_after, int hold);
    logic [31:0] data;
    bit          error;
    bit          aborted;
    int          waits;
    string       what;

    what = $sformatf("core reset of %0d cycles while TBCTRL load %0d waits", hold, extra ? 3 : 2);
    reset_all();
    clear_all_status();
    wait_valid();
    if (extra) set_timebase(1, 2);
    set_timebase(1, 255);
    host_write(glob_addr(GL_TBCTRL), 32'h0001);
    rd_check(glob_addr(GL_TBSTAT), 32'h2, 32'h2, {what, ": TBSTAT before the reset"});

    pulse_core_reset(hold);
    core_cycles(40);
    rd_check(glob_addr(GL_TBCTRL), 32'd0, '1, {what, ": TBCTRL"});
    rd_check(glob_addr(GL_TBSTAT), 32'h2, 32'h2, {what, ": TBSTAT after the reset"});
    if (write_after) begin
      // The write waits until the disabled setting is taken, which may
      // last two boundaries of the old prescaler.
      ahb_raw(glob_addr(GL_TBCTRL), 1, 3'd2, 32'h0001, data, error, waits, aborted);
      if (error || aborted) fail($sformatf("%s: TBCTRL write got ERROR", what));
      rd_check(glob_addr(GL_TBCTRL), 32'h0001, '1, {what, ": TBCTRL after the write"});
      wait_loaded(2000, what);
      check_rate(0, 300, {what, ": TBCTRL write after the reset"});
    end else begin
      wait_loaded(2000, what);
      check_held(tb_cycles(600), what);
    end
  endtask

  task automatic test_reset_core_timebase();
    int holds[3] = '{2, 11, 20};
    watchdog_cycles = core_cycle + 90000;   // may follow another test in its run
    for (int loads = 1; loads <= 4; loads++) begin
      foreach (holds[i]) timebase_reset_trial(loads, holds[i]);
    end
    timebase_reset_waiting(0, 0, 5);
    timebase_reset_waiting(1, 0, 17);
    timebase_reset_waiting(0, 1, 9);
    timebase_reset_waiting(1, 1, 3);
  endtask

  // HOST RESET
  task automatic pulse_hresetn(int length);
    hresetn = 1'b0;
    repeat (length) @(posedge hclk);
    #(core_period * 0.6);
    hresetn = 1'b1;
  endtask

  task automatic test_reset_host();
    logic [31:0] words[$];
    logic [31:0] prog[$];
    logic [31:0] data;
    int loop;
    int previous;
    int trial;
    bit error;
    int waits;
    bit aborted;
    int wrong_first;

    watchdog_cycles = 120000;
    reset_all();
    clear_all_status();
    for (int i = 0; i < 64; i++) words.push_back($urandom);
    load_pram(0, words);

    // Thread 2 toggles for ever, thread 3 raises its IRQ, thread 4 stores 20 to PRAM[5]
    prog.delete();
    asm_setup(prog);
    loop = 600 + prog.size();
    prog.push_back(asm_wrc(1, CH_OUTCTL));
    prog.push_back(asm_br(COND_ALWAYS, 0, 0, loop));
    load_code(600, prog);
    prog.delete();
    asm_setup(prog);
    push_const(prog, 3, 24'h4);
    prog.push_back(asm_wrc(3, CH_OUTCTL));
    prog.push_back(asm_end());
    load_code(650, prog);
    prog.delete();
    asm_setup(prog);
    push_const(prog, 3, 24'd20);
    prog.push_back(asm_st(3, 0, 5));
    prog.push_back(asm_end());
    load_code(700, prog);
    ch_setup(2, 600, ctrl_word(2, 1));
    ch_setup(3, 650, ctrl_word(2, 1));
    ch_setup(4, 700, ctrl_word(2, 1));
    start_threads(32'h04);
    host_write(glob_addr(GL_IRQ_ENABLE), 32'h08);
    start_threads(32'h08);
    wait_idle(32'h08, 50, "IRQ thread");
    core_cycles(8);
    if (irq !== 32'h08) fail($sformatf("irq 0x%08h before host reset, expected 0x00000008", irq));

    trial = 0;
    wrong_first = 0;
    for (int length = 1; length <= 6; length++) begin
      for (int offset = 0; offset < 6; offset++) begin
        int word;
        int other;
        int id;
        bit write;
        logic [31:0] value;
        word = $urandom_range(63);
        other = (word + 1 + $urandom_range(61)) % 64;
        if (other == 5 || word == 5) continue;
        write = trial[0];
        value = $urandom;
        id = ahb_issue(pram_addr(word), write, 3'd2, value);
        while (!((data_on && data_phase.id == id) || res_done[id])) @(negedge core_clk);
        core_cycles(offset);
        #(core_period * (0.15 + 0.11 * offset));
        previous = toggles[2];
        pulse_hresetn(length);
        ahb_wait(id);
        if (write) begin
          if (res_abort[id]) pram_alt[word] = value;
          else m.pram[word] = value;
        end
        ahb_raw(pram_addr(other), 0, 3'd2, 32'd0, data, error, waits, aborted);
        core_cycles(24);
        if (error || data !== m.pram[other]) begin
          wrong_first++;
          if (wrong_first <= 3)
            fail($sformatf("host reset length %0d offset %0d: first read of PRAM[%0d] expected 0x%08h got 0x%08h (ERROR %0d, %0d wait states)",
                           length, offset, other, m.pram[other], data, error, waits));
        end
        if (toggles[2] == previous) fail("host reset: thread 2 stopped during hresetn");
        if (trial == 0) begin
          if (irq !== 32'd0) fail($sformatf("irq 0x%08h after host reset, expected 0", irq));
          rd_check(glob_addr(GL_IRQ_STATUS), 32'd0, '1, "IRQ_STATUS after host reset");
          rd_check(glob_addr(GL_IRQ_ENABLE), 32'd0, '1, "IRQ_ENABLE after host reset");
        end
        if (pram_alt.exists(word)) begin
          host_read(pram_addr(word), data);
          if (data !== m.pram[word] && data !== pram_alt[word])
            fail($sformatf("host reset: PRAM[%0d] 0x%08h is neither old 0x%08h nor new 0x%08h", word, data, m.pram[word], pram_alt[word]));
          m.pram[word] = data;
          pram_alt.delete(word);
        end
        trial++;
      end
    end
    if (wrong_first > 3) fail($sformatf("host reset: %0d of %0d first reads after release wrong", wrong_first, trial));

    // The old write is never repeated
    for (int extra = 0; extra < 4; extra++) begin
      host_write(pram_addr(5), 32'd10);
      start_threads(32'h10);
      wait_idle(32'h10, 50, "host reset store");
      for (int i = 0; i < extra; i++) host_read(pram_addr(6 + i), data);
      core_cycles(3 + extra);
      pulse_hresetn(4 + extra);
      core_cycles(12);
      host_limit = 40;
      rd_check(pram_addr(5), 32'd20, '1, $sformatf("PRAM[5] after host reset with %0d extra transfers", extra));
      host_limit = 8;
    end
  endtask

  // HOST RESET RELEASE
  bit          release_watch = 0;   // hreadyout and hresp are checked in every cycle of hresetn low
  bit          stray_on = 0;        // a NONSEQ transfer is put on the bus while hresetn is low
  xfer_t       stray;
  int          addr_edge[int];      // HCLK cycle after release that sampled each address phase
  int          release_worst = 0;
  int          release_busy_worst = 0;
  localparam int BUSY_EXTRA = 8;    // cycles a held transfer may add waiting for an abandoned write

  always @(negedge core_clk) begin
    if (release_watch && !hresetn && (hreadyout !== 1'b1 || hresp !== 1'b0))
      fail($sformatf("hreadyout %b hresp %b while hresetn is low, expected 1 0", hreadyout, hresp));
  end

  // Driven a little after the master, which holds the bus IDLE while hresetn is low.
  always @(negedge core_clk) begin
    if (hclk) begin
      #(core_period * 0.05);
      if (stray_on && !hresetn) begin
        drive_xfer(stray);
        hwdata = stray.wdata;
      end
    end
  end

  always @(posedge hclk) begin
    if (release_watch && data_on && data_waits == 0 && !addr_edge.exists(data_phase.id))
      addr_edge[data_phase.id] = hclk_since_release;
  end

  // The length counts the HCLK cycles in which the master sees hresetn low.
  task automatic release_hresetn(int length, real delay);
    do @(posedge hclk); while (hresetn_low_samples < length);
    #(core_period * delay);
    hresetn = 1'b1;
  endtask

  task automatic forget(int id);
    res_data.delete(id);
    res_error.delete(id);
    res_waits.delete(id);
    res_done.delete(id);
    res_abort.delete(id);
    addr_edge.delete(id);
  endtask

  // A transfer whose address phase is in cycle n after release cannot end
  // before edge 4, the first with the slave out of reset. On a quiet core it
  // ends within 8 cycles of edge 4.
  task automatic check_first(int id, int slot, bit compare, logic [31:0] expected, bit busy, string what);
    int waits;
    ahb_wait(id);
    if (!addr_edge.exists(id) || addr_edge[id] != slot)
      fail($sformatf("%s: address phase in cycle %0d after release, expected %0d", what,
                     addr_edge.exists(id) ? addr_edge[id] : -1, slot));
    if (res_abort[id]) begin
      fail($sformatf("%s: first transfer abandoned", what));
    end else if (res_error[id]) begin
      fail($sformatf("%s: first transfer got ERROR, expected OKAY", what));
    end else begin
      waits = res_waits[id];
      if (busy && waits > release_busy_worst) release_busy_worst = waits;
      if (!busy && waits > release_worst) release_worst = waits;
      if (slot + waits + 1 < 4)
        fail($sformatf("%s: first transfer in cycle %0d ended after %0d wait states, before the slave left reset", what, slot, waits));
      if (slot + waits + 1 > (busy ? 12 + BUSY_EXTRA : 12))
        fail($sformatf("%s: first transfer in cycle %0d took %0d wait states", what, slot, waits));
      if (compare && res_data[id] !== expected)
        fail($sformatf("%s: first read expected 0x%08h got 0x%08h (%0d wait states)", what, expected, res_data[id], waits));
    end
    forget(id);
  endtask

  task automatic check_second(int id, bit compare, logic [31:0] expected, string what);
    logic [31:0] data;
    ahb_collect(id, data);
    addr_edge.delete(id);
    if (compare && data !== expected)
      fail($sformatf("%s: second read expected 0x%08h got 0x%08h", what, expected, data));
  endtask

  // Abandoned access
  // kind 0 PRAM read, 1 PRAM write, 2 ENTRY read, 3 ENTRY write, 4 ID read,
  // 5 PERF_SNAP write. The offset counts core edges from the one that samples
  // the address phase, so -1 drops hresetn during the address phase.
  task automatic release_abandon(int kind, int offset, int length, int slot, int trial, bit busy);
    logic [13:0] addr;
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] expected;
    logic [31:0] probe_expected;
    logic [31:0] data;
    logic [13:0] probe_addr;
    bit          write;
    bit          aborted;
    int          word;
    int          channel;
    int          probe_word;
    int          second_word;
    int          id;
    int          first;
    int          second;
    real         delay;
    string       what;

    word = (trial * 5) % 32;
    channel = busy ? 16 + trial % 8 : 8 + trial % 4;
    value = $urandom;
    write = kind[0];
    case (kind)
      0, 1: begin
        addr = pram_addr(word);
        old_value = m.pram[word];
      end
      2, 3: begin
        addr = chan_addr(channel, CH_ENTRY);
        old_value = m.chan[channel][CH_ENTRY];
        value = value & 32'h7ff;
      end
      4: begin
        addr = glob_addr(GL_ID);
        old_value = BLOCK_ID;
      end
      default: begin
        addr = glob_addr(GL_PERF_SNAP);
        old_value = 32'd0;
      end
    endcase
    delay = 0.1 + 0.15 * (trial % 3);
    what = $sformatf("host release kind %0d offset %0d length %0d cycle %0d", kind, offset, length, slot);
    if (busy) what = {what, " with thread traffic"};

    // Access, then hresetn
    @(posedge hclk);
    id = ahb_issue(addr, write, 3'd2, value);
    @(posedge core_clk);
    if (offset >= 0) begin
      @(posedge core_clk);
      if (!(data_on && data_phase.id == id)) fail($sformatf("%s: address phase not on the expected edge", what));
      repeat (offset) @(posedge core_clk);
    end
    #(core_period * (0.2 + 0.15 * ((offset + length + 1) % 5)));
    hresetn = 1'b0;

    // Probe right behind the release
    probe_word = 32 + (trial * 7) % 32;
    second_word = 32 + (trial * 7 + 5) % 32;
    case (trial % 4)
      0: begin
        probe_addr = pram_addr(probe_word);
        probe_expected = m.pram[probe_word];
      end
      1: begin
        probe_addr = chan_addr(12 + trial % 4, CH_ENTRY);
        probe_expected = m.chan[12 + trial % 4][CH_ENTRY];
      end
      2: begin
        probe_addr = kind == 4 ? chan_addr(12, CH_ENTRY) : glob_addr(GL_ID);
        probe_expected = kind == 4 ? m.chan[12][CH_ENTRY] : BLOCK_ID;
      end
      default: begin
        probe_addr = glob_addr(GL_IRQ_ENABLE);
        probe_expected = 32'd0;
      end
    endcase
    if (slot == 1) begin
      first = ahb_issue(probe_addr, 0, 3'd2, 32'd0);
      second = ahb_issue(pram_addr(second_word), 0, 3'd2, 32'd0);
    end
    release_hresetn(length, delay);
    if (slot > 1) begin
      repeat (slot - 1) @(posedge hclk);
      first = ahb_issue(probe_addr, 0, 3'd2, 32'd0);
      second = ahb_issue(pram_addr(second_word), 0, 3'd2, 32'd0);
    end

    ahb_wait(id);
    aborted = res_abort[id];
    if (!aborted && res_error[id]) fail($sformatf("%s: access before hresetn got ERROR", what));
    expected = kind == 0 ? m.pram[word] : kind == 2 ? m.chan[channel][CH_ENTRY] : BLOCK_ID;
    if (!aborted && !write && res_data[id] !== expected)
      fail($sformatf("%s: read before hresetn expected 0x%08h got 0x%08h", what, expected, res_data[id]));
    forget(id);
    check_first(first, slot, 1, probe_expected, busy, what);
    check_second(second, 1, m.pram[second_word], what);

    // Abandoned write done once or not at all
    if (kind == 1 || kind == 3) begin
      host_read(addr, data);
      if (!aborted && data !== value)
        fail($sformatf("%s: completed write left 0x%08h, expected 0x%08h", what, data, value));
      else if (offset < 0 && data !== old_value)
        fail($sformatf("%s: write seen only in reset left 0x%08h, expected 0x%08h", what, data, old_value));
      else if (data !== old_value && data !== value)
        fail($sformatf("%s: abandoned write left 0x%08h, neither old 0x%08h nor new 0x%08h", what, data, old_value, value));
      if (kind == 1) m.pram[word] = data;
      else m.chan[channel][CH_ENTRY] = data;
    end
    core_cycles(6);
  endtask

  // First transfers after a reset with nothing in flight
  // kind 0 PRAM write, 1 PRAM read, 2 ENTRY write, 3 ENTRY read, 4 ID read,
  // 5 PERF_SNAP write, 6 IRQ_ENABLE write, 7 DMA_ENABLE write, 8 IRQ_ENABLE read
  task automatic release_first(int kind, int slot, int length, int trial);
    logic [13:0] addr;
    logic [13:0] next_addr;
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] next_expected;
    logic [31:0] snap;
    logic [31:0] stray_expected;
    bit          write;
    int          word;
    int          channel;
    int          first;
    int          second;
    string       what;

    word = (trial * 3) % 32;
    channel = 8 + trial % 8;
    value = $urandom;
    write = 0;
    next_addr = pram_addr(32 + trial % 32);
    next_expected = m.pram[32 + trial % 32];
    case (kind)
      0: begin
        addr = pram_addr(word);
        write = 1;
        next_addr = addr;
        next_expected = value;
      end
      1: begin
        addr = pram_addr(word);
        expected = m.pram[word];
        next_addr = chan_addr(channel, CH_ENTRY);
        next_expected = m.chan[channel][CH_ENTRY];
      end
      2: begin
        addr = chan_addr(channel, CH_ENTRY);
        write = 1;
        next_addr = addr;
        next_expected = value & 32'h7ff;
      end
      3: begin
        addr = chan_addr(channel, CH_ENTRY);
        expected = m.chan[channel][CH_ENTRY];
      end
      4: begin
        addr = glob_addr(GL_ID);
        expected = BLOCK_ID;
      end
      5: begin
        host_read(glob_addr(GL_CYCLE_SNAP), snap);
        addr = glob_addr(GL_PERF_SNAP);
        write = 1;
        next_addr = glob_addr(GL_CYCLE_SNAP);
      end
      6: begin
        addr = glob_addr(GL_IRQ_ENABLE);
        write = 1;
        next_addr = addr;
        next_expected = value;
      end
      7: begin
        addr = glob_addr(GL_DMA_ENABLE);
        write = 1;
        next_addr = addr;
        next_expected = value;
      end
      default: begin
        addr = glob_addr(GL_IRQ_ENABLE);
        expected = 32'd0;
      end
    endcase
    what = $sformatf("host release first kind %0d cycle %0d length %0d", kind, slot, length);

    // Reset, with stray address phases in every other trial
    stray.sel = 1;
    stray.trans = 2'b10;
    stray.addr = trial[1] ? glob_addr(GL_IRQ_ENABLE) : pram_addr(word);
    stray.write = 1;
    stray.size = 3'd2;
    stray.wdata = ~value;
    stray_on = trial[0];
    @(posedge hclk);
    #(core_period * 0.2);
    hresetn = 1'b0;
    if (slot == 1) begin
      first = ahb_issue(addr, write, 3'd2, value);
      second = ahb_issue(next_addr, 0, 3'd2, 32'd0);
    end
    release_hresetn(length, 0.1 + 0.15 * (trial % 3));
    stray_on = 0;
    if (slot > 1) begin
      repeat (slot - 1) @(posedge hclk);
      first = ahb_issue(addr, write, 3'd2, value);
      second = ahb_issue(next_addr, 0, 3'd2, 32'd0);
    end

    check_first(first, slot, !write, expected, 0, what);
    if (kind == 5) begin
      check_second(second, 0, 32'd0, what);
      host_read(glob_addr(GL_CYCLE_SNAP), next_expected);
      if (next_expected === snap) fail($sformatf("%s: CYCLE_SNAP unchanged at 0x%08h", what, snap));
    end else begin
      check_second(second, 1, next_expected, what);
    end
    if (kind == 0) m.pram[word] = value;
    if (kind == 2) m.chan[channel][CH_ENTRY] = value & 32'h7ff;

    // Stray writes left no trace
    if (trial[0]) begin
      stray_expected = trial[1] ? (kind == 6 ? value : 32'd0) : m.pram[word];
      rd_check(stray.addr, stray_expected, '1, $sformatf("%s: stray write target", what));
    end
    core_cycles(6);
  endtask

  // Address phases seen only while hresetn is low
  // kind 0 PRAM write, 1 PRAM read, 2 IRQ_ENABLE write, 3 ENTRY write
  task automatic release_stray(int kind, int length, int trial);
    logic [31:0] data;
    string       what;

    what = $sformatf("host release stray kind %0d length %0d", kind, length);
    stray.sel = 1;
    stray.trans = 2'b10;
    stray.write = kind != 1;
    stray.size = 3'd2;
    case (kind)
      0, 1: begin
        stray.addr = pram_addr(40 + trial % 8);
        stray.wdata = ~m.pram[40 + trial % 8];
      end
      2: begin
        stray.addr = glob_addr(GL_IRQ_ENABLE);
        stray.wdata = 32'hffff_ffff;
      end
      default: begin
        stray.addr = chan_addr(9, CH_ENTRY);
        stray.wdata = m.chan[9][CH_ENTRY] ^ 32'h7ff;
      end
    endcase

    @(posedge hclk);
    #(core_period * 0.2);
    hresetn = 1'b0;
    stray_on = 1;
    release_hresetn(length, 0.1 + 0.15 * (trial % 3));
    stray_on = 0;

    // The bus stays IDLE, so every cycle must be a zero-wait OKAY
    repeat (20) begin
      @(negedge core_clk);
      if (hreadyout !== 1'b1 || hresp !== 1'b0)
        fail($sformatf("%s: hreadyout %b hresp %b after release with no transfer", what, hreadyout, hresp));
    end

    case (kind)
      0, 1: rd_check(stray.addr, m.pram[40 + trial % 8], '1, what);
      2: rd_check(stray.addr, 32'd0, '1, what);
      default: rd_check(stray.addr, m.chan[9][CH_ENTRY], '1, what);
    endcase
    core_cycles(6);
  endtask

  task automatic test_reset_host_release();
    logic [31:0] words[$];
    logic [31:0] data;
    bit          error;
    bit          aborted;
    int          waits;
    int          span[6];
    logic [31:0] prog[$];
    int          loop;
    int          trial;

    watchdog_cycles = 400000;
    reset_all();
    clear_all_status();
    for (int i = 0; i < 64; i++) words.push_back($urandom);
    load_pram(0, words);
    for (int k = 8; k < 16; k++) ch_write(k, CH_ENTRY, 32'(100 + 53 * k));
    release_watch = 1;

    // Data phase of each kind, in core cycles
    for (int kind = 0; kind < 6; kind++) begin
      case (kind)
        0, 1: ahb_raw(pram_addr(63), kind, 3'd2, m.pram[63], data, error, waits, aborted);
        2, 3: ahb_raw(chan_addr(15, CH_ENTRY), kind - 2, 3'd2, m.chan[15][CH_ENTRY], data, error, waits, aborted);
        4: ahb_raw(glob_addr(GL_ID), 0, 3'd2, 32'd0, data, error, waits, aborted);
        default: ahb_raw(glob_addr(GL_PERF_SNAP), 1, 3'd2, 32'd0, data, error, waits, aborted);
      endcase
      span[kind] = 2 * (waits + 1);
    end

    trial = 0;
    for (int kind = 0; kind < 6; kind++) begin
      for (int length = 1; length <= 4; length++) begin
        for (int offset = -1; offset <= span[kind]; offset++) begin
          release_abandon(kind, offset, length, 1 + trial % 3, trial, 0);
          trial++;
        end
      end
    end

    trial = 0;
    for (int kind = 0; kind < 9; kind++) begin
      for (int slot = 1; slot <= 3; slot++) begin
        for (int length = 1; length <= 4; length++) begin
          release_first(kind, slot, length, trial);
          trial++;
        end
      end
    end

    trial = 0;
    for (int kind = 0; kind < 4; kind++) begin
      for (int length = 1; length <= 4; length++) begin
        for (int rep = 0; rep < 3; rep++) begin
          release_stray(kind, length, trial);
          trial++;
        end
      end
    end

    // Channel-register traffic
    // Nearly every ME stage writes a channel register, so that a host write
    // to these channels lasts until its forced slot and can still be pending
    // when the bridge sees the release. Short pulses only, for the same reason.
    prog.delete();
    asm_setup(prog);
    loop = 800 + prog.size();
    repeat (100) prog.push_back(asm_wrc(0, CH_HOSTREQ));
    prog.push_back(asm_br(COND_ALWAYS, 0, 0, loop));
    load_code(800, prog);
    for (int k = 16; k < 24; k++) ch_setup(k, 800, ctrl_word(1, 1));
    start_threads(32'h00ff_0000);
    trial = 0;
    for (int kind = 1; kind < 4; kind += 2) begin
      for (int length = 1; length <= 2; length++) begin
        for (int offset = -1; offset <= span[kind] + 8; offset++) begin
          for (int gap = 0; gap < 3; gap++) begin
            core_cycles(gap);
            release_abandon(kind, offset, length, 1 + trial % 3, trial, 1);
            trial++;
          end
        end
      end
    end

    check_pram(0, 64, "host release");
    release_watch = 0;
    $display("FIGURE release_wait_states %0d", release_worst);
    $display("FIGURE release_wait_states_busy %0d", release_busy_worst);
  endtask

  // HOST RESET AGAINST REQUEST FLAGS
  // Every thread waits for a PRAM flag and then writes OUTCTL once with a
  // toggle and both request bits, so its ch_out change marks the cycle of its
  // only set request. hresetn is released among these writes. A request from
  // a write before the slave's synchronous copy releases must be dropped, one
  // three or more cycles after it must set both flags, and the cycles between
  // are free.
  int request_dropped = 0;         // writes just before the release
  int request_kept = 0;
  int hclk_parity = 0;             // core_cycle modulo 2 after an HCLK rising edge
  int request_offset [32];         // cycles from the flag write to each channel's OUTCTL write

  task automatic request_round(int length, int channel, real delay, int round);
    logic [31:0] irq_status;
    logic [31:0] dma_status;
    longint      flag;
    longint      release_edge;
    longint      target;
    longint      written [32];
    int          previous [32];
    int          offset;
    string       what;

    what = channel < 0 ? "request flags without host reset" :
           $sformatf("request flags, hresetn of %0d HCLK cycles in round %0d", length, round);
    load_pram(960, '{32'd0});
    foreach (previous[k]) previous[k] = toggles[k];
    start_threads('1);
    core_cycles(80);
    log_cycle.delete();
    log_chan.delete();
    log_on = 1;
    load_pram(960, '{32'd1});
    flag = core_cycle;

    // The release edge lands one or two cycles after the chosen channel's
    // write. It is the third HCLK edge after hresetn rises, and hresetn
    // falls on the HCLK edge 2 length + 6 cycles before it.
    release_edge = 0;
    if (channel >= 0) begin
      target = flag + request_offset[channel] + 1;
      if (target % 2 != hclk_parity) target++;
      while (core_cycle < target - 2 * length - 8) @(negedge core_clk);
      @(posedge hclk);
      #(core_period * 0.2);
      hresetn = 1'b0;
      release_hresetn(length, delay);
      release_edge = core_cycle + 6;
      core_cycles(24);
    end
    wait_idle('1, 100, what);
    log_on = 0;

    foreach (written[k]) begin
      written[k] = logged_change(k, 0);
      if (logged_count(k) != 1 || toggles[k] != previous[k] + 1)
        fail($sformatf("bench: %s: channel %0d wrote OUTCTL %0d times", what, k, logged_count(k)));
      if (channel < 0) request_offset[k] = int'(written[k] - flag);
    end

    host_read(glob_addr(GL_IRQ_STATUS), irq_status);
    host_read(glob_addr(GL_DMA_STATUS), dma_status);
    for (int k = 0; k < 32; k++) begin
      offset = int'(written[k] - release_edge);
      if (channel < 0) begin
        if (!irq_status[k] || !dma_status[k])
          fail($sformatf("%s: channel %0d wrote OUTCTL, IRQ_STATUS 0x%08h DMA_STATUS 0x%08h", what, k, irq_status, dma_status));
      end else if (offset >= 3) begin
        if (!irq_status[k] || !dma_status[k])
          fail($sformatf("%s: channel %0d wrote OUTCTL at release +%0d, IRQ_STATUS 0x%08h DMA_STATUS 0x%08h",
                         what, k, offset, irq_status, dma_status));
      end else if (offset < 0) begin
        if (irq_status[k] || dma_status[k])
          fail($sformatf("%s: channel %0d wrote OUTCTL at release %0d, IRQ_STATUS 0x%08h DMA_STATUS 0x%08h",
                         what, k, offset, irq_status, dma_status));
      end
      if (channel >= 0 && offset >= -2 && offset < 0) request_dropped++;
      if (channel >= 0 && offset >= 3 && offset <= 5) request_kept++;
    end
    host_write(glob_addr(GL_IRQ_STATUS), '1);
    host_write(glob_addr(GL_DMA_STATUS), '1);
  endtask

  task automatic test_reset_host_requests();
    logic [31:0] prog[$];
    int          loop;
    int          first;
    int          last;
    int          round;

    watchdog_cycles = core_cycle + 80000;   // may follow another test in its run
    reset_all();
    clear_all_status();
    asm_setup(prog);
    push_const(prog, 5, 24'hf);
    loop = 900 + prog.size();
    prog.push_back(asm_ld(4, 0, 960));
    prog.push_back(asm_br(COND_EQ, 4, 0, loop));
    prog.push_back(asm_wrc(5, CH_OUTCTL));
    prog.push_back(asm_end());
    load_code(900, prog);
    for (int k = 0; k < 32; k++) ch_setup(k, 900, ctrl_word(2, 1));
    @(posedge hclk);
    #(core_period * 0.2);
    hclk_parity = int'(core_cycle % 2);

    // Write times after the flag
    request_round(0, -1, 0.0, 0);
    first = request_offset[0];
    last = request_offset[0];
    foreach (request_offset[k]) begin
      if (request_offset[k] < first) first = request_offset[k];
      if (request_offset[k] > last) last = request_offset[k];
    end
    $display("request flags: OUTCTL writes %0d to %0d cycles after the flag", first, last);

    // Release right behind single writes
    round = 0;
    for (int length = 1; length <= 3; length++) begin
      for (int step = 0; step < 6; step++) begin
        request_round(length, (7 * round + 3) % 32, 0.1 + 0.1 * ((step + length) % 4), round);
        round++;
      end
    end
    $display("request flags: %0d writes in the two cycles before a release, %0d three to five cycles after",
             request_dropped, request_kept);
    if (request_dropped < 9 || request_kept < 4)
      fail($sformatf("bench: only %0d writes just before and %0d just after a release", request_dropped, request_kept));
  endtask

  // TIME-BASE RESET
  task automatic tb_reset_round(int pre, string what);
    logic [31:0] data;
    logic [31:0] now;
    int previous [32];

    do host_read(glob_addr(GL_TIME), now); while (now[23:0] < 24'h100);
    for (int k = 0; k < 8; k++) ch_write(k, CH_CTRL, ctrl_word(0, 0, 1, 0, 0, 3, 3, 1));
    ch_write(0, CH_MATCHA, 32'h7fff00);
    ch_write(1, CH_MATCHA, 32'h800080);
    ch_write(2, CH_MATCHB, 32'h800001);
    ch_write(3, CH_MATCHB, 32'h7fffff);
    ch_write(4, CH_MATCHA, now[23:0] + 24'h40);
    ch_write(5, CH_MATCHB, now[23:0] + 24'h60);
    foreach (previous[k]) previous[k] = toggles[k];
    #($urandom_range(50000) * 0.001);
    tb_rst_n = 1'b0;
    repeat (5) @(posedge tb_clk);
    #($urandom_range(50000) * 0.001);
    tb_rst_n = 1'b1;
    wait_valid();
    for (int k = 0; k < 32; k++) begin
      if (k < 8 || k >= 12)
        rd_check(chan_addr(k, CH_STATUS), 32'h10, 32'h310, $sformatf("%s: STATUS of channel %0d after restart", what, k));
    end
    for (int k = 8; k < 12; k++) begin
      host_read(pram_addr(32 * k + 8), data);
      if (data[4] !== 1'b1 || data[8] !== 1'b0)
        fail($sformatf("%s: thread %0d saw STATUS 0x%06h after its match write, expected TBRST set and ARMA clear", what, k, data));
    end
    check_rate(pre, 600, {what, ": time base configuration after restart"});
    core_cycles(2000);
    for (int k = 0; k < 12; k++) begin
      if (toggles[k] != previous[k]) fail($sformatf("%s: ch_out[%0d] changed after restart without a new match", what, k));
    end
    for (int k = 8; k < 12; k++)
      rd_check(chan_addr(k, CH_STATUS), 32'd0, 32'h10, $sformatf("%s: STATUS of channel %0d after its thread cleared TBRST", what, k));

    // Re-armed matches fire once
    clear_all_status();
    check_tbrst_clear({what, ": after clearing STATUS"});
    host_read(glob_addr(GL_TIME), now);
    ch_write(1, CH_MATCHA, now[23:0] + 24'h20);
    core_cycles(tb_cycles(51 * (pre + 1)));
    if (toggles[1] != previous[1] + 1) fail($sformatf("%s: re-armed match of channel 1 did not act once", what));
    for (int k = 8; k < 12; k++) load_pram(32 * k + 8, '{32'd0});
  endtask

  task automatic test_reset_tb();
    logic [31:0] prog[$];

    watchdog_cycles = 80000;
    reset_all();
    clear_all_status();
    wait_valid();
    check_tbrst_clear("after reset");
    set_timebase(1, 3);

    // Threads 8 to 11 write a match before clearing TBRST
    load_stubs(128, 32, 0);
    prog.delete();
    push_const(prog, 6, 24'h8);
    prog.push_back(asm_wrc(6, CH_STATUS));
    prog.push_back(asm_rdc(3, CH_TIME));
    prog.push_back(asm_i(OP_ADD, 3, 3, 8));
    prog.push_back(asm_wrc(3, CH_MATCHA));
    prog.push_back(asm_rdc(4, CH_STATUS));
    prog.push_back(asm_st(4, 7, 8));
    push_const(prog, 5, 24'h10);
    prog.push_back(asm_wrc(5, CH_STATUS));
    prog.push_back(asm_end());
    load_code(128, prog);
    for (int k = 8; k < 12; k++) load_pram(32 * k + 8, '{32'd0});
    for (int k = 8; k < 12; k++) ch_setup(k, 4 * k, ctrl_word(1, 1, 1, 0, 0, 3, 0, 1));

    tb_reset_round(3, "restart after one TBCTRL load");
    set_timebase(1, 1);
    tb_reset_round(1, "restart after two TBCTRL loads");
    set_timebase(1, 0);
    tb_reset_round(0, "restart after three TBCTRL loads");

    // Slow core clock and a short time-base reset pulse
    core_period = 250.0;
    core_cycles(20);
    clear_all_status();
    check_tbrst_clear("before a 20 ns time-base reset with a slow core clock");
    #($urandom_range(50000) * 0.001);
    tb_rst_n = 1'b0;
    #20.0;
    tb_rst_n = 1'b1;
    core_cycles(40);
    rd_check(chan_addr(0, CH_STATUS), 32'h10, 32'h10, "TBRST after a 20 ns time-base reset with a slow core clock");

    // At 1 MHz a core period outlasts the time base's own settling after
    // reset, so only the return of the core's view of valid keeps valid low
    // until the core has seen it fall.
    core_period = 1000.0;
    for (int pulse = 0; pulse < 4; pulse++) begin
      core_cycles(4);
      clear_all_status();
      check_tbrst_clear($sformatf("before 20 ns time-base reset %0d with a 1 MHz core clock", pulse));
      #($urandom_range(900000) * 0.001);
      tb_rst_n = 1'b0;
      #20.0;
      tb_rst_n = 1'b1;
      core_cycles(12);
      rd_check(chan_addr(0, CH_STATUS), 32'h10, 32'h10,
               $sformatf("TBRST after 20 ns time-base reset %0d with a 1 MHz core clock", pulse));
    end
  endtask

  // TIME-BASE RESET AGAINST THE VALID PATH
  // In silicon the time-valid flag may reach the core's synchronizer up to
  // 3 ns after the Gray bits. The simulator has no such delay, so this run
  // goes under a top of its own (tests/timebase/tb_valid_skew.sv, make
  // skew-test) that forces a late copy of the flag onto the synchronizer
  // input. tb_rst_n then falls just before a TBCLK edge that a core edge
  // follows within the skew, and the core must never take a time from after
  // the restart as valid. Without that top no core edge sees the late flag,
  // and the run fails.
  localparam real VALID_SKEW = 3.0;   // ns
  logic    valid_late = 1'b0;          // the late copy, driven by the top of tests/timebase
  bit      skew_on = 0;                // that top forces the late copy from here on
  realtime core_rise = 0.0;
  realtime core_rise_before = 0.0;
  int      skew_hits = 0;            // core edges that saw the late flag still high

  always @(posedge core_clk) begin
    core_rise_before = core_rise;
    core_rise = $realtime;
  end

  task automatic skew_trial(real lead, real after);
    logic [31:0] now;
    logic [31:0] unused;
    logic [23:0] value_a;
    logic [23:0] value_b;
    int          ids[$];
    int          previous [32];
    realtime     tb_edge;
    realtime     core_edge;
    real         period;
    real         slip;
    string       what;

    what = $sformatf("tb_rst_n %0.2f ns before a TBCLK edge, core edge %0.2f ns after it", lead, after);

    // Matches reached only at time 0
    do host_read(glob_addr(GL_TIME), now); while (now[23:0] < 24'h40);
    ids.delete();
    for (int k = 0; k < 32; k++) begin
      if (k < 16) begin
        value_a = 24'h800001 + 24'(k);
        value_b = 24'h800000 + now[23:0] - 24'(k);
      end else begin
        value_a = now[23:0] + 24'h100000 + 24'(k);
        value_b = now[23:0] + 24'h200000;
      end
      ids.push_back(ahb_issue(chan_addr(k, CH_MATCHA), 1, 3'd2, {8'd0, value_a}));
      ids.push_back(ahb_issue(chan_addr(k, CH_MATCHB), 1, 3'd2, {8'd0, value_b}));
    end
    foreach (ids[i]) ahb_collect(ids[i], unused);
    for (int k = 0; k < 32; k++)
      rd_check(chan_addr(k, CH_STATUS), 32'h300, 32'h316, $sformatf("%s: STATUS of channel %0d before the reset", what, k));
    foreach (previous[k]) previous[k] = toggles[k];

    // Place a TBCLK edge after a core edge
    @(posedge tb_clk);
    tb_edge = $realtime + TB_PERIOD;
    period = core_rise - core_rise_before;
    core_edge = core_rise + period * $ceil((tb_edge - core_rise) / period);
    slip = core_edge - after - tb_edge;
    while (slip < 0.0) slip += period;
    tb_clk_slip = slip;
    #(TB_PERIOD + slip - lead);
    tb_rst_n = 1'b0;
    @(posedge core_clk);
    if (valid_late) skew_hits++;
    repeat (4) @(posedge tb_clk);
    #($urandom_range(40000) * 0.001);
    tb_rst_n = 1'b1;
    wait_valid();

    for (int k = 0; k < 32; k++) begin
      rd_check(chan_addr(k, CH_STATUS), 32'h010, 32'h316, $sformatf("%s: STATUS of channel %0d after the restart", what, k));
      if (toggles[k] != previous[k]) fail($sformatf("%s: ch_out[%0d] changed at the restart", what, k));
    end
    clear_all_status();
  endtask

  task automatic test_reset_tb_skew();
    real leads[4] = '{0.3, 0.9, 1.6, 2.4};
    real afters[4] = '{0.2, 0.8, 1.4, 2.6};

    watchdog_cycles = 90000;
    reset_all();
    skew_on = 1;
    clear_all_status();
    wait_valid();
    set_timebase(1, 0);
    for (int k = 0; k < 16; k++) ch_write(k, CH_CTRL, ctrl_word(0, 0, 1, 0, 0, 3, 1, 1));
    for (int k = 16; k < 32; k++) ch_write(k, CH_CTRL, ctrl_word(0, 0, 1, 0, 0, 1, 3, 0));

    foreach (leads[i]) begin
      foreach (afters[j]) skew_trial(leads[i], afters[j]);
    end
    $display("time-base reset: %0d of 16 trials with the late flag high at the first core edge", skew_hits);
    if (skew_hits < 8) fail($sformatf("bench: only %0d core edges fell inside the skew of the time-valid flag", skew_hits));
  endtask

  // SCAN CLOCKING
  // With scan_mode at 1 and scan_en at 0 the flops keep their function but
  // every tree runs on scan_clk. The functional clocks are stopped low first
  // and scan_mode changes while scan_clk is low, so that no tree sees a
  // short pulse. A thread toggling its output shows the core tree, its IRQ
  // and DMA flags the HCLK tree, and a match the time base.
  task automatic test_scan();
    logic [31:0] prog[$];
    logic [31:0] now;
    logic [31:0] out_before;
    int loop;
    int scan_toggles;
    int total_toggles;

    watchdog_cycles = 40000;
    reset_all();
    clear_all_status();
    set_timebase(1, 0);
    wait_valid();

    asm_setup(prog);
    push_const(prog, 3, 24'd20);
    loop = 200 + prog.size();
    prog.push_back(asm_wrc(1, CH_OUTCTL));
    prog.push_back(asm_i(OP_SUB, 3, 3, 1));
    prog.push_back(asm_br(COND_NE, 3, 0, loop));
    push_const(prog, 4, 24'hc);
    prog.push_back(asm_wrc(4, CH_OUTCTL));
    prog.push_back(asm_end());
    load_code(200, prog);
    ch_write(4, CH_ENTRY, 32'd200);
    ch_write(4, CH_CTRL, ctrl_word(2, 1, 1, 0, 0, 0, 0, 1));
    ch_write(9, CH_CTRL, ctrl_word(0, 0, 1, 0, 0, 1, 0, 1));
    host_write(glob_addr(GL_IRQ_ENABLE), 32'h10);
    host_write(glob_addr(GL_DMA_ENABLE), 32'h10);
    host_read(glob_addr(GL_TIME), now);
    ch_write(9, CH_MATCHA, now[23:0] + 24'd80);
    total_toggles = -toggles[4];
    start_threads(32'h10);

    // Stop the functional clocks and switch the trees
    @(negedge core_clk iff !hclk);
    clocks_held = 1;
    #(core_period);
    checks_on = 0;
    total_toggles += toggles[4];
    out_before = ch_out;
    if (ch_out[9] !== 1'b0) fail("scan: match of channel 9 acted before scan_mode was set");
    @(negedge scan_clk);
    #5.0;
    scan_mode = 1'b1;

    scan_toggles = 0;
    repeat (600) begin
      @(negedge scan_clk);
      if (ch_out[4] !== out_before[4]) scan_toggles++;
      out_before[4] = ch_out[4];
    end
    total_toggles += scan_toggles;
    $display("scan: %0d of 20 output toggles on scan_clk", scan_toggles);
    if (scan_toggles < 10 || total_toggles != 20)
      fail($sformatf("scan: ch_out[4] toggled %0d times on scan_clk and %0d in all, expected 20", scan_toggles, total_toggles));
    if (ch_out[9] !== 1'b1) fail("scan: match of channel 9 did not act with the time base on scan_clk");
    if (irq !== 32'h10 || dma_req !== 32'h10)
      fail($sformatf("scan: irq 0x%08h dma_req 0x%08h, expected 0x00000010 with the HCLK tree on scan_clk", irq, dma_req));
    if ((ch_out & ~32'h210) !== 32'd0) fail($sformatf("scan: ch_out 0x%08h", ch_out));
  endtask

  // RUN SELECTION
  // Each run has its own process, which keeps the compiled bench small.
  bit started = 0;

  initial begin
    int seed;
    m = new();
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 12.658;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    void'($value$plusargs("test=%s", test_name));
    drive_idle();
    case (test_name)
      "workload", "latency", "isa", "scheduler", "host", "channel", "timebase", "reset_core", "reset_host", "reset_tb",
      "scan", "reset_host_release", "reset_tb_skew":
        started = 1;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
  end

  initial begin
    wait (started);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "latency") begin
      test_latency();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "isa") begin
      test_isa();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "scheduler") begin
      test_scheduler();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "host") begin
      test_host();
      test_host_store_collision();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "channel") begin
      test_channel();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "timebase") begin
      test_timebase();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_core") begin
      test_reset_core();
      test_reset_core_pulse();
      test_reset_core_timebase();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_host") begin
      test_reset_host();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_host_release") begin
      test_reset_host_release();
      test_reset_host_requests();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_tb") begin
      test_reset_tb();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "scan") begin
      test_scan();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_tb_skew") begin
      test_reset_tb_skew();
      finish_run();
    end
  end

endmodule
