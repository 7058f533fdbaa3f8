// Engine unit testbench

module tb_fbc_engine;
  import fbc_pkg::*;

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

  fbc_engine u_engine (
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

  // bank memories
  logic [63:0] coef_memory [4][64];
  logic [31:0] hist_memory [4][256];

  // response pipeline, stage k holds a read of k + 1 cycles ago
  localparam int PIPE = BANK_LATENCY - 1;
  logic        pipe_valid [PIPE];
  logic [95:0] pipe_data [PIPE];

  assign bank_rsp_valid = pipe_valid[PIPE - 1];
  assign bank_rsp_data = pipe_data[PIPE - 1];

  integer stimulus;
  integer log_file;
  integer cycle;
  integer next_cycle;
  integer end_cycle;
  string  kind;
  integer field [11];
  integer code;
  logic   have_event;
  integer busy_cycles;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // read the next stimulus event
  task automatic fetch_event();
    code = $fscanf(stimulus, "%s", kind);
    have_event = code == 1;
    if (have_event) begin
      code = $fscanf(stimulus, "%d", next_cycle);
    end
  endtask

  initial begin
    string stimulus_name;
    string log_name;
    if (!$value$plusargs("stimulus=%s", stimulus_name)) $fatal(1, "no +stimulus");
    if (!$value$plusargs("log=%s", log_name)) $fatal(1, "no +log");
    stimulus = $fopen(stimulus_name, "r");
    log_file = $fopen(log_name, "w");
    if (stimulus == 0 || log_file == 0) $fatal(1, "cannot open files");
    for (int b = 0; b < 4; b++) begin
      for (int a = 0; a < 256; a++) hist_memory[b][a] = '0;
    end
    code = $fscanf(stimulus, "%s %d", kind, end_cycle);
    rst_n = 1'b0;
    task_start = 1'b0;
    task_valid = 1'b0;
    task_quiet = 1'b0;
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
    busy_cycles = 0;
    fetch_event();
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
    for (cycle = 0; cycle < end_cycle; cycle++) begin
      @(posedge clk);
      #1;
      task_start = 1'b0;
      task_valid = 1'b0;
      while (have_event && next_cycle == cycle) begin
        if (kind == "H") begin
          code = $fscanf(stimulus, "%d %d %h", field[0], field[1], field[2]);
          hist_memory[field[0]][field[1]] = field[2];
        end else if (kind == "S") begin
          task_start = 1'b1;
        end else if (kind == "T") begin
          code = $fscanf(stimulus, "%d %d %d %d %d %d %d %d %d %d %d", field[0], field[1], field[2], field[3], field[4], field[5], field[6], field[7], field[8], field[9], field[10]);
          task_start = 1'b1;
          task_valid = 1'b1;
          task_subband = field[0];
          task_bank = field[1];
          task_slot = field[2];
          task_hist_index = field[3];
          task_phase = field[4];
          task_fresh = field[5];
          task_zero = field[6];
          task_step = field[7];
          task_reg = field[8];
          task_freeze = field[9];
          task_quiet = field[10];
        end
        fetch_event();
      end
      if (task_busy) busy_cycles++;
      if (res_valid) $fdisplay(log_file, "R %0d %0d %08h", cycle, res_subband, res_data);
      if (bank_req_valid && bank_req_write) begin
        $fdisplay(log_file, "W %0d %0d %0d %016h", cycle, bank_req_bank, bank_req_coef_addr, bank_req_wdata);
      end
    end
    $fdisplay(log_file, "E %0d %0d", busy_cycles, task_busy);
    $fclose(log_file);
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
