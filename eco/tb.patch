--- a/tb/tpu_tb.sv
+++ b/tb/tpu_tb.sv
@@ -2531,6 +2531,464 @@
     end
   endtask
 
+  // HOST RESET RELEASE
+  bit          release_watch = 0;   // hreadyout and hresp are checked in every cycle of hresetn low
+  bit          stray_on = 0;        // a NONSEQ transfer is put on the bus while hresetn is low
+  xfer_t       stray;
+  int          addr_edge[int];      // HCLK cycle after release that sampled each address phase
+  int          release_worst = 0;
+  int          release_busy_worst = 0;
+  localparam int BUSY_EXTRA = 8;    // cycles a held transfer may add waiting for an abandoned write
+
+  always @(negedge core_clk) begin
+    if (release_watch && !hresetn && (hreadyout !== 1'b1 || hresp !== 1'b0))
+      fail($sformatf("hreadyout %b hresp %b while hresetn is low, expected 1 0", hreadyout, hresp));
+  end
+
+  // Driven a little after the master, which holds the bus IDLE while hresetn is low.
+  always @(negedge core_clk) begin
+    if (hclk) begin
+      #(core_period * 0.05);
+      if (stray_on && !hresetn) begin
+        drive_xfer(stray);
+        hwdata = stray.wdata;
+      end
+    end
+  end
+
+  always @(posedge hclk) begin
+    if (release_watch && data_on && data_waits == 0 && !addr_edge.exists(data_phase.id))
+      addr_edge[data_phase.id] = hclk_since_release;
+  end
+
+  // The length counts the HCLK cycles in which the master sees hresetn low.
+  task automatic release_hresetn(int length, real delay);
+    do @(posedge hclk); while (hresetn_low_samples < length);
+    #(core_period * delay);
+    hresetn = 1'b1;
+  endtask
+
+  task automatic forget(int id);
+    res_data.delete(id);
+    res_error.delete(id);
+    res_waits.delete(id);
+    res_done.delete(id);
+    res_abort.delete(id);
+    addr_edge.delete(id);
+  endtask
+
+  // A transfer whose address phase is in cycle n after release cannot end
+  // before edge 4, the first with the slave out of reset. On a quiet core it
+  // ends within 8 cycles of edge 4.
+  task automatic check_first(int id, int slot, bit compare, logic [31:0] expected, bit busy, string what);
+    int waits;
+    ahb_wait(id);
+    if (!addr_edge.exists(id) || addr_edge[id] != slot)
+      fail($sformatf("%s: address phase in cycle %0d after release, expected %0d", what,
+                     addr_edge.exists(id) ? addr_edge[id] : -1, slot));
+    if (res_abort[id]) begin
+      fail($sformatf("%s: first transfer abandoned", what));
+    end else if (res_error[id]) begin
+      fail($sformatf("%s: first transfer got ERROR, expected OKAY", what));
+    end else begin
+      waits = res_waits[id];
+      if (busy && waits > release_busy_worst) release_busy_worst = waits;
+      if (!busy && waits > release_worst) release_worst = waits;
+      if (slot + waits + 1 < 4)
+        fail($sformatf("%s: first transfer in cycle %0d ended after %0d wait states, before the slave left reset", what, slot, waits));
+      if (slot + waits + 1 > (busy ? 12 + BUSY_EXTRA : 12))
+        fail($sformatf("%s: first transfer in cycle %0d took %0d wait states", what, slot, waits));
+      if (compare && res_data[id] !== expected)
+        fail($sformatf("%s: first read expected 0x%08h got 0x%08h (%0d wait states)", what, expected, res_data[id], waits));
+    end
+    forget(id);
+  endtask
+
+  task automatic check_second(int id, bit compare, logic [31:0] expected, string what);
+    logic [31:0] data;
+    ahb_collect(id, data);
+    addr_edge.delete(id);
+    if (compare && data !== expected)
+      fail($sformatf("%s: second read expected 0x%08h got 0x%08h", what, expected, data));
+  endtask
+
+  // Abandoned access
+  // kind 0 PRAM read, 1 PRAM write, 2 ENTRY read, 3 ENTRY write, 4 ID read,
+  // 5 PERF_SNAP write. The offset counts core edges from the one that samples
+  // the address phase, so -1 drops hresetn during the address phase.
+  task automatic release_abandon(int kind, int offset, int length, int slot, int trial, bit busy);
+    logic [13:0] addr;
+    logic [31:0] value;
+    logic [31:0] old_value;
+    logic [31:0] expected;
+    logic [31:0] probe_expected;
+    logic [31:0] data;
+    logic [13:0] probe_addr;
+    bit          write;
+    bit          aborted;
+    int          word;
+    int          channel;
+    int          probe_word;
+    int          second_word;
+    int          id;
+    int          first;
+    int          second;
+    real         delay;
+    string       what;
+
+    word = (trial * 5) % 32;
+    channel = busy ? 16 + trial % 8 : 8 + trial % 4;
+    value = $urandom;
+    write = kind[0];
+    case (kind)
+      0, 1: begin
+        addr = pram_addr(word);
+        old_value = m.pram[word];
+      end
+      2, 3: begin
+        addr = chan_addr(channel, CH_ENTRY);
+        old_value = m.chan[channel][CH_ENTRY];
+        value = value & 32'h7ff;
+      end
+      4: begin
+        addr = glob_addr(GL_ID);
+        old_value = BLOCK_ID;
+      end
+      default: begin
+        addr = glob_addr(GL_PERF_SNAP);
+        old_value = 32'd0;
+      end
+    endcase
+    delay = 0.1 + 0.15 * (trial % 3);
+    what = $sformatf("host release kind %0d offset %0d length %0d cycle %0d", kind, offset, length, slot);
+    if (busy) what = {what, " with thread traffic"};
+
+    // Access, then hresetn
+    @(posedge hclk);
+    id = ahb_issue(addr, write, 3'd2, value);
+    @(posedge core_clk);
+    if (offset >= 0) begin
+      @(posedge core_clk);
+      if (!(data_on && data_phase.id == id)) fail($sformatf("%s: address phase not on the expected edge", what));
+      repeat (offset) @(posedge core_clk);
+    end
+    #(core_period * (0.2 + 0.15 * ((offset + length + 1) % 5)));
+    hresetn = 1'b0;
+
+    // Probe right behind the release
+    probe_word = 32 + (trial * 7) % 32;
+    second_word = 32 + (trial * 7 + 5) % 32;
+    case (trial % 4)
+      0: begin
+        probe_addr = pram_addr(probe_word);
+        probe_expected = m.pram[probe_word];
+      end
+      1: begin
+        probe_addr = chan_addr(12 + trial % 4, CH_ENTRY);
+        probe_expected = m.chan[12 + trial % 4][CH_ENTRY];
+      end
+      2: begin
+        probe_addr = kind == 4 ? chan_addr(12, CH_ENTRY) : glob_addr(GL_ID);
+        probe_expected = kind == 4 ? m.chan[12][CH_ENTRY] : BLOCK_ID;
+      end
+      default: begin
+        probe_addr = glob_addr(GL_IRQ_ENABLE);
+        probe_expected = 32'd0;
+      end
+    endcase
+    if (slot == 1) begin
+      first = ahb_issue(probe_addr, 0, 3'd2, 32'd0);
+      second = ahb_issue(pram_addr(second_word), 0, 3'd2, 32'd0);
+    end
+    release_hresetn(length, delay);
+    if (slot > 1) begin
+      repeat (slot - 1) @(posedge hclk);
+      first = ahb_issue(probe_addr, 0, 3'd2, 32'd0);
+      second = ahb_issue(pram_addr(second_word), 0, 3'd2, 32'd0);
+    end
+
+    ahb_wait(id);
+    aborted = res_abort[id];
+    if (!aborted && res_error[id]) fail($sformatf("%s: access before hresetn got ERROR", what));
+    expected = kind == 0 ? m.pram[word] : kind == 2 ? m.chan[channel][CH_ENTRY] : BLOCK_ID;
+    if (!aborted && !write && res_data[id] !== expected)
+      fail($sformatf("%s: read before hresetn expected 0x%08h got 0x%08h", what, expected, res_data[id]));
+    forget(id);
+    check_first(first, slot, 1, probe_expected, busy, what);
+    check_second(second, 1, m.pram[second_word], what);
+
+    // Abandoned write done once or not at all
+    if (kind == 1 || kind == 3) begin
+      host_read(addr, data);
+      if (!aborted && data !== value)
+        fail($sformatf("%s: completed write left 0x%08h, expected 0x%08h", what, data, value));
+      else if (offset < 0 && data !== old_value)
+        fail($sformatf("%s: write seen only in reset left 0x%08h, expected 0x%08h", what, data, old_value));
+      else if (data !== old_value && data !== value)
+        fail($sformatf("%s: abandoned write left 0x%08h, neither old 0x%08h nor new 0x%08h", what, data, old_value, value));
+      if (kind == 1) m.pram[word] = data;
+      else m.chan[channel][CH_ENTRY] = data;
+    end
+    core_cycles(6);
+  endtask
+
+  // First transfers after a reset with nothing in flight
+  // kind 0 PRAM write, 1 PRAM read, 2 ENTRY write, 3 ENTRY read, 4 ID read,
+  // 5 PERF_SNAP write, 6 IRQ_ENABLE write, 7 DMA_ENABLE write, 8 IRQ_ENABLE read
+  task automatic release_first(int kind, int slot, int length, int trial);
+    logic [13:0] addr;
+    logic [13:0] next_addr;
+    logic [31:0] value;
+    logic [31:0] expected;
+    logic [31:0] next_expected;
+    logic [31:0] snap;
+    logic [31:0] stray_expected;
+    bit          write;
+    int          word;
+    int          channel;
+    int          first;
+    int          second;
+    string       what;
+
+    word = (trial * 3) % 32;
+    channel = 8 + trial % 8;
+    value = $urandom;
+    write = 0;
+    next_addr = pram_addr(32 + trial % 32);
+    next_expected = m.pram[32 + trial % 32];
+    case (kind)
+      0: begin
+        addr = pram_addr(word);
+        write = 1;
+        next_addr = addr;
+        next_expected = value;
+      end
+      1: begin
+        addr = pram_addr(word);
+        expected = m.pram[word];
+        next_addr = chan_addr(channel, CH_ENTRY);
+        next_expected = m.chan[channel][CH_ENTRY];
+      end
+      2: begin
+        addr = chan_addr(channel, CH_ENTRY);
+        write = 1;
+        next_addr = addr;
+        next_expected = value & 32'h7ff;
+      end
+      3: begin
+        addr = chan_addr(channel, CH_ENTRY);
+        expected = m.chan[channel][CH_ENTRY];
+      end
+      4: begin
+        addr = glob_addr(GL_ID);
+        expected = BLOCK_ID;
+      end
+      5: begin
+        host_read(glob_addr(GL_CYCLE_SNAP), snap);
+        addr = glob_addr(GL_PERF_SNAP);
+        write = 1;
+        next_addr = glob_addr(GL_CYCLE_SNAP);
+      end
+      6: begin
+        addr = glob_addr(GL_IRQ_ENABLE);
+        write = 1;
+        next_addr = addr;
+        next_expected = value;
+      end
+      7: begin
+        addr = glob_addr(GL_DMA_ENABLE);
+        write = 1;
+        next_addr = addr;
+        next_expected = value;
+      end
+      default: begin
+        addr = glob_addr(GL_IRQ_ENABLE);
+        expected = 32'd0;
+      end
+    endcase
+    what = $sformatf("host release first kind %0d cycle %0d length %0d", kind, slot, length);
+
+    // Reset, with stray address phases in every other trial
+    stray.sel = 1;
+    stray.trans = 2'b10;
+    stray.addr = trial[1] ? glob_addr(GL_IRQ_ENABLE) : pram_addr(word);
+    stray.write = 1;
+    stray.size = 3'd2;
+    stray.wdata = ~value;
+    stray_on = trial[0];
+    @(posedge hclk);
+    #(core_period * 0.2);
+    hresetn = 1'b0;
+    if (slot == 1) begin
+      first = ahb_issue(addr, write, 3'd2, value);
+      second = ahb_issue(next_addr, 0, 3'd2, 32'd0);
+    end
+    release_hresetn(length, 0.1 + 0.15 * (trial % 3));
+    stray_on = 0;
+    if (slot > 1) begin
+      repeat (slot - 1) @(posedge hclk);
+      first = ahb_issue(addr, write, 3'd2, value);
+      second = ahb_issue(next_addr, 0, 3'd2, 32'd0);
+    end
+
+    check_first(first, slot, !write, expected, 0, what);
+    if (kind == 5) begin
+      check_second(second, 0, 32'd0, what);
+      host_read(glob_addr(GL_CYCLE_SNAP), next_expected);
+      if (next_expected === snap) fail($sformatf("%s: CYCLE_SNAP unchanged at 0x%08h", what, snap));
+    end else begin
+      check_second(second, 1, next_expected, what);
+    end
+    if (kind == 0) m.pram[word] = value;
+    if (kind == 2) m.chan[channel][CH_ENTRY] = value & 32'h7ff;
+
+    // Stray writes left no trace
+    if (trial[0]) begin
+      stray_expected = trial[1] ? (kind == 6 ? value : 32'd0) : m.pram[word];
+      rd_check(stray.addr, stray_expected, '1, $sformatf("%s: stray write target", what));
+    end
+    core_cycles(6);
+  endtask
+
+  // Address phases seen only while hresetn is low
+  // kind 0 PRAM write, 1 PRAM read, 2 IRQ_ENABLE write, 3 ENTRY write
+  task automatic release_stray(int kind, int length, int trial);
+    logic [31:0] data;
+    string       what;
+
+    what = $sformatf("host release stray kind %0d length %0d", kind, length);
+    stray.sel = 1;
+    stray.trans = 2'b10;
+    stray.write = kind != 1;
+    stray.size = 3'd2;
+    case (kind)
+      0, 1: begin
+        stray.addr = pram_addr(40 + trial % 8);
+        stray.wdata = ~m.pram[40 + trial % 8];
+      end
+      2: begin
+        stray.addr = glob_addr(GL_IRQ_ENABLE);
+        stray.wdata = 32'hffff_ffff;
+      end
+      default: begin
+        stray.addr = chan_addr(9, CH_ENTRY);
+        stray.wdata = m.chan[9][CH_ENTRY] ^ 32'h7ff;
+      end
+    endcase
+
+    @(posedge hclk);
+    #(core_period * 0.2);
+    hresetn = 1'b0;
+    stray_on = 1;
+    release_hresetn(length, 0.1 + 0.15 * (trial % 3));
+    stray_on = 0;
+
+    // The bus stays IDLE, so every cycle must be a zero-wait OKAY
+    repeat (20) begin
+      @(negedge core_clk);
+      if (hreadyout !== 1'b1 || hresp !== 1'b0)
+        fail($sformatf("%s: hreadyout %b hresp %b after release with no transfer", what, hreadyout, hresp));
+    end
+
+    case (kind)
+      0, 1: rd_check(stray.addr, m.pram[40 + trial % 8], '1, what);
+      2: rd_check(stray.addr, 32'd0, '1, what);
+      default: rd_check(stray.addr, m.chan[9][CH_ENTRY], '1, what);
+    endcase
+    core_cycles(6);
+  endtask
+
+  task automatic test_reset_host_release();
+    logic [31:0] words[$];
+    logic [31:0] data;
+    bit          error;
+    bit          aborted;
+    int          waits;
+    int          span[6];
+    logic [31:0] prog[$];
+    int          loop;
+    int          trial;
+
+    watchdog_cycles = 400000;
+    reset_all();
+    clear_all_status();
+    for (int i = 0; i < 64; i++) words.push_back($urandom);
+    load_pram(0, words);
+    for (int k = 8; k < 16; k++) ch_write(k, CH_ENTRY, 32'(100 + 53 * k));
+    release_watch = 1;
+
+    // Data phase of each kind, in core cycles
+    for (int kind = 0; kind < 6; kind++) begin
+      case (kind)
+        0, 1: ahb_raw(pram_addr(63), kind, 3'd2, m.pram[63], data, error, waits, aborted);
+        2, 3: ahb_raw(chan_addr(15, CH_ENTRY), kind - 2, 3'd2, m.chan[15][CH_ENTRY], data, error, waits, aborted);
+        4: ahb_raw(glob_addr(GL_ID), 0, 3'd2, 32'd0, data, error, waits, aborted);
+        default: ahb_raw(glob_addr(GL_PERF_SNAP), 1, 3'd2, 32'd0, data, error, waits, aborted);
+      endcase
+      span[kind] = 2 * (waits + 1);
+    end
+
+    trial = 0;
+    for (int kind = 0; kind < 6; kind++) begin
+      for (int length = 1; length <= 4; length++) begin
+        for (int offset = -1; offset <= span[kind]; offset++) begin
+          release_abandon(kind, offset, length, 1 + trial % 3, trial, 0);
+          trial++;
+        end
+      end
+    end
+
+    trial = 0;
+    for (int kind = 0; kind < 9; kind++) begin
+      for (int slot = 1; slot <= 3; slot++) begin
+        for (int length = 1; length <= 4; length++) begin
+          release_first(kind, slot, length, trial);
+          trial++;
+        end
+      end
+    end
+
+    trial = 0;
+    for (int kind = 0; kind < 4; kind++) begin
+      for (int length = 1; length <= 4; length++) begin
+        for (int rep = 0; rep < 3; rep++) begin
+          release_stray(kind, length, trial);
+          trial++;
+        end
+      end
+    end
+
+    // Channel-register traffic
+    // Nearly every ME stage writes a channel register, so that a host write
+    // to these channels lasts until its forced slot and can still be pending
+    // when the bridge sees the release. Short pulses only, for the same reason.
+    prog.delete();
+    asm_setup(prog);
+    loop = 800 + prog.size();
+    repeat (100) prog.push_back(asm_wrc(0, CH_HOSTREQ));
+    prog.push_back(asm_br(COND_ALWAYS, 0, 0, loop));
+    load_code(800, prog);
+    for (int k = 16; k < 24; k++) ch_setup(k, 800, ctrl_word(1, 1));
+    start_threads(32'h00ff_0000);
+    trial = 0;
+    for (int kind = 1; kind < 4; kind += 2) begin
+      for (int length = 1; length <= 2; length++) begin
+        for (int offset = -1; offset <= span[kind] + 8; offset++) begin
+          for (int gap = 0; gap < 3; gap++) begin
+            core_cycles(gap);
+            release_abandon(kind, offset, length, 1 + trial % 3, trial, 1);
+            trial++;
+          end
+        end
+      end
+    end
+
+    check_pram(0, 64, "host release");
+    release_watch = 0;
+    $display("FIGURE release_wait_states %0d", release_worst);
+    $display("FIGURE release_wait_states_busy %0d", release_busy_worst);
+  endtask
+
   // TIME-BASE RESET
   task automatic tb_reset_round(int pre, string what);
     logic [31:0] data;
@@ -2723,7 +3181,7 @@
     drive_idle();
     case (test_name)
       "workload", "latency", "isa", "scheduler", "host", "channel", "timebase", "reset_core", "reset_host", "reset_tb",
-      "scan":
+      "scan", "reset_host_release":
         started = 1;
       default: begin
         fail($sformatf("unknown test %s", test_name));
@@ -2803,6 +3261,14 @@
       finish_run();
     end
   end
+
+  initial begin
+    wait (started);
+    if (test_name == "reset_host_release") begin
+      test_reset_host_release();
+      finish_run();
+    end
+  end
 
   initial begin
     wait (started);
