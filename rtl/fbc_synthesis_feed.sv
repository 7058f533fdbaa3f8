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

  logic [COMPLEX_WIDTH-1:0]                  d_buffer [BANDS];
  logic [BANDS-1:0]                          d_full;

  // frame whose E words are being written
  logic                                      current_valid;
  logic                                      current_squelch;
  logic [BANDS-1:0]                          current_active;
  logic [3:0]                                residuals_left;
  logic [4:0]                                copy_index;
  logic                                      copy_done;
  logic                                      copy_active;
  logic                                      start_guard;
  logic                                      current_free;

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

  logic [ENGINES-1:0]                        held;
  logic [ENGINES-1:0][3:0]                   held_band;
  logic [ENGINES-1:0][COMPLEX_WIDTH-1:0]     held_data;
  logic [ENGINES-1:0]                        waiting;
  logic [3:0]                                pick_band;
  logic [COMPLEX_WIDTH-1:0]                  pick_data;
  logic                                      pick_held;
  logic                                      pick_live;
  logic                                      residual_waiting;
  logic                                      residual_pick;
  logic [1:0]                                residual_engine;
  logic                                      copy_write;
  logic                                      copy_step;

  // d buffer, one word per band
  always_ff @(posedge clk) begin
    if (d_write) begin
      d_buffer[d_band] <= d_data;
    end
  end

  // A frame may start its slots while the previous one still collects its
  // residuals, as long as the synthesis is idle. The previous start then goes
  // through as soon as its last residual is written, before the new frame's
  // residuals can fill the holding registers.
  assign run_ready = ~next_valid & (~current_valid | start_ready);

  // take a frame now or after the current one
  assign current_free = ~current_valid & ~start_guard;
  assign promote = current_free & next_valid;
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

  // The residuals of a frame all arrive before those of the next frame, so
  // residuals wait in their holding registers once the current frame has all of its own.
  // A residual goes to the E buffer straight from the engine port when its
  // holding register is empty, to save a cycle of latency.
  assign waiting = held | res_valid;

  always_comb begin
    residual_waiting = 1'b0;
    residual_engine = 2'd0;
    for (int e = ENGINES - 1; e >= 0; e--) begin
      if (waiting[e]) begin
        residual_waiting = 1'b1;
        residual_engine = 2'(e);
      end
    end
  end

  assign pick_band = held[residual_engine] ? held_band[residual_engine] : res_subband[residual_engine];
  assign pick_data = held[residual_engine] ? held_data[residual_engine] : res_data[residual_engine];
  assign pick_held = residual_pick & held[residual_engine];
  assign pick_live = residual_pick & ~held[residual_engine];

  assign residual_pick = residual_waiting & current_valid & (residuals_left != '0) & e_free;

  // Inactive bands take d from the buffer. Active bands are skipped, because
  // their residual is the only write of that band in the frame.
  assign copy_done = copy_index[4];
  assign copy_active = current_active[copy_index[3:0]];
  assign copy_step = current_valid & e_free & ~copy_done & (copy_active | ~residual_pick);
  assign copy_write = copy_step & ~copy_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_full <= '0;
    end else begin
      for (int b = 0; b < BANDS; b++) begin
        if (d_write && d_band == 4'(b)) begin
          d_full[b] <= 1'b1;
        end else if (copy_step && copy_index[3:0] == 4'(b)) begin
          d_full[b] <= 1'b0;
        end
      end
    end
  end

  assign d_free = ~d_full;

  // residual holding registers, one per engine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
      held_band <= '0;
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        if (res_valid[e] && !(pick_live && residual_engine == 2'(e))) begin
          held[e] <= 1'b1;
          held_band[e] <= res_subband[e];
        end else if (pick_held && residual_engine == 2'(e)) begin
          held[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (res_valid[e]) begin
        held_data[e] <= res_data[e];
      end
    end
  end

  // E buffer writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e_valid <= 1'b0;
      e_band <= '0;
    end else begin
      e_valid <= residual_pick | copy_write;
      if (residual_pick) begin
        e_band <= pick_band;
      end else begin
        e_band <= copy_index[3:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (residual_pick) begin
      e_data <= pick_data;
    end else begin
      e_data <= d_buffer[copy_index[3:0]];
    end
  end

  // current frame and synthesis start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_squelch <= 1'b0;
      current_active <= '0;
      residuals_left <= '0;
      copy_index <= '0;
      start_valid <= 1'b0;
      start_mode <= '0;
      start_guard <= 1'b0;
    end else begin
      start_guard <= 1'b0;
      if ((run_begin || promote) && current_free) begin
        current_valid <= 1'b1;
        current_squelch <= load_squelch;
        current_active <= load_active;
        residuals_left <= load_squelch ? 4'd0 : load_count;
        copy_index <= load_squelch ? 5'd16 : 5'd0;
        start_mode <= load_mode;
      end else if (current_valid) begin
        if (residual_pick) begin
          residuals_left <= residuals_left - 1'b1;
        end
        if (copy_step) begin
          copy_index <= copy_index + 1'b1;
        end
        if (start_valid && start_ready) begin
          start_valid <= 1'b0;
          current_valid <= 1'b0;
          start_guard <= 1'b1;
        end else if (residuals_left == 4'd0 && copy_done && !residual_pick && !copy_write) begin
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
      assert ((res_valid & held & ~({ENGINES{pick_held}} & (ENGINES'(1) << residual_engine))) == '0)
        else $error("residual holding register overrun");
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
