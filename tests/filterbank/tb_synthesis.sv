// Synthesis filterbank testbench

module tb_synthesis;

  localparam int MAX_FRAMES = 512;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        clear = 1'b0;
  logic        e_valid = 1'b0;
  logic [3:0]  e_band = '0;
  logic [31:0] e_data = '0;
  logic        e_free;
  logic        start_valid = 1'b0;
  logic        start_ready;
  logic [1:0]  start_mode = '0;
  logic        out_valid;
  logic        out_ready = 1'b0;
  logic [31:0] out_data;
  logic        busy;

  fbc_synthesis dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (clear),
    .e_valid    (e_valid),
    .e_band     (e_band),
    .e_data     (e_data),
    .e_free     (e_free),
    .start_valid(start_valid),
    .start_ready(start_ready),
    .start_mode (start_mode),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .busy       (busy)
  );

  always #5 clk = ~clk;

  // case settings
  string       case_dir;
  int          frames;
  int          write_mode;
  int          ready_percent;
  int          start_gap;
  int          reset_frame;
  int          seed;

  logic [31:0] modes [MAX_FRAMES];
  logic [31:0] values [MAX_FRAMES*16];
  logic [31:0] expected [MAX_FRAMES*8];

  // progress
  longint      cycle = 0;
  longint      start_cycle [MAX_FRAMES];
  int          errors = 0;
  int          output_frame = 0;
  int          output_index = 0;
  int          started = 0;
  int          latency_max = 0;
  longint      latency_sum = 0;
  int          latency_count = 0;
  int          period_max = 0;
  bit          first_seen = 1'b0;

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
    count = $fscanf(file, "%d %d %d %d %d %d", frames, write_mode, ready_percent, start_gap,
                    reset_frame, seed);
    $fclose(file);
    if (count != 6) begin
      $display("TB RESULT: FAIL bad config");
      $finish;
    end
    $readmemh({case_dir, "/modes.hex"}, modes);
    $readmemh({case_dir, "/values.hex"}, values);
    $readmemh({case_dir, "/expected.hex"}, expected);
    void'($urandom(seed));
    $display("synthesis case %s: %0d frames, write mode %0d, ready %0d%%, start gap %0d",
             case_dir, frames, write_mode, ready_percent, start_gap);
  end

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
      if (start_ready | out_valid) begin
        $display("ERROR cycle %0d: port active during clear", cycle);
        errors++;
      end
      @(negedge clk);
    end
    clear = 1'b0;
  endtask

  // write one band, sometimes after a stale value
  task automatic write_band(input int frame, input int band);
    if ((write_mode == 1) && ($urandom_range(0, 3) == 0)) begin
      while (!e_free) begin
        @(negedge clk);
      end
      e_valid = 1'b1;
      e_band = 4'(band);
      e_data = $urandom;
      @(negedge clk);
      e_valid = 1'b0;
    end
    if (write_mode == 1) begin
      repeat ($urandom_range(0, 2)) @(negedge clk);
    end
    while (!e_free) begin
      @(negedge clk);
    end
    e_valid = 1'b1;
    e_band = 4'(band);
    e_data = values[frame*16 + band];
    @(negedge clk);
    e_valid = 1'b0;
  endtask

  // write E and start each block
  initial begin
    int order [16];
    longint last_start;
    reset_and_clear();
    last_start = -1000;
    for (int frame = 0; frame < frames; frame++) begin
      if ((reset_frame > 0) && (frame == reset_frame)) begin
        wait ((output_frame == frame) && !busy);
        reset_and_clear();
        last_start = -1000;
      end
      for (int band = 0; band < 16; band++) begin
        order[band] = band;
      end
      if (write_mode == 1) begin
        order.shuffle();
      end
      for (int band = 0; band < 16; band++) begin
        write_band(frame, order[band]);
      end
      while (cycle < last_start + start_gap) begin
        @(negedge clk);
      end
      start_valid = 1'b1;
      start_mode = modes[frame][1:0];
      @(posedge clk);
      while (!start_ready) begin
        @(posedge clk);
      end
      start_cycle[frame] = cycle;
      if ((start_gap > 0) && (last_start > 0) && (cycle - last_start > period_max)) begin
        period_max = int'(cycle - last_start);
      end
      last_start = cycle;
      started++;
      @(negedge clk);
      start_valid = 1'b0;
      start_mode = 2'($urandom);
    end
  end

  // back-pressure on the output
  always @(negedge clk) begin
    out_ready = ($urandom_range(0, 99) < ready_percent);
  end

  // check every output sample against the model
  always @(posedge clk) begin
    if (rst_n & out_valid & ~first_seen & (output_frame < started)) begin
      first_seen = 1'b1;
      if (cycle - start_cycle[output_frame] > latency_max) begin
        latency_max = int'(cycle - start_cycle[output_frame]);
      end
      latency_sum += cycle - start_cycle[output_frame];
      latency_count++;
    end
    if (rst_n & out_valid & out_ready) begin
      if (output_frame >= started) begin
        $display("ERROR cycle %0d: output before its start", cycle);
        errors++;
      end else if (out_data !== expected[output_frame*8 + output_index]) begin
        $display("ERROR cycle %0d: frame %0d sample %0d got %08h expected %08h", cycle, output_frame,
                 output_index, out_data, expected[output_frame*8 + output_index]);
        errors++;
      end
      output_index++;
      if (output_index == 8) begin
        output_index = 0;
        output_frame++;
        first_seen = 1'b0;
        if (output_frame % 16 == 0) begin
          $display("  %0d blocks checked at cycle %0d", output_frame, cycle);
        end
      end
    end
  end

  // finish when every block has been checked
  initial begin
    #1;
    fork
      wait (output_frame == frames);
      #(20000 * frames + 100000);
    join_any
    repeat (200) @(posedge clk);
    if (busy) begin
      $display("ERROR: busy still high after the last block");
      errors++;
    end
    if (output_frame != frames) begin
      $display("ERROR: %0d of %0d blocks checked", output_frame, frames);
      errors++;
    end
    if (latency_count > 0) begin
      $display("latency start to first sample: max %0d cycles, mean %0.1f", latency_max,
               real'(latency_sum) / real'(latency_count));
    end
    if (period_max > 0) begin
      $display("longest start spacing: %0d cycles", period_max);
    end
    if (errors == 0) begin
      $display("TB RESULT: PASS blocks=%0d latency_max=%0d", output_frame, latency_max);
    end else begin
      $display("TB RESULT: FAIL errors=%0d", errors);
    end
    $finish;
  end

endmodule
