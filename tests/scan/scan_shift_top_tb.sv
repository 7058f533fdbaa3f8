// Scan shift testbench of the fbc_top netlist

`timescale 1ns / 1ps

module scan_shift_top_tb;

  localparam int CHAINS = 12;
  localparam real PERIOD_NS = 50.0;

  logic              clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // Shift mode is held constant, so that Verilator drops the functional logic that a shift
  // never reads. A scan enable that does not reach a flop keeps its D path, and breaks the pattern.
  wire scan_en = 1'b1;
  wire test_mode = 1'b1;

  // Functional inputs are held at zero and the outputs are left open.
  fbc_top dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .rx_valid (1'b0),
    .rx_ready (),
    .rx_data  (32'd0),
    .rx_tag   (1'b0),
    .rx_last  (1'b0),
    .ref_valid(1'b0),
    .ref_ready(),
    .ref_data (32'd0),
    .out_valid(),
    .out_ready(1'b0),
    .out_data (),
    .out_tag  (),
    .out_last (),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  `include "scan_shift_driver.svh"

endmodule
