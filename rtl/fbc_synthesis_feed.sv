// Synthesis input feed

module fbc_synthesis_feed
  import fbc_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,

  // copy of d from the history writer
  input  logic                                      d_write,
  input  logic [3:0]                                d_band,
  input  logic [COMPLEX_WIDTH-1:0]                  d_data,
  output logic [BANDS-1:0]                          d_free,

  // frame handed over at slot 0
  output logic                                      run_ready,
  input  logic                                      run_begin,
  input  logic                                      run_squelch,
  input  logic [1:0]                                run_mode,
  input  logic [BANDS-1:0]                          run_active,
  input  logic [3:0]                                run_count,

  // engine residuals
  input  logic [ENGINES-1:0]                        res_valid,
  input  logic [ENGINES-1:0][3:0]                   res_subband,
  input  logic [ENGINES-1:0][COMPLEX_WIDTH-1:0]     res_data,

  // synthesis E buffer and start
  output logic                                      e_valid,
  output logic [3:0]                                e_band,
  output logic [COMPLEX_WIDTH-1:0]                  e_data,
  input  logic                                      e_free,
  output logic                                      start_valid,
  output logic [1:0]                                start_mode,
  input  logic                                      start_ready
);

  localparam int HOLD_DEPTH = SLOTS;

  logic [COMPLEX_WIDTH-1:0]                  d_buffer [BANDS];
  logic [BANDS-1:0]                          d_full;

  // frame whose E words are being written
  logic                                      current_valid;
  logic                                      current_squelch;
  logic [BANDS-1:0]                          current_active;
  logic [3:0]                                residuals_left;
  logic [1:0]                                engine_left [ENGINES];
  logic [4:0]                                copy_index;
  logic                                      copy_done;
  logic                                      copy_active;
  logic                                      copy_finished;
  logic                                      start_guard;
  logic                                      current_free;
  logic                                      current_load;
  logic                                      work_over;
  logic                                      release_active;

  // frame in its slots behind it
  logic                                      next_valid;
  logic                                      next_squelch;
  logic [1:0]                                next_mode;
  logic [BANDS-1:0]                          next_active;
  logic [3:0]                                next_count;
  logic                                      promote;
  logic                                      load_squelch;
  logic [1:0]                                load_mode;
  logic [BANDS-1:0]                          load_active;
  logic [3:0]                                load_count;

  // engine residuals, registered at the feed
  logic [ENGINES-1:0]                        arrived_valid;
  logic [3:0]                                arrived_band [ENGINES];
  logic [COMPLEX_WIDTH-1:0]                  arrived_data [ENGINES];

  // residual holding queues, one per engine
  logic [1:0]                                held_count [ENGINES];
  logic [HOLD_DEPTH-1:0]                     write_slot [ENGINES];
  logic [HOLD_DEPTH-1:0]                     read_slot [ENGINES];
  logic [3:0]                                held_band [ENGINES][HOLD_DEPTH];
  logic [COMPLEX_WIDTH-1:0]                  held_data [ENGINES][HOLD_DEPTH];
  logic [3:0]                                head_band [ENGINES];
  logic [COMPLEX_WIDTH-1:0]                  head_data [ENGINES];
  logic [ENGINES-1:0]                        held_any;
  logic [ENGINES-1:0]                        eligible;
  logic [ENGINES-1:0]                        turn;
  logic [ENGINES-1:0]                        blocked;
  logic [ENGINES-1:0]                        grant;
  logic                                      residual_pick;
  logic [ENGINES-1:0]                        pick_one_hot;
  logic [3:0]                                pick_band;
  logic [COMPLEX_WIDTH-1:0]                  pick_data;
  logic [BANDS-1:0]                          copy_select;
  logic [COMPLEX_WIDTH-1:0]                  copy_data;
  logic                                      copy_write;
  logic                                      copy_step;

  // d buffer, one word per band
  always_ff @(posedge clk) begin
    if (d_write) begin
      d_buffer[d_band] <= d_data;
    end
  end

  // A frame may start its slots while the one before still waits for its
  // synthesis start, because each engine queue holds a whole frame of its
  // residuals. A third frame waits until the first has started.
  assign run_ready = ~next_valid;

  // take a frame now or after the current one
  assign current_free = ~current_valid & ~start_guard;
  assign promote = current_free & next_valid;
  assign current_load = (run_begin | promote) & current_free;
  assign load_squelch = promote ? next_squelch : run_squelch;
  assign load_mode = promote ? next_mode : run_mode;
  assign load_active = promote ? next_active : run_active;
  assign load_count = promote ? next_count : run_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      next_squelch <= 1'b0;
      next_mode <= '0;
      next_active <= '0;
      next_count <= '0;
    end else if (run_begin && !(current_free && !next_valid)) begin
      next_valid <= 1'b1;
      next_squelch <= run_squelch;
      next_mode <= run_mode;
      next_active <= run_active;
      next_count <= run_count;
    end else if (promote) begin
      next_valid <= 1'b0;
    end
  end

  // Register the residual ports before the pick, because the engine output
  // arc and the wire across the die leave no time for the arbitration. The
  // feed sees each residual one cycle after the engine raises res_valid.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrived_valid <= '0;
    end else begin
      arrived_valid <= res_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (res_valid[e]) begin
        arrived_band[e] <= res_subband[e];
        arrived_data[e] <= res_data[e];
      end
    end
  end

  // Each engine delivers its residuals in frame order, and engine_left
  // counts those of the current frame, so a queued residual of the next
  // frame is never taken early. The engines take turns, so no queue can
  // fill while a backlog drains.
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      held_any[e] = held_count[e] != '0;
      eligible[e] = (held_any[e] | arrived_valid[e]) & (engine_left[e] != '0);
    end
  end

  // Grant in round-robin order from the one-hot turn. An engine is blocked
  // by an eligible engine between the turn and itself.
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      blocked[e] = 1'b0;
      for (int distance = 1; distance < ENGINES; distance++) begin
        for (int step = 1; step <= distance; step++) begin
          blocked[e] = blocked[e] | (turn[(e + ENGINES - distance) % ENGINES] & eligible[(e + ENGINES - step) % ENGINES]);
        end
      end
      grant[e] = eligible[e] & ~blocked[e];
    end
  end

  // An E write goes out in the cycle after the pick, and e_free can fall
  // only after a start, which never shares a cycle with a pick.
  assign residual_pick = current_valid & e_free & (eligible != '0);
  assign pick_one_hot = grant & {ENGINES{current_valid & e_free}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn <= ENGINES'(1);
    end else if (residual_pick) begin
      turn <= {grant[ENGINES-2:0], grant[ENGINES-1]};
    end
  end

  // Every residual is written into its queue, also one that is picked
  // straight from the input register, so the data path waits on no pick
  // decision. A pick from an empty queue moves both pointers past that entry.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < ENGINES; e++) begin
        held_count[e] <= '0;
        write_slot[e] <= HOLD_DEPTH'(1);
        read_slot[e] <= HOLD_DEPTH'(1);
      end
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        held_count[e] <= held_count[e] + 2'(arrived_valid[e]) - 2'(pick_one_hot[e]);
        if (arrived_valid[e]) begin
          write_slot[e] <= {write_slot[e][HOLD_DEPTH-2:0], write_slot[e][HOLD_DEPTH-1]};
        end
        if (pick_one_hot[e]) begin
          read_slot[e] <= {read_slot[e][HOLD_DEPTH-2:0], read_slot[e][HOLD_DEPTH-1]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      for (int i = 0; i < HOLD_DEPTH; i++) begin
        if (arrived_valid[e] && write_slot[e][i]) begin
          held_band[e][i] <= arrived_band[e];
          held_data[e][i] <= arrived_data[e];
        end
      end
    end
  end

  // queue heads, or the arrived residual when the queue is empty
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      head_band[e] = '0;
      head_data[e] = '0;
      for (int i = 0; i < HOLD_DEPTH; i++) begin
        head_band[e] = head_band[e] | ({4{read_slot[e][i]}} & held_band[e][i]);
        head_data[e] = head_data[e] | ({COMPLEX_WIDTH{read_slot[e][i]}} & held_data[e][i]);
      end
      if (!held_any[e]) begin
        head_band[e] = arrived_band[e];
        head_data[e] = arrived_data[e];
      end
    end
  end

  always_comb begin
    pick_band = '0;
    pick_data = '0;
    for (int e = 0; e < ENGINES; e++) begin
      pick_band = pick_band | ({4{pick_one_hot[e]}} & head_band[e]);
      pick_data = pick_data | ({COMPLEX_WIDTH{pick_one_hot[e]}} & head_data[e]);
    end
  end

  // Inactive bands take d from the buffer. Active bands are skipped, because
  // their residual is the only write of that band in the frame, and their
  // d words are released in the cycle after the frame is loaded, so the history writer
  // can go on with the next frame while E is still locked.
  assign copy_done = copy_index[4];
  assign copy_active = current_active[copy_index[3:0]];
  assign copy_step = current_valid & ~copy_done & (copy_active | (e_free & ~residual_pick));
  assign copy_write = copy_step & ~copy_active;
  assign copy_finished = copy_done | (copy_step & (copy_index[3:0] == 4'd15));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_active <= 1'b0;
    end else begin
      release_active <= current_load & ~load_squelch;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_full <= '0;
    end else begin
      for (int b = 0; b < BANDS; b++) begin
        if (d_write && d_band == 4'(b)) begin
          d_full[b] <= 1'b1;
        end else if ((copy_write && copy_select[b]) || (release_active && current_active[b])) begin
          d_full[b] <= 1'b0;
        end
      end
    end
  end

  assign d_free = ~d_full;

  // E buffer writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e_valid <= 1'b0;
      e_band <= '0;
    end else begin
      e_valid <= residual_pick | copy_write;
      if (residual_pick) begin
        e_band <= pick_band;
      end else if (copy_write) begin
        e_band <= copy_index[3:0];
      end
    end
  end

  always_comb begin
    copy_data = '0;
    for (int b = 0; b < BANDS; b++) begin
      copy_data = copy_data | ({COMPLEX_WIDTH{copy_select[b]}} & d_buffer[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (residual_pick) begin
      e_data <= pick_data;
    end else if (copy_write) begin
      e_data <= copy_data;
    end
  end

  // Raise the start with the last E write, which the synthesis counts
  // towards the block it starts.
  assign work_over = (residuals_left == 4'(residual_pick)) & copy_finished;

  // current frame and synthesis start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_squelch <= 1'b0;
      current_active <= '0;
      residuals_left <= '0;
      for (int e = 0; e < ENGINES; e++) begin
        engine_left[e] <= '0;
      end
      copy_index <= '0;
      copy_select <= '0;
      start_valid <= 1'b0;
      start_mode <= '0;
      start_guard <= 1'b0;
    end else begin
      start_guard <= 1'b0;
      if (current_load) begin
        current_valid <= 1'b1;
        current_squelch <= load_squelch;
        current_active <= load_active;
        residuals_left <= load_squelch ? 4'd0 : load_count;
        for (int e = 0; e < ENGINES; e++) begin
          if (load_squelch || load_count <= 4'(SLOTS * e)) begin
            engine_left[e] <= '0;
          end else if (load_count >= 4'(SLOTS * e + SLOTS)) begin
            engine_left[e] <= 2'(SLOTS);
          end else begin
            engine_left[e] <= 2'(load_count - 4'(SLOTS * e));
          end
        end
        copy_index <= load_squelch ? 5'd16 : 5'd0;
        copy_select <= load_squelch ? '0 : BANDS'(1);
        start_mode <= load_mode;
      end else if (current_valid) begin
        if (residual_pick) begin
          residuals_left <= residuals_left - 1'b1;
          for (int e = 0; e < ENGINES; e++) begin
            if (grant[e]) begin
              engine_left[e] <= engine_left[e] - 1'b1;
            end
          end
        end
        if (copy_step) begin
          copy_index <= copy_index + 1'b1;
          copy_select <= {copy_select[BANDS-2:0], 1'b0};
        end
        if (start_valid && start_ready) begin
          start_valid <= 1'b0;
          current_valid <= 1'b0;
          start_guard <= 1'b1;
        end else if (work_over) begin
          start_valid <= 1'b1;
        end
      end
    end
  end

  // check the residual and E buffer handshakes
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(e_valid && !e_free))
        else $error("E buffer written while not free");
      assert (!(residual_pick && start_valid && start_ready))
        else $error("E write picked in the cycle of a start");
      for (int e = 0; e < ENGINES; e++) begin
        assert (!(arrived_valid[e] && !pick_one_hot[e] && held_count[e] == 2'(HOLD_DEPTH)))
          else $error("residual queue of engine %0d overrun", e);
      end
      assert (!(d_write && d_full[d_band]))
        else $error("d buffer overwritten before its copy");
      assert (!(residual_pick && !current_active[pick_band]))
        else $error("residual of a band outside the frame");
      assert (!(run_begin && !run_ready))
        else $error("frame handed over without room");
      assert (!(current_valid && current_squelch && residuals_left != '0))
        else $error("residual count in a squelched frame");
    end
  end

endmodule
