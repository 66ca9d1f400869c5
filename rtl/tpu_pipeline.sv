// Six-stage barrel pipeline from fetch to register write-back.
module tpu_pipeline
  import tpu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  // GRANT FROM THE SCHEDULER
  input  logic                    fe_valid,
  input  logic [TID_W-1:0]        fe_tid,
  input  logic                    fe_start,
  input  logic                    fe_host,
  input  logic [NUM_CHANNELS-1:0] inflight,
  output logic                    end_valid,
  output logic [TID_W-1:0]        end_tid,
  // CHANNEL REGISTERS
  input  logic [PC_W-1:0]         entry [NUM_CHANNELS],
  output logic [TID_W-1:0]        rd_chan,
  output logic [3:0]              rd_idx,
  input  logic [DATA_W-1:0]       rd_data,
  output logic                    wr_en,
  output logic [TID_W-1:0]        wr_chan,
  output logic [3:0]              wr_idx,
  output logic [31:0]             wr_data,
  // CODE STORE PORT 0
  output logic                    cs_en,
  output logic                    cs_we,
  output logic [3:0]              cs_wmask,
  output logic [PC_W-1:0]         cs_addr,
  output logic [31:0]             cs_wdata,
  input  logic [31:0]             cs_rdata,
  // REGISTER BANKS
  output logic                    rb_a_en,
  output logic [7:0]              rb_a_addr,
  input  logic [31:0]             rb_a_rdata,
  output logic                    rb_b_en,
  output logic [7:0]              rb_b_addr,
  input  logic [31:0]             rb_b_rdata,
  output logic                    rb_w_en,
  output logic [7:0]              rb_w_addr,
  output logic [31:0]             rb_w_data,
  // PRAM PORT 0
  output logic                    pr_en,
  output logic                    pr_we,
  output logic [3:0]              pr_wmask,
  output logic [9:0]              pr_addr,
  output logic [31:0]             pr_wdata,
  input  logic [31:0]             pr_rdata,
  output logic                    pr_wr_active,
  output logic [9:0]              pr_wr_addr,
  // HOST WRITES
  input  logic                    cw_req,
  input  logic [PC_W-1:0]         cw_addr,
  input  logic [31:0]             cw_data,
  input  logic [3:0]              cw_wmask,
  output logic                    cw_done,
  input  logic                    pw_req,
  input  logic [9:0]              pw_addr,
  input  logic [31:0]             pw_data,
  input  logic [3:0]              pw_wmask,
  output logic                    pw_done,
  input  logic                    chw_req,
  input  logic [TID_W-1:0]        chw_chan,
  input  logic [3:0]              chw_idx,
  input  logic [31:0]             chw_data,
  output logic                    chw_done
);

  // FE: PROGRAM COUNTER AND FETCH
  logic [PC_W-1:0] pc_table [NUM_CHANNELS];
  logic [PC_W-1:0] fe_pc;
  logic            code_write;

  always_comb begin
    fe_pc = fe_start ? entry[fe_tid] : pc_table[fe_tid];
    code_write = fe_host & cw_req;
    cs_en = fe_valid | code_write;
    cs_we = code_write;
    cs_wmask = cw_wmask;
    cs_addr = code_write ? cw_addr : fe_pc;
    cs_wdata = cw_data;
    cw_done = code_write;
  end

  // DE: REGISTER READ
  logic             de_valid;
  logic [TID_W-1:0] de_tid;
  logic [PC_W-1:0]  de_pc;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      de_valid <= 1'b0;
      de_tid <= '0;
      de_pc <= '0;
    end else begin
      de_valid <= fe_valid;
      de_tid <= fe_tid;
      de_pc <= fe_pc;
    end
  end

  assign rb_a_en = de_valid;
  assign rb_a_addr = {de_tid, cs_rdata[23:21]};
  assign rb_b_en = de_valid;
  assign rb_b_addr = {de_tid, cs_rdata[19:17]};

  // OP: DECODE AND OPERANDS
  logic             op_valid;
  logic [TID_W-1:0] op_tid;
  logic [PC_W-1:0]  op_pc;
  logic [31:0]      op_instr;
  logic             op_b_lui;     // operand B select, decoded in DE
  logic             op_b_imm;
  logic             op_b_rs1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      op_tid <= '0;
      op_pc <= '0;
      op_instr <= '0;
      op_b_lui <= 1'b0;
      op_b_imm <= 1'b0;
      op_b_rs1 <= 1'b0;
    end else begin
      op_valid <= de_valid;
      op_tid <= de_tid;
      op_pc <= de_pc;
      if (de_valid) begin
        op_instr <= cs_rdata;
        op_b_lui <= cs_rdata[31:27] == OP_LUI;
        op_b_imm <= cs_rdata[31:27] <= OP_TGE && cs_rdata[20];
        op_b_rs1 <= cs_rdata[31:27] == OP_WRC;
      end
    end
  end

  logic [4:0]        op_code;
  logic [2:0]        op_cond;
  logic              op_is_alu;
  logic              op_is_lui;
  logic              op_is_ld;
  logic              op_is_st;
  logic              op_is_rdc;
  logic              op_is_wrc;
  logic              op_is_br;
  logic              op_is_end;
  logic [4:0]        op_alu_op;
  logic [DATA_W-1:0] op_a;
  logic [DATA_W-1:0] op_b;

  always_comb begin
    op_code = op_instr[31:27];
    op_cond = op_instr[26:24];
    op_is_alu = (op_code <= OP_TGE);
    op_is_lui = (op_code == OP_LUI);
    op_is_ld = (op_code == OP_LD);
    op_is_st = (op_code == OP_ST);
    op_is_rdc = (op_code == OP_RDC);
    op_is_wrc = (op_code == OP_WRC);
    op_is_br = (op_code == OP_BR);
    op_is_end = (op_code == OP_END);

    // Branches compare through the ALU: XOR gives equality, the compare
    // operations give the ordered conditions in bit 0.
    op_alu_op = op_code;
    if (op_is_br) begin
      case (op_cond)
        COND_EQ: op_alu_op = OP_XOR;
        COND_NE: op_alu_op = OP_XOR;
        COND_LT: op_alu_op = OP_SLT;
        COND_GE: op_alu_op = OP_SLT;
        COND_LTU: op_alu_op = OP_SLTU;
        COND_GEU: op_alu_op = OP_SLTU;
        default: op_alu_op = OP_TGE;
      endcase
    end

    // WRC passes RS1 through operand B to the channel write in ME
    op_a = rb_a_rdata[DATA_W-1:0];
    if (op_b_lui) begin
      op_b = {op_instr[11:0], 12'h000};
    end else if (op_b_rs1) begin
      op_b = rb_a_rdata[DATA_W-1:0];
    end else if (op_b_imm) begin
      op_b = {{(DATA_W-20){op_instr[19]}}, op_instr[19:0]};
    end else begin
      op_b = rb_b_rdata[DATA_W-1:0];
    end
  end

  assign rd_chan = op_tid;
  assign rd_idx = op_instr[3:0];

  // EX: ALU, BRANCH AND PRAM ACCESS
  logic              ex_valid;
  logic [TID_W-1:0]  ex_tid;
  logic [PC_W-1:0]   ex_pc;
  logic [4:0]        ex_alu_op;
  logic [2:0]        ex_rd;
  logic [10:0]       ex_low;
  logic [DATA_W-1:0] ex_a;
  logic [DATA_W-1:0] ex_b;
  logic              ex_pass_b;
  logic              ex_rdc;
  logic              ex_writes_rd;
  logic              ex_ld;
  logic              ex_st;
  logic              ex_wrc;
  logic              ex_br;
  logic              ex_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ex_valid <= 1'b0;
      ex_tid <= '0;
      ex_pc <= '0;
      ex_alu_op <= '0;
      ex_rd <= '0;
      ex_low <= '0;
      ex_a <= '0;
      ex_b <= '0;
      ex_pass_b <= 1'b0;
      ex_rdc <= 1'b0;
      ex_writes_rd <= 1'b0;
      ex_ld <= 1'b0;
      ex_st <= 1'b0;
      ex_wrc <= 1'b0;
      ex_br <= 1'b0;
      ex_end <= 1'b0;
    end else begin
      ex_valid <= op_valid;
      ex_tid <= op_tid;
      ex_pc <= op_pc;
      ex_alu_op <= op_alu_op;
      ex_rd <= op_instr[26:24];
      ex_low <= op_instr[10:0];
      if (op_valid) begin
        ex_a <= op_a;
        ex_b <= op_b;
      end
      ex_pass_b <= op_is_lui | op_is_wrc;
      ex_rdc <= op_is_rdc;
      ex_writes_rd <= op_valid & (op_is_alu | op_is_lui | op_is_ld | op_is_rdc);
      ex_ld <= op_valid & op_is_ld;
      ex_st <= op_valid & op_is_st;
      ex_wrc <= op_valid & op_is_wrc;
      ex_br <= op_valid & op_is_br;
      ex_end <= op_valid & op_is_end;
    end
  end

  logic [DATA_W-1:0] alu_result;
  logic [DATA_W-1:0] ex_result;
  logic              alu_zero;
  logic              condition;
  logic [PC_W-1:0]   next_pc;

  tpu_alu u_alu (
    .op(ex_alu_op),
    .a(ex_a),
    .b(ex_b),
    .result(alu_result)
  );

  // RDC bypasses the ALU with the event unit's read register, loaded at the
  // end of OP, so the wire from the channels has a whole cycle into ME.
  always_comb begin
    if (ex_rdc) begin
      ex_result = rd_data;
    end else if (ex_pass_b) begin
      ex_result = ex_b;
    end else begin
      ex_result = alu_result;
    end
    alu_zero = (alu_result == '0);
    case (ex_rd)
      COND_EQ: condition = alu_zero;
      COND_NE: condition = ~alu_zero;
      COND_GE: condition = ~alu_result[0];
      COND_GEU: condition = ~alu_result[0];
      COND_ALWAYS: condition = 1'b1;
      default: condition = alu_result[0];
    endcase
    next_pc = (ex_br && condition) ? ex_low : ex_pc + 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < NUM_CHANNELS; k++) begin
        pc_table[k] <= '0;
      end
    end else if (ex_valid) begin
      pc_table[ex_tid] <= next_pc;
    end
  end

  assign end_valid = ex_end;
  assign end_tid = ex_tid;

  // Port 0 goes to a host write only when EX holds no LD or ST, so no
  // thread access is ever delayed by the host.
  logic thread_pram;
  logic host_pram;

  always_comb begin
    thread_pram = ex_ld | ex_st;
    host_pram = pw_req & ~thread_pram;
    pr_en = thread_pram | host_pram;
    pr_we = ex_st | host_pram;
    pr_wmask = host_pram ? pw_wmask : 4'hf;
    pr_addr = host_pram ? pw_addr : ex_a[9:0] + ex_low[9:0];
    pr_wdata = host_pram ? pw_data : {8'h00, ex_b};
    pr_wr_active = pr_we;
    pr_wr_addr = pr_addr;
    pw_done = host_pram;
  end

  // ME: LOAD DATA AND CHANNEL WRITE
  logic [TID_W-1:0]  me_tid;
  logic [2:0]        me_rd;
  logic [3:0]        me_idx;
  logic [DATA_W-1:0] me_value;
  logic              me_writes_rd;
  logic              me_ld;
  logic              me_wrc;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      me_tid <= '0;
      me_rd <= '0;
      me_idx <= '0;
      me_value <= '0;
      me_writes_rd <= 1'b0;
      me_ld <= 1'b0;
      me_wrc <= 1'b0;
    end else begin
      me_tid <= ex_tid;
      me_rd <= ex_rd;
      me_idx <= ex_low[3:0];
      if (ex_valid) begin
        me_value <= ex_result;
      end
      me_writes_rd <= ex_writes_rd;
      me_ld <= ex_ld;
      me_wrc <= ex_wrc;
    end
  end

  logic              host_channel;
  logic [DATA_W-1:0] me_result;

  always_comb begin
    host_channel = chw_req & ~me_wrc & ~inflight[chw_chan];
    wr_en = me_wrc | host_channel;
    wr_chan = host_channel ? chw_chan : me_tid;
    wr_idx = host_channel ? chw_idx : me_idx;
    wr_data = host_channel ? chw_data : {8'h00, me_value};
    chw_done = host_channel;
    me_result = me_ld ? pr_rdata[DATA_W-1:0] : me_value;
  end

  // WB: REGISTER WRITE
  logic             wb_en;
  logic [7:0]       wb_addr;
  logic [DATA_W-1:0] wb_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_en <= 1'b0;
      wb_addr <= '0;
      wb_data <= '0;
    end else begin
      wb_en <= me_writes_rd;
      wb_addr <= {me_tid, me_rd};
      if (me_writes_rd) begin
        wb_data <= me_result;
      end
    end
  end

  assign rb_w_en = wb_en;
  assign rb_w_addr = wb_addr;
  assign rb_w_data = {8'h00, wb_data};

  // Threads see 24-bit values, and RS1 and the I bit are taken from the code
  // store word in DE.
  logic unused_bits;

  assign unused_bits = ^{rb_a_rdata[31:DATA_W], rb_b_rdata[31:DATA_W], pr_rdata[31:DATA_W], op_instr[23:20]};

endmodule
