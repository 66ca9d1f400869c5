// Four-state run of the netlist from X with quiet inputs, failing on any unknown control output after reset.
`timescale 1ns/1ps
module tb_xcheck;

  localparam real CORE_HALF = 6.329;
  localparam real SLOW_HALF = 25.0;
  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 400;

  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic tb_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic tb_rst_n = 1'b0;

  wire [15:0] scan_out;
  wire [31:0] hrdata;
  wire        hreadyout;
  wire        hresp;
  wire [31:0] irq;
  wire [31:0] dma_req;
  wire [31:0] ch_out;
  wire [31:0] ch_oe;

  detmold_tpu dut (
    .core_clk(core_clk),
    .hclk(hclk),
    .tb_clk(tb_clk),
    .scan_clk(scan_clk),
    .core_rst_n(core_rst_n),
    .hresetn(hresetn),
    .tb_rst_n(tb_rst_n),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'h0000),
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

  // CLOCKS
  // hclk toggles on every rising core edge, so its rising edges line up
  // with every second core edge.
  always #CORE_HALF core_clk = ~core_clk;
  always @(posedge core_clk) hclk <= ~hclk;
  always #SLOW_HALF tb_clk = ~tb_clk;
  always #(SLOW_HALF * 0.9) scan_clk = ~scan_clk;

  // CHECKS
  int samples = 0;
  int failures = 0;
  int hrdata_unknown = 0;

  task automatic check(string name, logic [31:0] value);
    if ($isunknown(value)) begin
      failures++;
      if (failures <= 20) $error("FAIL %s unknown at %0t ps: %h", name, $realtime, value);
    end
  endtask

  // A master samples hrdata only in the data phase of a read, and this run
  // makes no transfer, so an unknown hrdata is counted and not judged.
  task automatic sample();
    samples++;
    check("hreadyout", 32'(hreadyout));
    check("hresp", 32'(hresp));
    check("irq", irq);
    check("dma_req", dma_req);
    check("ch_out", ch_out);
    check("ch_oe", ch_oe);
    check("scan_out", 32'(scan_out));
    if ($isunknown(hrdata)) hrdata_unknown++;
  endtask

  // RESET AND RUN
  // The resets are released away from every clock edge, one after another.
  // Outputs are sampled on the falling core edge, where they have settled.
  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    #3.1 core_rst_n = 1'b1;
    @(posedge core_clk);
    #2.3 hresetn = 1'b1;
    @(posedge tb_clk);
    #7.0 tb_rst_n = 1'b1;
    repeat (RUN_CYCLES) begin
      @(negedge core_clk);
      sample();
    end

    $display("xcheck: %0d samples, %0d unknown control outputs, hrdata unknown in %0d idle samples (not judged)",
             samples, failures, hrdata_unknown);
    if (failures == 0) $display("PASS xcheck");
    else $error("FAIL xcheck: %0d unknown control outputs", failures);
    $finish;
  end

endmodule
