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
endmodule
