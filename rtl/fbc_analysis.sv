// Analysis filterbank

module fbc_analysis
  import fbc_pkg::*;
  import fbc_prototype_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        clear,

  // sample stream
  input  logic                        in_valid,
  output logic                        in_ready,
  input  logic [COMPLEX_WIDTH-1:0]    in_data,

  // frame command
  output logic                        frame_full,
  input  logic                        cmd_valid,
  input  logic                        cmd_discard,
  input  logic                        squelch,

  // subband samples
  output logic                        bin_valid,
  input  logic                        bin_ready,
  output logic [3:0]                  bin_band,
  output logic [COMPLEX_WIDTH-1:0]    bin_data,
  output logic                        bin_last,

  output logic                        busy
);

  localparam int BUFFER_SAMPLES = 2 * DECIMATION;
  localparam int POLY_SHIFT = 15;
  localparam int BIN_SHIFT = 14 + ANALYSIS_SHIFT;
  // widths of the exact sums
  localparam int ACC_WIDTH = 31;
  localparam int POLY_WIDTH = 18;
  localparam int BRANCH_WIDTH = 20;
  localparam int FACTOR_WIDTH = 16;
  localparam int PRODUCT_WIDTH = 31;
  localparam int LOW_BITS = 4;
  localparam int LOW_PRODUCT_WIDTH = LOW_BITS + 1 + FACTOR_WIDTH;
  localparam int TERM_WIDTH = 35;
  localparam int BIN_ACC_WIDTH = 37;
  localparam int WIDE_WIDTH = 40;

  // Both accumulators start from the rounding constant, so rs() at the end is a plain shift.
  localparam logic signed [ACC_WIDTH-1:0] POLY_BIAS = ACC_WIDTH'(1) <<< (POLY_SHIFT - 1);
  localparam logic signed [BIN_ACC_WIDTH-1:0] BIN_BIAS = BIN_ACC_WIDTH'(1) <<< (BIN_SHIFT - 1);

  typedef enum logic [2:0] {
    STATE_PREPARE,
    STATE_NEWEST,
    STATE_TRANSFORM,
    STATE_WAIT
  } state_t;

  // saturation helpers
  // A value fits when every bit above the kept ones equals its sign.
  function automatic logic [SAMPLE_WIDTH-1:0] saturate_16(input logic signed [WIDE_WIDTH-1:0] value);
    if ((&value[WIDE_WIDTH-1:SAMPLE_WIDTH-1]) | ~(|value[WIDE_WIDTH-1:SAMPLE_WIDTH-1])) begin
      return value[SAMPLE_WIDTH-1:0];
    end
    return value[WIDE_WIDTH-1] ? 16'h8000 : 16'h7fff;
  endfunction

  function automatic logic [POLY_WIDTH-1:0] saturate_18(input logic signed [WIDE_WIDTH-1:0] value);
    if ((&value[WIDE_WIDTH-1:POLY_WIDTH-1]) | ~(|value[WIDE_WIDTH-1:POLY_WIDTH-1])) begin
      return value[POLY_WIDTH-1:0];
    end
    return value[WIDE_WIDTH-1] ? 18'h20000 : 18'h1ffff;
  endfunction

  // V(n) of the transform, I in 31:16 and Q in 15:0
  function automatic logic [2*FACTOR_WIDTH-1:0] twiddle(input logic [3:0] index);
    case (index)
      4'd0: return {16'sd16384, 16'sd0};
      4'd1: return {16'sd15137, 16'sd6270};
      4'd2: return {16'sd11585, 16'sd11585};
      4'd3: return {16'sd6270, 16'sd15137};
      4'd4: return {16'sd0, 16'sd16384};
      4'd6: return {-16'sd11585, 16'sd11585};
      4'd9: return {-16'sd15137, -16'sd6270};
      default: return '0;
    endcase
  endfunction

  // Carry-save sum of three vectors, with a carry bit in the free bit 0 of the carry vector
  function automatic logic [2*BIN_ACC_WIDTH-1:0] add3(input logic [BIN_ACC_WIDTH-1:0] x,
                                                      input logic [BIN_ACC_WIDTH-1:0] y,
                                                      input logic [BIN_ACC_WIDTH-1:0] z, input logic carry);
    return {x ^ y ^ z, (((x & y) | (x & z) | (y & z)) << 1) | BIN_ACC_WIDTH'(carry)};
  endfunction

  // Sum of two vectors and a carry into bit 0, as one adder twice as wide by one bit
  function automatic logic [BIN_ACC_WIDTH-1:0] add2c(input logic [BIN_ACC_WIDTH-1:0] x,
                                                     input logic [BIN_ACC_WIDTH-1:0] y, input logic carry);
    logic [BIN_ACC_WIDTH:0] twice;
    twice = {x, carry} + {y, carry};
    return twice[BIN_ACC_WIDTH:1];
  endfunction

  function automatic logic [BIN_ACC_WIDTH-1:0] extend(input logic [TERM_WIDTH:0] part);
    return BIN_ACC_WIDTH'($signed(part[TERM_WIDTH:1]));
  endfunction

  // One bin from four held parts: three carry-save levels with the rounding constant, one adder
  function automatic logic [SAMPLE_WIDTH-1:0] round_bin(input logic [TERM_WIDTH:0] part0,
                                                        input logic [TERM_WIDTH:0] part1,
                                                        input logic [TERM_WIDTH:0] part2,
                                                        input logic [TERM_WIDTH:0] part3);
    logic [2*BIN_ACC_WIDTH-1:0] level_a;
    logic [2*BIN_ACC_WIDTH-1:0] level_b;
    logic [2*BIN_ACC_WIDTH-1:0] level_c;
    logic signed [BIN_ACC_WIDTH-1:0] sum;
    level_a = add3(extend(part0), extend(part1), extend(part2), part0[0]);
    level_b = add3(level_a[2*BIN_ACC_WIDTH-1:BIN_ACC_WIDTH], level_a[BIN_ACC_WIDTH-1:0], extend(part3), part1[0]);
    level_c = add3(level_b[2*BIN_ACC_WIDTH-1:BIN_ACC_WIDTH], level_b[BIN_ACC_WIDTH-1:0], BIN_BIAS, part2[0]);
    sum = add2c(level_c[2*BIN_ACC_WIDTH-1:BIN_ACC_WIDTH], level_c[BIN_ACC_WIDTH-1:0], part3[0]);
    return saturate_16(WIDE_WIDTH'(sum >>> BIN_SHIFT));
  endfunction

  state_t                             state;

  // sample buffer, two frames
  logic [COMPLEX_WIDTH-1:0]           sample_buffer [BUFFER_SAMPLES];
  logic [3:0]                         write_index;
  logic [4:0]                         held;
  logic                               front_half;
  logic                               sample_accept;
  logic                               frame_release;
  logic [1:0]                         word_select;
  logic [2*COMPLEX_WIDTH-1:0]         front_word;

  // frame command and output permission
  logic                               command_taken;
  logic                               command_discard;
  logic                               output_open;
  logic                               stream_open;
  logic                               bins_remain;

  // sequencer counters
  logic [1:0]                         old_word;
  logic [2:0]                         old_distance;
  logic [1:0]                         new_word;
  logic                               new_done;
  logic [3:0]                         issue_count;
  logic                               issue_done;
  logic [1:0]                         commit_word;
  logic                               commit_done;
  logic [2:0]                         frame_slot;
  logic [5:0]                         clear_address;

  // sequencer events
  logic                               multiplier_free;
  logic                               new_pending;
  logic                               old_issue;
  logic                               new_issue;
  logic                               commit_write;
  logic                               transform_issue;
  logic                               discard;
  logic                               waiting;
  logic                               release_commit;
  logic                               flow;

  // delay-line memory port
  logic                               memory_enable;
  logic                               memory_write;
  logic [5:0]                         memory_address;
  logic [2*COMPLEX_WIDTH-1:0]         memory_wdata;
  logic [2*COMPLEX_WIDTH-1:0]         memory_rdata;

  // read tags, one stage per memory cycle
  logic [3:1]                         read_valid;
  logic [2:0]                         read_group [3:1];
  logic [1:0]                         read_tap [3:1];

  // multiply-accumulate tags
  logic                               mac_enter;
  logic [2*COMPLEX_WIDTH-1:0]         mac_word;
  logic [2:0]                         mac_group;
  logic [1:0]                         mac_tap;
  logic [2:1]                         mac_valid;
  logic [2:0]                         mac_group_stage [2:1];
  logic [7:0]                         branch_started;
  logic                               mac_init;

  // shared multiplier
  logic signed [SAMPLE_WIDTH-1:0]     multiplier_x [4];
  logic signed [FACTOR_WIDTH-1:0]     multiplier_y [4];
  logic signed [PRODUCT_WIDTH-1:0]    product [4];
  logic [LOW_BITS-1:0]                low_operand_re;
  logic [LOW_BITS-1:0]                low_operand_im;
  logic signed [LOW_PRODUCT_WIDTH-1:0] low_product_re;
  logic signed [LOW_PRODUCT_WIDTH-1:0] low_product_im;
  logic signed [LOW_PRODUCT_WIDTH-1:0] low_row_re [2*LOW_BITS];
  logic signed [LOW_PRODUCT_WIDTH-1:0] low_row_im [2*LOW_BITS];
  logic signed [LOW_PRODUCT_WIDTH-1:0] low_sum_re;
  logic signed [LOW_PRODUCT_WIDTH-1:0] low_sum_im;

  // polyphase accumulators
  logic signed [ACC_WIDTH-1:0]        poly_acc_re [BANDS];
  logic signed [ACC_WIDTH-1:0]        poly_acc_im [BANDS];
  logic [3:0]                         odd_index;
  logic [3:0]                         even_index;
  logic signed [ACC_WIDTH-1:0]        odd_sum_re;
  logic signed [ACC_WIDTH-1:0]        odd_sum_im;
  logic signed [ACC_WIDTH-1:0]        even_sum_re;
  logic signed [ACC_WIDTH-1:0]        even_sum_im;

  // transform pipeline
  logic [3:0]                         transform_valid;
  logic signed [POLY_WIDTH-1:0]       column_re [4];
  logic signed [POLY_WIDTH-1:0]       column_im [4];
  logic signed [POLY_WIDTH-1:0]       poly_re [4];
  logic signed [POLY_WIDTH-1:0]       poly_im [4];
  logic [3:0]                         poly_negate_re;
  logic [3:0]                         poly_negate_im;
  logic [1:0]                         column_turn [4];
  logic signed [BRANCH_WIDTH-1:0]     branch_operand_re [4];
  logic signed [BRANCH_WIDTH-1:0]     branch_operand_im [4];
  logic [1:0]                         stage_b1 [3:0];
  logic [1:0]                         stage_k2 [3:0];
  logic signed [BRANCH_WIDTH-1:0]     branch_re;
  logic signed [BRANCH_WIDTH-1:0]     branch_im;
  logic signed [FACTOR_WIDTH-1:0]     factor_re;
  logic signed [FACTOR_WIDTH-1:0]     factor_im;
  logic signed [TERM_WIDTH-1:0]       term_re;
  logic signed [TERM_WIDTH-1:0]       term_im;
  logic signed [TERM_WIDTH-1:0]       store_re [3:1];
  logic signed [TERM_WIDTH-1:0]       store_im [3:1];
  logic                               group_load;
  logic                               group_enter;
  logic                               group_source;

  // output hold register
  logic [TERM_WIDTH:0]                group_part_re [4];
  logic [TERM_WIDTH:0]                group_part_im [4];
  logic [TERM_WIDTH:0]                held_part_re [4];
  logic [TERM_WIDTH:0]                held_part_im [4];
  logic [TERM_WIDTH:0]                turn_source_re [3:1];
  logic [TERM_WIDTH:0]                turn_source_im [3:1];
  logic [COMPLEX_WIDTH-1:0]           group_bin;
  logic [COMPLEX_WIDTH-1:0]           held_bin;
  logic [COMPLEX_WIDTH-1:0]           hold_bin;
  logic [2:0]                         hold_count;
  logic [1:0]                         hold_b1;
  logic                               hold_free;
  logic                               bin_take;
  logic                               load_next;
  logic                               source_next;
  logic [7:0]                         source_copy;

  // accept samples
  assign in_ready = ~clear & (held != 5'(BUFFER_SAMPLES));
  assign sample_accept = in_valid & in_ready;

  always_ff @(posedge clk) begin
    if (sample_accept) begin
      sample_buffer[write_index] <= in_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      held <= '0;
      front_half <= 1'b0;
    end else if (clear) begin
      write_index <= '0;
      held <= '0;
      front_half <= 1'b0;
    end else begin
      if (sample_accept) begin
        write_index <= write_index + 1'b1;
      end
      held <= held + 5'(sample_accept) - (frame_release ? 5'(DECIMATION) : 5'd0);
      if (frame_release) begin
        front_half <= ~front_half;
      end
    end
  end

  // select a word of the front frame
  assign word_select = commit_write ? commit_word : new_word;
  assign front_word = {sample_buffer[{front_half, word_select, 1'b0}],
                       sample_buffer[{front_half, word_select, 1'b1}]};

  // take the frame command
  assign frame_full = ~clear & (held >= 5'(DECIMATION)) & ~command_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_taken <= 1'b0;
      command_discard <= 1'b0;
    end else if (clear) begin
      command_taken <= 1'b0;
      command_discard <= 1'b0;
    end else if (cmd_valid & frame_full) begin
      command_taken <= 1'b1;
      command_discard <= cmd_discard;
    end else if (frame_release) begin
      command_taken <= 1'b0;
    end
  end

  // The front frame is released once its words are in memory, before its last bins
  // have left, so the bins keep their own permission until then.
  assign bins_remain = (transform_valid != 4'b0000) | (hold_count > 3'd1) | ((hold_count == 3'd1) & ~bin_take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_open <= 1'b0;
    end else if (clear) begin
      output_open <= 1'b0;
    end else if (release_commit) begin
      output_open <= bins_remain;
    end else if (bin_take & bin_last) begin
      output_open <= 1'b0;
    end
  end

  assign stream_open = output_open | (command_taken & (state != STATE_PREPARE));

  // A frame that squelch will discard waits in the prepare state, with none of its work
  // issued, until its command releases it. The squelch level belongs to the front frame
  // from two cycles after the previous command, which is before any of its work can be
  // issued, so a frame that has been prepared is never discarded. A frame commanded while
  // it is still being prepared follows its own command, because the level may by then
  // belong to the frame behind it.
  assign waiting = (state == STATE_PREPARE) & (command_taken ? command_discard : squelch);

  // sequencer events
  assign multiplier_free = ~transform_valid[0] & ~transform_valid[1] & ~transform_valid[2];
  assign new_pending = ~new_done & (held > {2'b00, new_word, 1'b1});
  assign new_issue = ~clear & ~waiting & ((state == STATE_PREPARE) | (state == STATE_NEWEST)) & new_pending
                   & ~read_valid[3] & multiplier_free;
  assign old_issue = ~clear & ~waiting & (state == STATE_PREPARE) & multiplier_free & ~new_pending;
  assign commit_write = ~clear & ((state == STATE_TRANSFORM) | (state == STATE_WAIT))
                      & command_taken & ~commit_done;
  assign transform_issue = ~clear & (state == STATE_TRANSFORM) & ~issue_done & flow;
  assign discard = ~clear & waiting & command_taken & command_discard;
  assign release_commit = ~clear & (state == STATE_WAIT) & commit_done;
  assign frame_release = release_commit | discard;

  // sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_PREPARE;
      old_word <= '0;
      old_distance <= 3'd1;
      new_word <= '0;
      new_done <= 1'b0;
      issue_count <= '0;
      issue_done <= 1'b0;
      commit_word <= '0;
      commit_done <= 1'b0;
      frame_slot <= '0;
    end else if (clear) begin
      state <= STATE_PREPARE;
      old_word <= '0;
      old_distance <= 3'd1;
      new_word <= '0;
      new_done <= 1'b0;
      issue_count <= '0;
      issue_done <= 1'b0;
      commit_word <= '0;
      commit_done <= 1'b0;
      frame_slot <= '0;
    end else begin
      // newest words of the front frame
      if (new_issue) begin
        new_word <= new_word + 1'b1;
        if (new_word == 2'd3) begin
          new_done <= 1'b1;
        end
      end

      // write the committed frame
      if (commit_write) begin
        commit_word <= commit_word + 1'b1;
        if (commit_word == 2'd3) begin
          commit_done <= 1'b1;
        end
      end

      // issue the transform steps
      if (transform_issue) begin
        issue_count <= issue_count + 1'b1;
        if (issue_count == 4'd15) begin
          issue_done <= 1'b1;
        end
      end

      case (state)
        STATE_PREPARE: begin
          if (old_issue) begin
            if (old_distance == 3'd7) begin
              old_distance <= 3'd1;
              old_word <= old_word + 1'b1;
              if (old_word == 2'd3) begin
                state <= STATE_NEWEST;
              end
            end else begin
              old_distance <= old_distance + 1'b1;
            end
          end
        end

        STATE_NEWEST: begin
          if (new_done & (read_valid == 3'b000)) begin
            state <= STATE_TRANSFORM;
          end
        end

        STATE_TRANSFORM: begin
          if (issue_done | (transform_issue & (issue_count == 4'd15))) begin
            state <= STATE_WAIT;
          end
        end

        default: begin
          if (release_commit) begin
            state <= STATE_PREPARE;
          end
        end
      endcase

      // start over for the next front frame
      if (frame_release) begin
        new_word <= '0;
        new_done <= 1'b0;
        issue_count <= '0;
        issue_done <= 1'b0;
        commit_word <= '0;
        commit_done <= 1'b0;
      end
      if (release_commit) begin
        frame_slot <= frame_slot + 1'b1;
      end
    end
  end

  // clear address counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_address <= '0;
    end else if (clear) begin
      clear_address <= clear_address + 1'b1;
    end
  end

  // delay-line memory port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
      memory_address <= '0;
    end else begin
      memory_enable <= clear | commit_write | old_issue;
      memory_write <= clear | commit_write;
      if (clear) begin
        memory_address <= clear_address;
      end else if (commit_write) begin
        memory_address <= {1'b0, frame_slot, commit_word};
      end else begin
        memory_address <= {1'b0, frame_slot - old_distance, old_word};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      memory_wdata <= '0;
    end else if (commit_write) begin
      memory_wdata <= front_word;
    end
  end

  fbc_sram_sp64x64 u_delay_memory (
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
      read_valid <= {read_valid[2:1], old_issue};
    end
  end

  always_ff @(posedge clk) begin
    read_group[1] <= {old_distance[0], ~old_word};
    read_tap[1] <= old_distance[2:1];
    for (int stage = 2; stage <= 3; stage++) begin
      read_group[stage] <= read_group[stage-1];
      read_tap[stage] <= read_tap[stage-1];
    end
  end

  // choose the multiply-accumulate source
  assign mac_enter = read_valid[3] | new_issue;
  assign mac_word = read_valid[3] ? memory_rdata : front_word;
  assign mac_group = read_valid[3] ? read_group[3] : {1'b0, ~new_word};
  assign mac_tap = read_valid[3] ? read_tap[3] : 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mac_valid <= '0;
    end else if (clear) begin
      mac_valid <= '0;
    end else begin
      mac_valid <= {mac_valid[1], mac_enter};
    end
  end

  always_ff @(posedge clk) begin
    mac_group_stage[1] <= mac_group;
    mac_group_stage[2] <= mac_group_stage[1];
  end

  // The first term of each branch pair starts its sum, whichever source it came from,
  // because the newest words can come before, between or after the old ones.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      branch_started <= '0;
    end else if (clear | frame_release) begin
      branch_started <= '0;
    end else if (mac_valid[2]) begin
      branch_started[mac_group_stage[2]] <= 1'b1;
    end
  end

  assign mac_init = ~branch_started[mac_group_stage[2]];

  // load the multiplier operands
  always_ff @(posedge clk) begin
    if (mac_enter) begin
      multiplier_x[0] <= mac_word[63:48];
      multiplier_x[1] <= mac_word[47:32];
      multiplier_x[2] <= mac_word[31:16];
      multiplier_x[3] <= mac_word[15:0];
      multiplier_y[0] <= prototype_tap({mac_tap, mac_group, 1'b1});
      multiplier_y[1] <= prototype_tap({mac_tap, mac_group, 1'b1});
      multiplier_y[2] <= prototype_tap({mac_tap, mac_group, 1'b0});
      multiplier_y[3] <= prototype_tap({mac_tap, mac_group, 1'b0});
    end else if (flow) begin
      multiplier_x[0] <= branch_re[BRANCH_WIDTH-1:LOW_BITS];
      multiplier_x[1] <= branch_im[BRANCH_WIDTH-1:LOW_BITS];
      multiplier_x[2] <= branch_re[BRANCH_WIDTH-1:LOW_BITS];
      multiplier_x[3] <= branch_im[BRANCH_WIDTH-1:LOW_BITS];
      low_operand_re <= branch_re[LOW_BITS-1:0];
      low_operand_im <= branch_im[LOW_BITS-1:0];
      multiplier_y[0] <= factor_re;
      multiplier_y[1] <= factor_im;
      multiplier_y[2] <= factor_im;
      multiplier_y[3] <= factor_re;
    end
  end

  // The multipliers take a branch sum without its four low bits, so they stay 16 x 16 for
  // both uses. The low bits get their own small products, which the term adds back. They
  // are written as rows of shifted factors, so that the rows share one adder.
  always_comb begin
    for (int bit_index = 0; bit_index < LOW_BITS; bit_index++) begin
      low_row_re[bit_index] = low_operand_re[bit_index]
                            ? LOW_PRODUCT_WIDTH'(multiplier_y[0]) <<< bit_index : '0;
      low_row_re[LOW_BITS+bit_index] = low_operand_im[bit_index]
                                     ? LOW_PRODUCT_WIDTH'(multiplier_y[1]) <<< bit_index : '0;
      low_row_im[bit_index] = low_operand_re[bit_index]
                            ? LOW_PRODUCT_WIDTH'(multiplier_y[1]) <<< bit_index : '0;
      low_row_im[LOW_BITS+bit_index] = low_operand_im[bit_index]
                                     ? LOW_PRODUCT_WIDTH'(multiplier_y[0]) <<< bit_index : '0;
    end
  end

  assign low_sum_re = low_row_re[0] + low_row_re[1] + low_row_re[2] + low_row_re[3]
                    - low_row_re[4] - low_row_re[5] - low_row_re[6] - low_row_re[7];
  assign low_sum_im = low_row_im[0] + low_row_im[1] + low_row_im[2] + low_row_im[3]
                    + low_row_im[4] + low_row_im[5] + low_row_im[6] + low_row_im[7];

  // multiply
  always_ff @(posedge clk) begin
    if (mac_valid[1] | flow) begin
      for (int lane = 0; lane < 4; lane++) begin
        product[lane] <= multiplier_x[lane] * multiplier_y[lane];
      end
      low_product_re <= low_sum_re;
      low_product_im <= low_sum_im;
    end
  end

  // accumulate the polyphase branches
  assign odd_index = {mac_group_stage[2], 1'b1};
  assign even_index = {mac_group_stage[2], 1'b0};
  assign odd_sum_re = (mac_init ? POLY_BIAS : poly_acc_re[odd_index]) + ACC_WIDTH'(product[0]);
  assign odd_sum_im = (mac_init ? POLY_BIAS : poly_acc_im[odd_index]) + ACC_WIDTH'(product[1]);
  assign even_sum_re = (mac_init ? POLY_BIAS : poly_acc_re[even_index]) + ACC_WIDTH'(product[2]);
  assign even_sum_im = (mac_init ? POLY_BIAS : poly_acc_im[even_index]) + ACC_WIDTH'(product[3]);

  always_ff @(posedge clk) begin
    if (mac_valid[2]) begin
      poly_acc_re[odd_index] <= odd_sum_re;
      poly_acc_im[odd_index] <= odd_sum_im;
      poly_acc_re[even_index] <= even_sum_re;
      poly_acc_im[even_index] <= even_sum_im;
    end
  end

  // A finished group waits in the fourth stage until the hold register empties.
  assign bin_take = bin_valid & bin_ready;
  assign hold_free = (hold_count == 3'd0) | ((hold_count == 3'd1) & bin_take);
  assign group_load = transform_valid[3] & (stage_k2[3] == 2'd0);
  assign flow = ~group_load | hold_free;

  // transform valid flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      transform_valid <= '0;
    end else if (clear) begin
      transform_valid <= '0;
    end else if (flow) begin
      transform_valid <= {transform_valid[2:0], transform_issue};
    end
  end

  // Columns go in the order k2 = 3, 2, 1, 0, because columns 1 and 0 hold the newest word
  // and the transform can then start while that word is still in the multiplier. A rotation
  // by j^r keeps the branch with a negate flag, which the adder below takes as an inverted
  // operand and a carry.
  always_comb begin
    for (int part = 0; part < 4; part++) begin
      column_re[part] = saturate_18(WIDE_WIDTH'(poly_acc_re[{2'(part), ~issue_count[1:0]}] >>> POLY_SHIFT));
      column_im[part] = saturate_18(WIDE_WIDTH'(poly_acc_im[{2'(part), ~issue_count[1:0]}] >>> POLY_SHIFT));
      column_turn[part] = 2'(issue_count[3:2] * 2'(part));
    end
  end

  always_ff @(posedge clk) begin
    if (transform_issue) begin
      for (int part = 0; part < 4; part++) begin
        poly_re[part] <= column_turn[part][0] ? column_im[part] : column_re[part];
        poly_im[part] <= column_turn[part][0] ? column_re[part] : column_im[part];
        poly_negate_re[part] <= column_turn[part][0] ^ column_turn[part][1];
        poly_negate_im[part] <= column_turn[part][1];
      end
      stage_b1[0] <= issue_count[3:2];
      stage_k2[0] <= ~issue_count[1:0];
    end
  end

  // carry the step indices
  always_ff @(posedge clk) begin
    if (flow) begin
      for (int stage = 1; stage < 4; stage++) begin
        stage_b1[stage] <= stage_b1[stage-1];
        stage_k2[stage] <= stage_k2[stage-1];
      end
    end
  end

  // add the rotated branches of one column
  always_comb begin
    for (int part = 0; part < 4; part++) begin
      branch_operand_re[part] = BRANCH_WIDTH'(poly_re[part]) ^ {BRANCH_WIDTH{poly_negate_re[part]}};
      branch_operand_im[part] = BRANCH_WIDTH'(poly_im[part]) ^ {BRANCH_WIDTH{poly_negate_im[part]}};
    end
  end

  assign branch_re = branch_operand_re[0] + branch_operand_re[1] + branch_operand_re[2] + branch_operand_re[3]
                   + BRANCH_WIDTH'(poly_negate_re[0]) + BRANCH_WIDTH'(poly_negate_re[1])
                   + BRANCH_WIDTH'(poly_negate_re[2]) + BRANCH_WIDTH'(poly_negate_re[3]);
  assign branch_im = branch_operand_im[0] + branch_operand_im[1] + branch_operand_im[2] + branch_operand_im[3]
                   + BRANCH_WIDTH'(poly_negate_im[0]) + BRANCH_WIDTH'(poly_negate_im[1])
                   + BRANCH_WIDTH'(poly_negate_im[2]) + BRANCH_WIDTH'(poly_negate_im[3]);
  assign {factor_re, factor_im} = twiddle(4'(stage_b1[0] * stage_k2[0]));

  // complete the twiddle product
  always_ff @(posedge clk) begin
    if (flow) begin
      term_re <= ((TERM_WIDTH'(product[0]) - TERM_WIDTH'(product[1])) <<< LOW_BITS)
               + TERM_WIDTH'(low_product_re);
      term_im <= ((TERM_WIDTH'(product[2]) + TERM_WIDTH'(product[3])) <<< LOW_BITS)
               + TERM_WIDTH'(low_product_im);
    end
  end

  // keep the first three terms of a group
  always_ff @(posedge clk) begin
    if (flow & transform_valid[3] & ~group_load) begin
      store_re[stage_k2[3]] <= term_re;
      store_im[stage_k2[3]] <= term_im;
    end
  end

  // A group enters the hold register with its last term, and its first bin (b2 = 0) is the
  // plain sum of the incoming terms. Parts k2 = 1 to 3 are held turned by j^k2 and turn
  // once more with every bin taken, so each later bin is again a plain sum. A held part is
  // kept as {value, carry} and stands for value + carry, so a negation inverts both bits
  // and a turn needs no adder. The source is chosen without bin_ready, which only enables
  // the load, to keep the port path short.
  assign group_enter = group_load & hold_free;
  assign group_source = group_load & (hold_count <= 3'd1);

  // Register group_source from the next-state values, one copy per part and half of the
  // output select. The copies carry keep, because merged into one flop the select would
  // drive some 250 mux inputs straight from its output.
  assign load_next = ~clear & (flow ? transform_valid[2] & (stage_k2[2] == 2'd0) : group_load);
  assign source_next = load_next & ~group_enter & (bin_take ? (hold_count <= 3'd2) : (hold_count <= 3'd1));

  for (genvar copy = 0; copy < 8; copy++) begin : g_source_copy
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        source_copy[copy] <= 1'b0;
      end else begin
        source_copy[copy] <= source_next;
      end
    end
  end

  // collect the parts of the incoming group and of the held group
  always_comb begin
    group_part_re[0] = {term_re, 1'b0};
    group_part_im[0] = {term_im, 1'b0};
    for (int k2 = 1; k2 < 4; k2++) begin
      group_part_re[k2] = {store_re[k2], 1'b0};
      group_part_im[k2] = {store_im[k2], 1'b0};
    end
    for (int k2 = 1; k2 < 4; k2++) begin
      turn_source_re[k2] = source_copy[2*k2-2] ? group_part_re[k2] : held_part_re[k2];
      turn_source_im[k2] = source_copy[2*k2-1] ? group_part_im[k2] : held_part_im[k2];
    end
  end

  // round both candidate bins
  assign group_bin = {round_bin(group_part_re[0], group_part_re[1], group_part_re[2], group_part_re[3]),
                      round_bin(group_part_im[0], group_part_im[1], group_part_im[2], group_part_im[3])};
  assign held_bin = {round_bin(held_part_re[0], held_part_re[1], held_part_re[2], held_part_re[3]),
                     round_bin(held_part_im[0], held_part_im[1], held_part_im[2], held_part_im[3])};

  // hold the group and round its bins one by one
  always_ff @(posedge clk) begin
    if (group_enter) begin
      held_part_re[0] <= group_part_re[0];
      held_part_im[0] <= group_part_im[0];
      hold_b1 <= stage_b1[3];
    end
    if (group_enter | bin_take) begin
      held_part_re[1] <= ~turn_source_im[1];
      held_part_im[1] <= turn_source_re[1];
      held_part_re[2] <= ~turn_source_re[2];
      held_part_im[2] <= ~turn_source_im[2];
      held_part_re[3] <= turn_source_im[3];
      held_part_im[3] <= ~turn_source_re[3];
      hold_bin[31:16] <= source_copy[6] ? group_bin[31:16] : held_bin[31:16];
      hold_bin[15:0] <= source_copy[7] ? group_bin[15:0] : held_bin[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_count <= '0;
    end else if (clear) begin
      hold_count <= '0;
    end else if (group_enter) begin
      hold_count <= 3'd4;
    end else if (bin_take) begin
      hold_count <= hold_count - 1'b1;
    end
  end

  // present the bin at the head of the hold register
  assign bin_valid = (hold_count != 3'd0) & stream_open;
  assign bin_band = {2'(3'd4 - hold_count), hold_b1};
  assign bin_data = hold_bin;
  assign bin_last = (hold_b1 == 2'd3) & (hold_count == 3'd1);

  // Report work in progress or held. A waiting frame needs the clock only for a
  // sample or a command, which the root gate enable adds by itself.
  assign busy = clear
              | ((held != 5'd0) & ~waiting)
              | ((state != STATE_NEWEST) & ~waiting)
              | memory_enable
              | new_done
              | command_taken
              | output_open
              | (read_valid != 3'b000)
              | (mac_valid != 2'b00)
              | (transform_valid != 4'b0000)
              | (hold_count != 3'd0);

  // check that only an unprepared frame is discarded
  always_ff @(posedge clk) begin
    if (rst_n && !clear) begin
      assert (!(waiting && (old_word != 2'd0 || old_distance != 3'd1 || new_word != 2'd0 || new_done)))
        else $error("squelch came while the front frame was being prepared");
      assert (!(cmd_valid && frame_full && (waiting != cmd_discard)))
        else $error("frame commanded with a discard flag that differs from its squelch");
    end
  end

  // check the registered select against its definition
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (source_copy == {8{group_source}})
        else $error("registered bin source differs from group_source");
    end
  end

endmodule
