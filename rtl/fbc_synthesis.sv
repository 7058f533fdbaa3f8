// Synthesis filterbank

module fbc_synthesis
  import fbc_pkg::*;
  import fbc_prototype_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        clear,

  // subband values of the next frame
  input  logic                        e_valid,
  input  logic [3:0]                  e_band,
  input  logic [COMPLEX_WIDTH-1:0]    e_data,
  output logic                        e_free,

  // block start
  input  logic                        start_valid,
  output logic                        start_ready,
  input  logic [1:0]                  start_mode,

  // output samples
  output logic                        out_valid,
  input  logic                        out_ready,
  output logic [COMPLEX_WIDTH-1:0]    out_data,

  output logic                        busy
);

  localparam int VECTOR_SHIFT = 14 + SYNTHESIS_SHIFT;
  localparam int BRANCH_WIDTH = 18;
  localparam int FACTOR_WIDTH = 16;
  // widths of the exact sums
  localparam int PRODUCT_WIDTH = 33;
  localparam int TERM_WIDTH = 33;
  localparam int VECTOR_ACC_WIDTH = 35;
  localparam int OUTPUT_ACC_WIDTH = 32;
  localparam int WIDE_WIDTH = 40;

  localparam logic [1:0] MODE_NORMAL = 2'd0;
  localparam logic [1:0] MODE_MUTE = 2'd1;

  // Both accumulators start from the rounding constant, so rs() at the end is a plain shift.
  localparam logic signed [VECTOR_ACC_WIDTH-1:0] VECTOR_BIAS = VECTOR_ACC_WIDTH'(1) <<< (VECTOR_SHIFT - 1);
  localparam logic signed [OUTPUT_ACC_WIDTH-1:0] OUTPUT_BIAS =
    (OUTPUT_SHIFT > 0) ? OUTPUT_ACC_WIDTH'(1) <<< (OUTPUT_SHIFT - 1) : '0;

  // Block schedule, in cycles after the start. The steps are placed so that the multiplier
  // and the memory port never see two users in one cycle, so there is no arbitration.
  localparam logic [5:0] STEP_FINAL_0 = 6'd9;
  localparam logic [5:0] STEP_FINAL_1 = 6'd14;
  localparam logic [5:0] STEP_FINAL_2 = 6'd19;
  localparam logic [5:0] STEP_FINAL_3 = 6'd22;
  localparam logic [5:0] STEP_READ_FIRST = 6'd20;
  localparam logic [5:0] STEP_READ_GAP = 6'd21;
  localparam logic [5:0] STEP_READ_RESUME = 6'd24;
  localparam logic [5:0] STEP_READ_END = 6'd49;
  localparam logic [5:0] STEP_LAST = 6'd54;

  // A value fits when every bit above the kept ones equals its sign.
  function automatic logic [SAMPLE_WIDTH-1:0] saturate_16(input logic signed [WIDE_WIDTH-1:0] value);
    if ((&value[WIDE_WIDTH-1:SAMPLE_WIDTH-1]) | ~(|value[WIDE_WIDTH-1:SAMPLE_WIDTH-1])) begin
      return value[SAMPLE_WIDTH-1:0];
    end
    return value[WIDE_WIDTH-1] ? 16'h8000 : 16'h7fff;
  endfunction

  // Sum of two vectors and a carry into bit 0, as one adder twice as wide by one bit
  function automatic logic [VECTOR_ACC_WIDTH-1:0] add2c(input logic [VECTOR_ACC_WIDTH-1:0] x,
                                                        input logic [VECTOR_ACC_WIDTH-1:0] y, input logic carry);
    logic [VECTOR_ACC_WIDTH:0] twice;
    twice = {x, carry} + {y, carry};
    return twice[VECTOR_ACC_WIDTH:1];
  endfunction

  // conj(V(n)), I in 31:16 and Q in 15:0
  function automatic logic [2*FACTOR_WIDTH-1:0] conjugate_twiddle(input logic [3:0] index);
    case (index)
      4'd0: return {16'sd16384, 16'sd0};
      4'd1: return {16'sd15137, -16'sd6270};
      4'd2: return {16'sd11585, -16'sd11585};
      4'd3: return {16'sd6270, -16'sd15137};
      4'd4: return {16'sd0, -16'sd16384};
      4'd6: return {-16'sd11585, -16'sd11585};
      4'd9: return {-16'sd15137, 16'sd6270};
      default: return '0;
    endcase
  endfunction

  // subband buffer
  logic [COMPLEX_WIDTH-1:0]           e_buffer [BANDS];
  logic                               e_locked;

  // block control
  logic                               start_accept;
  logic                               start_runs;
  logic                               running;
  logic                               transform_run;
  logic                               mute;
  logic [5:0]                         step;
  logic [2:0]                         frame_slot;
  logic [2:0]                         write_slot;
  logic [5:0]                         clear_address;
  logic                               clear_done;

  // schedule events
  logic                               twiddle_issue;
  logic                               final_issue;
  logic                               old_read;
  logic [3:0]                         item_count;
  logic [1:0]                         old_word;
  logic [2:0]                         old_distance;

  // first butterfly stage
  logic [1:0]                         value_turn [4];
  logic signed [BRANCH_WIDTH-1:0]     value_operand_re [4];
  logic signed [BRANCH_WIDTH-1:0]     value_operand_im [4];
  logic [3:0]                         value_negate_re;
  logic [3:0]                         value_negate_im;
  logic signed [BRANCH_WIDTH-1:0]     branch_re;
  logic signed [BRANCH_WIDTH-1:0]     branch_im;
  logic                               branch_valid;
  logic signed [BRANCH_WIDTH-1:0]     branch_reg_re;
  logic signed [BRANCH_WIDTH-1:0]     branch_reg_im;
  logic [1:0]                         branch_b1;
  logic [1:0]                         branch_k2;
  logic signed [FACTOR_WIDTH-1:0]     factor_re;
  logic signed [FACTOR_WIDTH-1:0]     factor_im;

  // memory read tags
  logic [3:1]                         read_valid;
  logic [1:0]                         read_word [3:1];
  logic [2:0]                         read_distance [3:1];

  // multiplier operands and tags
  logic                               mac_enter;
  logic [2*COMPLEX_WIDTH-1:0]         mac_word;
  logic [1:0]                         mac_word_index;
  logic [2:0]                         mac_distance;
  logic [2:1]                         twiddle_valid;
  logic [2:1]                         final_valid;
  logic [2:1]                         mac_valid;
  logic [1:0]                         stage_b1 [3:1];
  logic [1:0]                         stage_k2 [3:1];
  logic [1:0]                         stage_word [2:1];
  logic [2:1]                         stage_init;
  logic signed [BRANCH_WIDTH-1:0]     multiplier_x [4];
  logic signed [FACTOR_WIDTH-1:0]     multiplier_y [4];
  logic signed [PRODUCT_WIDTH-1:0]    product [4];

  // second butterfly stage
  logic                               term_valid;
  logic signed [TERM_WIDTH-1:0]       term_re;
  logic signed [TERM_WIDTH-1:0]       term_im;
  logic [1:0]                         turn_next [3:1];
  logic [3:1]                         vector_swap_re;
  logic [3:1]                         vector_swap_im;
  logic [3:1]                         vector_negate_re;
  logic [3:1]                         vector_negate_im;
  logic [3:0]                         vector_carry_re;
  logic [3:0]                         vector_carry_im;
  logic [3:0]                         vector_first_re;
  logic [3:0]                         vector_first_im;
  logic signed [TERM_WIDTH-1:0]       vector_part_re [4];
  logic signed [TERM_WIDTH-1:0]       vector_part_im [4];
  logic signed [VECTOR_ACC_WIDTH-1:0] vector_operand_re [4];
  logic signed [VECTOR_ACC_WIDTH-1:0] vector_operand_im [4];
  logic signed [VECTOR_ACC_WIDTH-1:0] vector_base_re [4];
  logic signed [VECTOR_ACC_WIDTH-1:0] vector_base_im [4];
  logic signed [VECTOR_ACC_WIDTH-1:0] vector_sum_re [4];
  logic signed [VECTOR_ACC_WIDTH-1:0] vector_sum_im [4];
  logic signed [VECTOR_ACC_WIDTH-1:0] vector_acc_re [4];
  logic signed [VECTOR_ACC_WIDTH-1:0] vector_acc_im [4];
  logic [COMPLEX_WIDTH-1:0]           vector [4];
  logic [1:0]                         vector_k2;
  logic [1:0]                         write_phase;

  // overlap-add accumulators
  logic signed [OUTPUT_ACC_WIDTH-1:0] output_acc_re [DECIMATION];
  logic signed [OUTPUT_ACC_WIDTH-1:0] output_acc_im [DECIMATION];
  logic [2:0]                         first_index;
  logic [2:0]                         second_index;
  logic signed [OUTPUT_ACC_WIDTH-1:0] first_sum_re;
  logic signed [OUTPUT_ACC_WIDTH-1:0] first_sum_im;
  logic signed [OUTPUT_ACC_WIDTH-1:0] second_sum_re;
  logic signed [OUTPUT_ACC_WIDTH-1:0] second_sum_im;

  // output buffer
  logic [COMPLEX_WIDTH-1:0]           out_entry [DECIMATION];
  logic [DECIMATION-1:0]              out_full;
  logic [2:0]                         out_pointer;
  logic                               out_take;

  // vector memory port
  logic                               memory_enable;
  logic                               memory_write;
  logic [5:0]                         memory_address;
  logic [2*COMPLEX_WIDTH-1:0]         memory_wdata;
  logic [2*COMPLEX_WIDTH-1:0]         memory_rdata;

  // collect E
  assign e_free = ~clear & ~e_locked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int band = 0; band < BANDS; band++) begin
        e_buffer[band] <= '0;
      end
    end else if (e_valid & ~clear) begin
      e_buffer[e_band] <= e_data;
    end
  end

  // take a start
  assign start_ready = ~clear & ~clear_done & ~running & (out_full == '0);
  assign start_accept = start_valid & start_ready;
  assign start_runs = start_accept & ((start_mode == MODE_NORMAL) | (start_mode == MODE_MUTE));

  // The first stage reads the buffer itself, so it stays locked until the last step has read it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e_locked <= 1'b0;
    end else if (clear) begin
      e_locked <= 1'b0;
    end else if (start_runs) begin
      e_locked <= 1'b1;
    end else if (twiddle_issue & (item_count == 4'd15)) begin
      e_locked <= 1'b0;
    end
  end

  // step through the block schedule
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      transform_run <= 1'b0;
      mute <= 1'b0;
      step <= '0;
      frame_slot <= '0;
      write_slot <= '0;
      clear_done <= 1'b0;
    end else if (clear) begin
      running <= 1'b0;
      transform_run <= 1'b0;
      mute <= 1'b0;
      step <= '0;
      frame_slot <= '0;
      write_slot <= '0;
      clear_done <= 1'b1;
    end else if (clear_done) begin
      // prepare the first block from the cleared memory
      clear_done <= 1'b0;
      running <= 1'b1;
      step <= STEP_READ_FIRST;
    end else if (start_runs) begin
      running <= 1'b1;
      transform_run <= 1'b1;
      mute <= start_mode == MODE_MUTE;
      step <= '0;
      write_slot <= frame_slot;
      frame_slot <= frame_slot + 1'b1;
    end else if (running) begin
      step <= step + 1'b1;
      if (step == STEP_LAST) begin
        running <= 1'b0;
        transform_run <= 1'b0;
      end
    end
  end

  // decode the schedule
  assign twiddle_issue = transform_run & ((step <= 6'd7)
                                        | ((step >= 6'd9) & (step <= 6'd12))
                                        | ((step >= 6'd14) & (step <= 6'd17)));
  assign final_issue = transform_run & ~mute & ((step == STEP_FINAL_0) | (step == STEP_FINAL_1)
                                              | (step == STEP_FINAL_2) | (step == STEP_FINAL_3));
  assign old_read = running & ((step == STEP_READ_FIRST) | (step == STEP_READ_GAP)
                             | ((step >= STEP_READ_RESUME) & (step <= STEP_READ_END)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      item_count <= '0;
      old_word <= 2'd3;
      old_distance <= 3'd1;
    end else if (clear) begin
      item_count <= '0;
      old_word <= 2'd3;
      old_distance <= 3'd1;
    end else begin
      if (twiddle_issue) begin
        item_count <= item_count + 1'b1;
      end
      if (old_read) begin
        if (old_distance == 3'd7) begin
          old_distance <= 3'd1;
          old_word <= old_word - 1'b1;
        end else begin
          old_distance <= old_distance + 1'b1;
        end
      end
    end
  end

  // Form s1 for one step, groups in the order k2 = 3, 2, 1, 0. A rotation by (-j)^r swaps
  // the parts and picks signs, and each negation is an inverted operand with a carry.
  always_comb begin
    for (int b2 = 0; b2 < 4; b2++) begin
      value_turn[b2] = 2'(2'(b2) * ~item_count[3:2]);
      value_negate_re[b2] = value_turn[b2][1];
      value_negate_im[b2] = value_turn[b2][0] ^ value_turn[b2][1];
      value_operand_re[b2] = BRANCH_WIDTH'($signed(value_turn[b2][0] ? e_buffer[{2'(b2), item_count[1:0]}][15:0]
                                                                    : e_buffer[{2'(b2), item_count[1:0]}][31:16]))
                           ^ {BRANCH_WIDTH{value_negate_re[b2]}};
      value_operand_im[b2] = BRANCH_WIDTH'($signed(value_turn[b2][0] ? e_buffer[{2'(b2), item_count[1:0]}][31:16]
                                                                    : e_buffer[{2'(b2), item_count[1:0]}][15:0]))
                           ^ {BRANCH_WIDTH{value_negate_im[b2]}};
    end
  end

  assign branch_re = value_operand_re[0] + value_operand_re[1] + value_operand_re[2] + value_operand_re[3]
                   + BRANCH_WIDTH'(value_negate_re[0]) + BRANCH_WIDTH'(value_negate_re[1])
                   + BRANCH_WIDTH'(value_negate_re[2]) + BRANCH_WIDTH'(value_negate_re[3]);
  assign branch_im = value_operand_im[0] + value_operand_im[1] + value_operand_im[2] + value_operand_im[3]
                   + BRANCH_WIDTH'(value_negate_im[0]) + BRANCH_WIDTH'(value_negate_im[1])
                   + BRANCH_WIDTH'(value_negate_im[2]) + BRANCH_WIDTH'(value_negate_im[3]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      branch_valid <= 1'b0;
    end else begin
      branch_valid <= twiddle_issue & ~clear;
    end
  end

  always_ff @(posedge clk) begin
    if (twiddle_issue) begin
      branch_reg_re <= branch_re;
      branch_reg_im <= branch_im;
      branch_b1 <= item_count[1:0];
      branch_k2 <= ~item_count[3:2];
    end
  end

  assign {factor_re, factor_im} = conjugate_twiddle(4'(branch_b1 * branch_k2));

  // vector memory port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_address <= '0;
    end else if (clear) begin
      clear_address <= clear_address + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
      memory_address <= '0;
    end else begin
      memory_enable <= clear | (write_phase != 2'd0) | old_read;
      memory_write <= clear | (write_phase != 2'd0);
      if (clear) begin
        memory_address <= clear_address;
      end else if (write_phase != 2'd0) begin
        memory_address <= {write_slot, write_phase[1], vector_k2};
      end else begin
        memory_address <= {frame_slot - old_distance, ~old_distance[0], old_word};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      memory_wdata <= '0;
    end else if (write_phase[1]) begin
      memory_wdata <= {vector[2], vector[3]};
    end else begin
      memory_wdata <= {vector[0], vector[1]};
    end
  end

  fbc_sram_sp64x64 u_vector_memory (
    .clk   (clk),
    .enable(memory_enable),
    .write (memory_write),
    .addr  (memory_address),
    .wdata (memory_wdata),
    .wmask ({COEF_WORD_WIDTH{1'b1}}),
    .rdata (memory_rdata)
  );

  // follow reads through the memory
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= '0;
    end else if (clear) begin
      read_valid <= '0;
    end else begin
      read_valid <= {read_valid[2:1], old_read};
    end
  end

  always_ff @(posedge clk) begin
    read_word[1] <= old_word;
    read_distance[1] <= old_distance;
    for (int stage = 2; stage <= 3; stage++) begin
      read_word[stage] <= read_word[stage-1];
      read_distance[stage] <= read_distance[stage-1];
    end
  end

  // choose the multiply-accumulate source
  assign mac_enter = read_valid[3] | final_issue;
  assign mac_word = read_valid[3] ? memory_rdata : {vector[2], vector[3]};
  assign mac_word_index = read_valid[3] ? read_word[3] : vector_k2;
  assign mac_distance = read_valid[3] ? read_distance[3] : 3'd0;

  // load the multiplier operands
  always_ff @(posedge clk) begin
    if (mac_enter) begin
      multiplier_x[0] <= BRANCH_WIDTH'($signed(mac_word[63:48]));
      multiplier_x[1] <= BRANCH_WIDTH'($signed(mac_word[47:32]));
      multiplier_x[2] <= BRANCH_WIDTH'($signed(mac_word[31:16]));
      multiplier_x[3] <= BRANCH_WIDTH'($signed(mac_word[15:0]));
      multiplier_y[0] <= prototype_tap({~mac_distance, 1'b0, mac_word_index});
      multiplier_y[1] <= prototype_tap({~mac_distance, 1'b0, mac_word_index});
      multiplier_y[2] <= prototype_tap({~mac_distance, 1'b1, mac_word_index});
      multiplier_y[3] <= prototype_tap({~mac_distance, 1'b1, mac_word_index});
    end else if (branch_valid) begin
      multiplier_x[0] <= branch_reg_re;
      multiplier_x[1] <= branch_reg_im;
      multiplier_x[2] <= branch_reg_re;
      multiplier_x[3] <= branch_reg_im;
      multiplier_y[0] <= factor_re;
      multiplier_y[1] <= factor_im;
      multiplier_y[2] <= factor_im;
      multiplier_y[3] <= factor_re;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      twiddle_valid <= '0;
      final_valid <= '0;
      mac_valid <= '0;
    end else if (clear) begin
      twiddle_valid <= '0;
      final_valid <= '0;
      mac_valid <= '0;
    end else begin
      twiddle_valid <= {twiddle_valid[1], branch_valid & ~mac_enter};
      final_valid <= {final_valid[1], final_issue};
      mac_valid <= {mac_valid[1], read_valid[3]};
    end
  end

  always_ff @(posedge clk) begin
    stage_b1[1] <= branch_b1;
    stage_k2[1] <= branch_k2;
    stage_word[1] <= mac_word_index;
    stage_init[1] <= mac_distance == 3'd1;
    stage_b1[2] <= stage_b1[1];
    stage_k2[2] <= stage_k2[1];
    stage_word[2] <= stage_word[1];
    stage_init[2] <= stage_init[1];
    stage_b1[3] <= stage_b1[2];
    stage_k2[3] <= stage_k2[2];
  end

  // multiply
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      product[lane] <= multiplier_x[lane] * multiplier_y[lane];
    end
  end

  // complete the twiddle product
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= twiddle_valid[2] & ~clear;
    end
  end

  always_ff @(posedge clk) begin
    if (twiddle_valid[2]) begin
      term_re <= TERM_WIDTH'(product[0]) - TERM_WIDTH'(product[1]);
      term_im <= TERM_WIDTH'(product[2]) + TERM_WIDTH'(product[3]);
    end
  end

  // Register the turn of each column value one cycle ahead from stage_b1[2], which
  // stage_b1[3] copies every cycle. The copies per value and part carry keep, because
  // one merged flop would drive the whole operand and base selection of the column.
  always_comb begin
    for (int k1 = 1; k1 < 4; k1++) begin
      turn_next[k1] = 2'(2'(k1) * stage_b1[2]);
    end
  end

  for (genvar k1 = 1; k1 < 4; k1++) begin : g_turn
    (* keep *)
    always_ff @(posedge clk) begin
      vector_swap_re[k1] <= turn_next[k1][0];
    end
    (* keep *)
    always_ff @(posedge clk) begin
      vector_swap_im[k1] <= turn_next[k1][0];
    end
    (* keep *)
    always_ff @(posedge clk) begin
      vector_negate_re[k1] <= turn_next[k1][1];
    end
    (* keep *)
    always_ff @(posedge clk) begin
      vector_negate_im[k1] <= turn_next[k1][0] ^ turn_next[k1][1];
    end
  end

  for (genvar k1 = 0; k1 < 4; k1++) begin : g_first
    (* keep *)
    always_ff @(posedge clk) begin
      vector_first_re[k1] <= stage_b1[2] == 2'd0;
    end
    (* keep *)
    always_ff @(posedge clk) begin
      vector_first_im[k1] <= stage_b1[2] == 2'd0;
    end
  end

  // accumulate the four values of a column
  assign vector_carry_re = {vector_negate_re, 1'b0};
  assign vector_carry_im = {vector_negate_im, 1'b0};

  always_comb begin
    vector_part_re[0] = term_re;
    vector_part_im[0] = term_im;
    for (int k1 = 1; k1 < 4; k1++) begin
      vector_part_re[k1] = vector_swap_re[k1] ? term_im : term_re;
      vector_part_im[k1] = vector_swap_im[k1] ? term_re : term_im;
    end
    for (int k1 = 0; k1 < 4; k1++) begin
      vector_base_re[k1] = vector_first_re[k1] ? VECTOR_BIAS : vector_acc_re[k1];
      vector_base_im[k1] = vector_first_im[k1] ? VECTOR_BIAS : vector_acc_im[k1];
      vector_operand_re[k1] = VECTOR_ACC_WIDTH'(vector_part_re[k1]) ^ {VECTOR_ACC_WIDTH{vector_carry_re[k1]}};
      vector_operand_im[k1] = VECTOR_ACC_WIDTH'(vector_part_im[k1]) ^ {VECTOR_ACC_WIDTH{vector_carry_im[k1]}};
      vector_sum_re[k1] = add2c(vector_base_re[k1], vector_operand_re[k1], vector_carry_re[k1]);
      vector_sum_im[k1] = add2c(vector_base_im[k1], vector_operand_im[k1], vector_carry_im[k1]);
    end
  end

  always_ff @(posedge clk) begin
    if (term_valid) begin
      for (int index = 0; index < 4; index++) begin
        vector_acc_re[index] <= vector_sum_re[index];
      end
      for (int index = 0; index < 4; index++) begin
        vector_acc_im[index] <= vector_sum_im[index];
      end
    end
  end

  // round a finished column into v
  always_ff @(posedge clk) begin
    if (term_valid & (stage_b1[3] == 2'd3)) begin
      for (int k1 = 0; k1 < 4; k1++) begin
        vector[k1] <= {saturate_16(WIDE_WIDTH'(vector_sum_re[k1] >>> VECTOR_SHIFT)),
                       saturate_16(WIDE_WIDTH'(vector_sum_im[k1] >>> VECTOR_SHIFT))};
      end
      vector_k2 <= stage_k2[3];
    end
  end

  // write the column to memory, low half first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_phase <= 2'd0;
    end else if (clear) begin
      write_phase <= 2'd0;
    end else if (term_valid & (stage_b1[3] == 2'd3)) begin
      write_phase <= 2'd1;
    end else if (write_phase == 2'd1) begin
      write_phase <= 2'd2;
    end else begin
      write_phase <= 2'd0;
    end
  end

  // overlap-add
  assign first_index = {1'b1, ~stage_word[2]};
  assign second_index = {1'b0, ~stage_word[2]};
  assign first_sum_re = (stage_init[2] & mac_valid[2] ? OUTPUT_BIAS : output_acc_re[first_index])
                      + OUTPUT_ACC_WIDTH'(product[0]);
  assign first_sum_im = (stage_init[2] & mac_valid[2] ? OUTPUT_BIAS : output_acc_im[first_index])
                      + OUTPUT_ACC_WIDTH'(product[1]);
  assign second_sum_re = (stage_init[2] & mac_valid[2] ? OUTPUT_BIAS : output_acc_re[second_index])
                       + OUTPUT_ACC_WIDTH'(product[2]);
  assign second_sum_im = (stage_init[2] & mac_valid[2] ? OUTPUT_BIAS : output_acc_im[second_index])
                       + OUTPUT_ACC_WIDTH'(product[3]);

  always_ff @(posedge clk) begin
    if (mac_valid[2]) begin
      output_acc_re[first_index] <= first_sum_re;
      output_acc_im[first_index] <= first_sum_im;
      output_acc_re[second_index] <= second_sum_re;
      output_acc_im[second_index] <= second_sum_im;
    end
  end

  // fill the output buffer
  assign out_take = out_valid & out_ready;

  always_ff @(posedge clk) begin
    if (start_accept & ~(start_mode == MODE_NORMAL)) begin
      for (int index = 0; index < DECIMATION; index++) begin
        out_entry[index] <= '0;
      end
    end else if (final_valid[2]) begin
      out_entry[first_index] <= {saturate_16(WIDE_WIDTH'(first_sum_re >>> OUTPUT_SHIFT)),
                                 saturate_16(WIDE_WIDTH'(first_sum_im >>> OUTPUT_SHIFT))};
      out_entry[second_index] <= {saturate_16(WIDE_WIDTH'(second_sum_re >>> OUTPUT_SHIFT)),
                                  saturate_16(WIDE_WIDTH'(second_sum_im >>> OUTPUT_SHIFT))};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_full <= '0;
      out_pointer <= '0;
    end else if (clear) begin
      out_full <= '0;
      out_pointer <= '0;
    end else begin
      if (start_accept & ~(start_mode == MODE_NORMAL)) begin
        out_full <= '1;
      end else begin
        if (final_valid[2]) begin
          out_full[first_index] <= 1'b1;
          out_full[second_index] <= 1'b1;
        end
        if (out_take) begin
          out_full[out_pointer] <= 1'b0;
        end
      end
      if (out_take) begin
        out_pointer <= out_pointer + 1'b1;
      end
    end
  end

  assign out_valid = out_full[out_pointer];
  assign out_data = out_entry[out_pointer];

  // report work in progress or held
  assign busy = clear | clear_done | running | (out_full != '0);

endmodule
