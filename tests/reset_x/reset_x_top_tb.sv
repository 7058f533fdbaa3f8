// Four-state reset testbench of fbc_top

`timescale 1ns / 1ps

module reset_x_top_tb;

  localparam real PERIOD_NS = 7.5;
  localparam int DEPTH = 4096;
  localparam int POWER_UP_CYCLES = 2;
  localparam int CLEAR_EDGES = 2 + fbc_pkg::CLEAR_CYCLES;
  localparam int READY_LIMIT = 1000;
  localparam int IDLE_BEFORE = 64;
  localparam int IDLE_AFTER = 400;
  localparam int STALL_LIMIT = 3000;
  localparam int CYCLE_LIMIT = 20000;
  localparam int MAX_ERRORS = 20;
  localparam int FAULT_OFFSET = 100;
  localparam int FAULT_WORD = 3;

  // ports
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
  logic        scan_en;
  logic        test_mode;
  logic [11:0] scan_in;
  logic [11:0] scan_out;
  logic        inject_control;
  logic        inject_data;

  fbc_top_fault dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .rx_valid      (rx_valid),
    .rx_ready      (rx_ready),
    .rx_data       (rx_data),
    .rx_tag        (rx_tag),
    .rx_last       (rx_last),
    .ref_valid     (ref_valid),
    .ref_ready     (ref_ready),
    .ref_data      (ref_data),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_tag       (out_tag),
    .out_last      (out_last),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .inject_control(inject_control),
    .inject_data   (inject_data)
  );

  // options
  string cases_dir;
  string case_name;
  string fault;
  string trace_path;
  int    reset_cycles;
  int    seed;

  // case vectors
  logic [35:0] rx_words [DEPTH];
  logic [31:0] ref_words [DEPTH];
  logic [35:0] out_words [DEPTH];
  logic [31:0] counts [3];
  int          rx_total;
  int          ref_total;
  int          out_total;

  // state
  int   cycle;
  int   errors;
  int   checked_cycles;
  bit   checks_on;
  bit   in_reset;
  int   quiet_until;
  bit   traffic_on;
  int   traffic_start;
  int   last_progress;
  int   rx_index;
  int   ref_index;
  bit   rx_offer;
  bit   ref_offer;
  int   samples_out;
  int   status_out;
  int   words_out;
  int   mismatches;
  int   trace_file;
  int   trace_lines;
  bit   tracing;

  // values sampled before each edge
  logic        seen_rx_valid;
  logic        seen_rx_ready;
  logic        seen_ref_valid;
  logic        seen_ref_ready;
  logic        seen_out_valid;
  logic        seen_out_ready;
  logic [31:0] seen_out_data;
  logic        seen_out_tag;
  logic        seen_out_last;
  logic [11:0] seen_scan_out;

  bit   fault_control;
  bit   fault_data;
  logic rst_next;
  bit   inputs_idle;

  assign inject_control = fault_control && traffic_on && cycle == traffic_start + FAULT_OFFSET;
  assign inject_data = fault_data && words_out == FAULT_WORD;

  task automatic fail(input string message);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("reset_x: cycle %0d: %s", cycle, message);
    end
    if (errors == MAX_ERRORS) begin
      finish_run();
    end
  endtask

  task automatic finish_run();
    if (tracing) begin
      $fclose(trace_file);
      tracing = 0;
    end
    $display("reset_x: top: %0d cycles checked after the reset acted, %0d rx and %0d reference words in, %0d residual samples and %0d status words out, %0d mismatches",
             checked_cycles, rx_index, ref_index, samples_out, status_out, mismatches);
    $display("reset_x: top: engine trace of %0d lines", trace_lines);
    if (errors == 0) begin
      $display("RESET-X PASS");
    end else begin
      $display("reset_x: top: %0d errors", errors);
      $display("RESET-X FAIL");
    end
    $finish;
  endtask

  // load the case vectors
  task automatic load_case();
    string folder;
    folder = {cases_dir, "/", case_name};
    counts[0] = 0;
    counts[1] = 0;
    counts[2] = 0;
    $readmemh({folder, "/counts.hex"}, counts);
    rx_total = int'(counts[0]);
    ref_total = int'(counts[1]);
    out_total = int'(counts[2]);
    if (rx_total < 1 || rx_total > DEPTH || ref_total > DEPTH || out_total > DEPTH) begin
      $display("reset_x: case %s: counts %0d %0d %0d missing or out of range", case_name, rx_total, ref_total, out_total);
      $display("RESET-X FAIL");
      $finish;
    end
    $readmemh({folder, "/rx.hex"}, rx_words, 0, rx_total - 1);
    $readmemh({folder, "/ref.hex"}, ref_words, 0, ref_total - 1);
    $readmemh({folder, "/out.hex"}, out_words, 0, out_total - 1);
    $display("reset_x: case %s: %0d rx words, %0d reference words, %0d output words", case_name, rx_total, ref_total, out_total);
  endtask

  // check the outputs sampled before this edge
  task automatic check_outputs();
    if (!checks_on) begin
      return;
    end
    checked_cycles++;

    if ($isunknown(seen_rx_ready)) fail($sformatf("rx_ready is %b", seen_rx_ready));
    if ($isunknown(seen_ref_ready)) fail($sformatf("ref_ready is %b", seen_ref_ready));
    if ($isunknown(seen_out_valid)) fail($sformatf("out_valid is %b", seen_out_valid));
    if ($isunknown(seen_out_tag)) fail($sformatf("out_tag is %b", seen_out_tag));
    if ($isunknown(seen_out_last)) fail($sformatf("out_last is %b", seen_out_last));
    if ($isunknown(seen_scan_out)) fail($sformatf("scan_out is %b", seen_scan_out));
    if (seen_out_valid === 1'b1 && $isunknown(seen_out_data)) begin
      fail($sformatf("out_data is %h while out_valid is high", seen_out_data));
    end

    if (in_reset || cycle <= quiet_until) begin
      if (seen_rx_ready !== 1'b0 || seen_ref_ready !== 1'b0 || seen_out_valid !== 1'b0) begin
        fail($sformatf("during reset or clear: rx_ready %b, ref_ready %b, out_valid %b", seen_rx_ready, seen_ref_ready, seen_out_valid));
      end
    end
  endtask

  // Residual samples and status words are two ordered sequences in the case file, so compare
  // the word with the position-th word of its kind.
  task automatic take_output();
    logic [33:0] word;
    int position;
    int seen;
    bit found;
    word = {seen_out_tag, seen_out_last, seen_out_data};
    position = word[33] ? status_out : samples_out;
    last_progress = cycle;
    words_out++;
    if (word[33]) begin
      status_out++;
    end else begin
      samples_out++;
    end
    seen = 0;
    found = 0;
    for (int i = 0; i < out_total && !found; i++) begin
      if (out_words[i][33] == word[33]) begin
        if (seen == position) begin
          found = 1;
          if (out_words[i][33:0] !== word) begin
            mismatches++;
            fail($sformatf("output %s word %0d is %09h, the case expects %09h", word[33] ? "status" : "residual", position, word, out_words[i][33:0]));
          end
        end
        seen++;
      end
    end
    if (!found) begin
      mismatches++;
      fail($sformatf("unexpected %s word %09h", word[33] ? "status" : "residual", word));
    end
  endtask

  // count the transfers of this edge
  task automatic account();
    if (seen_rx_valid === 1'b1 && seen_rx_ready === 1'b1) begin
      rx_index++;
      rx_offer = 0;
      last_progress = cycle;
    end
    if (seen_ref_valid === 1'b1 && seen_ref_ready === 1'b1) begin
      ref_index++;
      ref_offer = 0;
      last_progress = cycle;
    end
    if (seen_out_valid === 1'b1 && seen_out_ready === 1'b1) begin
      take_output();
    end
  endtask

  // drive the inputs for the next edge
  task automatic drive();
    logic [35:0] word;
    if (traffic_on && !rx_offer && rx_index < rx_total) begin
      rx_offer = 1;
      word = rx_words[rx_index];
      rx_data = word[31:0];
      rx_tag = word[33];
      rx_last = word[32];
    end
    if (traffic_on && !ref_offer && ref_index < ref_total) begin
      ref_offer = 1;
      ref_data = ref_words[ref_index];
    end
    rx_valid = rx_offer;
    ref_valid = ref_offer;

    // Data inputs are unknown whenever their valid is low.
    if (!rx_offer) begin
      rx_data = 'x;
      rx_tag = 1'bx;
      rx_last = 1'bx;
    end
    if (!ref_offer) begin
      ref_data = 'x;
    end
    out_ready = traffic_on ? $urandom_range(99) < 80 : 1'b1;
  endtask

  task automatic sample();
    seen_rx_valid = rx_valid;
    seen_rx_ready = rx_ready;
    seen_ref_valid = ref_valid;
    seen_ref_ready = ref_ready;
    seen_out_valid = out_valid;
    seen_out_ready = out_ready;
    seen_out_data = out_data;
    seen_out_tag = out_tag;
    seen_out_last = out_last;
    seen_scan_out = scan_out;
  endtask

  // One cycle: check at the edge, drive a quarter period later, sample a quarter period before the next edge.
  task automatic tick();
    @(posedge clk);
    cycle++;
    check_outputs();
    if (checks_on && !in_reset) begin
      account();
    end
    #(PERIOD_NS / 4.0);
    rst_n = rst_next;
    in_reset = rst_next !== 1'b1;
    if (inputs_idle) begin
      test_mode = 1'b0;
      scan_en = 1'b0;
    end
    if (inputs_idle && in_reset) begin
      rx_valid = 1'b0;
      ref_valid = 1'b0;
      out_ready = 1'b1;
    end else if (inputs_idle) begin
      drive();
    end
    #(PERIOD_NS / 2.0);
    sample();
    if (cycle > CYCLE_LIMIT) begin
      fail($sformatf("cycle limit of %0d reached", CYCLE_LIMIT));
      finish_run();
    end
  endtask

  // engine 0 ports at each of its clock edges, for the engine's own run
  always @(posedge dut.u_top.engine_clk[0]) begin
    if (!tracing && trace_path != "" && checks_on && !in_reset && dut.u_top.rst_sync_n === 1'b1 && trace_lines == 0) begin
      trace_file = $fopen(trace_path, "w");
      if (trace_file == 0) begin
        $display("reset_x: cannot write %s", trace_path);
        $display("RESET-X FAIL");
        $finish;
      end
      tracing = 1;
    end
    if (tracing) begin
      $fdisplay(trace_file, "%b_%b",
        {dut.u_top.u_engine0.rst_n, dut.u_top.u_engine0.task_start, dut.u_top.u_engine0.task_valid,
         dut.u_top.u_engine0.task_subband, dut.u_top.u_engine0.task_bank, dut.u_top.u_engine0.task_slot,
         dut.u_top.u_engine0.task_hist_index, dut.u_top.u_engine0.task_phase, dut.u_top.u_engine0.task_fresh,
         dut.u_top.u_engine0.task_zero, dut.u_top.u_engine0.task_step, dut.u_top.u_engine0.task_reg,
         dut.u_top.u_engine0.task_freeze, dut.u_top.u_engine0.task_quiet, dut.u_top.u_engine0.bank_rsp_valid,
         dut.u_top.u_engine0.bank_rsp_data, dut.u_top.u_engine0.scan_en, dut.u_top.u_engine0.test_mode,
         dut.u_top.u_engine0.scan_in},
        {dut.u_top.u_engine0.task_busy, dut.u_top.u_engine0.bank_req_valid, dut.u_top.u_engine0.bank_req_write,
         dut.u_top.u_engine0.bank_req_bank, dut.u_top.u_engine0.bank_req_coef_addr,
         dut.u_top.u_engine0.bank_req_hist_addr, dut.u_top.u_engine0.bank_req_wdata,
         dut.u_top.u_engine0.res_valid, dut.u_top.u_engine0.res_subband, dut.u_top.u_engine0.res_data,
         dut.u_top.u_engine0.scan_out});
      trace_lines++;
    end
  end

  initial begin
    if (!$value$plusargs("cases=%s", cases_dir)) cases_dir = "tests/cases";
    if (!$value$plusargs("case=%s", case_name)) case_name = "reset_b";
    if (!$value$plusargs("fault=%s", fault)) fault = "none";
    if (!$value$plusargs("trace=%s", trace_path)) trace_path = "";
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 4;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (fault != "none" && fault != "control" && fault != "data") begin
      $display("reset_x: unknown +fault=%s", fault);
      $display("RESET-X FAIL");
      $finish;
    end
    void'($urandom(seed));
    $display("reset_x: top: reset for %0d cycles, case %s, fault %s", reset_cycles, case_name, fault);
    fault_control = fault == "control";
    fault_data = fault == "data";
    load_case();

    // power-up: every input unknown, clock running
    cycle = 0;
    errors = 0;
    checked_cycles = 0;
    checks_on = 0;
    in_reset = 0;
    quiet_until = 0;
    traffic_on = 0;
    tracing = 0;
    trace_lines = 0;
    rx_index = 0;
    ref_index = 0;
    rx_offer = 0;
    ref_offer = 0;
    samples_out = 0;
    status_out = 0;
    words_out = 0;
    mismatches = 0;
    clk = 1'b0;
    rst_n = 1'bx;
    rst_next = 1'bx;
    inputs_idle = 0;
    rx_valid = 1'bx;
    rx_data = 'x;
    rx_tag = 1'bx;
    rx_last = 1'bx;
    ref_valid = 1'bx;
    ref_data = 'x;
    out_ready = 1'bx;
    scan_en = 1'bx;
    test_mode = 1'bx;
    scan_in = 'x;
    fork
      forever begin
        #(PERIOD_NS / 2.0);
        clk = ~clk;
      end
    join_none
    repeat (POWER_UP_CYCLES) begin
      tick();
    end

    // Assert the reset a quarter period after an edge, with the inputs idle, for exactly
    // reset_cycles rising edges. Zero cycles leaves the reset unasserted.
    inputs_idle = 1;
    rst_next = reset_cycles > 0 ? 1'b0 : 1'b1;
    tick();
    checks_on = 1;
    if (reset_cycles > 0) begin
      $display("reset_x: cycle %0d: rst_n asserted", cycle);
    end else begin
      $display("reset_x: cycle %0d: rst_n driven high without a reset", cycle);
    end
    repeat (reset_cycles - 1) begin
      tick();
    end

    // release and check the memory clear
    rst_next = 1'b1;
    tick();
    quiet_until = cycle + CLEAR_EDGES;
    $display("reset_x: cycle %0d: rst_n released", cycle);
    while (cycle <= quiet_until) begin
      tick();
    end
    while (!(rx_ready === 1'b1 && ref_ready === 1'b1)) begin
      if (cycle > quiet_until + READY_LIMIT) begin
        fail("rx_ready and ref_ready did not rise after the memory clear");
        finish_run();
      end
      tick();
    end
    $display("reset_x: cycle %0d: inputs ready", cycle);

    // idle with unknown data, then the case
    repeat (IDLE_BEFORE) begin
      tick();
    end
    traffic_on = 1;
    traffic_start = cycle;
    last_progress = cycle;
    $display("reset_x: cycle %0d: traffic from case %s", cycle, case_name);
    while (samples_out + status_out < out_total) begin
      if (cycle - last_progress > STALL_LIMIT) begin
        fail($sformatf("no transfer for %0d cycles, %0d of %0d output words out", STALL_LIMIT, samples_out + status_out, out_total));
        finish_run();
      end
      tick();
    end
    traffic_on = 0;
    $display("reset_x: cycle %0d: all %0d output words out", cycle, out_total);
    repeat (IDLE_AFTER) begin
      tick();
    end
    finish_run();
  end

endmodule
