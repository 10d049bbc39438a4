// Karoo-FDE word lengths and shared constants
package fde_pkg;

  // transform word, per component; 10 or 11 with the 46-bit register file
  localparam int WORD_BITS = 10;
  localparam int SAMPLE_BITS = 2 * WORD_BITS;
  localparam int PAIR_BITS = 2 * SAMPLE_BITS;

  localparam int INPUT_BITS = 6;
  localparam int TWIDDLE_BITS = 10;
  localparam int COEF_BITS = 12;
  localparam int TAP_BITS = 12;
  localparam int TAP_COUNT = 8;
  localparam int SCALE_BITS = 8;
  localparam int SUM_BITS = 16;
  localparam int SOFT_BITS = 8;

  localparam int BLOCK_PAIRS = 256;
  localparam int DATA_SYMBOLS = 448;
  localparam int FIRST_DATA_WORD = 16;
  localparam int LAST_DATA_WORD = 239;
  localparam int LOAD_BEATS = 260;
  localparam int FLUSH_PAIRS = 768;
  localparam int TIMEOUT_CYCLES = 128;

  // block buffer read: enable in cycle t, data in cycle t + BUFFER_READ_LATENCY
  localparam int BUFFER_READ_LATENCY = 3;

  localparam logic [1:0] MOD_BPSK = 2'd0;
  localparam logic [1:0] MOD_QPSK = 2'd1;
  localparam logic [1:0] MOD_QAM16 = 2'd2;

  // ring configuration reset values
  localparam logic [8:0] FFT_SCALE_RESET = 9'h155;
  localparam logic [8:0] IFFT_SCALE_RESET = 9'h155;
  localparam logic [7:0] SCALE_BPSK_RESET = 8'd128;
  localparam logic [7:0] SCALE_QPSK_RESET = 8'd91;
  localparam logic [7:0] SCALE_QAM16_RESET = 8'd40;
  localparam logic [15:0] GUARD_RESET = 16'h0000;
  localparam logic [57:0] CONFIG_RESET = {
    GUARD_RESET,
    SCALE_QAM16_RESET,
    SCALE_QPSK_RESET,
    SCALE_BPSK_RESET,
    IFFT_SCALE_RESET,
    FFT_SCALE_RESET
  };

  localparam int RING_BITS = 64;
  localparam int CONFIG_BITS = 58;

endpackage
