// Instruction-set, channel and scheduler reference model of the timer processing unit.
package tpu_model_pkg;

  import tpu_pkg::*;

  // ENCODING
  function automatic logic [31:0] asm_r(logic [4:0] op, int rd, int rs1, int rs2);
    return {op, 3'(rd), 3'(rs1), 1'b0, 3'(rs2), 17'd0};
  endfunction

  function automatic logic [31:0] asm_i(logic [4:0] op, int rd, int rs1, int imm);
    return {op, 3'(rd), 3'(rs1), 1'b1, 20'(imm)};
  endfunction

  function automatic logic [31:0] asm_lui(int rd, int imm12);
    return {OP_LUI, 3'(rd), 3'd0, 9'd0, 12'(imm12)};
  endfunction

  function automatic logic [31:0] asm_ld(int rd, int rs1, int offset);
    return {OP_LD, 3'(rd), 3'(rs1), 11'd0, 10'(offset)};
  endfunction

  function automatic logic [31:0] asm_st(int rs2, int rs1, int offset);
    return {OP_ST, 3'd0, 3'(rs1), 1'b0, 3'(rs2), 7'd0, 10'(offset)};
  endfunction

  function automatic logic [31:0] asm_rdc(int rd, logic [3:0] index);
    return {OP_RDC, 3'(rd), 3'd0, 17'd0, index};
  endfunction

  function automatic logic [31:0] asm_wrc(int rs1, logic [3:0] index);
    return {OP_WRC, 3'd0, 3'(rs1), 17'd0, index};
  endfunction

  function automatic logic [31:0] asm_br(logic [2:0] cond, int rs1, int rs2, int target);
    return {OP_BR, cond, 3'(rs1), 1'b0, 3'(rs2), 6'd0, 11'(target)};
  endfunction

  function automatic logic [31:0] asm_end();
    return {OP_END, 27'd0};
  endfunction

  // Loads a 24-bit constant in two instructions.
  function automatic logic [63:0] asm_const(int rd, logic [23:0] value);
    logic [23:0] low;
    logic [23:0] high;
    low = {{12{value[11]}}, value[11:0]};
    high = value - low;
    return {asm_lui(rd, int'(high[23:12])), asm_i(OP_ADD, rd, rd, int'(low[19:0]))};
  endfunction

  // ARITHMETIC
  function automatic logic reached(logic [23:0] a, logic [23:0] b);
    logic [23:0] diff;
    diff = a - b;
    return !diff[23];
  endfunction

  function automatic logic [23:0] alu(logic [4:0] op, logic [23:0] a, logic [23:0] b);
    case (op)
      OP_ADD: return a + b;
      OP_SUB: return a - b;
      OP_AND: return a & b;
      OP_OR: return a | b;
      OP_XOR: return a ^ b;
      OP_SLL: return (b[4:0] >= 24) ? 24'd0 : a << b[4:0];
      OP_SRL: return (b[4:0] >= 24) ? 24'd0 : a >> b[4:0];
      OP_SRA: return (b[4:0] >= 24) ? {24{a[23]}} : 24'($signed(a) >>> b[4:0]);
      OP_SLT: return {23'd0, $signed(a) < $signed(b)};
      OP_SLTU: return {23'd0, a < b};
      OP_TGE: return {23'd0, reached(a, b)};
      default: return 24'd0;
    endcase
  endfunction

  function automatic logic branch_taken(logic [2:0] cond, logic [23:0] a, logic [23:0] b);
    case (cond)
      COND_EQ: return a == b;
      COND_NE: return a != b;
      COND_LT: return $signed(a) < $signed(b);
      COND_GE: return $signed(a) >= $signed(b);
      COND_LTU: return a < b;
      COND_GEU: return a >= b;
      COND_TGE: return reached(a, b);
      default: return 1'b1;
    endcase
  endfunction

  function automatic logic apply_action(logic out, logic [1:0] action);
    case (action)
      2'd1: return 1'b1;
      2'd2: return 1'b0;
      2'd3: return !out;
      default: return out;
    endcase
  endfunction

  // Host-visible part of a channel register write.
  function automatic logic [31:0] channel_mask(logic [3:0] index);
    case (index)
      CH_CTRL: return 32'h0000_7fff;
      CH_MATCHA: return 32'h00ff_ffff;
      CH_MATCHB: return 32'h00ff_ffff;
      CH_ENTRY: return 32'h0000_07ff;
      default: return 32'd0;
    endcase
  endfunction

  // THREADS AND MEMORIES
  class tpu_model;

    logic [31:0] code [2048];
    logic [31:0] pram [1024];
    logic [31:0] chan [32][16];
    logic [23:0] regs [32][8];
    logic [10:0] pc [32];
    int          toggles [32];
    int          irq_sets [32];

    function new();
      foreach (code[i]) code[i] = 32'd0;
      foreach (pram[i]) pram[i] = 32'd0;
      foreach (chan[i, j]) chan[i][j] = 32'd0;
      foreach (regs[i, j]) regs[i][j] = 24'd0;
      foreach (pc[i]) pc[i] = 11'd0;
      foreach (toggles[i]) toggles[i] = 0;
      foreach (irq_sets[i]) irq_sets[i] = 0;
    endfunction

    function void channel_write(int k, logic [3:0] index, logic [31:0] value);
      case (index)
        CH_CTRL: chan[k][CH_CTRL] = value & channel_mask(CH_CTRL);
        CH_ENTRY: chan[k][CH_ENTRY] = value & channel_mask(CH_ENTRY);
        CH_STATUS: chan[k][CH_STATUS] &= ~(value & 32'h3f);
        CH_MATCHA: begin
          chan[k][CH_MATCHA] = value & channel_mask(CH_MATCHA);
          if (!chan[k][CH_STATUS][4]) chan[k][CH_STATUS][8] = 1'b1;
        end
        CH_MATCHB: begin
          chan[k][CH_MATCHB] = value & channel_mask(CH_MATCHB);
          if (!chan[k][CH_STATUS][4]) chan[k][CH_STATUS][9] = 1'b1;
        end
        CH_HOSTREQ: if (value[0]) chan[k][CH_STATUS][3] = 1'b1;
        CH_OUTCTL: begin
          chan[k][CH_STATUS][11] = apply_action(chan[k][CH_STATUS][11], value[1:0]);
          if (value[1:0] == 2'd3) toggles[k]++;
          if (value[2]) irq_sets[k]++;
        end
        default: ;
      endcase
    endfunction

    // Runs thread k from ENTRY until END; returns the number of instructions.
    function int run_service(int k, int limit);
      int steps;
      logic [31:0] word;
      logic [4:0] op;
      logic [23:0] a;
      logic [23:0] b;
      logic [9:0] address;
      pc[k] = chan[k][CH_ENTRY][10:0];
      steps = 0;
      while (steps < limit) begin
        word = code[pc[k]];
        op = word[31:27];
        a = regs[k][word[23:21]];
        b = word[20] ? {{4{word[19]}}, word[19:0]} : regs[k][word[19:17]];
        steps++;
        pc[k] = pc[k] + 11'd1;
        case (op)
          OP_ADD, OP_SUB, OP_AND, OP_OR, OP_XOR, OP_SLL, OP_SRL, OP_SRA, OP_SLT, OP_SLTU, OP_TGE:
            regs[k][word[26:24]] = alu(op, a, b);
          OP_LUI: regs[k][word[26:24]] = {word[11:0], 12'd0};
          OP_LD: begin
            address = 10'(a + 24'(word[9:0]));
            regs[k][word[26:24]] = pram[address][23:0];
          end
          OP_ST: begin
            address = 10'(a + 24'(word[9:0]));
            pram[address] = {8'd0, regs[k][word[19:17]]};
          end
          OP_RDC: regs[k][word[26:24]] = chan[k][word[3:0]][23:0];
          OP_WRC: channel_write(k, word[3:0], {8'd0, a});
          OP_BR: if (branch_taken(word[26:24], a, regs[k][word[19:17]])) pc[k] = word[10:0];
          OP_END: return steps;
          default: ;
        endcase
      end
      return steps;
    endfunction

  endclass

  // SCHEDULER
  // Predicts each grant from the levels, round robin pointers and
  // starvation counters. State that the observed window has not yet shown
  // is learned from the first grants instead of being assumed.
  class tpu_sched_model;

    int  prio [32];
    bit  active [32];
    longint last_grant [32];
    int  pointer [3];
    bit  pointer_known [3];
    int  starve [3];
    bit  starve_known [3];
    longint cycle;
    int  level_grants [3];
    int  host_slots;
    int  worst_wait [3];
    int  wait_higher [32];

    function new();
      foreach (active[i]) begin
        active[i] = 0;
        prio[i] = 0;
        last_grant[i] = -100;
        wait_higher[i] = 0;
      end
      foreach (pointer[i]) begin
        pointer_known[i] = 0;
        starve_known[i] = 0;
        starve[i] = 0;
        level_grants[i] = 0;
        worst_wait[i] = 0;
      end
      host_slots = 0;
      cycle = 0;
    endfunction

    function int level_of(int k);
      return (prio[k] >= 2) ? 2 : prio[k];
    endfunction

    function bit eligible(int k);
      return active[k] && (cycle - last_grant[k] >= 6);
    endfunction

    function int first_after(int level, int from);
      for (int i = 1; i <= 32; i++) begin
        int k;
        k = (from + i) % 32;
        if (eligible(k) && level_of(k) == level) return k;
      end
      return -1;
    endfunction

    // Checks one cycle; granted is a thread or -1 for no grant. Returns an
    // empty string when the grant is the one the rules allow.
    function string step(int granted, bit host_possible);
      bit any [3];
      int expect_level;
      string error;
      error = "";
      foreach (any[l]) any[l] = 0;
      foreach (active[k]) if (eligible(k)) any[level_of(k)] = 1;

      expect_level = -1;
      if (starve_known[1] && starve[1] >= 6 && any[1]) expect_level = 1;
      else if (starve_known[0] && starve[0] >= 6 && any[0]) expect_level = 0;
      else if (any[2]) expect_level = 2;
      else if (any[1]) expect_level = 1;
      else if (any[0]) expect_level = 0;

      if (granted < 0) begin
        if (expect_level >= 0 && !host_possible)
          error = $sformatf("no grant while level %0d has an eligible thread", expect_level);
        else if (expect_level >= 0 && expect_level < 2 && starve[expect_level] >= 6)
          error = $sformatf("host slot taken while level %0d is starved", expect_level);
        else if (expect_level >= 0)
          host_slots++;
      end else if (!eligible(granted)) begin
        error = $sformatf("thread %0d granted while not eligible", granted);
      end else begin
        int level;
        level = level_of(granted);
        if (level != expect_level && !(!starve_known[0] || !starve_known[1]))
          error = $sformatf("thread %0d (level %0d) granted, level %0d expected", granted, level, expect_level);
        else if (level != expect_level && level != 2 && starve_known[level])
          error = $sformatf("thread %0d (level %0d) granted, level %0d expected", granted, level, expect_level);
        else if (pointer_known[level] && first_after(level, pointer[level]) != granted)
          error = $sformatf("thread %0d granted, round robin gives %0d", granted, first_after(level, pointer[level]));
      end

      // State update
      for (int l = 0; l < 2; l++) begin
        if (granted >= 0 && level_of(granted) == l) begin
          starve[l] = 0;
          starve_known[l] = 1;
        end else if (!any[l]) begin
          starve[l] = 0;
          starve_known[l] = 1;
        end else if (granted >= 0 && level_of(granted) > l) begin
          starve[l]++;
        end
      end
      foreach (active[k]) begin
        if (eligible(k) && k != granted && granted >= 0 && level_of(granted) > level_of(k)) wait_higher[k]++;
      end
      if (granted >= 0) begin
        int level;
        level = level_of(granted);
        pointer[level] = granted;
        pointer_known[level] = 1;
        level_grants[level]++;
        if (wait_higher[granted] > worst_wait[level]) worst_wait[level] = wait_higher[granted];
        wait_higher[granted] = 0;
        last_grant[granted] = cycle;
      end
      cycle++;
      return error;
    endfunction

  endclass

endpackage
