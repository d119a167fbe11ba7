// Block-wide clock periods, reset kinds and sizes.
package drfe_pkg;

  // CLOCK DOMAINS
  localparam real DSP_PERIOD_NS = 8.333;
  localparam real ADC_PERIOD_NS = 8.332;
  localparam real CFG_PERIOD_NS = 16.667;
  localparam real SCAN_PERIOD_NS = 40.0;

  // Every domain resets asynchronously, active low, released on its own clock.
  typedef enum logic [1:0] {
    RESET_ASYNC_LOW_SYNC_RELEASE = 2'd0
  } reset_kind_t;

  localparam reset_kind_t DSP_RESET_KIND = RESET_ASYNC_LOW_SYNC_RELEASE;
  localparam reset_kind_t ADC_RESET_KIND = RESET_ASYNC_LOW_SYNC_RELEASE;
  localparam reset_kind_t CFG_RESET_KIND = RESET_ASYNC_LOW_SYNC_RELEASE;

  // DATA PATH SIZES
  localparam int TAPS = 4;
  localparam int SAMPLE_WIDTH = 8;
  localparam int WORD_WIDTH = 32;
  localparam int FRAME_WORDS = 1024;
  localparam int HEADER_WORDS = 8;
  localparam int PAYLOAD_WORDS = 1016;
  localparam int FRAME_LENGTH_UNITS = 512;
  localparam int FRAMES_PER_SECOND_STRIDE = 117188;
  localparam int BUFFER_WORDS = 2048;
  localparam int HEADER_QUEUE_ENTRIES = 4;
  localparam int CUT_TIMEOUT_CYCLES = 64;
  localparam int FILL_MARGIN_CYCLES = 16;
  localparam int LATE_WINDOW = 4;
  localparam int LOOP_LATENCY_PAIRS = 11;

  // AXI4-LITE
  localparam int AXI_ADDR_WIDTH = 12;
  localparam int AXI_DATA_WIDTH = 32;

endpackage
