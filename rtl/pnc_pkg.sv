// Sizes and fixed-point widths shared by the stripe and the partitions.
package pnc_pkg;

  // SIZING
  localparam int SUBBANDS_PER_PART = 8;
  localparam int PARTITIONS = 4;
  localparam int SUBBANDS = PARTITIONS * SUBBANDS_PER_PART;
  localparam int SUBBAND_INDEX_WIDTH = (SUBBANDS_PER_PART > 1) ? $clog2(SUBBANDS_PER_PART) : 1;
  localparam int SUBBAND_WIDTH = $clog2(SUBBANDS);

  // STREAM
  localparam int SYMBOL_WIDTH = 16;
  localparam int COMPONENT_WIDTH = 8;
  localparam int PART_DATA_WIDTH = SYMBOL_WIDTH * SUBBANDS_PER_PART;
  localparam int DATA_WIDTH = SYMBOL_WIDTH * SUBBANDS;
  localparam int EPOCH_CYCLES = 64;
  localparam int LATENCY_CYCLES = 208;

  // FIXED-POINT FORMATS
  localparam int PHASOR_WIDTH = 9;
  localparam int FILTERED_WIDTH = 11;
  localparam int POINT_WIDTH = 12;
  localparam int COEFFICIENT_WIDTH = 10;
  localparam int FREQUENCY_TAPS = 5;
  localparam int TIME_TAPS = 4;
  localparam int COEFFICIENT_SETS = 5;

  // STATUS
  localparam int PARITY_COUNT_WIDTH = $clog2(SUBBANDS_PER_PART + 1);
  localparam int COUNTER_WIDTH = 16;

  // SCAN
  localparam int PART_SCAN_CHAINS = 4;
  localparam int STRIPE_SCAN_CHAINS = 4;
  localparam int SCAN_CHAINS = PARTITIONS * PART_SCAN_CHAINS + STRIPE_SCAN_CHAINS;

  // PILOT HISTORY
  localparam int HISTORY_PAIRS = (SUBBANDS + 31) / 32;
  localparam int PILOT_REGISTERS = (2 * SUBBANDS + 31) / 32;

endpackage
