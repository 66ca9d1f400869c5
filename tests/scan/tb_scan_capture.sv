// Loads scan patterns, gives one capture edge and checks the first stages of the crossings.
`timescale 1ns/1ps
module tb_scan_capture;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 1024;
  localparam int MAX_PATTERNS = 64;
  localparam real SCAN_HALF = 25.0;
  localparam real SCAN_PERIOD = 2 * SCAN_HALF;

  logic        scan_clk = 1'b0;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  logic [31:0] ch_in = '0;
  wire  [15:0] scan_out;
  wire  [31:0] hrdata;
  wire         hreadyout;
  wire         hresp;
  wire  [31:0] irq;
  wire  [31:0] dma_req;
  wire  [31:0] ch_out;
  wire  [31:0] ch_oe;

  detmold_tpu dut (
    .core_clk(1'b0),
    .hclk(1'b0),
    .tb_clk(1'b0),
    .scan_clk(scan_clk),
    .core_rst_n(1'b1),
    .hresetn(1'b1),
    .tb_rst_n(1'b1),
    .scan_mode(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .hsel(1'b0),
    .haddr(14'h0000),
    .htrans(2'b00),
    .hwrite(1'b0),
    .hsize(3'd2),
    .hwdata(32'h0000_0000),
    .hready(1'b1),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .irq(irq),
    .dma_req(dma_req),
    .ch_out(ch_out),
    .ch_oe(ch_oe),
    .ch_in(ch_in)
  );

  // SCAN CLOCK
  always #SCAN_HALF scan_clk = ~scan_clk;

  // CAPTURE MAP
  typedef struct {
    int    pattern;
    string group;
    bit    from_pin;
    int    chain;
    int    position;
    int    source_chain;
    int    source_position;
    string name;
  } check_t;

  int                    lengths [CHAINS];
  int                    longest = 0;
  int                    patterns = 0;
  logic [MAX_LENGTH-1:0] loads [MAX_PATTERNS][CHAINS];
  logic [MAX_LENGTH-1:0] captured [MAX_PATTERNS][CHAINS];
  logic [31:0]           pins [MAX_PATTERNS];
  check_t                checks [$];

  task automatic read_map(string path);
    int file;
    int fields;
    int chains = -1;
    bit finished = 0;
    string keyword;
    check_t entry;

    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "FAIL cannot open capture map %s", path);
    for (int chain = 0; chain < CHAINS; chain++) lengths[chain] = 0;

    while (!finished) begin
      if ($fscanf(file, "%s", keyword) != 1) $fatal(1, "FAIL capture map %s ends without 'end'", path);
      case (keyword)
        "chains": begin
          fields = $fscanf(file, "%d", chains);
          if (fields != 1 || chains != CHAINS) $fatal(1, "FAIL capture map has %0d chains, bench has %0d", chains, CHAINS);
        end
        "length": begin
          int chain, length;
          fields = $fscanf(file, "%d %d", chain, length);
          if (fields != 2 || chain < 0 || chain >= CHAINS || length <= 0 || length > MAX_LENGTH)
            $fatal(1, "FAIL bad length line in %s", path);
          lengths[chain] = length;
          if (length > longest) longest = length;
        end
        "patterns": begin
          fields = $fscanf(file, "%d", patterns);
          if (fields != 1 || patterns <= 0 || patterns > MAX_PATTERNS) $fatal(1, "FAIL bad pattern count in %s", path);
          for (int pattern = 0; pattern < patterns; pattern++) begin
            pins[pattern] = 'x;
            for (int chain = 0; chain < CHAINS; chain++) loads[pattern][chain] = 'x;
          end
        end
        "load": begin
          int pattern, chain;
          logic [MAX_LENGTH-1:0] value;
          fields = $fscanf(file, "%d %d %h", pattern, chain, value);
          if (fields != 3 || pattern < 0 || pattern >= patterns || chain < 0 || chain >= CHAINS)
            $fatal(1, "FAIL bad load line in %s", path);
          loads[pattern][chain] = value;
        end
        "ch_in": begin
          int pattern;
          logic [31:0] value;
          fields = $fscanf(file, "%d %h", pattern, value);
          if (fields != 2 || pattern < 0 || pattern >= patterns) $fatal(1, "FAIL bad ch_in line in %s", path);
          pins[pattern] = value;
        end
        "flop": begin
          fields = $fscanf(file, "%d %s %d %d %d %d %s", entry.pattern, entry.group, entry.chain, entry.position,
                           entry.source_chain, entry.source_position, entry.name);
          entry.from_pin = 1'b0;
          if (fields != 7) $fatal(1, "FAIL bad flop check in %s", path);
          checks.push_back(entry);
        end
        "pin": begin
          fields = $fscanf(file, "%d %s %d %d %d %s", entry.pattern, entry.group, entry.chain, entry.position,
                           entry.source_position, entry.name);
          entry.from_pin = 1'b1;
          entry.source_chain = 0;
          if (fields != 6 || entry.source_position < 0 || entry.source_position > 31)
            $fatal(1, "FAIL bad pin check in %s", path);
          checks.push_back(entry);
        end
        "end": finished = 1;
        default: $fatal(1, "FAIL unknown line '%s' in capture map %s", keyword, path);
      endcase
    end
    $fclose(file);

    for (int chain = 0; chain < CHAINS; chain++)
      if (lengths[chain] == 0) $fatal(1, "FAIL no length for chain %0d in %s", chain, path);
    for (int pattern = 0; pattern < patterns; pattern++) begin
      if ($isunknown(pins[pattern])) $fatal(1, "FAIL no ch_in for pattern %0d", pattern);
      for (int chain = 0; chain < CHAINS; chain++)
        if ($isunknown(loads[pattern][chain])) $fatal(1, "FAIL no load for pattern %0d chain %0d", pattern, chain);
    end
    if (checks.size() == 0) $fatal(1, "FAIL capture map %s holds no checks", path);
    foreach (checks[i]) begin
      check_t check = checks[i];
      if (check.pattern < 0 || check.pattern >= patterns || check.chain < 0 || check.chain >= CHAINS
          || check.position < 0 || check.position >= lengths[check.chain])
        $fatal(1, "FAIL check of %s lies outside the chains", check.name);
      if (!check.from_pin && (check.source_chain < 0 || check.source_chain >= CHAINS
          || check.source_position < 0 || check.source_position >= lengths[check.source_chain]))
        $fatal(1, "FAIL source of %s lies outside the chains", check.name);
    end
  endtask

  // SHIFT
  // scan_in changes and scan_out is sampled while scan_clk is low. Position 0 is nearest scan_in.
  // Each pass loads one pattern, unloads the one captured before it and returns at its last edge.
  task automatic shift_pass(int load_pattern, int unload_pattern);
    for (int cycle = 0; cycle < longest; cycle++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int position = longest - 1 - cycle;
        automatic int tail = lengths[chain] - 1 - cycle;
        scan_in[chain] = (load_pattern >= 0 && position < lengths[chain]) ? loads[load_pattern][chain][position] : 1'b0;
        if (unload_pattern >= 0 && tail >= 0) captured[unload_pattern][chain][tail] = scan_out[chain];
      end
      @(posedge scan_clk);
    end
  endtask

  // CAPTURE
  // scan_en changes as the tester drives it, timed from the SCAN_CLK edges.
  // The default rise is one time step (1 ps) after the capture edge, because
  // a rise at the edge itself would race the flops in a zero-delay run.
  real se_fall = 10.0;   // ns after the last shift edge, the latest the tester may
  real se_rise = 0.001;  // ns after the capture edge

  task automatic capture(int pattern);
    fork
      #(se_fall) scan_en = 1'b0;
      #(SCAN_PERIOD + se_rise) scan_en = 1'b1;
    join_none
    @(negedge scan_clk) ch_in = pins[pattern];
    @(posedge scan_clk);
  endtask

  // COMPARE
  string groups [$];
  int    compared [string];
  int    mismatches [string];
  int    unknowns [string];
  bit    seen_zero [string];
  bit    seen_one [string];
  int    stage_count [string];
  int    mismatch_total = 0;
  int    unknown_total = 0;

  function automatic void compare();
    foreach (checks[i]) begin
      check_t check = checks[i];
      string stage = $sformatf("%0d.%0d", check.chain, check.position);
      logic expected;
      logic value;

      expected = check.from_pin ? pins[check.pattern][check.source_position]
                                : loads[check.pattern][check.source_chain][check.source_position];
      value = captured[check.pattern][check.chain][check.position];
      if (!compared.exists(check.group)) begin
        groups.push_back(check.group);
        compared[check.group] = 0;
        mismatches[check.group] = 0;
        unknowns[check.group] = 0;
      end
      compared[check.group]++;
      if (!stage_count.exists(stage)) stage_count[stage] = 0;
      stage_count[stage]++;

      if ($isunknown(value) || $isunknown(expected)) begin
        unknowns[check.group]++;
        $error("FAIL %s pattern %0d: captured %b, expected %b", check.name, check.pattern, value, expected);
      end else if (value !== expected) begin
        mismatches[check.group]++;
        $error("FAIL %s pattern %0d: captured %b, expected %b", check.name, check.pattern, value, expected);
      end else if (value) begin
        seen_one[{check.group, " ", check.name}] = 1'b1;
      end else begin
        seen_zero[{check.group, " ", check.name}] = 1'b1;
      end
    end
  endfunction

  function automatic int report();
    int failures = 0;
    foreach (groups[i]) begin
      string group = groups[i];
      int names [string];
      int one_sided = 0;
      foreach (checks[j])
        if (checks[j].group == group) names[checks[j].name] = 1;
      foreach (names[name])
        if (!(seen_zero.exists({group, " ", name}) && seen_one.exists({group, " ", name}))) one_sided++;
      $display("%s: %0d first stages, %0d bits compared, %0d mismatches, %0d unknown",
               group, names.num(), compared[group], mismatches[group], unknowns[group]);
      mismatch_total += mismatches[group];
      unknown_total += unknowns[group];
      failures += mismatches[group] + unknowns[group];
      if (one_sided > 0) begin
        $error("FAIL %s: %0d first stages never captured both 0 and 1", group, one_sided);
        failures++;
      end
    end
    return failures;
  endfunction

  initial begin
    string path;
    int failures;

    if (!$value$plusargs("map=%s", path)) $fatal(1, "FAIL no +map=FILE");
    void'($value$plusargs("se_fall_ns=%f", se_fall));
    void'($value$plusargs("se_rise_ns=%f", se_rise));
    if (se_fall <= 0.0 || se_fall >= SCAN_PERIOD + se_rise)
      $fatal(1, "FAIL scan_en must fall after the last shift edge and before it rises");
    read_map(path);
    $display("capture map: %0d patterns, %0d checks, longest chain %0d", patterns, checks.size(), longest);
    $display("scan_en: falls %+.3f ns from the last shift edge, rises %+.3f ns from the capture edge", se_fall, se_rise);

    for (int pattern = 0; pattern <= patterns; pattern++) begin
      shift_pass(pattern < patterns ? pattern : -1, pattern - 1);
      if (pattern < patterns) capture(pattern);
    end

    compare();
    failures = report();
    if (failures > 0)
      $fatal(1, "FAIL scan capture: %0d mismatches, %0d unknown, %0d failures in all over %0d first stages",
             mismatch_total, unknown_total, failures, stage_count.num());
    $display("PASS scan capture: %0d first stages checked", stage_count.num());
    $finish;
  end

endmodule
