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
endmodule
