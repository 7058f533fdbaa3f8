// Subband engine

module fbc_engine
  import fbc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        task_start,
  input  logic        task_valid,
  input  logic [3:0]  task_subband,
  input  logic [1:0]  task_bank,
  input  logic [1:0]  task_slot,
  input  logic [4:0]  task_hist_index,
  input  logic        task_phase,
  input  logic        task_fresh,
  input  logic        task_zero,
  input  logic [15:0] task_step,
  input  logic [15:0] task_reg,
  input  logic        task_freeze,
  input  logic        task_quiet,
  output logic        task_busy,
  output logic        bank_req_valid,
  output logic        bank_req_write,
  output logic [1:0]  bank_req_bank,
  output logic [5:0]  bank_req_coef_addr,
  output logic [7:0]  bank_req_hist_addr,
  output logic [63:0] bank_req_wdata,
  input  logic        bank_rsp_valid,
  input  logic [95:0] bank_rsp_data,
  output logic        res_valid,
  output logic [3:0]  res_subband,
  output logic [31:0] res_data,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  // sizes
  localparam int CONTEXTS = SLOTS;
  localparam int XREGS = TAPS + 2;
  localparam int READS = READ_WINDOW;
  localparam int WORDS = WRITE_WORDS;
  localparam int WRITE_FIRST = READ_WINDOW;
  localparam int WRITE_LAST = READ_WINDOW + WRITE_WORDS - 1;
  localparam int DIVIDER_SPACING = 9;
  localparam logic [5:0] CYCLE_IDLE = 6'd63;
  localparam logic [4:0] PC_DONE = 5'd31;
  localparam int RESIDUAL_MARGIN = 4;

  // programs
  localparam logic [1:0] PROG_SOLVE = 2'd0;
  localparam logic [1:0] PROG_PLAIN = 2'd1;
  localparam logic [1:0] PROG_FRESH = 2'd2;
  localparam logic [1:0] PROG_SECOND = 2'd3;

  // unit operations
  localparam logic [3:0] OP_PT2 = 4'd1;
  localparam logic [3:0] OP_QT = 4'd2;
  localparam logic [3:0] OP_RES = 4'd3;
  localparam logic [3:0] OP_DET = 4'd4;
  localparam logic [3:0] OP_NUA = 4'd5;
  localparam logic [3:0] OP_NUB = 4'd6;
  localparam logic [3:0] OP_EPS = 4'd7;
  localparam logic [3:0] OP_COL = 4'd8;

  // Operation of a program step, as {last Gram step, operation, index}.
  // Thread 0 carries the residual path, thread 1 the solve or the Gram terms.
  function automatic logic [8:0] program_op(input logic [1:0] prog, input logic thread, input logic [4:0] pc);
    logic [8:0] result;
    int step;
    result = '0;
    step = 0;
    if (!thread) begin
      if (prog == PROG_SOLVE || prog == PROG_PLAIN) begin
        if (int'(pc) == step) result = {1'b0, OP_PT2, 4'd0};
        step = step + 1;
        if (int'(pc) == step) result = {1'b0, OP_QT, 4'd0};
        step = step + 1;
        if (int'(pc) == step) result = {1'b1, OP_QT, 4'(TAPS)};
        step = step + 1;
      end
      if (prog == PROG_SECOND) begin
        for (int i = 0; i < TAPS; i++) begin
          if (int'(pc) == step) result = {1'b0, OP_COL, 4'(i)};
          step = step + 1;
        end
      end
      for (int i = 0; i < TAPS; i++) begin
        if (int'(pc) == step) result = {1'b0, OP_RES, 4'(i)};
        step = step + 1;
      end
    end else begin
      case (prog)
        PROG_SOLVE: begin
          if (int'(pc) == step) result = {1'b0, OP_DET, 4'd0};
          step = step + 1;
          if (int'(pc) == step) result = {1'b0, OP_NUA, 4'd0};
          step = step + 1;
          if (int'(pc) == step) result = {1'b0, OP_NUB, 4'd0};
          step = step + 1;
          if (int'(pc) == step) result = {1'b0, OP_EPS, 4'd0};
          step = step + 1;
          for (int i = 0; i < TAPS; i++) begin
            if (int'(pc) == step) result = {1'b0, OP_COL, 4'(i)};
            step = step + 1;
          end
          if (int'(pc) == step) result = {1'b0, OP_NUA, 4'd1};
          step = step + 1;
          if (int'(pc) == step) result = {1'b0, OP_NUB, 4'd1};
          step = step + 1;
          if (int'(pc) == step) result = {1'b0, OP_EPS, 4'd1};
          step = step + 1;
        end
        PROG_SECOND: begin
          if (int'(pc) == step) result = {1'b0, OP_PT2, 4'd0};
          step = step + 1;
          if (int'(pc) == step) result = {1'b0, OP_QT, 4'd0};
          step = step + 1;
          if (int'(pc) == step) result = {1'b1, OP_QT, 4'(TAPS)};
          step = step + 1;
        end
        PROG_FRESH: begin
          for (int i = 0; i < (TAPS + 1) / 2; i++) begin
            if (int'(pc) == step) result = {1'b0, OP_PT2, 4'(i)};
            step = step + 1;
          end
          for (int i = 0; i < TAPS; i++) begin
            if (int'(pc) == step) result = {(i == TAPS - 1), OP_QT, 4'(i)};
            step = step + 1;
          end
        end
        default: begin
        end
      endcase
    end
    return result;
  endfunction

  // Number of unit cycles of a program thread.
  function automatic logic [4:0] program_length(input logic [1:0] prog, input logic thread);
    if (!thread) begin
      case (prog)
        PROG_SOLVE: return 5'(TAPS + 3);
        PROG_PLAIN: return 5'(TAPS + 3);
        PROG_FRESH: return 5'(TAPS);
        default: return 5'(2 * TAPS);
      endcase
    end
    case (prog)
      PROG_SOLVE: return 5'(TAPS + 7);
      PROG_FRESH: return 5'(TAPS + (TAPS + 1) / 2);
      PROG_SECOND: return 5'd3;
      default: return 5'd0;
    endcase
  endfunction

  // Head step of a thread with the operands it reads and the flags it waits for
  typedef struct packed {
    logic [3:0]       op;
    logic [3:0]       index;
    logic             last_gram;
    logic [XREGS-1:0] first_hot;
    logic [XREGS-1:0] second_hot;
    logic [TAPS-1:0]  w_hot;
    logic [XREGS-1:0] x_mask;
    logic [TAPS-1:0]  w_mask;
    logic [TAPS-1:0]  final_mask;
    logic             need_d;
    logic             need_e;
    logic             need_prep;
    logic             need_divider;
    logic             need_nu;
    logic             need_eps;
  } head_t;

  function automatic head_t head_of(input logic [1:0] prog, input logic thread, input logic [4:0] pc);
    head_t head;
    logic [8:0] word;
    int index;
    int first;
    int second;
    logic second_used;
    logic [XREGS-1:0] first_hot;
    logic [XREGS-1:0] second_hot;
    logic [TAPS-1:0] w_hot;
    word = program_op(prog, thread, pc);
    head = '0;
    head.op = word[7:4];
    head.index = word[3:0];
    head.last_gram = word[8];
    index = int'(word[3:0]);
    first = index;
    second = index + 1;
    second_used = 1'b1;
    if (head.op == OP_PT2) begin
      if (prog == PROG_FRESH) begin
        first = 2 * index;
        second = 2 * index + 1;
        second_used = second < TAPS;
      end else begin
        first = 0;
        second = TAPS;
      end
    end
    if (head.op == OP_COL && prog == PROG_SECOND) first = index + 2;
    for (int m = 0; m < XREGS; m++) begin
      first_hot[m] = first == m;
      second_hot[m] = second == m && second_used;
    end
    for (int i = 0; i < TAPS; i++) begin
      w_hot[i] = index == i;
    end
    head.first_hot = first_hot;
    head.second_hot = second_hot;
    head.w_hot = w_hot;
    case (head.op)
      OP_PT2, OP_QT: head.x_mask = head.first_hot | head.second_hot;
      OP_RES: begin
        head.x_mask = head.first_hot;
        if (prog == PROG_SECOND) begin
          head.final_mask = head.w_hot;
        end else begin
          head.w_mask = head.w_hot;
        end
        head.need_d = index == TAPS - 1;
      end
      OP_DET: begin
        head.need_prep = 1'b1;
        head.need_divider = 1'b1;
      end
      OP_NUA, OP_NUB: begin
        head.need_e = 1'b1;
        head.need_prep = 1'b1;
      end
      OP_EPS: head.need_nu = 1'b1;
      OP_COL: begin
        head.x_mask = head.first_hot;
        head.w_mask = head.w_hot;
        head.need_eps = 1'b1;
      end
      default: begin
      end
    endcase
    return head;
  endfunction


  // Latest issue cycle of a step, counted from the task. The residual path is
  // due by the frame's last residual, the update by its write-back two slots
  // later, and the second numerator before the next task of the slot.
  function automatic int step_due(input logic [1:0] prog, input logic thread, input int slot, input int pc);
    int residual_due;
    int update_due;
    residual_due = (2 - slot) * SLOT_CYCLES + 2 * TAPS + 6 + RESIDUAL_MARGIN;
    // the residual also goes out in the slot's second word before the write cycle
    if (residual_due > 2 * SLOT_CYCLES + 2 * TAPS - 2) residual_due = 2 * SLOT_CYCLES + 2 * TAPS - 2;
    update_due = 2 * SLOT_CYCLES + TAPS;
    if (!thread) begin
      case (prog)
        PROG_SOLVE: begin
          if (pc < 3 && update_due - 28 + pc < residual_due - (TAPS + 2) + pc) return update_due - 28 + pc;
          return residual_due - (TAPS + 2) + pc;
        end
        PROG_PLAIN: return residual_due - (TAPS + 2) + pc;
        PROG_FRESH: return residual_due - (TAPS - 1) + pc;
        default: return residual_due - (2 * TAPS - 1) + pc;
      endcase
    end
    case (prog)
      PROG_SOLVE: begin
        if (pc == 0) return update_due - 20;
        if (pc == 1) return update_due - 12;
        if (pc == 2) return update_due - 11;
        if (pc == 3) return update_due - 6;
        if (pc < TAPS + 4) return update_due - 7 + pc;
        if (pc == TAPS + 4) return 3 * SLOT_CYCLES - 10;
        if (pc == TAPS + 5) return 3 * SLOT_CYCLES - 9;
        return 3 * SLOT_CYCLES - 4;
      end
      PROG_FRESH: return 2 * SLOT_CYCLES + 2 * TAPS - 1 - (TAPS + (TAPS + 1) / 2) + pc;
      default: return 2 * SLOT_CYCLES + 2 * TAPS - 4 + pc;
    endcase
  endfunction

  // Number of bits of a non-negative value.
  function automatic logic [5:0] bit_length(input logic [37:0] value);
    logic       found [7][64];
    logic [5:0] position [7][64];
    // merge halves upwards, the upper half wins when it has a one
    for (int n = 0; n < 64; n++) begin
      found[0][n] = n < 38 ? value[n] : 1'b0;
      position[0][n] = '0;
    end
    for (int level = 1; level <= 6; level++) begin
      for (int n = 0; n < (64 >> level); n++) begin
        found[level][n] = found[level - 1][2 * n + 1] || found[level - 1][2 * n];
        if (found[level - 1][2 * n + 1]) begin
          position[level][n] = position[level - 1][2 * n + 1] | 6'(1 << (level - 1));
        end else begin
          position[level][n] = position[level - 1][2 * n];
        end
      end
    end
    return found[6][0] ? position[6][0] + 6'd1 : 6'd0;
  endfunction

  // Carry-save sum of three vectors, as {sum, carry shifted to its weight}
  function automatic logic [75:0] add3(input logic [37:0] x, input logic [37:0] y, input logic [37:0] z);
    return {x ^ y ^ z, ((x & y) | (x & z) | (y & z)) << 1};
  endfunction

  // Sum of two vectors and a carry into bit 0, as one adder twice as wide by one bit
  function automatic logic [37:0] add2c(input logic [37:0] x, input logic [37:0] y, input logic carry);
    logic [38:0] twice;
    twice = {x, carry} + {y, carry};
    return twice[38:1];
  endfunction

  function automatic logic [15:0] saturate16(input logic signed [22:0] value);
    if (value > 23'sd32767) return 16'h7fff;
    if (value < -23'sd32768) return 16'h8000;
    return value[15:0];
  endfunction

  function automatic logic [31:0] saturate32(input logic signed [39:0] value);
    if (value > 40'sh007fffffff) return 32'h7fffffff;
    if (value < -40'sh0080000000) return 32'h80000000;
    return value[31:0];
  endfunction

  function automatic logic [17:0] saturate18(input logic signed [31:0] value);
    if (value > 32'sd131071) return 18'h1ffff;
    if (value < -32'sd131072) return 18'h20000;
    return value[17:0];
  endfunction

  // Read order: coefficient word and history word of read j.
  // A slot with a second column reads w[j] with x(n - j - 2) first.
  function automatic logic [3:0] read_coef_index(input int j, input logic second);
    if (second) begin
      if (j < TAPS) return 4'(j);
      if (j == TAPS + 1) return 4'(TAPS + 1);
      return 4'(TAPS);
    end
    if (j == 0) return 4'(TAPS);
    if (j == 1) return 4'(TAPS + 1);
    if (j <= TAPS + 1) return 4'(j - 2);
    return 4'(TAPS);
  endfunction

  function automatic logic [3:0] read_history_back(input int j, input logic second);
    if (second) begin
      if (j < TAPS) return 4'(j + 2);
      if (j == TAPS + 1) return 4'd1;
      return 4'd0;
    end
    if (j == 0) return 4'd0;
    if (j == 1) return 4'(TAPS);
    if (j == 2) return 4'd1;
    if (j == 3) return 4'(TAPS + 1);
    if (j <= TAPS + 1) return 4'(j - 2);
    return 4'd0;
  endfunction

  // Local reset, released one edge after the port
  logic reset_hold_n;
  logic reset_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_hold_n <= 1'b0;
    end else begin
      reset_hold_n <= 1'b1;
    end
  end

  // In test mode the port drives every reset pin, so scan controls them.
  assign reset_n = test_mode ? rst_n : reset_hold_n;

  // Task input registers
  logic        task_start_q;
  logic        task_quiet_q;
  logic        task_valid_q;
  logic [3:0]  task_subband_q;
  logic [1:0]  task_bank_q;
  logic [1:0]  task_slot_q;
  logic [4:0]  task_hist_q;
  logic        task_phase_q;
  logic        task_fresh_q;
  logic        task_zero_q;
  logic [15:0] task_step_q;
  logic [15:0] task_reg_q;
  logic        task_freeze_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      task_start_q   <= 1'b0;
      task_quiet_q   <= 1'b0;
      task_valid_q   <= 1'b0;
      task_subband_q <= '0;
      task_bank_q    <= '0;
      task_slot_q    <= '0;
      task_hist_q    <= '0;
      task_phase_q   <= 1'b0;
      task_fresh_q   <= 1'b0;
      task_zero_q    <= 1'b0;
      task_step_q    <= '0;
      task_reg_q     <= '0;
      task_freeze_q  <= 1'b0;
    end else begin
      task_start_q   <= task_start;
      task_quiet_q   <= task_quiet;
      task_valid_q   <= task_valid && task_start;
      task_subband_q <= task_subband;
      task_bank_q    <= task_bank;
      task_slot_q    <= task_slot;
      task_hist_q    <= task_hist_index;
      task_phase_q   <= task_phase;
      task_fresh_q   <= task_fresh;
      task_zero_q    <= task_zero;
      task_step_q    <= task_step;
      task_reg_q     <= task_reg;
      task_freeze_q  <= task_freeze;
    end
  end

  // Bank response registers
  logic        rsp_valid_q;
  logic [95:0] rsp_data_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      rsp_valid_q <= 1'b0;
    end else begin
      rsp_valid_q <= bank_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    rsp_data_q <= bank_rsp_data;
  end

  // Context state, one context per slot of the frame
  logic              context_active [CONTEXTS];
  logic [1:0]        start_prog;
  logic [1:0]        context_prog [CONTEXTS];
  logic [4:0]        context_pc_a [CONTEXTS];
  logic [4:0]        context_pc_b [CONTEXTS];
  logic [7:0]        context_age [CONTEXTS];
  logic              context_phase [CONTEXTS];
  logic              context_fresh [CONTEXTS];
  logic              context_zero [CONTEXTS];
  logic [3:0]        context_band [CONTEXTS];
  logic [1:0]        context_bank [CONTEXTS];
  logic [15:0]       context_step [CONTEXTS];
  logic [15:0]       context_reg [CONTEXTS];
  logic              second_pending [CONTEXTS];
  logic [3:0]        second_band [CONTEXTS];

  logic [31:0]       x_reg [CONTEXTS][XREGS];
  logic [31:0]       d_reg [CONTEXTS];
  logic [63:0]       w_reg [CONTEXTS][TAPS];

  logic [31:0]       r00 [CONTEXTS];
  logic [31:0]       r00_stored [CONTEXTS];
  logic [63:0]       r01 [CONTEXTS];
  logic [31:0]       e_stored [CONTEXTS];
  logic [31:0]       e_now [CONTEXTS];
  logic signed [37:0] acc_re [CONTEXTS];
  logic signed [37:0] acc_im [CONTEXTS];

  logic [16:0]       a_norm [CONTEXTS];
  logic [16:0]       c_norm [CONTEXTS];
  logic [17:0]       b_norm_re [CONTEXTS];
  logic [17:0]       b_norm_im [CONTEXTS];
  logic [4:0]        gram_shift [CONTEXTS];
  logic [15:0]       gain [CONTEXTS];
  logic [5:0]        gain_exponent [CONTEXTS];
  logic [31:0]       solve_e0 [CONTEXTS];
  logic [31:0]       solve_e1 [CONTEXTS];

  logic signed [37:0] nu_re [CONTEXTS];
  logic signed [37:0] nu_im [CONTEXTS];
  logic [17:0]       nu_short_re [CONTEXTS];
  logic [17:0]       nu_short_im [CONTEXTS];
  logic [5:0]        nu_shift [CONTEXTS];
  logic [17:0]       eps_re [CONTEXTS];
  logic [17:0]       eps_im [CONTEXTS];
  logic [5:0]        column_shift [CONTEXTS];

  logic              held [CONTEXTS];
  logic [1:0]        hold_age [CONTEXTS];

  // Operand availability. Each flag tells that the value is in its register in
  // the next cycle, which is the operand cycle of an operation picked now.
  logic [XREGS-1:0]  x_avail [CONTEXTS];
  logic              d_avail [CONTEXTS];
  logic [TAPS-1:0]   w_avail [CONTEXTS];
  logic [TAPS-1:0]   w_final [CONTEXTS];
  logic              e_avail [CONTEXTS];
  logic              prep_avail [CONTEXTS];
  logic              gain_avail [CONTEXTS];
  logic              nu_avail [CONTEXTS];
  logic              eps_avail [CONTEXTS];

  // Completion flags for the write-back checks
  logic [TAPS-1:0]   w_valid [CONTEXTS];
  logic [TAPS-1:0]   w_done [CONTEXTS];
  logic              gram_done [CONTEXTS];
  logic              e_ready [CONTEXTS];

  logic [4:0]        divider_claim;
  logic [4:0]        claim_next;
  logic              pick_det;

  // Program of a new task
  always_comb begin
    if (task_quiet_q) begin
      start_prog = PROG_PLAIN;
    end else if (task_fresh_q) begin
      start_prog = PROG_FRESH;
    end else if (!task_phase_q && !task_freeze_q) begin
      start_prog = PROG_SOLVE;
    end else if (task_phase_q && second_pending[task_slot_q] && second_band[task_slot_q] == task_subband_q) begin
      start_prog = PROG_SECOND;
    end else begin
      start_prog = PROG_PLAIN;
    end
  end

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      context_active[c] = context_pc_a[c] < program_length(context_prog[c], 1'b0)
        || context_pc_b[c] < program_length(context_prog[c], 1'b1);
    end
  end

  // Pick stage. Thread t of context c is candidate 2 c + t. Its head step,
  // its slack and its readiness come from registers, so the pick is a flat
  // compare and the operands are selected in the next cycle.
  localparam int CANDIDATES = 2 * CONTEXTS;

  head_t             head [CANDIDATES];
  logic signed [9:0] slack_q [CANDIDATES];
  logic [CANDIDATES-1:0] ready;
  logic [CANDIDATES-1:0] pick;
  logic              divider_free;
  logic              task_here [CONTEXTS];
  logic [7:0]        age_next [CONTEXTS];

  // Unit operand stage registers
  logic               unit_valid;
  logic [1:0]         unit_context;
  logic [CONTEXTS-1:0] unit_context_hot;
  logic [3:0]         unit_op;
  logic [3:0]         unit_index;
  logic               unit_last_gram;
  logic [1:0]         unit_prog;
  logic [XREGS-1:0]   unit_first_hot [CONTEXTS];
  logic [XREGS-1:0]   unit_second_hot [CONTEXTS];
  logic [TAPS-1:0]    unit_w_hot [CONTEXTS];

  // Task start and age of each context in the next cycle
  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      task_here[c] = task_valid_q && task_slot_q == 2'(c);
      if (task_here[c]) begin
        age_next[c] = '0;
      end else if (context_age[c] != 8'hff) begin
        age_next[c] = context_age[c] + 8'd1;
      end else begin
        age_next[c] = context_age[c];
      end
    end
  end

  // Readiness of each head step for the operand cycle
  always_comb begin
    for (int k = 0; k < CANDIDATES; k++) begin
      int c;
      head_t step;
      c = k / 2;
      step = head[k];
      ready[k] = step.op != 4'd0
        && (step.x_mask & ~x_avail[c]) == '0
        && (step.w_mask & ~w_avail[c]) == '0
        && (step.final_mask & ~w_final[c]) == '0
        && (!step.need_d || d_avail[c])
        && (!step.need_e || e_avail[c])
        && (!step.need_prep || prep_avail[c])
        && (!step.need_divider || divider_free)
        && (!step.need_nu || (nu_avail[c] && gain_avail[c]))
        && (!step.need_eps || eps_avail[c]);
    end
  end

  // Pick the ready step with the least slack, the older slot on a tie, the
  // lower candidate on a full tie
  always_comb begin
    logic [17:0] key [CANDIDATES];
    for (int k = 0; k < CANDIDATES; k++) begin
      key[k] = {~slack_q[k][9], slack_q[k][8:0], ~context_age[k / 2]};
    end
    for (int i = 0; i < CANDIDATES; i++) begin
      pick[i] = ready[i];
      for (int j = 0; j < CANDIDATES; j++) begin
        if (j < i && ready[j] && key[j] <= key[i]) pick[i] = 1'b0;
        if (j > i && ready[j] && key[j] < key[i]) pick[i] = 1'b0;
      end
    end
  end

  // Divider claim of the next cycle
  always_comb begin
    if (unit_valid && unit_op == OP_DET) begin
      claim_next = 5'(DIVIDER_SPACING - 1);
    end else if (divider_claim != 5'd0) begin
      claim_next = divider_claim - 5'd1;
    end else begin
      claim_next = divider_claim;
    end
  end

  // A determinant picked now claims the divider
  always_comb begin
    pick_det = 1'b0;
    for (int k = 0; k < CANDIDATES; k++) begin
      head_t step;
      step = head[k];
      if (pick[k] && step.op == OP_DET) pick_det = 1'b1;
    end
  end

  // Head steps and slack of the next cycle. The due cycles of the head step
  // and of the step after it are kept, so the table look-up is off the pick.
  logic signed [9:0] due_now_q [CANDIDATES];
  logic signed [9:0] due_next_q [CANDIDATES];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int k = 0; k < CANDIDATES; k++) begin
        head[k] <= '0;
        slack_q[k] <= '0;
        due_now_q[k] <= '0;
        due_next_q[k] <= '0;
      end
    end else begin
      for (int k = 0; k < CANDIDATES; k++) begin
        int c;
        logic thread;
        logic [4:0] pc;
        logic [4:0] start_pc;
        logic signed [9:0] due_later;
        logic signed [9:0] due_start;
        logic signed [9:0] due_start_next;
        c = k / 2;
        thread = 1'(k % 2);
        pc = thread ? context_pc_b[c] : context_pc_a[c];
        // a quiet task runs the plain program without its slide
        start_pc = (!thread && task_quiet_q) ? 5'd3 : 5'd0;
        due_later = '0;
        due_start = '0;
        due_start_next = '0;
        for (int p = 0; p < 4; p++) begin
          for (int n = 0; n < 2 * TAPS + 8; n++) begin
            if (context_prog[c] == 2'(p) && pc == 5'(n)) begin
              due_later = 10'(step_due(2'(p), thread, c, n + 2));
            end
          end
          if (start_prog == 2'(p)) begin
            if (!thread && task_quiet_q) begin
              due_start = 10'(step_due(2'(p), thread, c, 3));
              due_start_next = 10'(step_due(2'(p), thread, c, 4));
            end else begin
              due_start = 10'(step_due(2'(p), thread, c, 0));
              due_start_next = 10'(step_due(2'(p), thread, c, 1));
            end
          end
        end
        // no step of a new task is ready in its first cycle, so its slack
        // register may take one cycle to follow
        if (task_here[c]) begin
          head[k] <= head_of(start_prog, thread, start_pc);
          slack_q[k] <= due_now_q[k] - $signed({2'b00, age_next[c]}) - 10'sd1;
          due_now_q[k] <= due_start;
          due_next_q[k] <= due_start_next;
        end else if (pick[k]) begin
          head[k] <= head_of(context_prog[c], thread, pc + 5'd1);
          slack_q[k] <= due_next_q[k] - $signed({2'b00, age_next[c]}) - 10'sd1;
          due_now_q[k] <= due_next_q[k];
          due_next_q[k] <= due_later;
        end else begin
          slack_q[k] <= due_now_q[k] - $signed({2'b00, age_next[c]}) - 10'sd1;
        end
      end
    end
  end

  // Operand stage: register the pick as one-hot selects
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      unit_valid <= 1'b0;
      unit_context <= '0;
      unit_context_hot <= '0;
      unit_op <= '0;
      unit_index <= '0;
      unit_last_gram <= 1'b0;
      unit_prog <= '0;
      for (int c = 0; c < CONTEXTS; c++) begin
        unit_first_hot[c] <= '0;
        unit_second_hot[c] <= '0;
        unit_w_hot[c] <= '0;
      end
    end else begin
      unit_valid <= |pick;
      unit_context <= '0;
      unit_op <= '0;
      unit_index <= '0;
      unit_last_gram <= 1'b0;
      unit_prog <= '0;
      for (int k = 0; k < CANDIDATES; k++) begin
        head_t step;
        step = head[k];
        if (pick[k]) begin
          unit_context <= 2'(k / 2);
          unit_op <= step.op;
          unit_index <= step.index;
          unit_last_gram <= step.last_gram;
          unit_prog <= context_prog[k / 2];
        end
      end
      for (int c = 0; c < CONTEXTS; c++) begin
        head_t step_a;
        head_t step_b;
        step_a = head[2 * c];
        step_b = head[2 * c + 1];
        unit_context_hot[c] <= pick[2 * c] || pick[2 * c + 1];
        unit_first_hot[c] <= pick[2 * c] ? step_a.first_hot : (pick[2 * c + 1] ? step_b.first_hot : '0);
        unit_second_hot[c] <= pick[2 * c] ? step_a.second_hot : (pick[2 * c + 1] ? step_b.second_hot : '0);
        unit_w_hot[c] <= pick[2 * c] ? step_a.w_hot : (pick[2 * c + 1] ? step_b.w_hot : '0);
      end
    end
  end

  // Operand selection
  logic signed [17:0] mul_a [4];
  logic signed [17:0] mul_b [4];

  always_comb begin
    logic [31:0] operand_x_a;
    logic [31:0] operand_x_b;
    logic [63:0] operand_w;
    logic signed [17:0] x_a_re;
    logic signed [17:0] x_a_im;
    logic signed [17:0] x_b_re;
    logic signed [17:0] x_b_im;
    logic signed [17:0] wh_re;
    logic signed [17:0] wh_im;
    logic signed [17:0] scale;
    logic signed [17:0] e_a_re;
    logic signed [17:0] e_a_im;
    logic signed [17:0] e_b_re;
    logic signed [17:0] e_b_im;
    logic signed [17:0] gain_operand;
    logic [31:0] e_a;
    logic [31:0] e_b;
    logic [16:0] a_sel;
    logic [16:0] c_sel;
    logic [17:0] b_re_sel;
    logic [17:0] b_im_sel;
    logic [31:0] e0_sel;
    logic [31:0] e1_sel;
    logic [15:0] gain_sel;
    logic [17:0] eps_re_sel;
    logic [17:0] eps_im_sel;
    logic [17:0] nu_re_sel;
    logic [17:0] nu_im_sel;

    operand_x_a = '0;
    operand_x_b = '0;
    operand_w = '0;
    a_sel = '0;
    c_sel = '0;
    b_re_sel = '0;
    b_im_sel = '0;
    e0_sel = '0;
    e1_sel = '0;
    gain_sel = '0;
    eps_re_sel = '0;
    eps_im_sel = '0;
    nu_re_sel = '0;
    nu_im_sel = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      for (int m = 0; m < XREGS; m++) begin
        if (unit_first_hot[c][m]) operand_x_a = operand_x_a | x_reg[c][m];
        if (unit_second_hot[c][m]) operand_x_b = operand_x_b | x_reg[c][m];
      end
      for (int i = 0; i < TAPS; i++) begin
        if (unit_w_hot[c][i]) operand_w = operand_w | w_reg[c][i];
      end
      if (unit_context_hot[c]) begin
        a_sel = a_sel | a_norm[c];
        c_sel = c_sel | c_norm[c];
        b_re_sel = b_re_sel | b_norm_re[c];
        b_im_sel = b_im_sel | b_norm_im[c];
        e0_sel = e0_sel | solve_e0[c];
        e1_sel = e1_sel | solve_e1[c];
        gain_sel = gain_sel | gain[c];
        eps_re_sel = eps_re_sel | eps_re[c];
        eps_im_sel = eps_im_sel | eps_im[c];
        nu_re_sel = nu_re_sel | nu_short_re[c];
        nu_im_sel = nu_im_sel | nu_short_im[c];
      end
    end

    x_a_re = 18'($signed(operand_x_a[31:16]));
    x_a_im = 18'($signed(operand_x_a[15:0]));
    x_b_re = 18'($signed(operand_x_b[31:16]));
    x_b_im = 18'($signed(operand_x_b[15:0]));
    wh_re = operand_w[63:46];
    wh_im = operand_w[31:14];

    // second column swaps the roles of e0 and e1
    if (unit_index == 4'd0) begin
      scale = {1'b0, c_sel};
      e_a = e0_sel;
      e_b = e1_sel;
    end else begin
      scale = {1'b0, a_sel};
      e_a = e1_sel;
      e_b = e0_sel;
    end
    e_a_re = 18'($signed(e_a[31:16]));
    e_a_im = 18'($signed(e_a[15:0]));
    e_b_re = 18'($signed(e_b[31:16]));
    e_b_im = 18'($signed(e_b[15:0]));
    gain_operand = {2'b00, gain_sel};

    for (int k = 0; k < 4; k++) begin
      mul_a[k] = '0;
      mul_b[k] = '0;
    end
    case (unit_op)
      OP_PT2: begin
        mul_a[0] = x_a_re;
        mul_b[0] = x_a_re;
        mul_a[1] = x_a_im;
        mul_b[1] = x_a_im;
        mul_a[2] = x_b_re;
        mul_b[2] = x_b_re;
        mul_a[3] = x_b_im;
        mul_b[3] = x_b_im;
      end
      OP_QT: begin
        mul_a[0] = x_a_re;
        mul_b[0] = x_b_re;
        mul_a[1] = x_a_im;
        mul_b[1] = x_b_im;
        mul_a[2] = x_a_re;
        mul_b[2] = x_b_im;
        mul_a[3] = x_a_im;
        mul_b[3] = x_b_re;
      end
      OP_RES: begin
        mul_a[0] = wh_re;
        mul_b[0] = x_a_re;
        mul_a[1] = wh_im;
        mul_b[1] = x_a_im;
        mul_a[2] = wh_re;
        mul_b[2] = x_a_im;
        mul_a[3] = wh_im;
        mul_b[3] = x_a_re;
      end
      OP_COL: begin
        mul_a[0] = eps_re_sel;
        mul_b[0] = x_a_re;
        mul_a[1] = eps_im_sel;
        mul_b[1] = x_a_im;
        mul_a[2] = eps_re_sel;
        mul_b[2] = x_a_im;
        mul_a[3] = eps_im_sel;
        mul_b[3] = x_a_re;
      end
      OP_DET: begin
        mul_a[0] = {1'b0, a_sel};
        mul_b[0] = {1'b0, c_sel};
        mul_a[1] = b_re_sel;
        mul_b[1] = b_re_sel;
        mul_a[2] = b_im_sel;
        mul_b[2] = b_im_sel;
      end
      OP_NUA: begin
        mul_a[0] = scale;
        mul_b[0] = e_a_re;
        mul_a[1] = b_re_sel;
        mul_b[1] = e_b_re;
        mul_a[2] = b_im_sel;
        mul_b[2] = e_b_im;
        mul_a[3] = scale;
        mul_b[3] = e_a_im;
      end
      OP_NUB: begin
        mul_a[2] = b_im_sel;
        mul_b[2] = e_b_re;
        mul_a[3] = b_re_sel;
        mul_b[3] = e_b_im;
      end
      OP_EPS: begin
        mul_a[0] = gain_operand;
        mul_b[0] = nu_re_sel;
        mul_a[3] = gain_operand;
        mul_b[3] = nu_im_sel;
      end
      default: begin
      end
    endcase
  end

  // Product signs. Subtracted products are negated in the unit, so the
  // combine stage only adds.
  logic [3:0] negate_product;

  always_comb begin
    negate_product = '0;
    case (unit_op)
      OP_QT, OP_RES: negate_product[3] = 1'b1;
      OP_COL: negate_product[1] = 1'b1;
      OP_DET: negate_product[2:1] = 2'b11;
      OP_NUA: begin
        negate_product[1] = 1'b1;
        negate_product[2] = unit_index == 4'd0;
        negate_product[3] = 1'b1;
      end
      OP_NUB: negate_product[2] = unit_index == 4'd0;
      default: begin
      end
    endcase
  end

  // Multiply unit
  logic signed [35:0] product [4];

  fbc_cmac u_cmac (
    .clk            (clk),
    .load           (unit_valid),
    .negate_product (negate_product),
    .a0             (mul_a[0]),
    .b0             (mul_b[0]),
    .a1             (mul_a[1]),
    .b1             (mul_b[1]),
    .a2             (mul_a[2]),
    .b2             (mul_b[2]),
    .a3             (mul_a[3]),
    .b3             (mul_b[3]),
    .p0             (product[0]),
    .p1             (product[1]),
    .p2             (product[2]),
    .p3             (product[3])
  );

  // Operation tags along the unit pipeline
  typedef struct packed {
    logic                valid;
    logic [1:0]          context_id;
    logic [CONTEXTS-1:0] context_hot;
    logic [3:0]          op;
    logic [3:0]          index;
    logic                last_gram;
    logic [1:0]          prog;
  } tag_t;

  tag_t tag1;
  tag_t tag2;
  tag_t tag3;
  tag_t tag4;
  tag_t tag5;
  logic [CONTEXTS-1:0] context_hot_1;
  logic [CONTEXTS-1:0] context_hot_2;

  assign context_hot_1 = tag1.context_hot;
  assign context_hot_2 = tag2.context_hot;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      tag1 <= '0;
      tag2 <= '0;
      tag3 <= '0;
      tag4 <= '0;
      tag5 <= '0;
    end else begin
      tag1.valid <= unit_valid;
      tag1.context_id <= unit_context;
      tag1.context_hot <= unit_context_hot;
      tag1.op <= unit_op;
      tag1.index <= unit_index;
      tag1.last_gram <= unit_last_gram;
      tag1.prog <= unit_prog;
      tag2 <= tag1;
      tag3 <= tag2;
      tag4 <= tag3;
      tag5 <= tag4;
    end
  end

  // Combine the products
  logic signed [37:0] p0_wide;
  logic signed [37:0] p1_wide;
  logic signed [37:0] p2_wide;
  logic signed [37:0] p3_wide;

  assign p0_wide = 38'(product[0]);
  assign p1_wide = 38'(product[1]);
  assign p2_wide = 38'(product[2]);
  assign p3_wide = 38'(product[3]);

  // Stage selects. Each is the one-hot context of one kind of operation, so
  // no single flop drives the context multiplexers of a whole stage.
  logic [CONTEXTS-1:0] acc_hot_2;
  logic [CONTEXTS-1:0] nu_hot_2;
  logic [CONTEXTS-1:0] eps_hot_2;
  logic [CONTEXTS-1:0] residual_hot_2;
  logic [CONTEXTS-1:0] solve_hot_2;
  logic [CONTEXTS-1:0] det_hot_2;
  logic [CONTEXTS-1:0] column_hot_2;
  logic [TAPS-1:0]     w_hot_2 [CONTEXTS];
  logic [CONTEXTS-1:0] residual_hot_3;
  logic [CONTEXTS-1:0] pt2_hot_3;
  logic [CONTEXTS-1:0] qt_hot_3;
  logic [CONTEXTS-1:0] nub_hot_3;
  logic [CONTEXTS-1:0] solve_hot_3;
  logic [TAPS-1:0]     w_hot_3 [CONTEXTS];
  logic [CONTEXTS-1:0] nub_hot_4;
  logic [CONTEXTS-1:0] solve_hot_4;
  logic [TAPS-1:0]     column_write [CONTEXTS];
  logic [CONTEXTS-1:0] solve_hot_5;
  logic                acc_first_2;
  logic [CONTEXTS-1:0] acc_sum_hot_2;
  logic                nua_2;
  logic                gram_drop_a_2;
  logic                gram_drop_b_2;
  logic                gram_drop_3;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      acc_hot_2 <= '0;
      nu_hot_2 <= '0;
      eps_hot_2 <= '0;
      residual_hot_2 <= '0;
      solve_hot_2 <= '0;
      det_hot_2 <= '0;
      column_hot_2 <= '0;
      residual_hot_3 <= '0;
      pt2_hot_3 <= '0;
      qt_hot_3 <= '0;
      nub_hot_3 <= '0;
      solve_hot_3 <= '0;
      nub_hot_4 <= '0;
      solve_hot_4 <= '0;
      solve_hot_5 <= '0;
      acc_first_2 <= 1'b0;
      acc_sum_hot_2 <= '0;
      nua_2 <= 1'b0;
      gram_drop_a_2 <= 1'b0;
      gram_drop_b_2 <= 1'b0;
      gram_drop_3 <= 1'b0;
      for (int c = 0; c < CONTEXTS; c++) begin
        w_hot_2[c] <= '0;
        w_hot_3[c] <= '0;
        column_write[c] <= '0;
      end
    end else begin
      acc_first_2 <= tag1.valid && tag1.op == OP_RES && tag1.index == 4'd0;
      nua_2 <= tag1.op == OP_NUA;
      // The sliding update removes the oldest term. The terms leave the
      // combine stage inverted, the carry of the negation comes later.
      gram_drop_a_2 <= tag1.op == OP_QT && tag1.prog != PROG_FRESH && tag1.index == 4'(TAPS);
      if (tag1.op == OP_PT2) begin
        gram_drop_b_2 <= tag1.prog != PROG_FRESH;
      end else begin
        gram_drop_b_2 <= tag1.prog != PROG_FRESH && tag1.index == 4'(TAPS);
      end
      gram_drop_3 <= gram_drop_b_2;
      for (int c = 0; c < CONTEXTS; c++) begin
        logic here_1;
        logic here_2;
        here_1 = tag1.valid && context_hot_1[c];
        here_2 = tag2.valid && context_hot_2[c];
        acc_hot_2[c] <= here_1 && tag1.op == OP_RES;
        acc_sum_hot_2[c] <= here_1 && tag1.op == OP_RES && tag1.index != 4'd0;
        nu_hot_2[c] <= here_1 && (tag1.op == OP_NUA || tag1.op == OP_NUB);
        eps_hot_2[c] <= here_1 && tag1.op == OP_EPS;
        residual_hot_2[c] <= here_1 && tag1.op == OP_RES && tag1.index == 4'(TAPS - 1);
        solve_hot_2[c] <= here_1 && tag1.last_gram && tag1.prog == PROG_SOLVE;
        det_hot_2[c] <= here_1 && tag1.op == OP_DET;
        column_hot_2[c] <= here_1 && tag1.op == OP_COL;
        for (int i = 0; i < TAPS; i++) begin
          w_hot_2[c][i] <= here_1 && tag1.op == OP_COL && tag1.index == 4'(i);
        end
        residual_hot_3[c] <= residual_hot_2[c];
        pt2_hot_3[c] <= here_2 && tag2.op == OP_PT2;
        qt_hot_3[c] <= here_2 && tag2.op == OP_QT;
        nub_hot_3[c] <= here_2 && tag2.op == OP_NUB;
        solve_hot_3[c] <= solve_hot_2[c];
        w_hot_3[c] <= w_hot_2[c];
        nub_hot_4[c] <= nub_hot_3[c];
        solve_hot_4[c] <= solve_hot_3[c];
        column_write[c] <= w_hot_3[c];
        solve_hot_5[c] <= solve_hot_4[c];
      end
    end
  end

  // Context values of the combine stage
  logic signed [37:0] acc_re_2;
  logic signed [37:0] acc_im_2;
  logic signed [37:0] nu_re_2;
  logic signed [37:0] nu_im_2;
  logic [5:0]         gain_exponent_2;
  logic [5:0]         nu_shift_2;
  logic [31:0]        d_2;
  logic [31:0]        e_stored_2;
  logic [3:0]         band_2;
  logic [31:0]        r00_2;
  logic [31:0]        r00_stored_2;
  logic [15:0]        reg_2;
  logic [15:0]        step_2;
  logic [4:0]         gram_shift_2;
  logic [5:0]         column_shift_2;
  logic [63:0]        w_2;

  always_comb begin
    acc_re_2 = '0;
    acc_im_2 = '0;
    nu_re_2 = '0;
    nu_im_2 = '0;
    gain_exponent_2 = '0;
    nu_shift_2 = '0;
    d_2 = '0;
    e_stored_2 = '0;
    band_2 = '0;
    r00_2 = '0;
    r00_stored_2 = '0;
    reg_2 = '0;
    step_2 = '0;
    gram_shift_2 = '0;
    column_shift_2 = '0;
    w_2 = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (acc_sum_hot_2[c]) begin
        acc_re_2 = acc_re_2 | acc_re[c];
        acc_im_2 = acc_im_2 | acc_im[c];
      end
      if (nu_hot_2[c]) begin
        nu_re_2 = nu_re_2 | nu_re[c];
        nu_im_2 = nu_im_2 | nu_im[c];
      end
      if (eps_hot_2[c]) begin
        gain_exponent_2 = gain_exponent_2 | gain_exponent[c];
        nu_shift_2 = nu_shift_2 | nu_shift[c];
      end
      if (residual_hot_2[c]) begin
        d_2 = d_2 | d_reg[c];
        e_stored_2 = e_stored_2 | e_stored[c];
        band_2 = band_2 | context_band[c];
      end
      if (solve_hot_2[c]) begin
        r00_2 = r00_2 | r00[c];
        r00_stored_2 = r00_stored_2 | r00_stored[c];
        reg_2 = reg_2 | context_reg[c];
      end
      if (det_hot_2[c]) begin
        step_2 = step_2 | context_step[c];
        gram_shift_2 = gram_shift_2 | gram_shift[c];
      end
      if (column_hot_2[c]) begin
        column_shift_2 = column_shift_2 | column_shift[c];
      end
      for (int i = 0; i < TAPS; i++) begin
        if (w_hot_2[c][i]) w_2 = w_2 | w_reg[c][i];
      end
    end
  end

  // Combine stage sums
  logic signed [37:0] triple_sum;
  logic signed [37:0] acc_re_next;
  logic signed [37:0] acc_im_next;
  logic signed [37:0] nu_re_next;
  logic signed [37:0] nu_im_next;
  logic [17:0]        eps_re_next;
  logic [17:0]        eps_im_next;
  logic [5:0]         column_shift_next;

  always_comb begin
    logic signed [37:0] acc_re_base;
    logic signed [37:0] acc_im_base;
    logic [75:0]        acc_re_sum;
    logic [75:0]        acc_im_sum;
    logic [75:0]        nu_im_sum;
    logic signed [7:0]  shift_value;
    // the first step starts from the rounding constant of rs(acc, 16)
    acc_re_base = acc_re_2 | {22'd0, acc_first_2, 15'd0};
    acc_im_base = acc_im_2 | {22'd0, acc_first_2, 15'd0};
    acc_re_sum = add3(acc_re_base, p0_wide, p1_wide);
    acc_im_sum = add3(acc_im_base, p2_wide, p3_wide);
    acc_re_next = acc_re_sum[75:38] + acc_re_sum[37:0];
    acc_im_next = acc_im_sum[75:38] + acc_im_sum[37:0];
    nu_re_next = triple_sum;
    nu_im_sum = add3(nua_2 ? 38'd0 : nu_im_2, nua_2 ? 38'd0 : p2_wide, p3_wide);
    nu_im_next = nu_im_sum[75:38] + nu_im_sum[37:0];
    eps_re_next = 18'((p0_wide + 38'sd32768) >>> 16);
    eps_im_next = 18'((p3_wide + 38'sd32768) >>> 16);
    shift_value = $signed({2'b00, gain_exponent_2}) - $signed({2'b00, nu_shift_2}) - 8'sd27;
    if (shift_value < 0) begin
      column_shift_next = 6'd0;
    end else if (shift_value > 8'sd47) begin
      column_shift_next = 6'd47;
    end else begin
      column_shift_next = 6'(shift_value);
    end
  end

  // Post stages
  logic signed [31:0] gram_a_q;
  logic signed [31:0] gram_b_q;
  logic signed [37:0] column_re_q;
  logic signed [37:0] column_im_q;
  logic signed [37:0] det_q;
  logic signed [37:0] acc_re_3;
  logic signed [37:0] acc_im_3;
  logic signed [37:0] nu_re_3;
  logic signed [37:0] nu_im_3;
  logic [31:0]        d_3;
  logic [31:0]        e_stored_3;
  logic [3:0]         band_3;
  logic [31:0]        r00_3;
  logic [31:0]        r00_stored_3;
  logic [15:0]        reg_3;
  logic [15:0]        step_3;
  logic [4:0]         gram_shift_3;
  logic               column_whole_3;
  logic [5:0]         column_shift_less_3;
  logic [63:0]        w_3;
  logic signed [38:0] column_u_re_q;
  logic signed [38:0] column_u_im_q;
  logic [15:0]        divisor_norm_q;
  logic [5:0]         det_bits_q;
  logic [37:0]        nu_abs_re_q;
  logic [37:0]        nu_abs_im_q;
  logic signed [37:0] nu_re_4;
  logic signed [37:0] nu_im_4;
  logic [63:0]        w_old_q;
  logic signed [32:0] prep_a_4;
  logic signed [32:0] prep_c_4;
  logic [4:0]         norm_shift_5;
  logic [15:0]        step_4;
  logic [4:0]         gram_shift_4;
  logic [63:0]        r01_5;
  logic signed [32:0] prep_a_q;
  logic signed [32:0] prep_c_q;

  logic signed [37:0] pair_re;
  logic signed [37:0] pair_im;
  logic [75:0]        triple;

  assign pair_re = p0_wide + p1_wide;
  assign pair_im = p2_wide + p3_wide;
  assign triple = add3(p0_wide, p1_wide, p2_wide);
  assign triple_sum = triple[75:38] + triple[37:0];

  always_ff @(posedge clk) begin
    if (tag2.valid) begin
      gram_a_q <= 32'(pair_re >>> 4) ^ {32{gram_drop_a_2}};
      gram_b_q <= 32'(pair_im >>> 4) ^ {32{gram_drop_b_2}};
      column_re_q <= pair_re;
      column_im_q <= pair_im;
      det_q <= triple_sum;
      acc_re_3 <= acc_re_next;
      acc_im_3 <= acc_im_next;
      nu_re_3 <= nu_re_2;
      nu_im_3 <= nu_im_next;
      d_3 <= d_2;
      e_stored_3 <= e_stored_2;
      band_3 <= band_2;
      r00_3 <= r00_2;
      r00_stored_3 <= r00_stored_2;
      reg_3 <= reg_2;
      step_3 <= step_2;
      gram_shift_3 <= gram_shift_2;
      column_whole_3 <= column_shift_2 == 6'd0;
      column_shift_less_3 <= column_shift_2 - 6'd1;
      w_3 <= w_2;
    end
    if (tag3.valid) begin
      logic [37:0] det_clamped;
      logic [5:0]  det_bits;
      logic [37:0] det_left;
      if (column_whole_3) begin
        column_u_re_q <= {column_re_q, 1'b0};
        column_u_im_q <= {column_im_q, 1'b0};
      end else begin
        column_u_re_q <= 39'(column_re_q) >>> column_shift_less_3;
        column_u_im_q <= 39'(column_im_q) >>> column_shift_less_3;
      end
      // normalize the determinant to 16 bits below its leading one
      if (det_q < 38'sd1) begin
        det_clamped = 38'd1;
        det_bits = 6'd1;
      end else begin
        det_clamped = det_q;
        det_bits = bit_length(det_q);
      end
      det_left = det_clamped << (6'd38 - det_bits);
      divisor_norm_q <= det_left[37:22];
      det_bits_q <= det_bits;
      nu_abs_re_q <= (nu_re_3 < 0) ? 38'(-nu_re_3) : 38'(nu_re_3);
      nu_abs_im_q <= (nu_im_3 < 0) ? 38'(-nu_im_3) : 38'(nu_im_3);
      nu_re_4 <= nu_re_3;
      nu_im_4 <= nu_im_3;
      w_old_q <= w_3;
      prep_a_4 <= $signed({r00_3[31], r00_3}) + 33'($signed({1'b0, reg_3, 8'd0}));
      prep_c_4 <= $signed({r00_stored_3[31], r00_stored_3}) + 33'($signed({1'b0, reg_3, 8'd0}));
      step_4 <= step_3;
      gram_shift_4 <= gram_shift_3;
    end
    if (tag4.valid) begin
      logic [5:0] bits;
      prep_a_q <= prep_a_4;
      prep_c_q <= prep_c_4;
      bits = bit_length(38'(prep_a_4[31:0] | prep_c_4[31:0]));
      norm_shift_5 <= (bits > 6'd17) ? 5'(bits - 6'd17) : 5'd0;
      for (int c = 0; c < CONTEXTS; c++) begin
        if (solve_hot_4[c]) r01_5 <= r01[c];
      end
    end
  end

  // Updated coefficient of a column step
  logic [63:0] column_word;

  // The rounding bit of the column enters as the carry of a widened adder.
  always_comb begin
    logic signed [40:0] twice_re;
    logic signed [40:0] twice_im;
    twice_re = {40'($signed(w_old_q[63:32])), 1'b1} + {40'(column_u_re_q >>> 1), column_u_re_q[0]};
    twice_im = {40'($signed(w_old_q[31:0])), 1'b1} + {40'(column_u_im_q >>> 1), column_u_im_q[0]};
    column_word = {saturate32(twice_re[40:1]), saturate32(twice_im[40:1])};
  end

  // Short numerator
  logic [4:0]  nu_bits_shift;
  logic [17:0] nu_short_re_next;
  logic [17:0] nu_short_im_next;

  always_comb begin
    logic [5:0] bits;
    bits = bit_length(nu_abs_re_q | nu_abs_im_q);
    nu_bits_shift = (bits > 6'd17) ? 5'(bits - 6'd17) : 5'd0;
    nu_short_re_next = 18'(nu_re_4 >>> nu_bits_shift);
    nu_short_im_next = 18'(nu_im_4 >>> nu_bits_shift);
  end

  // Normalized Gram terms
  logic [4:0]  norm_shift;
  logic [16:0] a_norm_next;
  logic [16:0] c_norm_next;
  logic [17:0] b_norm_re_next;
  logic [17:0] b_norm_im_next;

  always_comb begin
    logic signed [31:0] b_re;
    logic signed [31:0] b_im;
    norm_shift = norm_shift_5;
    a_norm_next = 17'(prep_a_q[31:0] >> norm_shift);
    c_norm_next = 17'(prep_c_q[31:0] >> norm_shift);
    b_re = $signed(r01_5[63:32]) >>> norm_shift;
    b_im = $signed(r01_5[31:0]) >>> norm_shift;
    b_norm_re_next = saturate18(b_re);
    b_norm_im_next = saturate18(b_im);
  end

  // Determinant into the divider
  logic        divider_start;
  logic        divider_busy;
  logic        divider_done;
  logic        divider_finishing;
  logic [15:0] divider_quotient;
  logic [1:0]  divider_context;
  logic [5:0]  divider_exponent;

  assign divider_start = tag4.valid && tag4.op == OP_DET;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      divider_context <= '0;
      divider_exponent <= '0;
    end else if (divider_start) begin
      divider_context <= tag4.context_id;
      divider_exponent <= det_bits_q + 6'(gram_shift_4);
    end
  end

  fbc_divider u_divider (
    .clk       (clk),
    .rst_n     (reset_n),
    .start     (divider_start),
    .step      (step_4),
    .divisor   (divisor_norm_q),
    .busy      (divider_busy),
    .finishing (divider_finishing),
    .done      (divider_done),
    .quotient  (divider_quotient)
  );

  // Read and write sequencing
  logic       read_active;
  logic [3:0] read_next;
  logic       read_second;
  logic       request_read_second;
  logic [1:0] read_context;
  logic [1:0] read_bank;
  logic [1:0] read_local;
  logic [4:0] read_hist;
  logic [5:0] period_cycle;

  // Slot cycle of the request port, counted from every task_start
  logic [5:0] period_next;

  always_comb begin
    if (task_start_q) begin
      period_next = '0;
    end else if (period_cycle != CYCLE_IDLE) begin
      period_next = period_cycle + 6'd1;
    end else begin
      period_next = period_cycle;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      period_cycle <= CYCLE_IDLE;
    end else begin
      period_cycle <= period_next;
    end
  end

  // Choose the next bank request
  logic        request_read;
  logic [3:0]  request_read_index;
  logic [1:0]  request_read_context;
  logic        request_write;
  logic [1:0]  write_context;
  logic [3:0]  write_word;
  logic        write_last;
  logic [WORDS-1:0] write_pick [CONTEXTS];
  logic        held_next [CONTEXTS];
  logic [1:0]  hold_age_next [CONTEXTS];

  always_comb begin
    request_read = task_valid_q || read_active;
    request_read_index = task_valid_q ? 4'd0 : read_next;
    request_read_second = task_valid_q ? start_prog == PROG_SECOND : read_second;
    request_read_context = task_valid_q ? task_slot_q : read_context;
    write_context = '0;
    request_write = 1'b0;
    write_last = 1'b0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (write_pick[c] != '0) write_context = 2'(c);
      if (write_pick[c] != '0 && !task_start_q) request_write = 1'b1;
      if (write_pick[c][WORDS - 1]) write_last = 1'b1;
    end
    write_word = 4'(period_cycle - 6'(WRITE_FIRST - 1));
  end

  // Count slot starts of held words, release after the last write
  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      hold_age_next[c] = hold_age[c];
      held_next[c] = held[c];
      if (task_start_q && held[c] && hold_age[c] != 2'd2 && !task_here[c]) begin
        hold_age_next[c] = hold_age[c] + 2'd1;
      end
      if (task_here[c]) begin
        hold_age_next[c] = '0;
        held_next[c] = !task_quiet_q;
      end
      if (request_write && write_last && write_context == 2'(c)) begin
        held_next[c] = 1'b0;
      end
    end
  end

  // The slot started two task_start pulses ago writes in the fixed write
  // cycles. The context and word of the next cycle are registered one-hot,
  // because they select the write data among all coefficient registers.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int c = 0; c < CONTEXTS; c++) write_pick[c] <= '0;
    end else begin
      logic [1:0] writer;
      logic       writing;
      writer = '0;
      writing = 1'b0;
      for (int c = 0; c < CONTEXTS; c++) begin
        if (held_next[c] && hold_age_next[c] == 2'd2) begin
          writer = 2'(c);
          writing = 1'b1;
        end
      end
      for (int c = 0; c < CONTEXTS; c++) begin
        for (int w = 0; w < WORDS; w++) begin
          write_pick[c][w] <= writing && writer == 2'(c) && period_next == 6'(WRITE_FIRST - 1 + w);
        end
      end
    end
  end

  // Bank request register
  logic       tag_read_valid [BANK_LATENCY + 1];
  logic [1:0] tag_read_context [BANK_LATENCY + 1];
  logic [3:0] tag_read_index [BANK_LATENCY + 1];
  logic       tag_read_second [BANK_LATENCY + 1];
  logic [1:0] write_hold;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bank_req_valid <= 1'b0;
      bank_req_write <= 1'b0;
      bank_req_bank <= '0;
      bank_req_coef_addr <= '0;
      bank_req_hist_addr <= '0;
      read_active <= 1'b0;
      read_second <= 1'b0;
      read_next <= '0;
      read_context <= '0;
      read_bank <= '0;
      read_local <= '0;
      read_hist <= '0;
      write_hold <= '0;
    end else begin
      bank_req_valid <= request_read || request_write;
      bank_req_write <= request_write;
      if (task_valid_q) begin
        read_active <= 1'b1;
        read_second <= start_prog == PROG_SECOND;
        read_next <= 4'd1;
        read_context <= task_slot_q;
        read_bank <= task_bank_q;
        read_local <= task_subband_q[3:2];
        read_hist <= task_hist_q;
      end else if (read_active) begin
        read_next <= read_next + 4'd1;
        if (read_next == 4'(READS - 1)) read_active <= 1'b0;
      end
      if (request_read) begin
        logic [1:0] local_index;
        logic [4:0] hist;
        logic [3:0] j_coef;
        logic [3:0] j_back;
        logic       is_d;
        local_index = task_valid_q ? task_subband_q[3:2] : read_local;
        hist = task_valid_q ? task_hist_q : read_hist;
        j_coef = '0;
        j_back = '0;
        for (int j = 0; j < READS; j++) begin
          if (request_read_index == 4'(j)) begin
            j_coef = read_coef_index(j, request_read_second);
            j_back = read_history_back(j, request_read_second);
          end
        end
        is_d = request_read_index == 4'(READS - 1);
        bank_req_bank <= task_valid_q ? task_bank_q : read_bank;
        bank_req_coef_addr <= {local_index, j_coef};
        bank_req_hist_addr <= {hist - 5'(j_back), local_index, !is_d};
      end else if (request_write) begin
        bank_req_bank <= context_bank[write_context];
        bank_req_coef_addr <= {context_band[write_context][3:2], write_word};
        bank_req_hist_addr <= '0;
      end
      if (request_write && write_last) begin
        write_hold <= 2'd3;
      end else if (write_hold != 2'd0) begin
        write_hold <= write_hold - 2'd1;
      end
    end
  end

  // Write data
  always_ff @(posedge clk) begin
    if (request_write) begin
      logic [63:0] word;
      word = '0;
      for (int c = 0; c < CONTEXTS; c++) begin
        for (int i = 0; i < TAPS; i++) begin
          if (write_pick[c][i]) word = word | w_reg[c][i];
        end
        if (write_pick[c][TAPS]) word = word | {r00[c], e_now[c]};
        if (write_pick[c][TAPS + 1]) word = word | r01[c];
      end
      bank_req_wdata <= word;
    end
  end

  // Response tags, one stage per cycle of bank latency
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int s = 0; s <= BANK_LATENCY; s++) begin
        tag_read_valid[s] <= 1'b0;
        tag_read_context[s] <= '0;
        tag_read_index[s] <= '0;
        tag_read_second[s] <= 1'b0;
      end
    end else begin
      tag_read_valid[0] <= request_read;
      tag_read_context[0] <= request_read_context;
      tag_read_index[0] <= request_read_index;
      tag_read_second[0] <= request_read_second;
      for (int s = 1; s <= BANK_LATENCY; s++) begin
        tag_read_valid[s] <= tag_read_valid[s - 1];
        tag_read_context[s] <= tag_read_context[s - 1];
        tag_read_index[s] <= tag_read_index[s - 1];
        tag_read_second[s] <= tag_read_second[s - 1];
      end
    end
  end


  // Residual of a finished sum
  logic [31:0] residual_word;

  always_comb begin
    logic signed [22:0] diff_re;
    logic signed [22:0] diff_im;
    diff_re = 23'($signed(d_3[31:16])) - 23'($signed(acc_re_3[37:16]));
    diff_im = 23'($signed(d_3[15:0])) - 23'($signed(acc_im_3[37:16]));
    residual_word = {saturate16(diff_re), saturate16(diff_im)};
  end

  // Context control registers
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      divider_claim <= '0;
      divider_free <= 1'b1;
      for (int c = 0; c < CONTEXTS; c++) begin
        context_prog[c] <= '0;
        context_pc_a[c] <= PC_DONE;
        context_pc_b[c] <= PC_DONE;
        context_age[c] <= '0;
        context_phase[c] <= 1'b0;
        context_fresh[c] <= 1'b0;
        context_zero[c] <= 1'b0;
        context_band[c] <= '0;
        context_bank[c] <= '0;
        context_step[c] <= '0;
        context_reg[c] <= '0;
        second_pending[c] <= 1'b0;
        second_band[c] <= '0;
        x_avail[c] <= '0;
        d_avail[c] <= 1'b0;
        w_avail[c] <= '0;
        w_final[c] <= '0;
        e_avail[c] <= 1'b0;
        prep_avail[c] <= 1'b0;
        gain_avail[c] <= 1'b0;
        nu_avail[c] <= 1'b0;
        eps_avail[c] <= 1'b0;
        w_valid[c] <= '0;
        w_done[c] <= '0;
        gram_done[c] <= 1'b0;
        e_ready[c] <= 1'b0;
        held[c] <= 1'b0;
        hold_age[c] <= '0;
      end
    end else begin
      // start a task in the context of its slot
      if (task_valid_q) begin
        logic [1:0] c;
        logic [1:0] prog;
        c = task_slot_q;
        prog = start_prog;
        context_prog[c] <= prog;
        // a quiet task runs the plain program without its slide
        context_pc_a[c] <= task_quiet_q ? 5'd3 : 5'd0;
        context_pc_b[c] <= '0;
        context_phase[c] <= task_phase_q;
        context_fresh[c] <= task_fresh_q;
        context_zero[c] <= task_zero_q;
        context_band[c] <= task_subband_q;
        context_bank[c] <= task_bank_q;
        context_step[c] <= task_step_q;
        context_reg[c] <= task_reg_q;
        second_pending[c] <= prog == PROG_SOLVE;
        second_band[c] <= task_subband_q;
        x_avail[c] <= '0;
        d_avail[c] <= 1'b0;
        w_avail[c] <= task_zero_q ? '1 : '0;
        w_final[c] <= '0;
        e_avail[c] <= 1'b0;
        prep_avail[c] <= 1'b0;
        nu_avail[c] <= 1'b0;
        w_valid[c] <= task_zero_q ? '1 : '0;
        w_done[c] <= '0;
        gram_done[c] <= 1'b0;
        e_ready[c] <= 1'b0;
        // the update left its second eps in the context
        if (prog != PROG_SECOND) begin
          gain_avail[c] <= 1'b0;
          eps_avail[c] <= 1'b0;
        end
      end

      // mark read data one cycle before it is stored
      if (tag_read_valid[BANK_LATENCY - 1]) begin
        logic [1:0] c;
        c = tag_read_context[BANK_LATENCY - 1];
        for (int j = 0; j < READS; j++) begin
          for (int order = 0; order < 2; order++) begin
            if (tag_read_index[BANK_LATENCY - 1] == 4'(j) && tag_read_second[BANK_LATENCY - 1] == 1'(order)) begin
              logic [3:0] k;
              k = read_coef_index(j, 1'(order));
              if (j == READS - 1) begin
                d_avail[c] <= 1'b1;
              end else begin
                x_avail[c][read_history_back(j, 1'(order))] <= 1'b1;
                if (k < 4'(TAPS)) w_avail[c][k] <= 1'b1;
              end
            end
          end
        end
      end

      // note stored coefficients for the write-back check
      if (tag_read_valid[BANK_LATENCY]) begin
        for (int j = 0; j < READS - 1; j++) begin
          for (int order = 0; order < 2; order++) begin
            if (tag_read_index[BANK_LATENCY] == 4'(j) && tag_read_second[BANK_LATENCY] == 1'(order)) begin
              logic [3:0] k;
              k = read_coef_index(j, 1'(order));
              if (k < 4'(TAPS)) w_valid[tag_read_context[BANK_LATENCY]][k] <= 1'b1;
            end
          end
        end
      end

      // advance the picked thread
      for (int k = 0; k < CANDIDATES; k++) begin
        head_t step;
        step = head[k];
        if (pick[k]) begin
          if (k % 2 == 1) begin
            context_pc_b[k / 2] <= context_pc_b[k / 2] + 5'd1;
          end else begin
            context_pc_a[k / 2] <= context_pc_a[k / 2] + 5'd1;
          end
          // the second numerator waits for its own shift
          if (step.op == OP_EPS) nu_avail[k / 2] <= 1'b0;
        end
      end
      for (int c = 0; c < CONTEXTS; c++) begin
        context_age[c] <= age_next[c];
      end

      // results that the next cycle can use
      for (int c = 0; c < CONTEXTS; c++) begin
        if (tag1.valid && context_hot_1[c] && tag1.op == OP_EPS) eps_avail[c] <= 1'b1;
        if (residual_hot_2[c]) e_avail[c] <= 1'b1;
        if (nub_hot_3[c]) nu_avail[c] <= 1'b1;
        if (solve_hot_4[c]) prep_avail[c] <= 1'b1;
        if (divider_finishing && divider_context == 2'(c)) gain_avail[c] <= 1'b1;
        w_final[c] <= w_final[c] | w_hot_3[c];
      end

      // completion of the residual, the Gram terms and the column
      for (int c = 0; c < CONTEXTS; c++) begin
        if (residual_hot_3[c]) e_ready[c] <= 1'b1;
        if (qt_hot_3[c] && tag3.last_gram) gram_done[c] <= 1'b1;
        for (int i = 0; i < TAPS; i++) begin
          if (column_write[c][i]) w_done[c][i] <= 1'b1;
        end
      end

      // one division at a time, the next may start as the last quotient bit lands
      divider_claim <= claim_next;
      divider_free <= !pick_det && claim_next <= 5'd1;

      for (int c = 0; c < CONTEXTS; c++) begin
        held[c] <= held_next[c];
        hold_age[c] <= hold_age_next[c];
      end
    end
  end

  // Context data registers
  always_ff @(posedge clk) begin
    // clear the words of a new task
    if (task_valid_q) begin
      if (task_zero_q) begin
        for (int i = 0; i < TAPS; i++) w_reg[task_slot_q][i] <= '0;
      end
      if (task_fresh_q) begin
        r00[task_slot_q] <= '0;
        r01[task_slot_q] <= '0;
      end
    end

    // store read data
    if (tag_read_valid[BANK_LATENCY]) begin
      logic [1:0] c;
      logic [63:0] coef;
      logic [31:0] hist;
      c = tag_read_context[BANK_LATENCY];
      coef = rsp_data_q[95:32];
      hist = rsp_data_q[31:0];
      for (int j = 0; j < READS; j++) begin
        for (int order = 0; order < 2; order++) begin
          if (tag_read_index[BANK_LATENCY] == 4'(j) && tag_read_second[BANK_LATENCY] == 1'(order)) begin
            logic [3:0] k;
            k = read_coef_index(j, 1'(order));
            if (j == READS - 1) begin
              d_reg[c] <= hist;
            end else begin
              x_reg[c][read_history_back(j, 1'(order))] <= hist;
              if (k == 4'(TAPS)) begin
                r00_stored[c] <= coef[63:32];
                e_stored[c] <= coef[31:0];
                if (!context_fresh[c]) r00[c] <= coef[63:32];
              end else if (k == 4'(TAPS + 1)) begin
                if (!context_fresh[c]) r01[c] <= coef;
              end else begin
                if (!context_zero[c]) w_reg[c][k] <= coef;
              end
            end
          end
        end
      end
    end

    // combine stage results
    for (int c = 0; c < CONTEXTS; c++) begin
      if (acc_hot_2[c]) begin
        acc_re[c] <= acc_re_next;
        acc_im[c] <= acc_im_next;
      end
      if (nu_hot_2[c]) begin
        if (tag2.op == OP_NUA) nu_re[c] <= nu_re_next;
        nu_im[c] <= nu_im_next;
      end
      if (eps_hot_2[c]) begin
        eps_re[c] <= eps_re_next;
        eps_im[c] <= eps_im_next;
        column_shift[c] <= column_shift_next;
      end
    end

    // first post stage
    for (int c = 0; c < CONTEXTS; c++) begin
      if (residual_hot_3[c]) begin
        e_now[c] <= residual_word;
        if (tag3.prog == PROG_SOLVE) begin
          solve_e0[c] <= residual_word;
          solve_e1[c] <= e_stored_3;
        end
      end
      if (pt2_hot_3[c]) begin
        logic [75:0] r00_sum;
        logic [37:0] r00_next;
        r00_sum = add3(38'(r00[c]), 38'(gram_a_q), 38'(gram_b_q));
        r00_next = add2c(r00_sum[75:38], r00_sum[37:0], gram_drop_3);
        r00[c] <= r00_next[31:0];
      end
      if (qt_hot_3[c]) begin
        logic [37:0] r01_re;
        logic [37:0] r01_im;
        r01_re = add2c(38'(r01[c][63:32]), 38'(gram_a_q), gram_drop_3);
        r01_im = add2c(38'(r01[c][31:0]), 38'(gram_b_q), gram_drop_3);
        r01[c] <= {r01_re[31:0], r01_im[31:0]};
      end
    end

    // second post stage
    for (int c = 0; c < CONTEXTS; c++) begin
      for (int i = 0; i < TAPS; i++) begin
        if (column_write[c][i]) w_reg[c][i] <= column_word;
      end
      if (nub_hot_4[c]) begin
        nu_shift[c] <= 6'(nu_bits_shift);
        nu_short_re[c] <= nu_short_re_next;
        nu_short_im[c] <= nu_short_im_next;
      end
    end

    // normalized Gram terms for the solve
    for (int c = 0; c < CONTEXTS; c++) begin
      if (solve_hot_5[c]) begin
        a_norm[c] <= a_norm_next;
        c_norm[c] <= c_norm_next;
        b_norm_re[c] <= b_norm_re_next;
        b_norm_im[c] <= b_norm_im_next;
        gram_shift[c] <= norm_shift;
      end
    end

    // step gain from the divider
    if (divider_done) begin
      gain[divider_context] <= divider_quotient;
      gain_exponent[divider_context] <= divider_exponent;
    end
  end

  // Residual output register
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      res_valid <= 1'b0;
      res_subband <= '0;
      res_data <= '0;
    end else begin
      res_valid <= |residual_hot_3;
      res_subband <= band_3;
      res_data <= residual_word;
    end
  end

  // Busy until the write-backs are in the memory
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      task_busy <= 1'b0;
    end else begin
      task_busy <= task_valid_q || unit_valid || context_active[0] || context_active[1] || context_active[2]
        || held[0] || held[1] || held[2] || write_hold != 2'd0;
    end
  end

  // Scan chains are stitched by the flow
  assign scan_out = 2'b00;

  // Checks
`ifndef SYNTHESIS
  // Arm the checks once the local reset has been seen low. From a start that leaves
  // rst_n low without an edge, the first clock edge still samples the unreset state.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n && checks_armed) begin
      assert (rsp_valid_q == tag_read_valid[BANK_LATENCY]) else $error("fbc_engine: bank response out of step with its read");
      if (bank_req_valid && !bank_req_write) begin
        assert (period_cycle < 6'(READ_WINDOW)) else $error("fbc_engine: read request outside the read window");
      end
      if (task_valid_q) begin
        assert (!context_active[task_slot_q]) else $error("fbc_engine: slot context still busy at a new task");
        assert (!held[task_slot_q]) else $error("fbc_engine: write-back still pending at a new task");
      end
      if (request_write) begin
        if (write_word < 4'(TAPS)) begin
          if (context_prog[write_context] == PROG_SOLVE || context_prog[write_context] == PROG_SECOND) begin
            assert (w_done[write_context][write_word]) else $error("fbc_engine: coefficient %0d of context %0d not final at its write-back", write_word, write_context);
          end else begin
            assert (w_valid[write_context][write_word]) else $error("fbc_engine: coefficient not read at its write-back");
          end
        end else begin
          assert (gram_done[write_context] && e_ready[write_context]) else $error("fbc_engine: Gram terms of context %0d not final at their write-back", write_context);
        end
      end
      if (divider_start) begin
        assert (!divider_busy) else $error("fbc_engine: divider busy at a determinant");
      end
      if (unit_valid) begin
        assert (unit_context_hot == CONTEXTS'(1) << unit_context) else $error("fbc_engine: operand select not one-hot");
      end
    end
  end
`endif

endmodule
