// Scan shift testbench of the fbc_engine netlist

`timescale 1ns / 1ps

module scan_shift_engine_tb;

  localparam int CHAINS = 2;
  localparam real PERIOD_NS = 50.0;

  logic              clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // Shift mode is held constant, so that Verilator drops the functional logic that a shift
  // never reads. A scan enable that does not reach a flop keeps its D path, and breaks the pattern.
  wire scan_en = 1'b1;
  wire test_mode = 1'b1;

  // Functional inputs are held at zero and the outputs are left open.
  fbc_engine dut (
    .clk               (clk),
    .rst_n             (1'b1),
    .task_start        (1'b0),
    .task_valid        (1'b0),
    .task_subband      (4'd0),
    .task_bank         (2'd0),
    .task_slot         (2'd0),
    .task_hist_index   (5'd0),
    .task_phase        (1'b0),
    .task_fresh        (1'b0),
    .task_zero         (1'b0),
    .task_step         (16'd0),
    .task_reg          (16'd0),
    .task_freeze       (1'b0),
    .task_quiet        (1'b0),
    .task_busy         (),
    .bank_req_valid    (),
    .bank_req_write    (),
    .bank_req_bank     (),
    .bank_req_coef_addr(),
    .bank_req_hist_addr(),
    .bank_req_wdata    (),
    .bank_rsp_valid    (1'b0),
    .bank_rsp_data     (96'd0),
    .res_valid         (),
    .res_subband       (),
    .res_data          (),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  `include "scan_shift_driver.svh"

endmodule
