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
    logic [5:0] length;
    length = '0;
    for (int i = 0; i < 38; i++) begin
      if (value[i]) length = 6'(i + 1);
    end
    return length;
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
  logic [XREGS-1:0]  x_valid [CONTEXTS];
  logic [31:0]       d_reg [CONTEXTS];
  logic              d_valid [CONTEXTS];
  logic [63:0]       w_reg [CONTEXTS][TAPS];
  logic [TAPS-1:0]   w_valid [CONTEXTS];
  logic [TAPS-1:0]   w_done [CONTEXTS];

  logic [31:0]       r00 [CONTEXTS];
  logic [31:0]       r00_stored [CONTEXTS];
  logic [63:0]       r01 [CONTEXTS];
  logic [31:0]       e_stored [CONTEXTS];
  logic [31:0]       e_now [CONTEXTS];
  logic              gram_done [CONTEXTS];
  logic              e_ready [CONTEXTS];
  logic signed [37:0] acc_re [CONTEXTS];
  logic signed [37:0] acc_im [CONTEXTS];

  logic [16:0]       a_norm [CONTEXTS];
  logic [16:0]       c_norm [CONTEXTS];
  logic [17:0]       b_norm_re [CONTEXTS];
  logic [17:0]       b_norm_im [CONTEXTS];
  logic [4:0]        gram_shift [CONTEXTS];
  logic              prep_done [CONTEXTS];
  logic [15:0]       gain [CONTEXTS];
  logic [5:0]        gain_exponent [CONTEXTS];
  logic              gain_ready [CONTEXTS];
  logic [31:0]       solve_e0 [CONTEXTS];
  logic [31:0]       solve_e1 [CONTEXTS];

  logic signed [37:0] nu_re [CONTEXTS];
  logic signed [37:0] nu_im [CONTEXTS];
  logic [17:0]       nu_short_re [CONTEXTS];
  logic [17:0]       nu_short_im [CONTEXTS];
  logic [5:0]        nu_shift [CONTEXTS];
  logic              nu_ready [CONTEXTS];
  logic [17:0]       eps_re [CONTEXTS];
  logic [17:0]       eps_im [CONTEXTS];
  logic [5:0]        column_shift [CONTEXTS];
  logic              eps_ready [CONTEXTS];

  logic              held [CONTEXTS];
  logic [1:0]        hold_age [CONTEXTS];

  logic [4:0]        divider_claim;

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

  // Step decode and readiness of every thread, candidate 2 c + t
  localparam int CANDIDATES = 2 * CONTEXTS;

  logic [8:0]        step_word [CANDIDATES];
  logic [3:0]        step_op [CANDIDATES];
  logic [3:0]        step_index [CANDIDATES];
  logic              step_ready [CANDIDATES];
  logic signed [9:0] step_slack [CANDIDATES];
  logic signed [9:0] slack_q [CANDIDATES];
  logic              issue_valid;
  logic [2:0]        issue_candidate;
  logic [1:0]        issue_context;
  logic              issue_thread;
  logic signed [9:0] slack_next_q [CANDIDATES];
  logic signed [9:0] step_slack_next [CANDIDATES];
  logic [CANDIDATES-1:0] issued_q;
  logic signed [9:0] slack_now [CANDIDATES];

  always_comb begin
    for (int k = 0; k < CANDIDATES; k++) begin
      int c;
      logic thread;
      logic [3:0] index;
      logic [4:0] pc;
      c = k / 2;
      thread = 1'(k % 2);
      pc = thread ? context_pc_b[c] : context_pc_a[c];
      step_word[k] = program_op(context_prog[c], thread, pc);
      step_op[k] = step_word[k][7:4];
      step_index[k] = step_word[k][3:0];
      index = step_index[k];
      // slack against the due cycle of the thread
      step_slack[k] = 10'sd0;
      step_slack_next[k] = 10'sd0;
      for (int p = 0; p < 4; p++) begin
        for (int n = 0; n < 2 * TAPS + 8; n++) begin
          if (context_prog[c] == 2'(p) && pc == 5'(n)) begin
            step_slack[k] = 10'(step_due(2'(p), thread, c, n)) - $signed({2'b00, context_age[c]}) - 10'sd1;
            step_slack_next[k] = 10'(step_due(2'(p), thread, c, n + 1)) - $signed({2'b00, context_age[c]}) - 10'sd1;
          end
        end
      end
      step_ready[k] = 1'b0;
      if (pc < program_length(context_prog[c], thread)) begin
        case (step_op[k])
          OP_PT2: begin
            if (context_prog[c] == PROG_FRESH) begin
              step_ready[k] = x_valid[c][2 * index];
              if (2 * index + 1 < TAPS) step_ready[k] = step_ready[k] && x_valid[c][2 * index + 1];
            end else begin
              step_ready[k] = x_valid[c][0] && x_valid[c][TAPS];
            end
          end
          OP_QT: step_ready[k] = x_valid[c][index] && x_valid[c][index + 1];
          OP_RES: begin
            if (context_prog[c] == PROG_SECOND) begin
              step_ready[k] = x_valid[c][index] && w_done[c][index];
            end else begin
              step_ready[k] = x_valid[c][index] && w_valid[c][index];
            end
            if (index == 4'(TAPS - 1)) step_ready[k] = step_ready[k] && d_valid[c];
          end
          OP_DET: step_ready[k] = prep_done[c] && divider_claim == 5'd0;
          OP_NUA, OP_NUB: step_ready[k] = e_ready[c] && prep_done[c];
          OP_EPS: step_ready[k] = nu_ready[c] && gain_ready[c];
          OP_COL: begin
            if (context_prog[c] == PROG_SECOND) begin
              step_ready[k] = eps_ready[c] && w_valid[c][index] && x_valid[c][index + 2];
            end else begin
              step_ready[k] = eps_ready[c] && w_valid[c][index] && x_valid[c][index];
            end
          end
          default: step_ready[k] = 1'b0;
        endcase
      end
    end
  end

  // Slack of the next cycle, for the step now and the one after it
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      issued_q <= '0;
      for (int k = 0; k < CANDIDATES; k++) begin
        slack_q[k] <= '0;
        slack_next_q[k] <= '0;
      end
    end else begin
      for (int k = 0; k < CANDIDATES; k++) begin
        slack_q[k] <= step_slack[k];
        slack_next_q[k] <= step_slack_next[k];
        issued_q[k] <= issue_valid && issue_candidate == 3'(k);
      end
    end
  end

  always_comb begin
    for (int k = 0; k < CANDIDATES; k++) begin
      slack_now[k] = issued_q[k] ? slack_next_q[k] : slack_q[k];
    end
  end

  // Pick the ready step with the least slack, the older slot on a tie

  always_comb begin
    logic signed [9:0] best_slack;
    logic [7:0] best_age;
    issue_valid = 1'b0;
    issue_candidate = '0;
    best_slack = '0;
    best_age = '0;
    for (int k = 0; k < CANDIDATES; k++) begin
      if (step_ready[k] && (!issue_valid || slack_now[k] < best_slack
          || (slack_now[k] == best_slack && context_age[k / 2] > best_age))) begin
        issue_valid = 1'b1;
        issue_candidate = 3'(k);
        best_slack = slack_now[k];
        best_age = context_age[k / 2];
      end
    end
    issue_context = 2'(issue_candidate >> 1);
    issue_thread = issue_candidate[0];
  end

  // Operand selection
  logic [3:0]         issue_op;
  logic [3:0]         issue_index;
  logic               issue_last_gram;
  logic [1:0]         issue_prog;
  logic [31:0]        operand_x_a;
  logic [31:0]        operand_x_b;
  logic [63:0]        operand_w;
  logic signed [17:0] mul_a [4];
  logic signed [17:0] mul_b [4];

  always_comb begin
    logic [3:0]  first_index;
    logic [3:0]  second_index;
    logic        second_used;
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

    issue_op = step_op[issue_candidate];
    issue_index = step_index[issue_candidate];
    issue_last_gram = step_word[issue_candidate][8];
    issue_prog = context_prog[issue_context];

    first_index = issue_index;
    second_index = issue_index + 4'd1;
    second_used = 1'b1;
    case (issue_op)
      OP_PT2: begin
        if (issue_prog == PROG_FRESH) begin
          first_index = 4'(2 * issue_index);
          second_index = 4'(2 * issue_index + 1);
          second_used = (2 * issue_index + 1) < TAPS;
        end else begin
          first_index = 4'd0;
          second_index = 4'(TAPS);
        end
      end
      OP_COL: begin
        if (issue_prog == PROG_SECOND) first_index = issue_index + 4'd2;
      end
      default: begin
      end
    endcase

    operand_x_a = '0;
    operand_x_b = '0;
    operand_w = '0;
    for (int m = 0; m < XREGS; m++) begin
      if (first_index == 4'(m)) operand_x_a = x_reg[issue_context][m];
      if (second_index == 4'(m) && second_used) operand_x_b = x_reg[issue_context][m];
    end
    for (int i = 0; i < TAPS; i++) begin
      if (issue_index == 4'(i)) operand_w = w_reg[issue_context][i];
    end

    x_a_re = 18'($signed(operand_x_a[31:16]));
    x_a_im = 18'($signed(operand_x_a[15:0]));
    x_b_re = 18'($signed(operand_x_b[31:16]));
    x_b_im = 18'($signed(operand_x_b[15:0]));
    wh_re = operand_w[63:46];
    wh_im = operand_w[31:14];

    // second column swaps the roles of e0 and e1
    if (issue_index == 4'd0) begin
      scale = {1'b0, c_norm[issue_context]};
      e_a = solve_e0[issue_context];
      e_b = solve_e1[issue_context];
    end else begin
      scale = {1'b0, a_norm[issue_context]};
      e_a = solve_e1[issue_context];
      e_b = solve_e0[issue_context];
    end
    e_a_re = 18'($signed(e_a[31:16]));
    e_a_im = 18'($signed(e_a[15:0]));
    e_b_re = 18'($signed(e_b[31:16]));
    e_b_im = 18'($signed(e_b[15:0]));
    gain_operand = {2'b00, gain[issue_context]};

    for (int k = 0; k < 4; k++) begin
      mul_a[k] = '0;
      mul_b[k] = '0;
    end
    case (issue_op)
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
        mul_a[0] = eps_re[issue_context];
        mul_b[0] = x_a_re;
        mul_a[1] = eps_im[issue_context];
        mul_b[1] = x_a_im;
        mul_a[2] = eps_re[issue_context];
        mul_b[2] = x_a_im;
        mul_a[3] = eps_im[issue_context];
        mul_b[3] = x_a_re;
      end
      OP_DET: begin
        mul_a[0] = {1'b0, a_norm[issue_context]};
        mul_b[0] = {1'b0, c_norm[issue_context]};
        mul_a[1] = b_norm_re[issue_context];
        mul_b[1] = b_norm_re[issue_context];
        mul_a[2] = b_norm_im[issue_context];
        mul_b[2] = b_norm_im[issue_context];
      end
      OP_NUA: begin
        mul_a[0] = scale;
        mul_b[0] = e_a_re;
        mul_a[1] = b_norm_re[issue_context];
        mul_b[1] = e_b_re;
        mul_a[2] = b_norm_im[issue_context];
        mul_b[2] = e_b_im;
        mul_a[3] = scale;
        mul_b[3] = e_a_im;
      end
      OP_NUB: begin
        mul_a[2] = b_norm_im[issue_context];
        mul_b[2] = e_b_re;
        mul_a[3] = b_norm_re[issue_context];
        mul_b[3] = e_b_im;
      end
      OP_EPS: begin
        mul_a[0] = gain_operand;
        mul_b[0] = nu_short_re[issue_context];
        mul_a[3] = gain_operand;
        mul_b[3] = nu_short_im[issue_context];
      end
      default: begin
      end
    endcase
  end

  // Multiply unit
  logic signed [35:0] product [4];

  fbc_cmac u_cmac (
    .clk  (clk),
    .load (issue_valid),
    .a0   (mul_a[0]),
    .b0   (mul_b[0]),
    .a1   (mul_a[1]),
    .b1   (mul_b[1]),
    .a2   (mul_a[2]),
    .b2   (mul_b[2]),
    .a3   (mul_a[3]),
    .b3   (mul_b[3]),
    .p0   (product[0]),
    .p1   (product[1]),
    .p2   (product[2]),
    .p3   (product[3])
  );

  // Operation tags along the unit pipeline
  typedef struct packed {
    logic       valid;
    logic [1:0] context_id;
    logic [3:0] op;
    logic [3:0] index;
    logic       last_gram;
    logic [1:0] prog;
  } tag_t;

  tag_t tag1;
  tag_t tag2;
  tag_t tag3;
  tag_t tag4;
  tag_t tag5;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      tag1 <= '0;
      tag2 <= '0;
      tag3 <= '0;
      tag4 <= '0;
      tag5 <= '0;
    end else begin
      tag1.valid <= issue_valid;
      tag1.context_id <= issue_context;
      tag1.op <= issue_op;
      tag1.index <= issue_index;
      tag1.last_gram <= issue_last_gram;
      tag1.prog <= issue_prog;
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
  logic signed [37:0] sum_re;
  logic signed [37:0] sum_im;

  assign p0_wide = 38'(product[0]);
  assign p1_wide = 38'(product[1]);
  assign p2_wide = 38'(product[2]);
  assign p3_wide = 38'(product[3]);

  always_comb begin
    sum_re = '0;
    sum_im = '0;
    case (tag2.op)
      OP_PT2: begin
        sum_re = p0_wide + p1_wide;
        sum_im = p2_wide + p3_wide;
      end
      OP_QT: begin
        sum_re = p0_wide + p1_wide;
        sum_im = p2_wide - p3_wide;
      end
      OP_COL: begin
        sum_re = p0_wide - p1_wide;
        sum_im = p2_wide + p3_wide;
      end
      OP_DET: begin
        sum_re = p0_wide - p1_wide - p2_wide;
      end
      default: begin
      end
    endcase
  end

  // Post stages
  logic signed [31:0] gram_a_q;
  logic signed [31:0] gram_b_q;
  logic signed [37:0] column_re_q;
  logic signed [37:0] column_im_q;
  logic signed [37:0] det_q;
  logic signed [38:0] column_u_re_q;
  logic signed [38:0] column_u_im_q;
  logic [37:0]        det_clamped_q;
  logic [5:0]         det_bits_q;
  logic [37:0]        nu_abs_re_q;
  logic [37:0]        nu_abs_im_q;
  logic signed [32:0] prep_a_q;
  logic signed [32:0] prep_c_q;

  always_ff @(posedge clk) begin
    if (tag2.valid) begin
      gram_a_q <= 32'(sum_re >>> 4);
      gram_b_q <= 32'(sum_im >>> 4);
      column_re_q <= sum_re;
      column_im_q <= sum_im;
      det_q <= sum_re;
    end
    if (tag3.valid) begin
      if (column_shift[tag3.context_id] == 6'd0) begin
        column_u_re_q <= {column_re_q, 1'b0};
        column_u_im_q <= {column_im_q, 1'b0};
      end else begin
        column_u_re_q <= 39'(column_re_q) >>> (column_shift[tag3.context_id] - 6'd1);
        column_u_im_q <= 39'(column_im_q) >>> (column_shift[tag3.context_id] - 6'd1);
      end
      if (det_q < 38'sd1) begin
        det_clamped_q <= 38'd1;
        det_bits_q <= 6'd1;
      end else begin
        det_clamped_q <= det_q;
        det_bits_q <= bit_length(det_q);
      end
      nu_abs_re_q <= (nu_re[tag3.context_id] < 0) ? 38'(-nu_re[tag3.context_id]) : 38'(nu_re[tag3.context_id]);
      nu_abs_im_q <= (nu_im[tag3.context_id] < 0) ? 38'(-nu_im[tag3.context_id]) : 38'(nu_im[tag3.context_id]);
    end
    if (tag4.valid) begin
      prep_a_q <= $signed({r00[tag4.context_id][31], r00[tag4.context_id]}) + 33'($signed({1'b0, context_reg[tag4.context_id], 8'd0}));
      prep_c_q <= $signed({r00_stored[tag4.context_id][31], r00_stored[tag4.context_id]}) + 33'($signed({1'b0, context_reg[tag4.context_id], 8'd0}));
    end
  end

  // Normalize the determinant into the divider
  logic        divider_start;
  logic [15:0] divider_divisor;
  logic [15:0] divider_step;
  logic        divider_busy;
  logic        divider_done;
  logic [15:0] divider_quotient;
  logic [1:0]  divider_context;
  logic [5:0]  divider_exponent;

  always_comb begin
    divider_start = tag4.valid && tag4.op == OP_DET;
    if (det_bits_q >= 6'd16) begin
      divider_divisor = 16'(det_clamped_q >> (det_bits_q - 6'd16));
    end else begin
      divider_divisor = 16'(det_clamped_q << (6'd16 - det_bits_q));
    end
    divider_step = context_step[tag4.context_id];
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      divider_context <= '0;
      divider_exponent <= '0;
    end else if (divider_start) begin
      divider_context <= tag4.context_id;
      divider_exponent <= det_bits_q + 6'(gram_shift[tag4.context_id]);
    end
  end

  fbc_divider u_divider (
    .clk      (clk),
    .rst_n    (reset_n),
    .start    (divider_start),
    .step     (divider_step),
    .divisor  (divider_divisor),
    .busy     (divider_busy),
    .done     (divider_done),
    .quotient (divider_quotient)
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
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      period_cycle <= CYCLE_IDLE;
    end else if (task_start_q) begin
      period_cycle <= '0;
    end else if (period_cycle != CYCLE_IDLE) begin
      period_cycle <= period_cycle + 6'd1;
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

  always_comb begin
    request_read = task_valid_q || read_active;
    request_read_index = task_valid_q ? 4'd0 : read_next;
    request_read_second = task_valid_q ? start_prog == PROG_SECOND : read_second;
    request_read_context = task_valid_q ? task_slot_q : read_context;
    request_write = 1'b0;
    write_context = '0;
    // the slot started two task_start pulses ago writes in the fixed write cycles
    for (int c = 0; c < CONTEXTS; c++) begin
      if (held[c] && hold_age[c] == 2'd2) begin
        write_context = 2'(c);
      end
    end
    write_word = 4'(period_cycle - 6'(WRITE_FIRST - 1));
    request_write = held[write_context] && hold_age[write_context] == 2'd2 && !task_start_q
      && period_cycle >= 6'(WRITE_FIRST - 1) && period_cycle <= 6'(WRITE_LAST - 1);
    write_last = write_word == 4'(WORDS - 1);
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
      bank_req_wdata <= '0;
      for (int i = 0; i < TAPS; i++) begin
        if (write_word == 4'(i)) bank_req_wdata <= w_reg[write_context][i];
      end
      if (write_word == 4'(TAPS)) bank_req_wdata <= {r00[write_context], e_now[write_context]};
      if (write_word == 4'(TAPS + 1)) bank_req_wdata <= r01[write_context];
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
  logic [1:0]  residual_context;

  always_comb begin
    logic signed [22:0] diff_re;
    logic signed [22:0] diff_im;
    residual_context = tag3.context_id;
    diff_re = 23'($signed(d_reg[residual_context][31:16])) - 23'($signed(acc_re[residual_context][37:16]));
    diff_im = 23'($signed(d_reg[residual_context][15:0])) - 23'($signed(acc_im[residual_context][37:16]));
    residual_word = {saturate16(diff_re), saturate16(diff_im)};
  end

  // Context registers
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      divider_claim <= '0;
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
        x_valid[c] <= '0;
        d_valid[c] <= 1'b0;
        w_valid[c] <= '0;
        w_done[c] <= '0;
        gram_done[c] <= 1'b0;
        e_ready[c] <= 1'b0;
        prep_done[c] <= 1'b0;
        gain_ready[c] <= 1'b0;
        nu_ready[c] <= 1'b0;
        eps_ready[c] <= 1'b0;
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
        context_age[c] <= '0;
        context_phase[c] <= task_phase_q;
        context_fresh[c] <= task_fresh_q;
        context_zero[c] <= task_zero_q;
        context_band[c] <= task_subband_q;
        context_bank[c] <= task_bank_q;
        context_step[c] <= task_step_q;
        context_reg[c] <= task_reg_q;
        second_pending[c] <= prog == PROG_SOLVE;
        second_band[c] <= task_subband_q;
        x_valid[c] <= '0;
        d_valid[c] <= 1'b0;
        w_valid[c] <= task_zero_q ? '1 : '0;
        w_done[c] <= '0;
        gram_done[c] <= 1'b0;
        e_ready[c] <= 1'b0;
        prep_done[c] <= 1'b0;
        // the update left its second eps in the context
        if (prog != PROG_SECOND) begin
          gain_ready[c] <= 1'b0;
          eps_ready[c] <= 1'b0;
        end
        nu_ready[c] <= 1'b0;
        held[c] <= !task_quiet_q;
        if (task_zero_q) begin
          for (int i = 0; i < TAPS; i++) w_reg[c][i] <= '0;
        end
        if (task_fresh_q) begin
          r00[c] <= '0;
          r01[c] <= '0;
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
                d_valid[c] <= 1'b1;
              end else begin
                x_reg[c][read_history_back(j, 1'(order))] <= hist;
                x_valid[c][read_history_back(j, 1'(order))] <= 1'b1;
                if (k == 4'(TAPS)) begin
                  r00_stored[c] <= coef[63:32];
                  e_stored[c] <= coef[31:0];
                  if (!context_fresh[c]) r00[c] <= coef[63:32];
                end else if (k == 4'(TAPS + 1)) begin
                  if (!context_fresh[c]) r01[c] <= coef;
                end else begin
                  if (!context_zero[c]) w_reg[c][k] <= coef;
                  w_valid[c][k] <= 1'b1;
                end
              end
            end
          end
        end
      end

      // advance the issuing context
      if (issue_valid) begin
        if (issue_thread) begin
          context_pc_b[issue_context] <= context_pc_b[issue_context] + 5'd1;
        end else begin
          context_pc_a[issue_context] <= context_pc_a[issue_context] + 5'd1;
        end
        // the second numerator waits for its own shift
        if (issue_op == OP_EPS) nu_ready[issue_context] <= 1'b0;
      end
      for (int c = 0; c < CONTEXTS; c++) begin
        if (context_age[c] != 8'hff && !(task_valid_q && task_slot_q == 2'(c))) begin
          context_age[c] <= context_age[c] + 8'd1;
        end
      end

      // combine stage results
      if (tag2.valid) begin
        logic [1:0] c;
        c = tag2.context_id;
        case (tag2.op)
          OP_RES: begin
            if (tag2.index == 4'd0) begin
              acc_re[c] <= 38'sd32768 + p0_wide + p1_wide;
              acc_im[c] <= 38'sd32768 + p2_wide - p3_wide;
            end else begin
              acc_re[c] <= acc_re[c] + p0_wide + p1_wide;
              acc_im[c] <= acc_im[c] + p2_wide - p3_wide;
            end
          end
          OP_NUA: begin
            if (tag2.index == 4'd0) begin
              nu_re[c] <= p0_wide - p1_wide - p2_wide;
            end else begin
              nu_re[c] <= p0_wide - p1_wide + p2_wide;
            end
            nu_im[c] <= -p3_wide;
          end
          OP_NUB: begin
            if (tag2.index == 4'd0) begin
              nu_im[c] <= nu_im[c] - p2_wide + p3_wide;
            end else begin
              nu_im[c] <= nu_im[c] + p2_wide + p3_wide;
            end
          end
          OP_EPS: begin
            logic signed [7:0] shift_value;
            eps_re[c] <= 18'((p0_wide + 38'sd32768) >>> 16);
            eps_im[c] <= 18'((p3_wide + 38'sd32768) >>> 16);
            eps_ready[c] <= 1'b1;
            shift_value = $signed({2'b00, gain_exponent[c]}) - $signed({2'b00, nu_shift[c]}) - 8'sd27;
            if (shift_value < 0) begin
              column_shift[c] <= 6'd0;
            end else if (shift_value > 8'sd47) begin
              column_shift[c] <= 6'd47;
            end else begin
              column_shift[c] <= 6'(shift_value);
            end
          end
          default: begin
          end
        endcase
      end

      // first post stage
      if (tag3.valid) begin
        logic [1:0] c;
        c = tag3.context_id;
        case (tag3.op)
          OP_RES: begin
            if (tag3.index == 4'(TAPS - 1)) begin
              e_now[c] <= residual_word;
              e_ready[c] <= 1'b1;
              if (tag3.prog == PROG_SOLVE) begin
                solve_e0[c] <= residual_word;
                solve_e1[c] <= e_stored[c];
              end
            end
          end
          OP_PT2: begin
            if (tag3.prog == PROG_FRESH) begin
              r00[c] <= r00[c] + gram_a_q + gram_b_q;
            end else begin
              r00[c] <= r00[c] + gram_a_q - gram_b_q;
            end
          end
          OP_QT: begin
            if (tag3.prog != PROG_FRESH && tag3.index == 4'(TAPS)) begin
              r01[c] <= {r01[c][63:32] - gram_a_q, r01[c][31:0] - gram_b_q};
            end else begin
              r01[c] <= {r01[c][63:32] + gram_a_q, r01[c][31:0] + gram_b_q};
            end
            if (tag3.last_gram) gram_done[c] <= 1'b1;
          end
          default: begin
          end
        endcase
      end

      // second post stage
      if (tag4.valid) begin
        logic [1:0] c;
        c = tag4.context_id;
        case (tag4.op)
          OP_COL: begin
            logic signed [39:0] sum_re_w;
            logic signed [39:0] sum_im_w;
            sum_re_w = 40'($signed(w_reg[c][tag4.index][63:32])) + 40'(column_u_re_q >>> 1) + 40'(column_u_re_q[0]);
            sum_im_w = 40'($signed(w_reg[c][tag4.index][31:0])) + 40'(column_u_im_q >>> 1) + 40'(column_u_im_q[0]);
            w_reg[c][tag4.index] <= {saturate32(sum_re_w), saturate32(sum_im_w)};
            w_done[c][tag4.index] <= 1'b1;
          end
          OP_NUB: begin
            logic [5:0] bits;
            logic [5:0] shift;
            bits = bit_length(nu_abs_re_q | nu_abs_im_q);
            shift = (bits > 6'd17) ? bits - 6'd17 : 6'd0;
            nu_shift[c] <= shift;
            nu_short_re[c] <= 18'(nu_re[c] >>> shift);
            nu_short_im[c] <= 18'(nu_im[c] >>> shift);
            nu_ready[c] <= 1'b1;
          end
          default: begin
          end
        endcase
      end

      // normalized Gram terms for the solve
      if (tag5.valid && tag5.last_gram && tag5.prog == PROG_SOLVE) begin
        logic [1:0] c;
        logic [5:0] bits;
        logic [4:0] shift;
        logic signed [31:0] b_re;
        logic signed [31:0] b_im;
        c = tag5.context_id;
        bits = bit_length(38'(prep_a_q[31:0] | prep_c_q[31:0]));
        shift = (bits > 6'd17) ? 5'(bits - 6'd17) : 5'd0;
        a_norm[c] <= 17'(prep_a_q[31:0] >> shift);
        c_norm[c] <= 17'(prep_c_q[31:0] >> shift);
        b_re = $signed(r01[c][63:32]) >>> shift;
        b_im = $signed(r01[c][31:0]) >>> shift;
        b_norm_re[c] <= saturate18(b_re);
        b_norm_im[c] <= saturate18(b_im);
        gram_shift[c] <= shift;
        prep_done[c] <= 1'b1;
      end

      // step gain from the divider
      if (divider_done) begin
        gain[divider_context] <= divider_quotient;
        gain_exponent[divider_context] <= divider_exponent;
        gain_ready[divider_context] <= 1'b1;
      end

      // one division at a time, the next may start as the last quotient bit lands
      if (issue_valid && issue_op == OP_DET) begin
        divider_claim <= 5'(DIVIDER_SPACING - 1);
      end else if (divider_claim != 5'd0) begin
        divider_claim <= divider_claim - 5'd1;
      end

      // count slot starts of held words, release after the last write
      for (int c = 0; c < CONTEXTS; c++) begin
        if (task_start_q && held[c] && hold_age[c] != 2'd2 && !(task_valid_q && task_slot_q == 2'(c))) begin
          hold_age[c] <= hold_age[c] + 2'd1;
        end
        if (task_valid_q && task_slot_q == 2'(c)) begin
          hold_age[c] <= '0;
        end
      end
      if (request_write && write_last) begin
        held[write_context] <= 1'b0;
      end
    end
  end

  // Residual output register
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      res_valid <= 1'b0;
      res_subband <= '0;
      res_data <= '0;
    end else begin
      res_valid <= tag3.valid && tag3.op == OP_RES && tag3.index == 4'(TAPS - 1);
      res_subband <= context_band[tag3.context_id];
      res_data <= residual_word;
    end
  end

  // Busy until the write-backs are in the memory
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      task_busy <= 1'b0;
    end else begin
      task_busy <= task_valid_q || context_active[0] || context_active[1] || context_active[2]
        || held[0] || held[1] || held[2] || write_hold != 2'd0;
    end
  end

  // Scan chains are stitched by the flow
  assign scan_out = 2'b00;

  // Checks
  always_ff @(posedge clk) begin
    if (reset_n) begin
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
    end
  end

endmodule
