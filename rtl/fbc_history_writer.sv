// Subband history writer

module fbc_history_writer
  import fbc_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,

  // frame that takes the bins
  input  logic                                      open,
  input  logic                                      close,
  input  logic [HIST_INDEX_WIDTH-1:0]               hist_index,

  // RX bins (d)
  input  logic                                      rx_bin_valid,
  output logic                                      rx_bin_ready,
  input  logic [3:0]                                rx_bin_band,
  input  logic [COMPLEX_WIDTH-1:0]                  rx_bin_data,
  input  logic                                      rx_bin_last,

  // reference bins (x)
  input  logic                                      ref_bin_valid,
  output logic                                      ref_bin_ready,
  input  logic [3:0]                                ref_bin_band,
  input  logic [COMPLEX_WIDTH-1:0]                  ref_bin_data,
  input  logic                                      ref_bin_last,

  // copy of d for the synthesis
  input  logic [BANDS-1:0]                          d_free,
  output logic                                      d_write,
  output logic [3:0]                                d_band,
  output logic [COMPLEX_WIDTH-1:0]                  d_data,

  // history port A of each bank
  output logic [BANKS-1:0]                          hist_valid,
  output logic [BANKS-1:0][HIST_ADDR_WIDTH-1:0]     hist_addr,
  output logic [BANKS-1:0][HIST_WORD_WIDTH-1:0]     hist_data,

  // all bins of the frame written or in the port A registers
  output logic                                      rx_done,
  output logic                                      ref_done
);

  localparam int REF_DEPTH = 4;

  logic                        rx_held;
  logic [3:0]                  rx_band;
  logic [COMPLEX_WIDTH-1:0]    rx_word;
  logic                        rx_last;
  logic [3:0]                  ref_fifo_band [REF_DEPTH];
  logic [COMPLEX_WIDTH-1:0]    ref_fifo_word [REF_DEPTH];
  logic [REF_DEPTH-1:0]        ref_fifo_last;
  logic [1:0]                  ref_read;
  logic [1:0]                  ref_write;
  logic [2:0]                  ref_level;
  logic                        ref_closed;
  logic                        rx_finished;
  logic                        ref_finished;
  logic                        ref_early;
  logic [3:0]                  ref_band;
  logic [COMPLEX_WIDTH-1:0]    ref_word;
  logic                        ref_last;
  logic                        ref_push;
  logic                        rx_go;
  logic                        ref_go;

  // The filterbanks send the four bands of one bank in a row, and both streams
  // at once. Run the reference one bank group behind RX through a short FIFO,
  // so that the two streams write different banks in the same cycle.
  assign ref_band = ref_fifo_band[ref_read];
  assign ref_word = ref_fifo_word[ref_read];
  assign ref_last = ref_fifo_last[ref_read];

  // RX goes first, the reference waits when both hit one bank
  assign rx_go = rx_held & d_free[rx_band];
  assign ref_go = (ref_level != '0) & ~(rx_go & (rx_band[1:0] == ref_band[1:0]));

  assign rx_bin_ready = open & ~rx_finished & (~rx_held | (rx_go & ~rx_last));
  assign ref_bin_ready = open & ~ref_closed & ((ref_level != 3'(REF_DEPTH)) | ref_go);
  assign ref_push = ref_bin_valid & ref_bin_ready;

  // bin holding registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_held <= 1'b0;
      rx_band <= '0;
      rx_last <= 1'b0;
    end else begin
      if (rx_bin_valid && rx_bin_ready) begin
        rx_held <= 1'b1;
        rx_band <= rx_bin_band;
        rx_last <= rx_bin_last;
      end else if (rx_go) begin
        rx_held <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rx_bin_valid && rx_bin_ready) begin
      rx_word <= rx_bin_data;
    end
  end

  // reference FIFO
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_read <= '0;
      ref_write <= '0;
      ref_level <= '0;
      ref_fifo_last <= '0;
    end else begin
      if (ref_push) begin
        ref_write <= ref_write + 1'b1;
        ref_fifo_last[ref_write] <= ref_bin_last;
      end
      if (ref_go) begin
        ref_read <= ref_read + 1'b1;
      end
      ref_level <= ref_level + 3'(ref_push) - 3'(ref_go);
    end
  end

  always_ff @(posedge clk) begin
    if (ref_push) begin
      ref_fifo_band[ref_write] <= ref_bin_band;
      ref_fifo_word[ref_write] <= ref_bin_data;
    end
  end

  // The engines read the history four cycles after slot 0 at the earliest,
  // so a frame counts as complete when its last write goes in this cycle.
  // Once RX is complete, the reference drains one word a cycle, and it also
  // counts as complete with its last two words still in the FIFO. Those words
  // reach the memory two cycles before the first read, and they keep the
  // history index, which changes only with the next command.
  assign rx_done = rx_finished | (rx_go & rx_last);
  assign ref_early = ref_closed & rx_finished & (ref_level <= 3'd2);
  assign ref_done = ref_finished | (ref_go & ref_last) | ref_early;

  // frame completion
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_finished <= 1'b0;
      ref_finished <= 1'b0;
      ref_closed <= 1'b0;
    end else if (close) begin
      rx_finished <= 1'b0;
      ref_finished <= 1'b0;
      ref_closed <= 1'b0;
    end else begin
      if (ref_push && ref_bin_last) begin
        ref_closed <= 1'b1;
      end
      if (rx_go && rx_last) begin
        rx_finished <= 1'b1;
      end
      if (ref_go && ref_last && ref_closed) begin
        ref_finished <= 1'b1;
      end
    end
  end

  // port A registers, address 8 index + 2 (band >> 2) + stream
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_valid <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        hist_valid[b] <= (rx_go & (rx_band[1:0] == 2'(b))) | (ref_go & (ref_band[1:0] == 2'(b)));
      end
    end
  end

  // Load a bank's address and data only with its write, because the bank takes them
  // only then.
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (rx_go && rx_band[1:0] == 2'(b)) begin
        hist_addr[b] <= {hist_index, rx_band[3:2], 1'b0};
        hist_data[b] <= rx_word;
      end else if (ref_go && ref_band[1:0] == 2'(b)) begin
        hist_addr[b] <= {hist_index, ref_band[3:2], 1'b1};
        hist_data[b] <= ref_word;
      end
    end
  end

  // copy d beside its history write
  assign d_write = rx_go;
  assign d_band = rx_band;
  assign d_data = rx_word;

  // check the port A discipline
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(rx_go && ref_go && rx_band[1:0] == ref_band[1:0]))
        else $error("two history writes to one bank in one cycle");
      assert (!(rx_bin_valid && rx_bin_ready && rx_finished))
        else $error("RX bin after the last bin of the frame");
      assert (!(close && ref_level > 3'd2))
        else $error("slot 0 with more than two reference words left");
    end
  end

endmodule
