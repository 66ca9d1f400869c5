// Thread scheduler: eligibility, three priority levels, round robin and starvation bounds.
module tpu_scheduler
  import tpu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  // CHANNEL STATE
  input  logic [NUM_CHANNELS-1:0] pending,
  input  logic [NUM_CHANNELS-1:0] enable,
  input  logic [1:0]              prio [NUM_CHANNELS],
  // END OF SERVICE FROM EX
  input  logic                    end_valid,
  input  logic [TID_W-1:0]        end_tid,
  // HOST REQUESTS
  input  logic                    cw_req,
  input  logic                    pw_req,
  input  logic                    chw_req,
  input  logic [TID_W-1:0]        chw_chan,
  input  logic                    cw_done,
  input  logic                    pw_done,
  input  logic                    chw_done,
  // GRANT INTO FE
  output logic                    fe_valid,
  output logic [TID_W-1:0]        fe_tid,
  output logic                    fe_start,
  output logic                    fe_host,
  output logic [NUM_CHANNELS-1:0] inflight,
  output logic [NUM_CHANNELS-1:0] running,
  output logic                    issued
);
endmodule
