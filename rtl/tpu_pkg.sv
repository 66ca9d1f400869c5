// Shared sizes, opcodes and register indices of the timer processing unit.
package tpu_pkg;

  // SIZES
  localparam int NUM_CHANNELS = 32;
  localparam int TID_W = 5;
  localparam int PC_W = 11;
  localparam int TIME_W = 24;
  localparam int DATA_W = 24;

  // OPCODES
  localparam logic [4:0] OP_ADD = 5'h00;
  localparam logic [4:0] OP_SUB = 5'h01;
  localparam logic [4:0] OP_AND = 5'h02;
  localparam logic [4:0] OP_OR = 5'h03;
  localparam logic [4:0] OP_XOR = 5'h04;
  localparam logic [4:0] OP_SLL = 5'h05;
  localparam logic [4:0] OP_SRL = 5'h06;
  localparam logic [4:0] OP_SRA = 5'h07;
  localparam logic [4:0] OP_SLT = 5'h08;
  localparam logic [4:0] OP_SLTU = 5'h09;
  localparam logic [4:0] OP_TGE = 5'h0A;
  localparam logic [4:0] OP_LUI = 5'h10;
  localparam logic [4:0] OP_LD = 5'h11;
  localparam logic [4:0] OP_ST = 5'h12;
  localparam logic [4:0] OP_RDC = 5'h13;
  localparam logic [4:0] OP_WRC = 5'h14;
  localparam logic [4:0] OP_BR = 5'h15;
  localparam logic [4:0] OP_END = 5'h16;

  // BRANCH CONDITIONS
  localparam logic [2:0] COND_EQ = 3'd0;
  localparam logic [2:0] COND_NE = 3'd1;
  localparam logic [2:0] COND_LT = 3'd2;
  localparam logic [2:0] COND_GE = 3'd3;
  localparam logic [2:0] COND_LTU = 3'd4;
  localparam logic [2:0] COND_GEU = 3'd5;
  localparam logic [2:0] COND_TGE = 3'd6;
  localparam logic [2:0] COND_ALWAYS = 3'd7;

  // CHANNEL REGISTER INDICES
  localparam logic [3:0] CH_CTRL = 4'd0;
  localparam logic [3:0] CH_STATUS = 4'd1;
  localparam logic [3:0] CH_MATCHA = 4'd2;
  localparam logic [3:0] CH_MATCHB = 4'd3;
  localparam logic [3:0] CH_CAPTA = 4'd4;
  localparam logic [3:0] CH_CAPTB = 4'd5;
  localparam logic [3:0] CH_HOSTREQ = 4'd6;
  localparam logic [3:0] CH_OUTCTL = 4'd7;
  localparam logic [3:0] CH_TIME = 4'd8;
  localparam logic [3:0] CH_ENTRY = 4'd9;

  // GLOBAL REGISTER INDICES
  localparam logic [8:0] GL_ID = 9'd0;
  localparam logic [8:0] GL_TBCTRL = 9'd1;
  localparam logic [8:0] GL_TBSTAT = 9'd2;
  localparam logic [8:0] GL_TIME = 9'd3;
  localparam logic [8:0] GL_IRQ_STATUS = 9'd4;
  localparam logic [8:0] GL_IRQ_ENABLE = 9'd5;
  localparam logic [8:0] GL_DMA_STATUS = 9'd6;
  localparam logic [8:0] GL_DMA_ENABLE = 9'd7;
  localparam logic [8:0] GL_RUNNING = 9'd8;
  localparam logic [8:0] GL_PENDING = 9'd9;
  localparam logic [8:0] GL_ISSUE_SNAP = 9'd10;
  localparam logic [8:0] GL_CYCLE_SNAP = 9'd11;
  localparam logic [8:0] GL_PERF_SNAP = 9'd12;

  localparam logic [31:0] BLOCK_ID = 32'h5450_0120;

endpackage
