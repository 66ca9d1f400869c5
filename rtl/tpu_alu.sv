// 24-bit ALU with adder, logic, shifter and compares.
module tpu_alu
  import tpu_pkg::*;
(
  input  logic [4:0]        op,
  input  logic [DATA_W-1:0] a,
  input  logic [DATA_W-1:0] b,
  output logic [DATA_W-1:0] result
);

  // ADDER AND COMPARES
  logic              subtract;
  logic [DATA_W:0]   sum;
  logic              below_unsigned;
  logic              below_signed;
  logic              reached;

  always_comb begin
    subtract = (op != OP_ADD);
    sum = {1'b0, a} + {1'b0, b ^ {DATA_W{subtract}}} + {{DATA_W{1'b0}}, subtract};
    below_unsigned = ~sum[DATA_W];
    below_signed = (a[DATA_W-1] != b[DATA_W-1]) ? a[DATA_W-1] : sum[DATA_W-1];
    reached = ~sum[DATA_W-1];
  end

  // SHIFTER
  // Shifts of 24 to 31 need no special case: the shifted-out word is all
  // zero, and the fill mask is then all ones.
  logic [4:0]        amount;
  logic              fill;
  logic [DATA_W-1:0] shift_left;
  logic [DATA_W-1:0] shift_right;

  always_comb begin
    amount = b[4:0];
    fill = (op == OP_SRA) & a[DATA_W-1];
    shift_left = a << amount;
    shift_right = (a >> amount) | ({DATA_W{fill}} & ~({DATA_W{1'b1}} >> amount));
  end

  // RESULT SELECT
  always_comb begin
    case (op)
      OP_ADD: result = sum[DATA_W-1:0];
      OP_SUB: result = sum[DATA_W-1:0];
      OP_AND: result = a & b;
      OP_OR: result = a | b;
      OP_XOR: result = a ^ b;
      OP_SLL: result = shift_left;
      OP_SRL: result = shift_right;
      OP_SRA: result = shift_right;
      OP_SLT: result = {{(DATA_W-1){1'b0}}, below_signed};
      OP_SLTU: result = {{(DATA_W-1){1'b0}}, below_unsigned};
      OP_TGE: result = {{(DATA_W-1){1'b0}}, reached};
      default: result = '0;
    endcase
  end

endmodule
