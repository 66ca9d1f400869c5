// 24-bit ALU with adder, logic, shifter and compares.
module tpu_alu
  import tpu_pkg::*;
(
  input  logic [4:0]        op,
  input  logic [DATA_W-1:0] a,
  input  logic [DATA_W-1:0] b,
  output logic [DATA_W-1:0] result
);
endmodule
