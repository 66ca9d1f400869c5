// Release 1.1's AHB slave and the 90 MHz grade's run in lockstep on the same random bus traffic and resets.
`timescale 1ns/1ps
module tb;

  localparam real HCLK_PERIOD = 22.222;
  localparam real DRIVE_DELAY = 1.0;        // inputs change this long after the edge
  localparam real SAMPLE_AHEAD = 0.001;     // outputs are compared this long before the edge
  localparam int  PERIOD_PS = 22222;
  localparam int  TRACE_DEPTH = 16;
  localparam int  MAX_REPORTS = 3;          // traces printed for each kind of mismatch

  // MISMATCH KINDS
  localparam int AT_EDGE = 0;
  localparam int AT_FALL = 1;
  localparam int IN_RESET = 2;

  typedef struct packed {
    logic [31:0] hrdata;
    logic        hreadyout;
    logic        hresp;
    logic        hclk_phase;
    logic        req_toggle;
    logic [13:2] req_addr;
    logic        req_write;
    logic [31:0] req_wdata;
    logic [3:0]  req_wmask;
    logic        rl_sel;
    logic        rl_write;
    logic [1:0]  rl_idx;
    logic [31:0] rl_wdata;
  } slave_out_t;

  // STIMULUS
  logic        hclk = 1'b0;
  logic        hresetn = 1'b1;
  logic        core_rst_n_raw = 1'b1;
  logic        hsel = 1'b0;
  logic [13:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hready_drive = 1'b1;
  logic        hready_follow = 1'b0;   // hready taken from the slave's hreadyout, as a bus would
  logic        ack_toggle = 1'b0;
  logic [31:0] ack_rdata = '0;
  logic        bridge_ready = 1'b1;
  logic [31:0] rl_rdata = '0;
  wire         hready;

  // RELEASE 1.1 SLAVE
  wire        release_rst_n;
  wire [31:0] release_hrdata;
  wire        release_hreadyout;
  wire        release_hresp;
  wire        release_hclk_phase;
  wire        release_req_toggle;
  wire [13:2] release_req_addr;
  wire        release_req_write;
  wire [31:0] release_req_wdata;
  wire [3:0]  release_req_wmask;
  wire        release_rl_sel;
  wire        release_rl_write;
  wire [1:0]  release_rl_idx;
  wire [31:0] release_rl_wdata;

  tpu_reset_sync u_release_rst (
    .clk(hclk),
    .rst_n(hresetn),
    .scan_mode(1'b0),
    .rst_async_n(),
    .rst_sync_n(release_rst_n)
  );

  tpu_ahb_slave u_release (
    .clk(hclk),
    .rst_n(release_rst_n),
    .core_rst_n_raw(core_rst_n_raw),
    .hresetn_raw(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(release_hrdata),
    .hreadyout(release_hreadyout),
    .hresp(release_hresp),
    .hclk_phase(release_hclk_phase),
    .req_toggle(release_req_toggle),
    .req_addr(release_req_addr),
    .req_write(release_req_write),
    .req_wdata(release_req_wdata),
    .req_wmask(release_req_wmask),
    .ack_toggle(ack_toggle),
    .ack_rdata(ack_rdata),
    .bridge_ready(bridge_ready),
    .rl_sel(release_rl_sel),
    .rl_write(release_rl_write),
    .rl_idx(release_rl_idx),
    .rl_wdata(release_rl_wdata),
    .rl_rdata(rl_rdata)
  );

  // 90 MHZ GRADE SLAVE
  wire        grade_rst_n;
  wire [31:0] grade_hrdata;
  wire        grade_hreadyout;
  wire        grade_hresp;
  wire        grade_hclk_phase;
  wire        grade_req_toggle;
  wire [13:2] grade_req_addr;
  wire        grade_req_write;
  wire [31:0] grade_req_wdata;
  wire [3:0]  grade_req_wmask;
  wire        grade_rl_sel;
  wire        grade_rl_write;
  wire [1:0]  grade_rl_idx;
  wire [31:0] grade_rl_wdata;

  tpu_reset_sync u_grade_rst (
    .clk(hclk),
    .rst_n(hresetn),
    .scan_mode(1'b0),
    .rst_async_n(),
    .rst_sync_n(grade_rst_n)
  );

  tpu_ahb_slave_grade90 u_grade (
    .clk(hclk),
    .rst_n(grade_rst_n),
    .core_rst_n_raw(core_rst_n_raw),
    .hresetn_raw(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(grade_hrdata),
    .hreadyout(grade_hreadyout),
    .hresp(grade_hresp),
    .hclk_phase(grade_hclk_phase),
    .req_toggle(grade_req_toggle),
    .req_addr(grade_req_addr),
    .req_write(grade_req_write),
    .req_wdata(grade_req_wdata),
    .req_wmask(grade_req_wmask),
    .ack_toggle(ack_toggle),
    .ack_rdata(ack_rdata),
    .bridge_ready(bridge_ready),
    .rl_sel(grade_rl_sel),
    .rl_write(grade_rl_write),
    .rl_idx(grade_rl_idx),
    .rl_wdata(grade_rl_wdata),
    .rl_rdata(rl_rdata)
  );

  slave_out_t release_out;
  slave_out_t grade_out;

  assign release_out = {release_hrdata, release_hreadyout, release_hresp, release_hclk_phase, release_req_toggle,
                        release_req_addr, release_req_write, release_req_wdata, release_req_wmask, release_rl_sel,
                        release_rl_write, release_rl_idx, release_rl_wdata};
  assign grade_out = {grade_hrdata, grade_hreadyout, grade_hresp, grade_hclk_phase, grade_req_toggle,
                      grade_req_addr, grade_req_write, grade_req_wdata, grade_req_wmask, grade_rl_sel,
                      grade_rl_write, grade_rl_idx, grade_rl_wdata};

  // Both slaves see the same hready. In follow mode it is release 1.1's
  // hreadyout, so a wrong grade hreadyout still shows as a mismatch.
  assign hready = hready_follow ? release_hreadyout : hready_drive;

  // CLOCK
  always #(HCLK_PERIOD / 2.0) hclk = ~hclk;

  // COUNTS
  int unsigned cycle;
  int unsigned reset_count;
  int unsigned transfer_count;
  int unsigned error_count;
  int unsigned held_count;
  int unsigned held_dropped_count;
  int unsigned wait_count;
  int unsigned reset_check_count;
  int unsigned mismatch_count [3];

  // TRACE
  string trace [TRACE_DEPTH];

  function automatic string cycle_line();
    return $sformatf({"%0t cyc %0d hresetn %b rst_n %b/%b core_raw %b | hsel %b htrans %b hready %b haddr %h ",
                      "hwrite %b hsize %0d | bridge_ready %b ack_toggle %b | state %0d/%0d held_valid %b/%b ",
                      "live %b/%b | hreadyout %b/%b hresp %b/%b req_toggle %b/%b"},
                     $realtime, cycle, hresetn, release_rst_n, grade_rst_n, core_rst_n_raw, hsel, htrans, hready,
                     haddr, hwrite, hsize, bridge_ready, ack_toggle, u_release.state, u_grade.state,
                     u_release.held_valid, u_grade.held_valid, u_release.live, u_grade.live,
                     release_hreadyout, grade_hreadyout, release_hresp, grade_hresp,
                     release_req_toggle, grade_req_toggle);
  endfunction

  function automatic string kind_name(int kind);
    case (kind)
      AT_EDGE: return "before the edge";
      AT_FALL: return "hreadyout in the time step of the hresetn fall";
      default: return "hreadyout while hresetn is low";
    endcase
  endfunction

  task automatic report_mismatch(int kind);
    mismatch_count[kind]++;
    if (mismatch_count[kind] <= MAX_REPORTS) begin
      $display("MISMATCH %s at %0t, cycle %0d", kind_name(kind), $realtime, cycle);
      $display("  release 1.1 %p", release_out);
      $display("  grade       %p", grade_out);
      $display("  last cycles, release/grade:");
      for (int i = TRACE_DEPTH - 1; i >= 1; i--) begin
        if (cycle >= i && trace[(cycle - i) % TRACE_DEPTH] != "") begin
          $display("    %s", trace[(cycle - i) % TRACE_DEPTH]);
        end
      end
      $display("    %s", cycle_line());
      $error("release 1.1 and grade slaves differ (%s)", kind_name(kind));
    end
  endtask

  // CYCLE COMPARE
  task automatic compare_cycle();
    if (release_out !== grade_out) begin
      report_mismatch(AT_EDGE);
    end
    trace[cycle % TRACE_DEPTH] = cycle_line();

    if (hresetn && !release_rst_n && u_release.held_valid && hready && !(hsel && htrans[1])) begin
      held_dropped_count++;
    end
    if (hresetn && release_rst_n && u_release.take_held) begin
      held_count++;
    end
    if (hresetn && !release_hreadyout) begin
      wait_count++;
    end
    if (hsel && hready && htrans[1]) begin
      transfer_count++;
    end
    if (release_hresp && !release_hreadyout) begin
      error_count++;
    end
  endtask

  // RESET COMPARE
  // While hresetn is low only hreadyout is defined at once, so it is
  // compared at the fall and at every change. The #0 sample is taken after
  // the continuous assignments of the fall and before its register updates,
  // where a check woken by another event in the same time step can look.
  // The first fall finds the registers unknown and is left out of it.
  always @(negedge hresetn) begin
    #0;
    if (release_hreadyout !== grade_hreadyout && !$isunknown(grade_hreadyout)) begin
      report_mismatch(AT_FALL);
    end
    #(SAMPLE_AHEAD);
    reset_check_count++;
    if (release_hreadyout !== grade_hreadyout || grade_hreadyout !== 1'b1) begin
      report_mismatch(IN_RESET);
    end
  end

  always @(release_hreadyout or grade_hreadyout) begin
    if (!hresetn) begin
      #(SAMPLE_AHEAD);
      if (!hresetn) begin
        reset_check_count++;
        if (release_hreadyout !== grade_hreadyout) begin
          report_mismatch(IN_RESET);
        end
      end
    end
  end

  // TRAFFIC PROFILE
  // A profile holds for a few hundred cycles, so that both long idle
  // stretches and back-to-back transfers occur.
  int unsigned transfer_weight;
  int unsigned ready_weight;
  int unsigned bridge_weight;
  int unsigned profile_left;
  int unsigned core_low_left;

  task automatic pick_profile();
    profile_left = $urandom_range(50, 800);
    transfer_weight = $urandom_range(0, 3) == 0 ? $urandom_range(2, 20) : $urandom_range(30, 90);
    ready_weight = $urandom_range(0, 2) == 0 ? $urandom_range(20, 80) : $urandom_range(85, 100);
    bridge_weight = $urandom_range(0, 3) == 0 ? $urandom_range(10, 60) : $urandom_range(70, 100);
    hready_follow = $urandom_range(0, 2) == 0;
  endtask

  function automatic logic [13:0] pick_address(logic [2:0] size);
    logic [13:0] address;
    case ($urandom_range(0, 7))
      0, 1: address = {3'b111, 6'd0, 1'b1, 4'($urandom)};   // request-line registers
      2, 3: address = {3'b111, 11'($urandom)};
      4, 5: address = {3'b110, 11'($urandom)};
      default: address = 14'($urandom);
    endcase
    if ($urandom_range(0, 9) != 0) begin
      if (size == 3'd1) address[0] = 1'b0;
      if (size == 3'd2) address[1:0] = 2'b00;
    end
    return address;
  endfunction

  function automatic logic [2:0] pick_size();
    case ($urandom_range(0, 9))
      0: return 3'd0;
      1: return 3'd1;
      2: return 3'($urandom_range(3, 7));
      default: return 3'd2;
    endcase
  endfunction

  task automatic drive_inputs();
    if (profile_left == 0) pick_profile();
    profile_left--;

    hsel = $urandom_range(1, 100) <= transfer_weight + 5;
    htrans = $urandom_range(1, 100) <= transfer_weight ? {1'b1, 1'($urandom)} : {1'b0, 1'($urandom)};
    hwrite = $urandom;
    hsize = pick_size();
    haddr = pick_address(hsize);
    hwdata = $urandom;
    hready_drive = $urandom_range(1, 100) <= ready_weight;

    bridge_ready = $urandom_range(1, 100) <= bridge_weight;
    ack_rdata = $urandom;
    rl_rdata = $urandom;
    case ($urandom_range(0, 15))
      0: ack_toggle = ~ack_toggle;
      1, 2, 3, 4, 5: ack_toggle = release_req_toggle;
      default: ;
    endcase

    if (core_low_left > 0) begin
      core_low_left--;
      core_rst_n_raw = core_low_left == 0;
    end else if ($urandom_range(0, 599) == 0) begin
      core_low_left = $urandom_range(1, 24);
      core_rst_n_raw = 1'b0;
    end
  endtask

  // HRESETN
  // Asserted anywhere in a cycle, released a little after a rising edge as
  // AHB-Lite does. Short gaps put a new reset into the synchronizer's window.
  initial begin : reset_driver
    int unsigned gap;

    #0.5 hresetn = 1'b0;
    reset_count = 1;
    repeat (3) @(posedge hclk);
    #(0.001 * $urandom_range(20, 3000)) hresetn = 1'b1;

    forever begin
      case ($urandom_range(0, 3))
        0: gap = $urandom_range(1, 6);
        1: gap = $urandom_range(7, 60);
        default: gap = $urandom_range(61, 1500);
      endcase
      repeat (gap) @(posedge hclk);
      #(0.001 * $urandom_range(1, PERIOD_PS - 2)) hresetn = 1'b0;
      reset_count++;
      repeat ($urandom_range(0, 3) == 0 ? $urandom_range(2, 12) : 1) @(posedge hclk);
      #(0.001 * $urandom_range(20, 3000)) hresetn = 1'b1;
    end
  end

  // MAIN LOOP
  initial begin : main
    int unsigned cycles;
    int unsigned seed;

    if (!$value$plusargs("cycles=%d", cycles)) cycles = 200000;
    if (!$value$plusargs("seed=%d", seed)) seed = 0;
    $timeformat(-9, 3, " ns", 0);
    pick_profile();
    core_low_left = 0;

    for (cycle = 0; cycle < cycles; cycle++) begin
      @(posedge hclk);
      #(DRIVE_DELAY) drive_inputs();
      #(HCLK_PERIOD - DRIVE_DELAY - SAMPLE_AHEAD) compare_cycle();
    end

    $display("ready compare: seed %0d, %0d cycles, %0d hresetn pulses, %0d in-reset checks", seed, cycles,
             reset_count, reset_check_count);
    $display("ready compare: %0d transfers, %0d wait cycles, %0d error responses, %0d held transfers served,",
             transfer_count, wait_count, error_count, held_count);
    $display("ready compare: %0d held flags dropped before the slave left reset", held_dropped_count);
    for (int kind = AT_EDGE; kind <= IN_RESET; kind++) begin
      $display("ready compare: %0d mismatches %s", mismatch_count[kind], kind_name(kind));
    end
    if (mismatch_count.sum() == 0) begin
      $display("PASS ready compare");
    end else begin
      $display("FAIL ready compare");
    end
    $finish;
  end

endmodule
