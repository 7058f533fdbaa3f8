// Engine with output fault injection

module fbc_engine_fault (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        task_start,
  input  logic        task_valid,
  input  logic [3:0]  task_subband,
  input  logic [1:0]  task_bank,
  input  logic [1:0]  task_slot,
  input  logic [4:0]  task_hist_index,
  input  logic        task_phase,
  input  logic        task_fresh,
  input  logic        task_zero,
  input  logic [15:0] task_step,
  input  logic [15:0] task_reg,
  input  logic        task_freeze,
  input  logic        task_quiet,
  output logic        task_busy,
  output logic        bank_req_valid,
  output logic        bank_req_write,
  output logic [1:0]  bank_req_bank,
  output logic [5:0]  bank_req_coef_addr,
  output logic [7:0]  bank_req_hist_addr,
  output logic [63:0] bank_req_wdata,
  input  logic        bank_rsp_valid,
  input  logic [95:0] bank_rsp_data,
  output logic        res_valid,
  output logic [3:0]  res_subband,
  output logic [31:0] res_data,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,
  input  logic        inject_control,
  input  logic        inject_data
);

  logic        res_valid_core;
  logic [31:0] res_data_core;

  fbc_engine u_engine (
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
    .res_valid         (res_valid_core),
    .res_subband       (res_subband),
    .res_data          (res_data_core),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // corrupt one control and one data output on request
  assign res_valid = inject_control ? 1'bx : res_valid_core;
  assign res_data = inject_data ? {res_data_core[31:1], 1'bx} : res_data_core;

endmodule
