// Top with output fault injection

module fbc_top_fault (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rx_valid,
  output logic        rx_ready,
  input  logic [31:0] rx_data,
  input  logic        rx_tag,
  input  logic        rx_last,
  input  logic        ref_valid,
  output logic        ref_ready,
  input  logic [31:0] ref_data,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,
  output logic        out_tag,
  output logic        out_last,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out,
  input  logic        inject_control,
  input  logic        inject_data
);

  logic        rx_ready_core;
  logic [31:0] out_data_core;

  fbc_top u_top (
    .clk       (clk),
    .rst_n     (rst_n),
    .rx_valid  (rx_valid),
    .rx_ready  (rx_ready_core),
    .rx_data   (rx_data),
    .rx_tag    (rx_tag),
    .rx_last   (rx_last),
    .ref_valid (ref_valid),
    .ref_ready (ref_ready),
    .ref_data  (ref_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data_core),
    .out_tag   (out_tag),
    .out_last  (out_last),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // corrupt one control and one data output on request
  assign rx_ready = inject_control ? 1'bx : rx_ready_core;
  assign out_data = inject_data ? {out_data_core[31:1], 1'bx} : out_data_core;

endmodule
