// Feedback canceller package

package fbc_pkg;

  // adaptive filter size
  localparam int TAPS = 6;
  localparam int SLOT_CYCLES = 2 * TAPS + 7;
  localparam int READ_WINDOW = TAPS + 3;
  localparam int WRITE_WORDS = TAPS + 2;

  // frame and band structure
  localparam int BANDS = 16;
  localparam int DECIMATION = 8;
  localparam int PROTOTYPE_TAPS = 64;
  localparam int ENGINES = 4;
  localparam int BANKS = 4;
  localparam int SLOTS = 3;
  localparam int MAX_ACTIVE = 12;
  localparam int HISTORY_FRAMES = 32;

  // data widths
  localparam int SAMPLE_WIDTH = 16;
  localparam int COMPLEX_WIDTH = 2 * SAMPLE_WIDTH;
  localparam int COEF_WIDTH = 32;
  localparam int COEF_WORD_WIDTH = 64;
  localparam int HIST_WORD_WIDTH = 32;
  localparam int RSP_WIDTH = COEF_WORD_WIDTH + HIST_WORD_WIDTH;

  // memory address widths
  localparam int COEF_ADDR_WIDTH = 6;
  localparam int HIST_ADDR_WIDTH = 8;
  localparam int HIST_INDEX_WIDTH = 5;
  localparam int SUBBAND_REGION = 16;

  // bank access latency in cycles, request register to response register
  localparam int BANK_LATENCY = 6;

  // memory clear after reset
  localparam int CLEAR_CYCLES = 256;

  // squelch release and filterbank delay
  localparam int REFILL_FRAMES = 24;
  localparam int FB_DELAY = 56;

endpackage
