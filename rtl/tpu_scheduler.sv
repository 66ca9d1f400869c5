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

  localparam int N = NUM_CHANNELS;
  localparam int LOW = 0;
  localparam int MIDDLE = 1;
  localparam int HIGH = 2;
  localparam logic [2:0] STARVED = 3'd6;
  localparam logic [3:0] HOST_WAIT = 4'd8;

  // Bit i is set when a set bit of the argument lies below i. For the first
  // set bit g this is exactly the thermometer of threads after g, which is
  // the next round-robin mask, so the encoder and the pointer share one tree.
  function automatic logic [N-1:0] after_first(input logic [N-1:0] bits);
    logic [N-1:0] span;
    span = bits;
    for (int step = 1; step < N; step = step * 2) begin
      span = span | (span << step);
    end
    return span << 1;
  endfunction

  function automatic logic [TID_W-1:0] encode(input logic [N-1:0] onehot);
    logic [TID_W-1:0] index;
    index = '0;
    for (int i = 0; i < N; i++) begin
      index = index | (onehot[i] ? TID_W'(i) : '0);
    end
    return index;
  endfunction

  function automatic logic [N-1:0] decode(input logic valid, input logic [TID_W-1:0] index);
    logic [N-1:0] onehot;
    onehot = '0;
    onehot[index] = valid;
    return onehot;
  endfunction

  // ELIGIBILITY
  logic [N-1:0] host_mask;
  logic [N-1:0] eligible;
  logic [N-1:0] level_eligible [3];
  logic [2:0]   level_any;

  always_comb begin
    host_mask = decode(chw_req, chw_chan);
    eligible = (running | pending) & enable & ~inflight & ~host_mask;
    for (int k = 0; k < N; k++) begin
      level_eligible[HIGH][k] = eligible[k] & prio[k][1];
      level_eligible[MIDDLE][k] = eligible[k] & (prio[k] == 2'd1);
      level_eligible[LOW][k] = eligible[k] & (prio[k] == 2'd0);
    end
    for (int level = 0; level < 3; level++) begin
      level_any[level] = |level_eligible[level];
    end
  end

  // ROUND ROBIN PER LEVEL
  logic [N-1:0]       after_last [3];
  logic [N-1:0]       candidate [3];
  logic [N-1:0]       candidate_after [3];
  logic [TID_W-1:0]   candidate_tid [3];
  logic [2:0]         candidate_start;

  for (genvar level = 0; level < 3; level++) begin : g_level
    logic [N-1:0] masked;
    logic [N-1:0] masked_after;
    logic [N-1:0] masked_first;
    logic [N-1:0] plain_after;
    logic [N-1:0] plain_first;
    logic         use_masked;

    always_comb begin
      masked = level_eligible[level] & after_last[level];
      masked_after = after_first(masked);
      masked_first = masked & ~masked_after;
      plain_after = after_first(level_eligible[level]);
      plain_first = level_eligible[level] & ~plain_after;
      use_masked = |masked;

      candidate[level] = use_masked ? masked_first : plain_first;
      candidate_after[level] = use_masked ? masked_after : plain_after;
      candidate_tid[level] = use_masked ? encode(masked_first) : encode(plain_first);
      candidate_start[level] = |(candidate[level] & ~running);
    end
  end

  // LEVEL CHOICE
  logic [2:0]       middle_count;
  logic [2:0]       low_count;
  logic [3:0]       host_count;
  logic             take_middle_starved;
  logic             take_low_starved;
  logic             take_forced;
  logic             take_normal;
  logic [2:0]       take;
  logic             take_code;
  logic             grant_valid;
  logic             grant_host;
  logic             grant_start;
  logic [TID_W-1:0] grant_tid;
  logic [N-1:0]     grant_onehot;
  logic             host_open;
  logic             host_done;

  always_comb begin
    take_middle_starved = (middle_count >= STARVED) & level_any[MIDDLE];
    take_low_starved = (low_count >= STARVED) & level_any[LOW] & ~take_middle_starved;
    take_forced = (host_count >= HOST_WAIT) & ~take_middle_starved & ~take_low_starved;
    take_normal = ~take_middle_starved & ~take_low_starved & ~take_forced;

    take[HIGH] = take_normal & level_any[HIGH];
    take[MIDDLE] = take_middle_starved | (take_normal & ~level_any[HIGH] & level_any[MIDDLE]);
    take[LOW] = take_low_starved | (take_normal & ~level_any[HIGH] & ~level_any[MIDDLE] & level_any[LOW]);

    // A slot already in FE serves the waiting code write this cycle.
    take_code = take_normal & ~(|level_any) & cw_req & ~cw_done;

    grant_valid = |take;
    grant_host = take_forced | take_code;
    grant_tid = '0;
    grant_onehot = '0;
    grant_start = 1'b0;
    for (int level = 0; level < 3; level++) begin
      grant_tid = grant_tid | (take[level] ? candidate_tid[level] : '0);
      grant_onehot = grant_onehot | (take[level] ? candidate[level] : '0);
      grant_start = grant_start | (take[level] & candidate_start[level]);
    end

    host_open = cw_req | pw_req | chw_req;
    host_done = cw_done | pw_done | chw_done;
  end

  // STARVATION AND HOST WAIT COUNTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      middle_count <= '0;
      low_count <= '0;
      host_count <= '0;
    end else begin
      if (take[MIDDLE] || !level_any[MIDDLE]) begin
        middle_count <= '0;
      end else if (take[HIGH] && middle_count < STARVED) begin
        middle_count <= middle_count + 3'd1;
      end

      if (take[LOW] || !level_any[LOW]) begin
        low_count <= '0;
      end else if ((take[HIGH] || take[MIDDLE]) && low_count < STARVED) begin
        low_count <= low_count + 3'd1;
      end

      if (host_done || grant_host || !host_open) begin
        host_count <= '0;
      end else if (host_count < HOST_WAIT) begin
        host_count <= host_count + 4'd1;
      end
    end
  end

  // ROUND-ROBIN POINTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int level = 0; level < 3; level++) begin
        after_last[level] <= '0;
      end
    end else begin
      for (int level = 0; level < 3; level++) begin
        if (take[level]) begin
          after_last[level] <= candidate_after[level];
        end
      end
    end
  end

  // GRANT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fe_valid <= 1'b0;
      fe_tid <= '0;
      fe_start <= 1'b0;
      fe_host <= 1'b0;
    end else begin
      fe_valid <= grant_valid;
      fe_tid <= grant_tid;
      fe_start <= grant_start;
      fe_host <= grant_host;
    end
  end

  assign issued = fe_valid;

  // THREADS IN FLIGHT
  // The grant shift mirrors the pipeline, so that the thread leaving ME is
  // known here without a path back from the pipeline.
  logic [3:0]       stage_valid;
  logic [TID_W-1:0] stage_tid [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      for (int stage = 0; stage < 4; stage++) begin
        stage_tid[stage] <= '0;
      end
      inflight <= '0;
    end else begin
      stage_valid <= {stage_valid[2:0], fe_valid};
      stage_tid[0] <= fe_tid;
      for (int stage = 1; stage < 4; stage++) begin
        stage_tid[stage] <= stage_tid[stage-1];
      end
      inflight <= (inflight & ~decode(stage_valid[3], stage_tid[3])) | grant_onehot;
    end
  end

  // RUNNING FLAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= '0;
    end else begin
      running <= (running | grant_onehot) & ~decode(end_valid, end_tid);
    end
  end

endmodule
