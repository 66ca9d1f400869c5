// Code store of four 512x32 SRAM banks, 2,048 instructions.
module tpu_code_store (
  input  logic        clk,
  input  logic        rst_n,
  // PORT 0: FETCH AND HOST WRITES
  input  logic        p0_en,
  input  logic        p0_we,
  input  logic [3:0]  p0_wmask,
  input  logic [10:0] p0_addr,
  input  logic [31:0] p0_wdata,
  output logic [31:0] p0_rdata,
  // PORT 1: HOST READS
  input  logic        p1_en,
  input  logic [10:0] p1_addr,
  output logic [31:0] p1_rdata
);
endmodule
