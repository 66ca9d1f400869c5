// Thread register banks A and B, written alike and read one operand each.
module tpu_reg_banks (
  input  logic        clk,
  input  logic        w_en,
  input  logic [7:0]  w_addr,
  input  logic [31:0] w_data,
  input  logic        a_en,
  input  logic [7:0]  a_addr,
  output logic [31:0] a_rdata,
  input  logic        b_en,
  input  logic [7:0]  b_addr,
  output logic [31:0] b_rdata
);

  // Port 0 only writes, so its read data is left unused.
  logic [31:0] unused_dout_a;
  logic [31:0] unused_dout_b;

  // BANK A
  tpu_sram_256x32 u_bank_a (
    .clk0(clk),
    .csb0(~w_en),
    .web0(1'b0),
    .wmask0(4'hf),
    .addr0(w_addr),
    .din0(w_data),
    .dout0(unused_dout_a),
    .clk1(clk),
    .csb1(~a_en),
    .addr1(a_addr),
    .dout1(a_rdata)
  );

  // BANK B
  tpu_sram_256x32 u_bank_b (
    .clk0(clk),
    .csb0(~w_en),
    .web0(1'b0),
    .wmask0(4'hf),
    .addr0(w_addr),
    .din0(w_data),
    .dout0(unused_dout_b),
    .clk1(clk),
    .csb1(~b_en),
    .addr1(b_addr),
    .dout1(b_rdata)
  );

endmodule
