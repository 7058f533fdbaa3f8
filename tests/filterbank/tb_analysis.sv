// Analysis filterbank testbench

module tb_analysis;

  localparam int MAX_FRAMES = 512;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        clear = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [31:0] in_data = '0;
  logic        frame_full;
  logic        cmd_valid = 1'b0;
  logic        cmd_discard = 1'b0;
  logic        squelch = 1'b0;
  logic        bin_valid;
  logic        bin_ready = 1'b0;
  logic [3:0]  bin_band;
  logic [31:0] bin_data;
  logic        bin_last;
  logic        busy;

  fbc_analysis dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (clear),
    .squelch    (squelch),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_data    (in_data),
    .frame_full (frame_full),
    .cmd_valid  (cmd_valid),
    .cmd_discard(cmd_discard),
    .bin_valid  (bin_valid),
    .bin_ready  (bin_ready),
    .bin_band   (bin_band),
    .bin_data   (bin_data),
    .bin_last   (bin_last),
    .busy       (busy)
  );

  always #5 clk = ~clk;

  // case settings
  string       case_dir;
  int          frames;
  int          input_mode;
  int          ready_percent;
  int          command_gap;
  int          command_delay;
  int          reset_frame;
  int          seed;

  logic [31:0] samples [MAX_FRAMES*8];
  logic [31:0] discards [MAX_FRAMES];
  logic [31:0] expected [MAX_FRAMES*16];

  // progress
  longint      cycle = 0;
  longint      command_cycle [MAX_FRAMES];
  int          errors = 0;
  int          checked_frames = 0;
  int          output_frame = 0;
  int          bins_seen = 0;
  logic [15:0] band_mask = '0;
  int          latency_max = 0;
  longint      latency_sum = 0;
  int          latency_count = 0;
  int          period_max = 0;
  bit          reset_done = 1'b0;
  bit          input_done = 1'b0;
  bit          commands_done = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // load the case
  initial begin
    int file;
    int count;
    if (!$value$plusargs("case=%s", case_dir)) begin
      $display("TB RESULT: FAIL no +case given");
      $finish;
    end
    file = $fopen({case_dir, "/config.txt"}, "r");
    if (file == 0) begin
      $display("TB RESULT: FAIL cannot open %s/config.txt", case_dir);
      $finish;
    end
    count = $fscanf(file, "%d %d %d %d %d %d %d", frames, input_mode, ready_percent,
                    command_gap, command_delay, reset_frame, seed);
    $fclose(file);
    if (count != 7) begin
      $display("TB RESULT: FAIL bad config");
      $finish;
    end
    $readmemh({case_dir, "/samples.hex"}, samples);
    $readmemh({case_dir, "/discards.hex"}, discards);
    $readmemh({case_dir, "/expected.hex"}, expected);
    void'($urandom(seed));
    $display("analysis case %s: %0d frames, input mode %0d, ready %0d%%, command gap %0d",
             case_dir, frames, input_mode, ready_percent, command_gap);
  end

  function automatic int committed_before(input int frame);
    int count;
    count = 0;
    for (int index = 0; index < frame; index++) begin
      if (!discards[index][0]) begin
        count++;
      end
    end
    return count;
  endfunction

  // reset and clear the unit
  task automatic reset_and_clear();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    clear = 1'b1;
    #1;
    repeat (256) begin
      if (in_ready | frame_full | bin_valid) begin
        $display("ERROR cycle %0d: port active during clear", cycle);
        errors++;
      end
      @(negedge clk);
    end
    clear = 1'b0;
  endtask

  // drive the sample stream
  initial begin
    real next_time;
    #1;
    wait (reset_done);
    next_time = 0.0;
    for (int index = 0; index < frames * 8; index++) begin
      if ((reset_frame > 0) && (index == reset_frame * 8)) begin
        wait (!reset_done);
        wait (reset_done);
      end
      if (input_mode == 0) begin
        while (real'(cycle) < next_time) begin
          @(negedge clk);
        end
        next_time = next_time + 8.68;
      end else if (input_mode == 1) begin
        repeat ($urandom_range(0, 4)) @(negedge clk);
      end
      in_valid = 1'b1;
      in_data = samples[index];
      @(posedge clk);
      while (!in_ready) begin
        @(posedge clk);
      end
      @(negedge clk);
      in_valid = 1'b0;
      in_data = $urandom;
      if (next_time < real'(cycle)) begin
        next_time = real'(cycle);
      end
    end
    input_done = 1'b1;
  end

  // issue one command per frame
  initial begin
    longint last_command;
    reset_and_clear();
    reset_done = 1'b1;
    last_command = -1000;
    squelch = discards[0][0];
    @(negedge clk);
    for (int frame = 0; frame < frames; frame++) begin
      if ((reset_frame > 0) && (frame == reset_frame)) begin
        wait ((checked_frames == committed_before(frame)) && !busy);
        reset_done = 1'b0;
        reset_and_clear();
        reset_done = 1'b1;
        last_command = -1000;
        @(negedge clk);
      end
      while (!frame_full || (cycle < last_command + command_gap)) begin
        @(negedge clk);
      end
      if ((command_gap > 0) && (last_command > 0) && (cycle - last_command > period_max)) begin
        period_max = int'(cycle - last_command);
      end
      repeat ($urandom_range(0, command_delay)) @(negedge clk);
      cmd_valid = 1'b1;
      cmd_discard = discards[frame][0];
      command_cycle[frame] = cycle;
      last_command = cycle;
      @(negedge clk);
      cmd_valid = 1'b0;
      cmd_discard = 1'b0;

      // Change squelch to the next frame's level two cycles after the command, as the
      // configuration does in the top. A discarded frame is released in the cycle after
      // its command and must still see its own level then.
      @(negedge clk);
      if (frame + 1 < frames) begin
        squelch = discards[frame+1][0];
      end
    end
    commands_done = 1'b1;
  end

  // back-pressure on the bins
  always @(negedge clk) begin
    bin_ready = ($urandom_range(0, 99) < ready_percent);
  end

  // check every bin against the model
  always @(posedge clk) begin
    if (rst_n & bin_valid & bin_ready) begin
      while ((output_frame < frames) && discards[output_frame][0]) begin
        output_frame++;
      end
      if (output_frame >= frames) begin
        $display("ERROR cycle %0d: bin after the last frame", cycle);
        errors++;
      end else begin
        if (band_mask[bin_band]) begin
          $display("ERROR cycle %0d: frame %0d band %0d twice", cycle, output_frame, bin_band);
          errors++;
        end
        band_mask[bin_band] = 1'b1;
        if (bin_data !== expected[output_frame*16 + int'(bin_band)]) begin
          $display("ERROR cycle %0d: frame %0d band %0d got %08h expected %08h", cycle, output_frame,
                   bin_band, bin_data, expected[output_frame*16 + int'(bin_band)]);
          errors++;
        end
        bins_seen++;
        if (bin_last != (bins_seen == 16)) begin
          $display("ERROR cycle %0d: frame %0d bin_last on bin %0d", cycle, output_frame, bins_seen);
          errors++;
        end
        if (bins_seen == 16) begin
          if (cycle - command_cycle[output_frame] > latency_max) begin
            latency_max = int'(cycle - command_cycle[output_frame]);
          end
          latency_sum += cycle - command_cycle[output_frame];
          latency_count++;
          checked_frames++;
          bins_seen = 0;
          band_mask = '0;
          output_frame++;
          if (checked_frames % 16 == 0) begin
            $display("  %0d frames checked at cycle %0d", checked_frames, cycle);
          end
        end
      end
    end
  end

  // finish when every frame has been checked
  initial begin
    int expected_frames;
    #1;
    expected_frames = committed_before(frames);
    fork
      wait (input_done && commands_done && (checked_frames == expected_frames));
      #(20000 * frames + 100000);
    join_any
    repeat (200) @(posedge clk);
    if (busy) begin
      $display("ERROR: busy still high after the last frame");
      errors++;
    end
    if (checked_frames != expected_frames) begin
      $display("ERROR: %0d of %0d frames checked", checked_frames, expected_frames);
      errors++;
    end
    if (latency_count > 0) begin
      $display("latency command to last bin: max %0d cycles, mean %0.1f", latency_max,
               real'(latency_sum) / real'(latency_count));
    end
    if (period_max > 0) begin
      $display("longest command spacing: %0d cycles", period_max);
    end
    if (errors == 0) begin
      $display("TB RESULT: PASS frames=%0d discarded=%0d latency_max=%0d", checked_frames,
               frames - expected_frames, latency_max);
    end else begin
      $display("TB RESULT: FAIL errors=%0d", errors);
    end
    $finish;
  end

endmodule
