// Four-state reset testbench of fbc_engine

`timescale 1ns / 1ps

module reset_x_engine_tb;

  localparam real PERIOD_NS = 7.5;
  localparam int DEPTH = 32768;
  localparam int IN_WIDTH = 154;
  localparam int OUT_WIDTH = 122;
  localparam int POWER_UP_CYCLES = 2;
  localparam int IDLE_BEFORE = 32;
  localparam int IDLE_AFTER = 200;
  localparam int MAX_ERRORS = 20;
  localparam int FAULT_OFFSET = 300;
  localparam int FAULT_RESULT = 2;

  // ports
  logic        clk;
  logic        rst_n;
  logic        task_start;
  logic        task_valid;
  logic [3:0]  task_subband;
  logic [1:0]  task_bank;
  logic [1:0]  task_slot;
  logic [4:0]  task_hist_index;
  logic        task_phase;
  logic        task_fresh;
  logic        task_zero;
  logic [15:0] task_step;
  logic [15:0] task_reg;
  logic        task_freeze;
  logic        task_quiet;
  logic        task_busy;
  logic        bank_req_valid;
  logic        bank_req_write;
  logic [1:0]  bank_req_bank;
  logic [5:0]  bank_req_coef_addr;
  logic [7:0]  bank_req_hist_addr;
  logic [63:0] bank_req_wdata;
  logic        bank_rsp_valid;
  logic [95:0] bank_rsp_data;
  logic        res_valid;
  logic [3:0]  res_subband;
  logic [31:0] res_data;
  logic        scan_en;
  logic        test_mode;
  logic [1:0]  scan_in;
  logic [1:0]  scan_out;
  logic        inject_control;
  logic        inject_data;

  fbc_engine_fault dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .task_start        (task_start),
    .task_valid        (task_valid),
    .task_subband      (task_subband),
    .task_bank         (task_bank),
    .task_slot         (task_slot),
    .task_hist_index   (task_hist_index),
    .task_phase        (task_phase),
    .task_fresh        (task_fresh),
    .task_zero         (task_zero),
    .task_step         (task_step),
    .task_reg          (task_reg),
    .task_freeze       (task_freeze),
    .task_quiet        (task_quiet),
    .task_busy         (task_busy),
    .bank_req_valid    (bank_req_valid),
    .bank_req_write    (bank_req_write),
    .bank_req_bank     (bank_req_bank),
    .bank_req_coef_addr(bank_req_coef_addr),
    .bank_req_hist_addr(bank_req_hist_addr),
    .bank_req_wdata    (bank_req_wdata),
    .bank_rsp_valid    (bank_rsp_valid),
    .bank_rsp_data     (bank_rsp_data),
    .res_valid         (res_valid),
    .res_subband       (res_subband),
    .res_data          (res_data),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .inject_control    (inject_control),
    .inject_data       (inject_data)
  );

  // options
  string trace_path;
  string fault;
  int    reset_cycles;
  bit    mask;

  // engine 0 of the top run, inputs and outputs at each of its edges
  logic [IN_WIDTH+OUT_WIDTH-1:0] trace [DEPTH];
  int trace_lines;
  logic [IN_WIDTH+OUT_WIDTH-1:0] line;

  // state
  int   cycle;
  int   errors;
  int   checked_cycles;
  bit   checks_on;
  bit   replay_on;
  int   replay_index;
  int   replay_start;
  int   results;
  int   requests;
  int   mismatches;
  bit   fault_control;
  bit   fault_data;
  logic rst_next;
  bit   inputs_idle;
  logic [OUT_WIDTH-1:0] expected;
  bit   expected_valid;

  // outputs sampled before each edge
  logic        seen_task_busy;
  logic        seen_req_valid;
  logic        seen_req_write;
  logic [1:0]  seen_req_bank;
  logic [5:0]  seen_req_coef_addr;
  logic [7:0]  seen_req_hist_addr;
  logic [63:0] seen_req_wdata;
  logic        seen_res_valid;
  logic [3:0]  seen_res_subband;
  logic [31:0] seen_res_data;
  logic [1:0]  seen_scan_out;

  assign inject_control = fault_control && replay_on && cycle == replay_start + FAULT_OFFSET;
  assign inject_data = fault_data && results == FAULT_RESULT;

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
    $display("reset_x: engine: %0d cycles checked after the reset acted, %0d of %0d trace lines replayed, %0d requests and %0d residuals, %0d mismatches against the top run",
             checked_cycles, replay_index, trace_lines, requests, results, mismatches);
    if (errors == 0) begin
      $display("RESET-X PASS");
    end else begin
      $display("reset_x: engine: %0d errors", errors);
      $display("RESET-X FAIL");
    end
    $finish;
  endtask

  // Every output must be known, and each data output while its qualifier is high.
  task automatic check_outputs();
    if (!checks_on) begin
      return;
    end
    checked_cycles++;
    if ($isunknown(seen_task_busy)) fail($sformatf("task_busy is %b", seen_task_busy));
    if ($isunknown(seen_req_valid)) fail($sformatf("bank_req_valid is %b", seen_req_valid));
    if ($isunknown(seen_req_write)) fail($sformatf("bank_req_write is %b", seen_req_write));
    if ($isunknown(seen_res_valid)) fail($sformatf("res_valid is %b", seen_res_valid));
    if ($isunknown(seen_scan_out)) fail($sformatf("scan_out is %b", seen_scan_out));
    if (seen_req_valid === 1'b1) begin
      requests++;
      if ($isunknown(seen_req_bank)) fail($sformatf("bank_req_bank is %b with bank_req_valid high", seen_req_bank));
      if ($isunknown(seen_req_coef_addr)) fail($sformatf("bank_req_coef_addr is %b with bank_req_valid high", seen_req_coef_addr));
      if (seen_req_write === 1'b0 && $isunknown(seen_req_hist_addr)) fail($sformatf("bank_req_hist_addr is %b on a read", seen_req_hist_addr));
      if (seen_req_write === 1'b1 && $isunknown(seen_req_wdata)) fail($sformatf("bank_req_wdata is %h on a write", seen_req_wdata));
    end
    if (seen_res_valid === 1'b1) begin
      results++;
      if ($isunknown(seen_res_subband)) fail($sformatf("res_subband is %b with res_valid high", seen_res_subband));
      if ($isunknown(seen_res_data)) fail($sformatf("res_data is %h with res_valid high", seen_res_data));
    end
    if (expected_valid) begin
      compare_replay();
    end
  endtask

  // outputs of the top run at the same edge
  task automatic compare_replay();
    logic        top_req_valid;
    logic        top_req_write;
    logic        top_res_valid;
    bit          same;
    top_req_valid = expected[120];
    top_req_write = expected[119];
    top_res_valid = expected[38];
    same = seen_task_busy === expected[121] && seen_req_valid === top_req_valid && seen_req_write === top_req_write
      && seen_res_valid === top_res_valid && seen_scan_out === expected[1:0];
    if (top_req_valid === 1'b1) begin
      same = same && seen_req_bank === expected[118:117] && seen_req_coef_addr === expected[116:111];
      if (top_req_write === 1'b0) same = same && seen_req_hist_addr === expected[110:103];
      if (top_req_write === 1'b1) same = same && seen_req_wdata === expected[102:39];
    end
    if (top_res_valid === 1'b1) begin
      same = same && seen_res_subband === expected[37:34] && seen_res_data === expected[33:2];
    end
    if (!same) begin
      mismatches++;
      fail($sformatf("replay line %0d: outputs %b_%b_%b_%b_%h_%h differ from the top run's %b_%b_%b_%b_%h_%h", replay_index - 1,
                     seen_task_busy, seen_req_valid, seen_req_write, seen_res_valid, seen_req_coef_addr, seen_res_data,
                     expected[121], top_req_valid, top_req_write, top_res_valid, expected[116:111], expected[33:2]));
    end
  endtask

  // Drive one trace line. With masking on, a field is unknown whenever the interface lets it be.
  task automatic drive_replay();
    logic [IN_WIDTH-1:0] line;
    logic [OUT_WIDTH-1:0] outputs;
    {line, outputs} = trace[replay_index];
    {rst_n, task_start, task_valid, task_subband, task_bank, task_slot, task_hist_index, task_phase, task_fresh,
     task_zero, task_step, task_reg, task_freeze, task_quiet, bank_rsp_valid, bank_rsp_data, scan_en, test_mode,
     scan_in} = line;
    if (mask && !(task_start === 1'b1 && task_valid === 1'b1)) begin
      drive_task_unknown();
    end
    if (mask && bank_rsp_valid !== 1'b1) begin
      bank_rsp_data = 'x;
    end
    expected = outputs;
    expected_valid = 1;
    replay_index++;
  endtask

  task automatic drive_task_unknown();
    task_subband = 'x;
    task_bank = 'x;
    task_slot = 'x;
    task_hist_index = 'x;
    task_phase = 1'bx;
    task_fresh = 1'bx;
    task_zero = 1'bx;
    task_step = 'x;
    task_reg = 'x;
    task_freeze = 1'bx;
    task_quiet = 1'bx;
  endtask

  task automatic drive_idle();
    task_start = 1'b0;
    task_valid = 1'b0;
    bank_rsp_valid = 1'b0;
    bank_rsp_data = 'x;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 'x;
    drive_task_unknown();
    expected_valid = 0;
  endtask

  task automatic sample();
    seen_task_busy = task_busy;
    seen_req_valid = bank_req_valid;
    seen_req_write = bank_req_write;
    seen_req_bank = bank_req_bank;
    seen_req_coef_addr = bank_req_coef_addr;
    seen_req_hist_addr = bank_req_hist_addr;
    seen_req_wdata = bank_req_wdata;
    seen_res_valid = res_valid;
    seen_res_subband = res_subband;
    seen_res_data = res_data;
    seen_scan_out = scan_out;
  endtask

  // One cycle: check at the edge, drive a quarter period later, sample a quarter period before the next edge.
  task automatic tick();
    @(posedge clk);
    cycle++;
    check_outputs();
    #(PERIOD_NS / 4.0);
    if (replay_on) begin
      drive_replay();
    end else if (inputs_idle) begin
      drive_idle();
      rst_n = rst_next;
    end
    #(PERIOD_NS / 2.0);
    sample();
  endtask

  initial begin
    if (!$value$plusargs("trace=%s", trace_path)) begin
      $display("reset_x: no +trace=FILE given");
      $display("RESET-X FAIL");
      $finish;
    end
    if (!$value$plusargs("fault=%s", fault)) fault = "none";
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 4;
    mask = !$test$plusargs("no_mask");
    if (fault != "none" && fault != "control" && fault != "data") begin
      $display("reset_x: unknown +fault=%s", fault);
      $display("RESET-X FAIL");
      $finish;
    end
    fault_control = fault == "control";
    fault_data = fault == "data";

    // An unread line stays unknown, and a written one always has rst_n known, so the first
    // line with rst_n unknown ends the trace.
    for (int i = 0; i < DEPTH; i++) begin
      trace[i] = 'x;
    end
    $readmemb(trace_path, trace);
    trace_lines = 0;
    for (int i = 0; i < DEPTH && trace_lines == i; i++) begin
      line = trace[i];
      if (line[IN_WIDTH+OUT_WIDTH-1] === 1'b1 || line[IN_WIDTH+OUT_WIDTH-1] === 1'b0) begin
        trace_lines++;
      end
    end
    $display("reset_x: engine: reset for %0d cycles, %0d trace lines from %s, masking %0d, fault %s",
             reset_cycles, trace_lines, trace_path, mask, fault);
    if (trace_lines < 1000) begin
      $display("reset_x: engine: the trace is too short for a replay");
      $display("RESET-X FAIL");
      $finish;
    end

    // power-up: every input unknown, clock running
    cycle = 0;
    errors = 0;
    checked_cycles = 0;
    checks_on = 0;
    replay_on = 0;
    replay_index = 0;
    results = 0;
    requests = 0;
    mismatches = 0;
    expected_valid = 0;
    inputs_idle = 0;
    clk = 1'b0;
    rst_n = 1'bx;
    rst_next = 1'bx;
    task_start = 1'bx;
    task_valid = 1'bx;
    bank_rsp_valid = 1'bx;
    bank_rsp_data = 'x;
    scan_en = 1'bx;
    test_mode = 1'bx;
    scan_in = 'x;
    drive_task_unknown();
    fork
      forever begin
        #(PERIOD_NS / 2.0);
        clk = ~clk;
      end
    join_none
    repeat (POWER_UP_CYCLES) begin
      tick();
    end

    // reset for exactly reset_cycles edges, inputs idle
    inputs_idle = 1;
    rst_next = reset_cycles > 0 ? 1'b0 : 1'b1;
    tick();
    checks_on = 1;
    repeat (reset_cycles - 1) begin
      tick();
    end
    rst_next = 1'b1;
    tick();
    $display("reset_x: cycle %0d: rst_n released", cycle);

    // idle, then the replay of the top run
    repeat (IDLE_BEFORE) begin
      tick();
    end
    replay_on = 1;
    replay_start = cycle;
    $display("reset_x: cycle %0d: replay of %0d lines", cycle, trace_lines);
    while (replay_index < trace_lines) begin
      tick();
    end
    replay_on = 0;
    repeat (IDLE_AFTER) begin
      tick();
    end
    finish_run();
  end

endmodule
