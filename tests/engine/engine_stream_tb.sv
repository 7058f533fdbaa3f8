// Engine stream testbench

`timescale 1ns / 1ps

module engine_stream_tb;
  import fbc_pkg::*;

  localparam int DEPTH = 8192;
  localparam int RESET_CYCLES = 4;
  localparam int MAX_ERROR_LINES = 20;
  localparam int REPORT_EVERY = 500;

  // record kinds
  localparam logic [3:0] KIND_HISTORY = 4'd1;
  localparam logic [3:0] KIND_START = 4'd2;
  localparam logic [3:0] KIND_TASK = 4'd3;
  localparam logic [3:0] KIND_RESIDUAL = 4'd4;
  localparam logic [3:0] KIND_WRITE = 4'd5;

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
  logic [1:0]  scan_out;

  fbc_engine dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .task_start         (task_start),
    .task_valid         (task_valid),
    .task_subband       (task_subband),
    .task_bank          (task_bank),
    .task_slot          (task_slot),
    .task_hist_index    (task_hist_index),
    .task_phase         (task_phase),
    .task_fresh         (task_fresh),
    .task_zero          (task_zero),
    .task_step          (task_step),
    .task_reg           (task_reg),
    .task_freeze        (task_freeze),
    .task_quiet         (task_quiet),
    .task_busy          (task_busy),
    .bank_req_valid     (bank_req_valid),
    .bank_req_write     (bank_req_write),
    .bank_req_bank      (bank_req_bank),
    .bank_req_coef_addr (bank_req_coef_addr),
    .bank_req_hist_addr (bank_req_hist_addr),
    .bank_req_wdata     (bank_req_wdata),
    .bank_rsp_valid     (bank_rsp_valid),
    .bank_rsp_data      (bank_rsp_data),
    .res_valid          (res_valid),
    .res_subband        (res_subband),
    .res_data           (res_data),
    .scan_en            (1'b0),
    .test_mode          (1'b0),
    .scan_in            (2'b00),
    .scan_out           (scan_out)
  );

  // stream records
  logic [127:0] records [DEPTH];
  int record_total;
  int end_cycle;

  // expected results
  logic [31:0] expected_residual [16][$];
  logic [95:0] expected_write [int];

  // bank memories
  logic [63:0] coef_memory [4][64];
  logic [31:0] hist_memory [4][256];

  // response pipeline, stage k holds a read of k + 1 cycles ago
  localparam int PIPE = BANK_LATENCY - 1;
  logic        pipe_valid [PIPE];
  logic [95:0] pipe_data [PIPE];

  assign bank_rsp_valid = pipe_valid[PIPE - 1];
  assign bank_rsp_data = pipe_data[PIPE - 1];

  int   cycle;
  int   next_record;
  int   errors;
  int   residuals_checked;
  int   writes_checked;
  real  period_ns;

  task automatic fail(input string text);
    errors++;
    if (errors <= MAX_ERROR_LINES) $display("cycle %0d: ERROR %s", cycle, text);
  endtask

  // Load the stream and sort the expected results out of it
  task automatic load(input string name);
    string path;
    path = {"tests/engine/streams/", name, ".hex"};
    $display("loading stream %s", path);
    for (int i = 0; i < DEPTH; i++) records[i] = '0;
    $readmemh(path, records);
    record_total = int'(records[0][31:0]);
    end_cycle = int'(records[0][123:104]);
    if (record_total < 2 || record_total > DEPTH) begin
      $display("stream %s is missing or empty", path);
      $display("BENCH FAIL");
      $finish;
    end
    for (int i = 1; i < record_total; i++) begin
      logic [127:0] entry;
      entry = records[i];
      if (entry[127:124] == KIND_RESIDUAL) begin
        expected_residual[entry[99:96]].push_back(entry[31:0]);
      end else if (entry[127:124] == KIND_WRITE) begin
        expected_write[int'(entry[123:104])] = {entry[97:96], entry[93:88], 24'd0, entry[63:0]};
      end
    end
    $display("stream %s: %0d records, %0d writes expected, %0d cycles", name, record_total, expected_write.num(), end_cycle);
  endtask

  // Drive the records of this cycle
  task automatic apply_records();
    task_start = 1'b0;
    task_valid = 1'b0;
    while (next_record < record_total && int'(records[next_record][123:104]) == cycle
           && records[next_record][127:124] <= KIND_TASK) begin
      logic [127:0] entry;
      entry = records[next_record];
      case (entry[127:124])
        KIND_HISTORY: hist_memory[entry[97:96]][entry[95:88]] = entry[31:0];
        KIND_START: task_start = 1'b1;
        default: begin
          task_start = 1'b1;
          task_valid = 1'b1;
          task_subband = entry[99:96];
          task_bank = entry[95:94];
          task_slot = entry[93:92];
          task_hist_index = entry[91:87];
          task_phase = entry[86];
          task_fresh = entry[85];
          task_zero = entry[84];
          task_freeze = entry[83];
          task_quiet = entry[82];
          task_step = entry[79:64];
          task_reg = entry[63:48];
        end
      endcase
      next_record++;
    end
  endtask

  // Compare the residual and the write-back of this cycle
  task automatic check_outputs();
    if (res_valid) begin
      if (expected_residual[res_subband].size() == 0) begin
        fail($sformatf("residual %08h of band %0d not expected", res_data, res_subband));
      end else begin
        logic [31:0] expected;
        expected = expected_residual[res_subband].pop_front();
        if (res_data !== expected) fail($sformatf("band %0d residual %08h, expected %08h", res_subband, res_data, expected));
        residuals_checked++;
      end
    end
    if (bank_req_valid && bank_req_write) begin
      if (!expected_write.exists(cycle)) begin
        fail($sformatf("write of bank %0d address %0d not expected in this cycle", bank_req_bank, bank_req_coef_addr));
      end else begin
        logic [95:0] expected;
        expected = expected_write[cycle];
        if ({bank_req_bank, bank_req_coef_addr} !== expected[95:88] || bank_req_wdata !== expected[63:0]) begin
          fail($sformatf("write bank %0d address %0d word %016h, expected bank %0d address %0d word %016h",
                         bank_req_bank, bank_req_coef_addr, bank_req_wdata, expected[95:94], expected[93:88], expected[63:0]));
        end
        expected_write.delete(cycle);
        writes_checked++;
      end
    end
  endtask

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 7.5;
      $display("no +period_ns given, using %0.2f ns", period_ns);
    end
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    string name;
    if (!$value$plusargs("stream=%s", name)) begin
      $display("no +stream given");
      $display("BENCH FAIL");
      $finish;
    end
    errors = 0;
    residuals_checked = 0;
    writes_checked = 0;
    next_record = 1;
    for (int b = 0; b < 4; b++) begin
      for (int a = 0; a < 256; a++) hist_memory[b][a] = '0;
    end
    load(name);
    rst_n = 1'b0;
    task_start = 1'b0;
    task_valid = 1'b0;
    task_subband = '0;
    task_bank = '0;
    task_slot = '0;
    task_hist_index = '0;
    task_phase = 1'b0;
    task_fresh = 1'b0;
    task_zero = 1'b0;
    task_step = '0;
    task_reg = '0;
    task_freeze = 1'b0;
    task_quiet = 1'b0;
    cycle = -RESET_CYCLES;
    repeat (RESET_CYCLES) @(posedge clk);
    #(period_ns / 8.0) rst_n = 1'b1;

    // run the stream; the loop is also the watchdog
    for (cycle = 0; cycle < end_cycle; cycle++) begin
      @(posedge clk);
      #(period_ns / 8.0);
      apply_records();
      check_outputs();
      if (cycle % REPORT_EVERY == 0) begin
        $display("cycle %0d: %0d residuals and %0d writes checked", cycle, residuals_checked, writes_checked);
      end
    end

    // everything expected has come, and no word is held
    for (int band = 0; band < 16; band++) begin
      if (expected_residual[band].size() != 0) fail($sformatf("band %0d: %0d residuals missing", band, expected_residual[band].size()));
    end
    if (expected_write.num() != 0) fail($sformatf("%0d writes missing", expected_write.num()));
    if (task_busy) fail("task_busy still high at the end");
    $display("cycle %0d: %0d residuals and %0d writes checked, %0d errors", cycle, residuals_checked, writes_checked, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // memory access at the end of the request cycle
  always @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < 4; b++) begin
        for (int a = 0; a < 64; a++) coef_memory[b][a] <= '0;
      end
      for (int s = 0; s < PIPE; s++) begin
        pipe_valid[s] <= 1'b0;
        pipe_data[s] <= '0;
      end
    end else begin
      for (int s = 1; s < PIPE; s++) begin
        pipe_valid[s] <= pipe_valid[s - 1];
        pipe_data[s] <= pipe_data[s - 1];
      end
      pipe_valid[0] <= bank_req_valid && !bank_req_write;
      pipe_data[0] <= {coef_memory[bank_req_bank][bank_req_coef_addr], hist_memory[bank_req_bank][bank_req_hist_addr]};
      if (bank_req_valid && bank_req_write) begin
        coef_memory[bank_req_bank][bank_req_coef_addr] <= bank_req_wdata;
      end
    end
  end

endmodule
