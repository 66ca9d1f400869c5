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
endmodule
