// Shifts a marked pattern through every scan chain and checks each scan_out against its chain length.
`timescale 1ns/1ps
module tb_scan_shift;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 1024;
  localparam int PATTERN_LENGTH = 64;
  localparam real SCAN_HALF = 25.0;

  logic scan_clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  wire  [31:0] hrdata;
  wire         hreadyout;
  wire         hresp;
  wire  [31:0] irq;
  wire  [31:0] dma_req;
  wire  [31:0] ch_out;
  wire  [31:0] ch_oe;

  // The functional clocks stay low, since scan_mode selects scan_clk at
  // every tree root. The resets stay released.
  detmold_tpu dut (
    .core_clk(1'b0),
    .hclk(1'b0),
    .tb_clk(1'b0),
    .scan_clk(scan_clk),
    .core_rst_n(1'b1),
    .hresetn(1'b1),
    .tb_rst_n(1'b1),
    .scan_mode(1'b1),
    .scan_en(1'b1),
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
    .ch_in(32'h0000_0000)
  );

  // CHAIN LENGTHS
  logic [15:0] lengths [CHAINS];
  int longest = 0;
  int flush = 0;

  initial begin
    string path;
    if (!$value$plusargs("lengths=%s", path)) $fatal(1, "FAIL no +lengths=FILE");
    for (int chain = 0; chain < CHAINS; chain++) lengths[chain] = 'x;
    $readmemh(path, lengths);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(lengths[chain]) || lengths[chain] == 0 || lengths[chain] > MAX_LENGTH)
        $fatal(1, "FAIL no usable length for chain %0d in %s", chain, path);
      if (lengths[chain] > longest) longest = lengths[chain];
    end
    flush = longest + 4;
  end

  // STREAM
  // Zeros flush the chains, then a marker (1101) and repeated 0011 follow.
  // A chain one flop longer or shorter moves the marker and fails.
  function automatic logic stream_bit(int cycle);
    int offset = cycle - flush;
    if (offset < 0) return 1'b0;
    if (offset < 4) return 4'b1011 >> offset;
    return 4'b1100 >> ((offset - 4) % 4);
  endfunction

  // SHIFT AND COMPARE
  // scan_in changes on the falling edge. After rising edge n the tail of a
  // chain of length L holds the bit shifted in before edge n - L + 1.
  int errors [CHAINS];
  int compared [CHAINS];

  initial begin
    int cycles;
    #1;
    cycles = flush + PATTERN_LENGTH + longest;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      compared[chain] = 0;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = {16{stream_bit(cycle)}};
      #SCAN_HALF scan_clk = 1'b1;
      #SCAN_HALF scan_clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int sent = cycle - lengths[chain] + 1;
        if (sent >= 0) begin
          compared[chain]++;
          if (scan_out[chain] !== stream_bit(sent)) begin
            errors[chain]++;
            if (errors[chain] <= 3)
              $error("FAIL chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                     scan_out[chain], stream_bit(sent));
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: length %4d, %4d bits compared, %0d mismatches",
               chain, lengths[chain], compared[chain], errors[chain]);
      if (errors[chain] > 0) $error("FAIL chain %0d", chain);
    end
    if (errors.sum() == 0) $display("PASS scan shift: %0d chains", CHAINS);
    $finish;
  end

endmodule
