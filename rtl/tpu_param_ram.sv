// Parameter RAM of two 512x32 SRAM banks, 1,024 words.
module tpu_param_ram (
  input  logic        clk,
  input  logic        rst_n,
  // PORT 0: THREAD LOADS AND STORES, HOST WRITES
  input  logic        p0_en,
  input  logic        p0_we,
  input  logic [3:0]  p0_wmask,
  input  logic [9:0]  p0_addr,
  input  logic [31:0] p0_wdata,
  output logic [31:0] p0_rdata,
  // PORT 1: HOST READS
  input  logic        p1_en,
  input  logic [9:0]  p1_addr,
  output logic [31:0] p1_rdata
);

  // BANK SELECT
  logic [1:0]  p0_select;
  logic [1:0]  p1_select;
  logic        p0_bank;
  logic        p1_bank;
  logic [31:0] p0_dout [2];
  logic [31:0] p1_dout [2];
  logic        p1_due;       // port-1 data arrives in this cycle

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      p0_select[bank] = p0_en & rst_n & (p0_addr[9] == 1'(bank));
      p1_select[bank] = p1_en & rst_n & (p1_addr[9] == 1'(bank));
    end
  end

  // MACROS
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    tpu_sram_512x32 u_sram (
      .clk0(clk),
      .csb0(~p0_select[bank]),
      .web0(~p0_we),
      .wmask0(p0_wmask),
      .addr0(p0_addr[8:0]),
      .din0(p0_wdata),
      .dout0(p0_dout[bank]),
      .clk1(clk),
      .csb1(~p1_select[bank]),
      .addr1(p1_addr[8:0]),
      .dout1(p1_dout[bank])
    );
  end

  // READ DATA
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p0_bank <= 1'b0;
      p1_bank <= 1'b0;
      p1_due <= 1'b0;
    end else begin
      p1_due <= p1_en;
      if (p0_en) begin
        p0_bank <= p0_addr[9];
      end
      if (p1_en) begin
        p1_bank <= p1_addr[9];
      end
    end
  end

  assign p0_rdata = p0_dout[p0_bank];

  // HOST READ REGISTER
  // Port-1 data is registered on the rising edge after the read, next to the
  // macros, so the wire to the bridge gets a whole cycle instead of the half
  // after the falling edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_rdata <= '0;
    end else if (p1_due) begin
      p1_rdata <= p1_dout[p1_bank];
    end
  end

endmodule
