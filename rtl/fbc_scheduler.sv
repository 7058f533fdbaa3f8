// Frame and slot scheduler

module fbc_scheduler
  import fbc_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  output logic                                      clear,
  output logic                                      clear_next,

  // values for the next frame
  output logic [7:0]                                frame_number,
  output logic                                      frame_take,
  input  logic                                      frame_quiet,
  input  logic                                      frame_squelch,
  input  logic                                      frame_freeze,
  input  logic [3:0]                                frame_first,
  input  logic [3:0]                                frame_count,
  input  logic [15:0]                               frame_step,
  input  logic [15:0]                               frame_regularization,

  // analysis commands
  input  logic                                      rx_frame_full,
  input  logic                                      ref_frame_full,
  output logic                                      analysis_cmd_valid,
  output logic                                      analysis_cmd_discard,

  // analysis bins
  input  logic                                      rx_bin_valid,
  output logic                                      rx_bin_ready,
  input  logic [3:0]                                rx_bin_band,
  input  logic [COMPLEX_WIDTH-1:0]                  rx_bin_data,
  input  logic                                      rx_bin_last,
  input  logic                                      ref_bin_valid,
  output logic                                      ref_bin_ready,
  input  logic [3:0]                                ref_bin_band,
  input  logic [COMPLEX_WIDTH-1:0]                  ref_bin_data,
  input  logic                                      ref_bin_last,

  // history port A of each bank
  output logic [BANKS-1:0]                          hist_valid,
  output logic [BANKS-1:0][HIST_ADDR_WIDTH-1:0]     hist_addr,
  output logic [BANKS-1:0][HIST_WORD_WIDTH-1:0]     hist_data,

  // engine tasks
  output logic                                      task_start,
  output logic [ENGINES-1:0]                        task_valid,
  output logic [ENGINES-1:0][3:0]                   task_subband,
  output logic [ENGINES-1:0][1:0]                   task_bank,
  output logic [1:0]                                task_slot,
  output logic [HIST_INDEX_WIDTH-1:0]               task_hist_index,
  output logic                                      task_phase,
  output logic [ENGINES-1:0]                        task_fresh,
  output logic [ENGINES-1:0]                        task_zero,
  output logic [15:0]                               task_step,
  output logic [15:0]                               task_reg,
  output logic                                      task_freeze,
  output logic                                      task_quiet,
  input  logic [ENGINES-1:0]                        task_busy,

  // engine residuals
  input  logic [ENGINES-1:0]                        res_valid,
  input  logic [ENGINES-1:0][3:0]                   res_subband,
  input  logic [ENGINES-1:0][COMPLEX_WIDTH-1:0]     res_data,

  // synthesis
  output logic                                      e_valid,
  output logic [3:0]                                e_band,
  output logic [COMPLEX_WIDTH-1:0]                  e_data,
  input  logic                                      e_free,
  output logic                                      start_valid,
  output logic [1:0]                                start_mode,
  input  logic                                      start_ready,

  // root clock gate enables
  input  logic                                      rx_sample_valid,
  input  logic                                      ref_sample_valid,
  input  logic                                      rx_analysis_busy,
  input  logic                                      ref_analysis_busy,
  input  logic                                      synthesis_busy,
  output logic [ENGINES-1:0]                        engine_clock_enable,
  output logic                                      rx_analysis_clock_enable,
  output logic                                      ref_analysis_clock_enable,
  output logic                                      synthesis_clock_enable
);

  localparam logic [1:0] MODE_NORMAL = 2'd0;
  localparam logic [1:0] MODE_MUTE = 2'd1;
  localparam logic [1:0] MODE_SQUELCH = 2'd2;
  localparam int COMMAND_SPACING = 2;

  // memory clear
  logic [7:0]                  clear_count;

  // frame command
  logic                        command_go;
  logic [1:0]                  command_wait;
  logic [BANDS-1:0]            frame_active;
  logic [4:0]                  refill_left;
  logic                        refill_fresh;
  logic                        frame_refill;
  logic                        frame_fresh_all;
  logic                        fresh_next;
  logic [BANDS-1:0]            member;

  // commanded frame waiting for slot 0
  logic                        pending_valid;
  logic                        pending_squelch;
  logic                        pending_freeze;
  logic [1:0]                  pending_mode;
  logic [3:0]                  pending_first;
  logic [3:0]                  pending_count;
  logic [15:0]                 pending_step;
  logic [15:0]                 pending_regularization;
  logic [BANDS-1:0]            pending_active;
  logic [BANDS-1:0]            pending_fresh;
  logic [BANDS-1:0]            pending_zero;
  logic                        pending_quiet;
  logic [HIST_INDEX_WIDTH-1:0] pending_frame;

  // frame in its slots
  logic                        start_go;
  logic                        feed_ready;
  logic                        rx_done;
  logic                        ref_done;
  logic                        slots_running;
  logic [4:0]                  slot_cycle;
  logic [1:0]                  slot_number;
  logic                        slot_end;
  logic                        frame_end;
  logic                        slots_free;
  logic [3:0]                  running_first;
  logic [3:0]                  running_count;
  logic [BANDS-1:0]            running_fresh;
  logic [BANDS-1:0]            running_zero;
  logic [ENGINES-1:0]          engine_used;
  logic [ENGINES-1:0][1:0]     residuals_owed;

  // task source for the next slot
  logic                        task_load;
  logic                        source_running;
  logic [1:0]                  upcoming_slot;
  logic [ENGINES-1:0]          upcoming_valid;
  logic [ENGINES-1:0][3:0]     upcoming_subband;
  logic [ENGINES-1:0][1:0]     upcoming_bank;
  logic [ENGINES-1:0]          upcoming_fresh;
  logic [ENGINES-1:0]          upcoming_zero;
  logic [1:0]                  source_slot;
  logic [3:0]                  source_first;
  logic [3:0]                  source_count;
  logic [BANDS-1:0]            source_fresh;
  logic [BANDS-1:0]            source_zero;
  logic [3:0]                  source_index [ENGINES];
  logic [3:0]                  source_band [ENGINES];

  // d copy between the history writer and the synthesis feed
  logic [BANDS-1:0]            d_free;
  logic                        d_write;
  logic [3:0]                  d_band;
  logic [COMPLEX_WIDTH-1:0]    d_data;

  // count the memory clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear <= 1'b1;
      clear_count <= '0;
    end else if (clear) begin
      clear_count <= clear_count + 1'b1;
      if (clear_count == 8'(CLEAR_CYCLES - 1)) begin
        clear <= 1'b0;
      end
    end
  end

  // flag the clear of the next cycle for the registered port readies
  assign clear_next = clear & (clear_count != 8'(CLEAR_CYCLES - 1));

  // Command the next frame as soon as both streams hold it. The command is
  // not registered, to save a cycle of latency.
  assign command_go = ~clear & ~pending_valid & (command_wait == '0) & rx_frame_full & ref_frame_full;
  assign frame_take = command_go;
  assign analysis_cmd_valid = command_go;
  assign analysis_cmd_discard = frame_squelch;

  always_comb begin
    for (int b = 0; b < BANDS; b++) begin
      frame_active[b] = (4'(b) - frame_first) < frame_count;
    end
  end

  // Every band is fresh after the clear, after a quiet frame, after a
  // squelched frame and after the refill. Member holds the bands of the last
  // processed frame that was fresh or outside the refill, and the zero flag
  // compares with it, so a band added during squelch restarts from zero in
  // the first refill frame in which it runs.
  assign frame_refill = ~frame_squelch & (refill_left != '0);
  assign frame_fresh_all = fresh_next | ((refill_left == '0) & refill_fresh);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_number <= '0;
      command_wait <= '0;
      refill_left <= '0;
      refill_fresh <= 1'b0;
      fresh_next <= 1'b1;
      member <= '0;
    end else begin
      if (command_wait != '0) begin
        command_wait <= command_wait - 1'b1;
      end
      if (command_go) begin
        frame_number <= frame_number + 1'b1;
        command_wait <= 2'(COMMAND_SPACING);
        if (frame_squelch) begin
          refill_left <= 5'(REFILL_FRAMES);
          refill_fresh <= 1'b0;
          fresh_next <= 1'b1;
        end else begin
          fresh_next <= frame_quiet;
          if (refill_left != '0) begin
            refill_left <= refill_left - 1'b1;
            refill_fresh <= refill_left == 5'd1;
            if (fresh_next) begin
              member <= frame_active;
            end
          end else begin
            refill_fresh <= 1'b0;
            member <= frame_active;
          end
        end
      end
    end
  end

  // record the commanded frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_squelch <= 1'b0;
      pending_freeze <= 1'b0;
      pending_mode <= MODE_NORMAL;
      pending_first <= '0;
      pending_count <= '0;
      pending_step <= '0;
      pending_regularization <= '0;
      pending_active <= '0;
      pending_fresh <= '0;
      pending_zero <= '0;
      pending_quiet <= 1'b0;
      pending_frame <= '0;
    end else if (command_go) begin
      pending_valid <= 1'b1;
      pending_squelch <= frame_squelch;
      pending_freeze <= frame_freeze | frame_refill;
      if (frame_squelch) begin
        pending_mode <= MODE_SQUELCH;
      end else if (frame_refill) begin
        pending_mode <= MODE_MUTE;
      end else begin
        pending_mode <= MODE_NORMAL;
      end
      pending_first <= frame_first;
      pending_count <= frame_count;
      pending_step <= frame_step;
      pending_regularization <= frame_regularization;
      pending_active <= frame_active;
      pending_zero <= frame_active & ~member & {BANDS{frame_fresh_all}};
      pending_fresh <= frame_active & {BANDS{frame_fresh_all}};
      pending_quiet <= frame_quiet;
      pending_frame <= frame_number[HIST_INDEX_WIDTH-1:0];
    end else if (start_go) begin
      pending_valid <= 1'b0;
    end
  end

  // slot 0 needs the history, room in the synthesis feed and the previous slots over
  assign start_go = pending_valid & feed_ready & slots_free & (pending_squelch | (rx_done & ref_done));

  // slot timing
  assign slot_end = slot_cycle == 5'(SLOT_CYCLES - 1);
  assign frame_end = slots_running & slot_end & (slot_number == 2'(SLOTS - 1));
  assign slots_free = ~slots_running | frame_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slots_running <= 1'b0;
      slot_cycle <= '0;
      slot_number <= '0;
      engine_used <= '0;
      running_first <= '0;
      running_count <= '0;
      running_fresh <= '0;
      running_zero <= '0;
    end else if (start_go && !pending_squelch) begin
      slots_running <= 1'b1;
      slot_cycle <= '0;
      slot_number <= '0;
      running_first <= pending_first;
      running_count <= pending_count;
      running_fresh <= pending_fresh;
      running_zero <= pending_zero;
      for (int e = 0; e < ENGINES; e++) begin
        engine_used[e] <= pending_count > 4'(SLOTS * e);
      end
    end else if (slots_running) begin
      if (slot_end) begin
        slot_cycle <= '0;
        if (slot_number == 2'(SLOTS - 1)) begin
          slots_running <= 1'b0;
          engine_used <= '0;
        end else begin
          slot_number <= slot_number + 1'b1;
        end
      end else begin
        slot_cycle <= slot_cycle + 1'b1;
      end
    end
  end

  // Active band i runs on engine i / 3 in slot i mod 3. The tasks of the
  // next slot are prepared a cycle ahead, from the running frame inside it
  // and from the pending frame after its last slot, so that slot 0 of a
  // frame starts in the cycle that its history is complete.
  assign task_load = (start_go & ~pending_squelch) | (slots_running & slot_end & (slot_number != 2'(SLOTS - 1)));
  assign source_running = slots_running & (slot_number != 2'(SLOTS - 1));
  assign source_slot = source_running ? slot_number + 1'b1 : 2'd0;
  assign source_first = source_running ? running_first : pending_first;
  assign source_count = source_running ? running_count : pending_count;
  assign source_fresh = source_running ? running_fresh : pending_fresh;
  assign source_zero = source_running ? running_zero : pending_zero;

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      source_index[e] = 4'(SLOTS * e) + {2'd0, source_slot};
      source_band[e] = source_first + source_index[e];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upcoming_slot <= '0;
      upcoming_valid <= '0;
      upcoming_subband <= '0;
      upcoming_bank <= '0;
      upcoming_fresh <= '0;
      upcoming_zero <= '0;
    end else begin
      upcoming_slot <= source_slot;
      for (int e = 0; e < ENGINES; e++) begin
        upcoming_valid[e] <= source_index[e] < source_count;
        upcoming_subband[e] <= source_band[e];
        upcoming_bank[e] <= source_band[e][1:0];
        upcoming_fresh[e] <= source_fresh[source_band[e]];
        upcoming_zero[e] <= source_zero[source_band[e]];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      task_start <= 1'b0;
      task_valid <= '0;
      task_subband <= '0;
      task_bank <= '0;
      task_fresh <= '0;
      task_zero <= '0;
      task_slot <= '0;
    end else begin
      task_start <= task_load;
      task_valid <= '0;
      if (task_load) begin
        task_slot <= upcoming_slot;
        task_valid <= upcoming_valid;
        task_subband <= upcoming_subband;
        task_fresh <= upcoming_fresh;
        task_zero <= upcoming_zero;
        task_bank <= upcoming_bank;
      end
    end
  end

  // fields common to every engine for the whole frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      task_hist_index <= '0;
      task_phase <= 1'b0;
      task_step <= '0;
      task_reg <= '0;
      task_freeze <= 1'b0;
      task_quiet <= 1'b0;
    end else if (start_go && !pending_squelch) begin
      task_hist_index <= pending_frame;
      task_phase <= pending_frame[0];
      task_step <= pending_step;
      task_reg <= pending_regularization;
      task_freeze <= pending_freeze;
      task_quiet <= pending_quiet;
    end
  end

  // history port A and the d copy
  fbc_history_writer u_history_writer (
    .clk          (clk),
    .rst_n        (rst_n),
    .open         (pending_valid & ~pending_squelch),
    .close        (start_go),
    .hist_index   (pending_frame),
    .rx_bin_valid (rx_bin_valid),
    .rx_bin_ready (rx_bin_ready),
    .rx_bin_band  (rx_bin_band),
    .rx_bin_data  (rx_bin_data),
    .rx_bin_last  (rx_bin_last),
    .ref_bin_valid(ref_bin_valid),
    .ref_bin_ready(ref_bin_ready),
    .ref_bin_band (ref_bin_band),
    .ref_bin_data (ref_bin_data),
    .ref_bin_last (ref_bin_last),
    .d_free       (d_free),
    .d_write      (d_write),
    .d_band       (d_band),
    .d_data       (d_data),
    .hist_valid   (hist_valid),
    .hist_addr    (hist_addr),
    .hist_data    (hist_data),
    .rx_done      (rx_done),
    .ref_done     (ref_done)
  );

  // synthesis input and start
  fbc_synthesis_feed u_synthesis_feed (
    .clk         (clk),
    .rst_n       (rst_n),
    .d_write     (d_write),
    .d_band      (d_band),
    .d_data      (d_data),
    .d_free      (d_free),
    .run_ready   (feed_ready),
    .run_begin   (start_go),
    .run_squelch (pending_squelch),
    .run_mode    (pending_mode),
    .run_active  (pending_active),
    .run_count   (pending_count),
    .res_valid   (res_valid),
    .res_subband (res_subband),
    .res_data    (res_data),
    .e_valid     (e_valid),
    .e_band      (e_band),
    .e_data      (e_data),
    .e_free      (e_free),
    .start_valid (start_valid),
    .start_mode  (start_mode),
    .start_ready (start_ready)
  );

  // count residuals still owed by each engine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residuals_owed <= '0;
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        residuals_owed[e] <= residuals_owed[e] + 2'(task_valid[e]) - 2'(res_valid[e]);
      end
    end
  end

  // Root clock gates stay open through the reset and the clear, because the
  // clear flag is set by the reset. An engine also keeps its clock until its
  // last residual is out, which can come after the frame's slots, and for
  // one more edge to drop its res_valid.
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      engine_clock_enable[e] = clear | engine_used[e] | task_busy[e] | (residuals_owed[e] != '0) | res_valid[e];
    end
  end

  assign rx_analysis_clock_enable = clear | rx_analysis_busy | rx_sample_valid | analysis_cmd_valid;
  assign ref_analysis_clock_enable = clear | ref_analysis_busy | ref_sample_valid | analysis_cmd_valid;
  assign synthesis_clock_enable = clear | synthesis_busy | e_valid | start_valid;

  // check the tasks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int e = 0; e < ENGINES; e++) begin
        assert (!(task_valid[e] && residuals_owed[e] == 2'd3))
          else $error("engine %0d owes more residuals than the counter holds", e);
      end
      assert ((task_valid & ~engine_used) == '0)
        else $error("task to an engine with a closed clock gate");
    end
  end

endmodule
