// Activity testbench for power

`timescale 1ns / 1ps

module fbc_power_tb;

  localparam real PERIOD_NS = 7.5;
  localparam real SPEC_MSPS = 15.36;
  localparam int BLOCK = 8;
  localparam int DEPTH = 8192;
  localparam int RESET_CYCLES = 8;
  localparam int READY_LIMIT = 2000;
  localparam int IDLE_LIMIT = 4000;
  localparam logic [31:0] IDLE_HEADER = 32'h1000_0001;
  localparam logic [31:0] IDLE_CONTROL = 32'h0000_0003;

  // design ports
  logic        clk;
  logic        rst_n;
  logic        rx_valid;
  logic        rx_ready;
  logic [31:0] rx_data;
  logic        rx_tag;
  logic        rx_last;
  logic        ref_valid;
  logic        ref_ready;
  logic [31:0] ref_data;
  logic        out_valid;
  logic        out_ready;
  logic [31:0] out_data;
  logic        out_tag;
  logic        out_last;
  logic [11:0] scan_out;

  fbc_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .rx_valid  (rx_valid),
    .rx_ready  (rx_ready),
    .rx_data   (rx_data),
    .rx_tag    (rx_tag),
    .rx_last   (rx_last),
    .ref_valid (ref_valid),
    .ref_ready (ref_ready),
    .ref_data  (ref_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .out_tag   (out_tag),
    .out_last  (out_last),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (12'd0),
    .scan_out  (scan_out)
  );

  // run options
  string window;
  string cases_dir;
  string saif_file;
  string stop_at;
  int    idle_at_frame;
  int    window_start_frame;
  int    window_frames;

  // workload vectors
  logic [35:0] case_words [DEPTH];
  logic [35:0] rx_words [DEPTH];
  logic [31:0] ref_words [DEPTH];
  logic [35:0] out_words [DEPTH];
  logic [31:0] counts [3];
  int rx_total;
  int ref_total;
  int out_total;

  // stream state
  int  cycle;
  int  rx_index;
  int  ref_index;
  int  rx_samples_in;
  int  samples_out;
  int  window_samples_out;
  int  window_nonzero;
  int  errors;
  int  last_progress;
  bit  dumping;
  bit  rx_pending;
  bit  ref_pending;
  bit  seen_rx_valid;
  bit  seen_rx_ready;
  bit  seen_ref_valid;
  bit  seen_ref_ready;
  bit  seen_out_valid;
  logic [33:0] seen_out_word;
  int  window_start_cycle;
  real rx_allowance;
  real ref_allowance;
  real samples_per_cycle;

  // report an error and count it
  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("power bench: cycle %0d: ERROR %s", cycle, message);
    end
  endtask

  // load the workload and splice in the idle write
  task automatic load_workload();
    int samples;
    int next;
    $readmemh({cases_dir, "/workload/counts.hex"}, counts);
    rx_total = int'(counts[0]);
    ref_total = int'(counts[1]);
    out_total = int'(counts[2]);
    if (rx_total < 1 || rx_total > DEPTH - 2 || ref_total < 1 || ref_total > DEPTH || out_total > DEPTH) begin
      $fatal(1, "power bench: workload counts %0d %0d %0d missing or out of range", rx_total, ref_total, out_total);
    end
    $readmemh({cases_dir, "/workload/rx.hex"}, case_words, 0, rx_total - 1);
    $readmemh({cases_dir, "/workload/ref.hex"}, ref_words, 0, ref_total - 1);
    $readmemh({cases_dir, "/workload/out.hex"}, out_words, 0, out_total - 1);

    // Insert CONTROL = squelch and freeze ahead of the first sample of the idle frame.
    samples = 0;
    next = 0;
    for (int i = 0; i < rx_total; i++) begin
      if (window == "idle" && !case_words[i][33] && samples == idle_at_frame * BLOCK) begin
        rx_words[next] = {2'b00, 1'b1, 1'b0, IDLE_HEADER};
        rx_words[next + 1] = {2'b00, 1'b1, 1'b1, IDLE_CONTROL};
        next += 2;
      end
      if (!case_words[i][33]) begin
        samples++;
      end
      rx_words[next] = case_words[i];
      next++;
    end
    rx_total = next;
    $display("power bench: workload of %0d rx words and %0d reference samples, window %s", rx_total, ref_total, window);
  endtask

  // Report the window's edges. The dump runs from time 0 in both runs, and the activity of the
  // window is the difference of the two, so values at the window's start add no toggles.
  task automatic open_window();
    dumping = 1;
    window_start_cycle = cycle;
    $display("WINDOW %s open cycle %0d time_ps %0d", window, cycle, longint'($realtime * 1000.0));
    if (stop_at == "open") begin
      $dumpflush;
      $display("power bench: PASS (stopped at the window's start)");
      $finish;
    end
  endtask

  // check the window and stop
  task automatic close_window();
    $display("power bench: window of %0d cycles, %0d rx samples in, %0d residual samples out (%0d nonzero)",
             cycle - window_start_cycle, rx_samples_in, window_samples_out, window_nonzero);
    if (window_samples_out < window_frames * BLOCK / 2) begin
      fail($sformatf("only %0d residual samples in the window", window_samples_out));
    end
    if (window == "idle" && window_nonzero > 0) begin
      fail($sformatf("%0d nonzero residual samples while squelched", window_nonzero));
    end
    if (window == "full" && window_nonzero == 0) begin
      fail("every residual sample of the window is zero");
    end
    $dumpflush;
    if (errors > 0) begin
      $fatal(1, "power bench: FAIL with %0d errors", errors);
    end
    $display("WINDOW %s close cycle %0d time_ps %0d", window, cycle, longint'($realtime * 1000.0));
    $display("power bench: PASS");
    $finish;
  endtask

  // check one output word
  task automatic take_output();
    if (seen_out_word[33]) begin
      return;
    end
    if (window == "full") begin
      if (samples_out >= out_total) begin
        fail($sformatf("residual sample %0d beyond the workload's %0d words", samples_out, out_total));
      end else if (seen_out_word !== out_words[samples_out][33:0]) begin
        fail($sformatf("residual sample %0d: got %09h, expected %09h", samples_out, seen_out_word, out_words[samples_out][33:0]));
      end
    end
    if (dumping) begin
      window_samples_out++;
      if (seen_out_word[31:0] !== 32'd0) begin
        window_nonzero++;
      end
    end
    samples_out++;
  endtask

  // clock
  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      clk = ~clk;
    end
  end

  // main sequence
  initial begin
    if (!$value$plusargs("window=%s", window) || (window != "full" && window != "idle")) begin
      $fatal(1, "power bench: give +window=full or +window=idle");
    end
    if (!$value$plusargs("saif=%s", saif_file)) begin
      $fatal(1, "power bench: give +saif=FILE");
    end
    if (!$value$plusargs("stop=%s", stop_at) || (stop_at != "open" && stop_at != "close")) begin
      $fatal(1, "power bench: give +stop=open or +stop=close");
    end
    if (!$value$plusargs("cases=%s", cases_dir)) begin
      cases_dir = "tests/cases";
    end
    if (!$value$plusargs("idle_at_frame=%d", idle_at_frame)) begin
      idle_at_frame = 40;
    end
    if (!$value$plusargs("window_start=%d", window_start_frame)) begin
      window_start_frame = 100;
    end
    if (!$value$plusargs("window_frames=%d", window_frames)) begin
      window_frames = 100;
    end
    samples_per_cycle = SPEC_MSPS * PERIOD_NS / 1000.0;
    load_workload();
    if ((window_start_frame + window_frames) * BLOCK > ref_total) begin
      $fatal(1, "power bench: window ends past the workload's %0d samples", ref_total);
    end

    // dump from time 0
    $dumpfile(saif_file);
    $dumpvars(0, dut);

    // reset and memory clear
    rst_n = 1'b0;
    rx_valid = 1'b0;
    rx_data = '0;
    rx_tag = 1'b0;
    rx_last = 1'b0;
    ref_valid = 1'b0;
    ref_data = '0;
    out_ready = 1'b1;
    cycle = 0;
    errors = 0;
    dumping = 0;
    rx_pending = 0;
    ref_pending = 0;
    seen_rx_valid = 0;
    seen_rx_ready = 0;
    seen_ref_valid = 0;
    seen_ref_ready = 0;
    seen_out_valid = 0;
    rx_index = 0;
    ref_index = 0;
    rx_samples_in = 0;
    samples_out = 0;
    window_samples_out = 0;
    window_nonzero = 0;
    rx_allowance = 1.0;
    ref_allowance = 1.0;
    repeat (RESET_CYCLES) begin
      @(posedge clk);
      cycle++;
    end
    #(PERIOD_NS / 4.0);
    rst_n = 1'b1;
    while (rx_ready !== 1'b1 || ref_ready !== 1'b1) begin
      @(posedge clk);
      cycle++;
      if (cycle > READY_LIMIT) begin
        $fatal(1, "power bench: inputs not ready after the memory clear");
      end
    end
    $display("power bench: cycle %0d: inputs ready", cycle);
    last_progress = cycle;

    // Stream both inputs at the specified rate. Inputs change a quarter period after an edge and
    // are sampled a quarter period before the next, so the bench never races the design.
    forever begin
      @(posedge clk);
      cycle++;
      if (seen_rx_valid && seen_rx_ready) begin
        if (!rx_tag) begin
          rx_samples_in++;
        end
        rx_index++;
        rx_pending = 0;
        last_progress = cycle;
      end
      if (seen_ref_valid && seen_ref_ready) begin
        ref_index++;
        ref_pending = 0;
        last_progress = cycle;
      end
      if (seen_out_valid) begin
        take_output();
        last_progress = cycle;
      end
      if (!dumping && rx_samples_in >= window_start_frame * BLOCK) begin
        open_window();
      end
      if (dumping && rx_samples_in >= (window_start_frame + window_frames) * BLOCK) begin
        close_window();
      end
      if (cycle - last_progress > IDLE_LIMIT || rx_index >= rx_total) begin
        fail($sformatf("stream stopped at rx word %0d of %0d", rx_index, rx_total));
        $fatal(1, "power bench: FAIL with %0d errors", errors);
      end

      // offer the next words
      #(PERIOD_NS / 4.0);
      rx_allowance += samples_per_cycle;
      ref_allowance += samples_per_cycle;
      if (!rx_pending && rx_index < rx_total && (rx_words[rx_index][33] || rx_allowance >= 1.0)) begin
        rx_pending = 1;
        rx_tag = rx_words[rx_index][33];
        rx_last = rx_words[rx_index][32];
        rx_data = rx_words[rx_index][31:0];
        if (!rx_tag) begin
          rx_allowance -= 1.0;
        end
      end
      if (!ref_pending && ref_index < ref_total && ref_allowance >= 1.0) begin
        ref_pending = 1;
        ref_data = ref_words[ref_index];
        ref_allowance -= 1.0;
      end
      rx_valid = rx_pending;
      ref_valid = ref_pending;

      // sample what the next edge will see
      #(PERIOD_NS / 2.0);
      seen_rx_valid = rx_valid;
      seen_rx_ready = rx_ready;
      seen_ref_valid = ref_valid;
      seen_ref_ready = ref_ready;
      seen_out_valid = out_valid === 1'b1 && out_ready;
      seen_out_word = {out_tag, out_last, out_data};
    end
  end

endmodule
