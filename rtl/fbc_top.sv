// Feedback canceller top

module fbc_top
  import fbc_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  // RX samples and configuration
  input  logic          rx_valid,
  output logic          rx_ready,
  input  logic [31:0]   rx_data,
  input  logic          rx_tag,
  input  logic          rx_last,

  // reference samples
  input  logic          ref_valid,
  output logic          ref_ready,
  input  logic [31:0]   ref_data,

  // residual and status output
  output logic          out_valid,
  input  logic          out_ready,
  output logic [31:0]   out_data,
  output logic          out_tag,
  output logic          out_last,

  // test
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [11:0]   scan_in,
  output logic [11:0]   scan_out
);

  // reset and clear
  logic                                      rst_sync_n;
  logic                                      clear;
  logic                                      clear_next;

  // RX ingress
  logic                                      rx_sample_valid;
  logic                                      rx_sample_ready;
  logic [COMPLEX_WIDTH-1:0]                  rx_sample_data;
  logic [7:0]                                packet_frame;
  logic                                      write_room;
  logic                                      read_room;
  logic                                      write_valid;
  logic [4:0]                                write_mask;
  logic [1:0]                                write_control;
  logic [3:0]                                write_first;
  logic [3:0]                                write_count;
  logic [15:0]                               write_step;
  logic [15:0]                               write_regularization;
  logic [1:0]                                write_status;
  logic                                      read_valid;
  logic [2:0]                                read_address;
  logic [2:0]                                read_count;
  logic                                      packet_error;

  // reference ingress
  logic                                      ref_sample_valid;
  logic                                      ref_sample_ready;
  logic [COMPLEX_WIDTH-1:0]                  ref_sample_data;

  // configuration
  logic [7:0]                                frame_number;
  logic                                      frame_take;
  logic                                      frame_quiet;
  logic                                      frame_squelch;
  logic                                      frame_freeze;
  logic [3:0]                                frame_first;
  logic [3:0]                                frame_count;
  logic [15:0]                               frame_step;
  logic [15:0]                               frame_regularization;
  logic                                      status_valid;
  logic                                      status_ready;
  logic [31:0]                               status_data;
  logic                                      status_last;
  logic                                      bank_conflict;

  // analysis filterbanks
  logic                                      analysis_cmd_valid;
  logic                                      analysis_cmd_discard;
  logic                                      rx_frame_full;
  logic                                      rx_bin_valid;
  logic                                      rx_bin_ready;
  logic [3:0]                                rx_bin_band;
  logic [COMPLEX_WIDTH-1:0]                  rx_bin_data;
  logic                                      rx_bin_last;
  logic                                      rx_analysis_busy;
  logic                                      ref_frame_full;
  logic                                      ref_bin_valid;
  logic                                      ref_bin_ready;
  logic [3:0]                                ref_bin_band;
  logic [COMPLEX_WIDTH-1:0]                  ref_bin_data;
  logic                                      ref_bin_last;
  logic                                      ref_analysis_busy;

  // synthesis filterbank
  logic                                      e_valid;
  logic [3:0]                                e_band;
  logic [COMPLEX_WIDTH-1:0]                  e_data;
  logic                                      e_free;
  logic                                      start_valid;
  logic                                      start_ready;
  logic [1:0]                                start_mode;
  logic                                      block_start;
  logic                                      block_valid;
  logic                                      block_ready;
  logic [COMPLEX_WIDTH-1:0]                  block_data;
  logic                                      synthesis_busy;

  // history port A
  logic [BANKS-1:0]                          hist_valid;
  logic [BANKS-1:0][HIST_ADDR_WIDTH-1:0]     hist_addr;
  logic [BANKS-1:0][HIST_WORD_WIDTH-1:0]     hist_data;

  // engine tasks and residuals
  logic                                      task_start;
  logic [ENGINES-1:0]                        task_valid;
  logic [ENGINES-1:0][3:0]                   task_subband;
  logic [ENGINES-1:0][1:0]                   task_bank;
  logic [1:0]                                task_slot;
  logic [HIST_INDEX_WIDTH-1:0]               task_hist_index;
  logic                                      task_phase;
  logic [ENGINES-1:0]                        task_fresh;
  logic [ENGINES-1:0]                        task_zero;
  logic [15:0]                               task_step;
  logic [15:0]                               task_reg;
  logic                                      task_freeze;
  logic                                      task_quiet;
  logic [ENGINES-1:0]                        task_busy;
  logic [ENGINES-1:0]                        res_valid;
  logic [ENGINES-1:0][3:0]                   res_subband;
  logic [ENGINES-1:0][COMPLEX_WIDTH-1:0]     res_data;

  // engine bank ports
  logic [ENGINES-1:0]                        engine_req_valid;
  logic [ENGINES-1:0]                        engine_req_write;
  logic [ENGINES-1:0][1:0]                   engine_req_bank;
  logic [ENGINES-1:0][COEF_ADDR_WIDTH-1:0]   engine_req_coef_addr;
  logic [ENGINES-1:0][HIST_ADDR_WIDTH-1:0]   engine_req_hist_addr;
  logic [ENGINES-1:0][COEF_WORD_WIDTH-1:0]   engine_req_wdata;
  logic [ENGINES-1:0]                        engine_rsp_valid;
  logic [ENGINES-1:0][RSP_WIDTH-1:0]         engine_rsp_data;

  // bank ports
  logic [BANKS-1:0]                          bank_req_valid;
  logic [BANKS-1:0]                          bank_req_write;
  logic [BANKS-1:0][COEF_ADDR_WIDTH-1:0]     bank_req_coef_addr;
  logic [BANKS-1:0][HIST_ADDR_WIDTH-1:0]     bank_req_hist_addr;
  logic [BANKS-1:0][COEF_WORD_WIDTH-1:0]     bank_req_wdata;
  logic [BANKS-1:0][RSP_WIDTH-1:0]           bank_rsp_data;

  // root clocks
  logic [ENGINES-1:0]                        engine_clock_enable;
  logic [ENGINES-1:0]                        engine_clk;
  logic                                      rx_analysis_clock_enable;
  logic                                      ref_analysis_clock_enable;
  logic                                      synthesis_clock_enable;
  logic                                      rx_analysis_clk;
  logic                                      ref_analysis_clk;
  logic                                      synthesis_clk;

  // reset
  fbc_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_sync_n(rst_sync_n)
  );

  // input streams
  fbc_rx_ingress u_rx_ingress (
    .clk                 (clk),
    .rst_n               (rst_sync_n),
    .clear               (clear),
    .clear_next          (clear_next),
    .rx_valid            (rx_valid),
    .rx_ready            (rx_ready),
    .rx_data             (rx_data),
    .rx_tag              (rx_tag),
    .rx_last             (rx_last),
    .frame_number        (frame_number),
    .frame_take          (frame_take),
    .sample_valid        (rx_sample_valid),
    .sample_ready        (rx_sample_ready),
    .sample_data         (rx_sample_data),
    .packet_frame        (packet_frame),
    .write_room          (write_room),
    .read_room           (read_room),
    .write_valid         (write_valid),
    .write_mask          (write_mask),
    .write_control       (write_control),
    .write_first         (write_first),
    .write_count         (write_count),
    .write_step          (write_step),
    .write_regularization(write_regularization),
    .write_status        (write_status),
    .read_valid          (read_valid),
    .read_address        (read_address),
    .read_count          (read_count),
    .packet_error        (packet_error)
  );

  fbc_ref_ingress u_ref_ingress (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .clear       (clear),
    .clear_next  (clear_next),
    .ref_valid   (ref_valid),
    .ref_ready   (ref_ready),
    .ref_data    (ref_data),
    .frame_number(frame_number),
    .frame_take  (frame_take),
    .sample_valid(ref_sample_valid),
    .sample_ready(ref_sample_ready),
    .sample_data (ref_sample_data)
  );

  // configuration registers
  fbc_config u_config (
    .clk                 (clk),
    .rst_n               (rst_sync_n),
    .packet_frame        (packet_frame),
    .write_room          (write_room),
    .read_room           (read_room),
    .write_valid         (write_valid),
    .write_mask          (write_mask),
    .write_control       (write_control),
    .write_first         (write_first),
    .write_count         (write_count),
    .write_step          (write_step),
    .write_regularization(write_regularization),
    .write_status        (write_status),
    .read_valid          (read_valid),
    .read_address        (read_address),
    .read_count          (read_count),
    .packet_error        (packet_error),
    .bank_conflict       (bank_conflict),
    .frame_number        (frame_number),
    .frame_take          (frame_take),
    .frame_quiet         (frame_quiet),
    .frame_squelch       (frame_squelch),
    .frame_freeze        (frame_freeze),
    .frame_first         (frame_first),
    .frame_count         (frame_count),
    .frame_step          (frame_step),
    .frame_regularization(frame_regularization),
    .status_valid        (status_valid),
    .status_ready        (status_ready),
    .status_data         (status_data),
    .status_last         (status_last)
  );

  // root clock gates
  fbc_clock_gate u_gate_rx_analysis (
    .clk      (clk),
    .enable   (rx_analysis_clock_enable),
    .test_mode(test_mode),
    .gated_clk(rx_analysis_clk)
  );

  fbc_clock_gate u_gate_ref_analysis (
    .clk      (clk),
    .enable   (ref_analysis_clock_enable),
    .test_mode(test_mode),
    .gated_clk(ref_analysis_clk)
  );

  fbc_clock_gate u_gate_synthesis (
    .clk      (clk),
    .enable   (synthesis_clock_enable),
    .test_mode(test_mode),
    .gated_clk(synthesis_clk)
  );

  fbc_clock_gate u_gate_engine0 (
    .clk      (clk),
    .enable   (engine_clock_enable[0]),
    .test_mode(test_mode),
    .gated_clk(engine_clk[0])
  );

  fbc_clock_gate u_gate_engine1 (
    .clk      (clk),
    .enable   (engine_clock_enable[1]),
    .test_mode(test_mode),
    .gated_clk(engine_clk[1])
  );

  fbc_clock_gate u_gate_engine2 (
    .clk      (clk),
    .enable   (engine_clock_enable[2]),
    .test_mode(test_mode),
    .gated_clk(engine_clk[2])
  );

  fbc_clock_gate u_gate_engine3 (
    .clk      (clk),
    .enable   (engine_clock_enable[3]),
    .test_mode(test_mode),
    .gated_clk(engine_clk[3])
  );

  // analysis filterbanks
  fbc_analysis u_rx_analysis (
    .clk        (rx_analysis_clk),
    .rst_n      (rst_sync_n),
    .clear      (clear),
    .in_valid   (rx_sample_valid),
    .in_ready   (rx_sample_ready),
    .in_data    (rx_sample_data),
    .frame_full (rx_frame_full),
    .cmd_valid  (analysis_cmd_valid),
    .cmd_discard(analysis_cmd_discard),
    .squelch    (frame_squelch),
    .bin_valid  (rx_bin_valid),
    .bin_ready  (rx_bin_ready),
    .bin_band   (rx_bin_band),
    .bin_data   (rx_bin_data),
    .bin_last   (rx_bin_last),
    .busy       (rx_analysis_busy)
  );

  fbc_analysis u_ref_analysis (
    .clk        (ref_analysis_clk),
    .rst_n      (rst_sync_n),
    .clear      (clear),
    .in_valid   (ref_sample_valid),
    .in_ready   (ref_sample_ready),
    .in_data    (ref_sample_data),
    .frame_full (ref_frame_full),
    .cmd_valid  (analysis_cmd_valid),
    .cmd_discard(analysis_cmd_discard),
    .squelch    (frame_squelch),
    .bin_valid  (ref_bin_valid),
    .bin_ready  (ref_bin_ready),
    .bin_band   (ref_bin_band),
    .bin_data   (ref_bin_data),
    .bin_last   (ref_bin_last),
    .busy       (ref_analysis_busy)
  );

  // frames, slots and synthesis input
  fbc_scheduler u_scheduler (
    .clk                      (clk),
    .rst_n                    (rst_sync_n),
    .clear                    (clear),
    .clear_next               (clear_next),
    .frame_number             (frame_number),
    .frame_take               (frame_take),
    .frame_quiet              (frame_quiet),
    .frame_squelch            (frame_squelch),
    .frame_freeze             (frame_freeze),
    .frame_first              (frame_first),
    .frame_count              (frame_count),
    .frame_step               (frame_step),
    .frame_regularization     (frame_regularization),
    .rx_frame_full            (rx_frame_full),
    .ref_frame_full           (ref_frame_full),
    .analysis_cmd_valid       (analysis_cmd_valid),
    .analysis_cmd_discard     (analysis_cmd_discard),
    .rx_bin_valid             (rx_bin_valid),
    .rx_bin_ready             (rx_bin_ready),
    .rx_bin_band              (rx_bin_band),
    .rx_bin_data              (rx_bin_data),
    .rx_bin_last              (rx_bin_last),
    .ref_bin_valid            (ref_bin_valid),
    .ref_bin_ready            (ref_bin_ready),
    .ref_bin_band             (ref_bin_band),
    .ref_bin_data             (ref_bin_data),
    .ref_bin_last             (ref_bin_last),
    .hist_valid               (hist_valid),
    .hist_addr                (hist_addr),
    .hist_data                (hist_data),
    .task_start               (task_start),
    .task_valid               (task_valid),
    .task_subband             (task_subband),
    .task_bank                (task_bank),
    .task_slot                (task_slot),
    .task_hist_index          (task_hist_index),
    .task_phase               (task_phase),
    .task_fresh               (task_fresh),
    .task_zero                (task_zero),
    .task_step                (task_step),
    .task_reg                 (task_reg),
    .task_freeze              (task_freeze),
    .task_quiet               (task_quiet),
    .task_busy                (task_busy),
    .res_valid                (res_valid),
    .res_subband              (res_subband),
    .res_data                 (res_data),
    .e_valid                  (e_valid),
    .e_band                   (e_band),
    .e_data                   (e_data),
    .e_free                   (e_free),
    .start_valid              (start_valid),
    .start_mode               (start_mode),
    .start_ready              (start_ready),
    .rx_sample_valid          (rx_sample_valid),
    .ref_sample_valid         (ref_sample_valid),
    .rx_analysis_busy         (rx_analysis_busy),
    .ref_analysis_busy        (ref_analysis_busy),
    .synthesis_busy           (synthesis_busy),
    .engine_clock_enable      (engine_clock_enable),
    .rx_analysis_clock_enable (rx_analysis_clock_enable),
    .ref_analysis_clock_enable(ref_analysis_clock_enable),
    .synthesis_clock_enable   (synthesis_clock_enable)
  );

  // synthesis filterbank
  fbc_synthesis u_synthesis (
    .clk        (synthesis_clk),
    .rst_n      (rst_sync_n),
    .clear      (clear),
    .e_valid    (e_valid),
    .e_band     (e_band),
    .e_data     (e_data),
    .e_free     (e_free),
    .start_valid(start_valid),
    .start_ready(start_ready),
    .start_mode (start_mode),
    .out_valid  (block_valid),
    .out_ready  (block_ready),
    .out_data   (block_data),
    .busy       (synthesis_busy)
  );

  // engine to bank switch
  fbc_crossbar u_crossbar (
    .clk                 (clk),
    .rst_n               (rst_sync_n),
    .engine_req_valid    (engine_req_valid),
    .engine_req_write    (engine_req_write),
    .engine_req_bank     (engine_req_bank),
    .engine_req_coef_addr(engine_req_coef_addr),
    .engine_req_hist_addr(engine_req_hist_addr),
    .engine_req_wdata    (engine_req_wdata),
    .engine_rsp_valid    (engine_rsp_valid),
    .engine_rsp_data     (engine_rsp_data),
    .bank_req_valid      (bank_req_valid),
    .bank_req_write      (bank_req_write),
    .bank_req_coef_addr  (bank_req_coef_addr),
    .bank_req_hist_addr  (bank_req_hist_addr),
    .bank_req_wdata      (bank_req_wdata),
    .bank_rsp_data       (bank_rsp_data),
    .conflict            (bank_conflict)
  );

  // banks
  fbc_bank u_bank0 (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .clear        (clear),
    .req_valid    (bank_req_valid[0]),
    .req_write    (bank_req_write[0]),
    .req_coef_addr(bank_req_coef_addr[0]),
    .req_hist_addr(bank_req_hist_addr[0]),
    .req_wdata    (bank_req_wdata[0]),
    .rsp_data     (bank_rsp_data[0]),
    .hist_valid   (hist_valid[0]),
    .hist_addr    (hist_addr[0]),
    .hist_data    (hist_data[0])
  );

  fbc_bank u_bank1 (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .clear        (clear),
    .req_valid    (bank_req_valid[1]),
    .req_write    (bank_req_write[1]),
    .req_coef_addr(bank_req_coef_addr[1]),
    .req_hist_addr(bank_req_hist_addr[1]),
    .req_wdata    (bank_req_wdata[1]),
    .rsp_data     (bank_rsp_data[1]),
    .hist_valid   (hist_valid[1]),
    .hist_addr    (hist_addr[1]),
    .hist_data    (hist_data[1])
  );

  fbc_bank u_bank2 (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .clear        (clear),
    .req_valid    (bank_req_valid[2]),
    .req_write    (bank_req_write[2]),
    .req_coef_addr(bank_req_coef_addr[2]),
    .req_hist_addr(bank_req_hist_addr[2]),
    .req_wdata    (bank_req_wdata[2]),
    .rsp_data     (bank_rsp_data[2]),
    .hist_valid   (hist_valid[2]),
    .hist_addr    (hist_addr[2]),
    .hist_data    (hist_data[2])
  );

  fbc_bank u_bank3 (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .clear        (clear),
    .req_valid    (bank_req_valid[3]),
    .req_write    (bank_req_write[3]),
    .req_coef_addr(bank_req_coef_addr[3]),
    .req_hist_addr(bank_req_hist_addr[3]),
    .req_wdata    (bank_req_wdata[3]),
    .rsp_data     (bank_rsp_data[3]),
    .hist_valid   (hist_valid[3]),
    .hist_addr    (hist_addr[3]),
    .hist_data    (hist_data[3])
  );

  // output stream
  assign block_start = start_valid & start_ready;

  fbc_egress u_egress (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .clear       (clear),
    .block_start (block_start),
    .block_valid (block_valid),
    .block_ready (block_ready),
    .block_data  (block_data),
    .status_valid(status_valid),
    .status_ready(status_ready),
    .status_data (status_data),
    .status_last (status_last),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data),
    .out_tag     (out_tag),
    .out_last    (out_last)
  );

  // engines
  fbc_engine u_engine0 (
    .clk               (engine_clk[0]),
    .rst_n             (rst_sync_n),
    .task_start        (task_start),
    .task_valid        (task_valid[0]),
    .task_subband      (task_subband[0]),
    .task_bank         (task_bank[0]),
    .task_slot         (task_slot),
    .task_hist_index   (task_hist_index),
    .task_phase        (task_phase),
    .task_fresh        (task_fresh[0]),
    .task_zero         (task_zero[0]),
    .task_step         (task_step),
    .task_reg          (task_reg),
    .task_freeze       (task_freeze),
    .task_quiet        (task_quiet),
    .task_busy         (task_busy[0]),
    .bank_req_valid    (engine_req_valid[0]),
    .bank_req_write    (engine_req_write[0]),
    .bank_req_bank     (engine_req_bank[0]),
    .bank_req_coef_addr(engine_req_coef_addr[0]),
    .bank_req_hist_addr(engine_req_hist_addr[0]),
    .bank_req_wdata    (engine_req_wdata[0]),
    .bank_rsp_valid    (engine_rsp_valid[0]),
    .bank_rsp_data     (engine_rsp_data[0]),
    .res_valid         (res_valid[0]),
    .res_subband       (res_subband[0]),
    .res_data          (res_data[0]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[1:0]),
    .scan_out          (scan_out[1:0])
  );

  fbc_engine u_engine1 (
    .clk               (engine_clk[1]),
    .rst_n             (rst_sync_n),
    .task_start        (task_start),
    .task_valid        (task_valid[1]),
    .task_subband      (task_subband[1]),
    .task_bank         (task_bank[1]),
    .task_slot         (task_slot),
    .task_hist_index   (task_hist_index),
    .task_phase        (task_phase),
    .task_fresh        (task_fresh[1]),
    .task_zero         (task_zero[1]),
    .task_step         (task_step),
    .task_reg          (task_reg),
    .task_freeze       (task_freeze),
    .task_quiet        (task_quiet),
    .task_busy         (task_busy[1]),
    .bank_req_valid    (engine_req_valid[1]),
    .bank_req_write    (engine_req_write[1]),
    .bank_req_bank     (engine_req_bank[1]),
    .bank_req_coef_addr(engine_req_coef_addr[1]),
    .bank_req_hist_addr(engine_req_hist_addr[1]),
    .bank_req_wdata    (engine_req_wdata[1]),
    .bank_rsp_valid    (engine_rsp_valid[1]),
    .bank_rsp_data     (engine_rsp_data[1]),
    .res_valid         (res_valid[1]),
    .res_subband       (res_subband[1]),
    .res_data          (res_data[1]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[3:2]),
    .scan_out          (scan_out[3:2])
  );

  fbc_engine u_engine2 (
    .clk               (engine_clk[2]),
    .rst_n             (rst_sync_n),
    .task_start        (task_start),
    .task_valid        (task_valid[2]),
    .task_subband      (task_subband[2]),
    .task_bank         (task_bank[2]),
    .task_slot         (task_slot),
    .task_hist_index   (task_hist_index),
    .task_phase        (task_phase),
    .task_fresh        (task_fresh[2]),
    .task_zero         (task_zero[2]),
    .task_step         (task_step),
    .task_reg          (task_reg),
    .task_freeze       (task_freeze),
    .task_quiet        (task_quiet),
    .task_busy         (task_busy[2]),
    .bank_req_valid    (engine_req_valid[2]),
    .bank_req_write    (engine_req_write[2]),
    .bank_req_bank     (engine_req_bank[2]),
    .bank_req_coef_addr(engine_req_coef_addr[2]),
    .bank_req_hist_addr(engine_req_hist_addr[2]),
    .bank_req_wdata    (engine_req_wdata[2]),
    .bank_rsp_valid    (engine_rsp_valid[2]),
    .bank_rsp_data     (engine_rsp_data[2]),
    .res_valid         (res_valid[2]),
    .res_subband       (res_subband[2]),
    .res_data          (res_data[2]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[5:4]),
    .scan_out          (scan_out[5:4])
  );

  fbc_engine u_engine3 (
    .clk               (engine_clk[3]),
    .rst_n             (rst_sync_n),
    .task_start        (task_start),
    .task_valid        (task_valid[3]),
    .task_subband      (task_subband[3]),
    .task_bank         (task_bank[3]),
    .task_slot         (task_slot),
    .task_hist_index   (task_hist_index),
    .task_phase        (task_phase),
    .task_fresh        (task_fresh[3]),
    .task_zero         (task_zero[3]),
    .task_step         (task_step),
    .task_reg          (task_reg),
    .task_freeze       (task_freeze),
    .task_quiet        (task_quiet),
    .task_busy         (task_busy[3]),
    .bank_req_valid    (engine_req_valid[3]),
    .bank_req_write    (engine_req_write[3]),
    .bank_req_bank     (engine_req_bank[3]),
    .bank_req_coef_addr(engine_req_coef_addr[3]),
    .bank_req_hist_addr(engine_req_hist_addr[3]),
    .bank_req_wdata    (engine_req_wdata[3]),
    .bank_rsp_valid    (engine_rsp_valid[3]),
    .bank_rsp_data     (engine_rsp_data[3]),
    .res_valid         (res_valid[3]),
    .res_subband       (res_subband[3]),
    .res_data          (res_data[3]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[7:6]),
    .scan_out          (scan_out[7:6])
  );

  // The top's own chains are stitched by the flow after synthesis.
  assign scan_out[11:8] = '0;

endmodule
