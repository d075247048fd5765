// Shared sizes and encodings of the signal-quality monitor.
package sqm_pkg;

  // LANES
  localparam int LAGS = 24;                    // lag lanes per engine, 24 to 40
  localparam int SLOTS = 6;                    // satellites per engine
  localparam int SATS = 2 * SLOTS;

  // BLOCK SCHEDULE
  localparam int BLOCK_SAMPLES = 512;
  localparam int SLOT_CYCLES_MAX = 597;
  localparam int READ_TO_ACCUMULATE_MAX = 7;   // buffer read address to lane accumulate, in core cycles

  // SAMPLE BUFFER
  localparam int RING_WORDS = 256;
  localparam int SAMPLES_PER_WORD = 8;

  // WIDTHS
  localparam int PHASE_BITS = 24;
  localparam int DELAY_BITS = 26;              // signed, 10 integer and 16 fraction bits
  localparam int RATE_BITS = 16;
  localparam int COUNT_BITS = 32;              // band sample counters and the band offset
  localparam int LANE_BITS = 16;
  localparam int COHERENT_BITS = 20;
  localparam int NONCOHERENT_BITS = 24;
  localparam int POWER_SHIFT = 12;
  localparam int DELAY_LIMIT = 256;

endpackage
