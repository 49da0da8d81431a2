// Top level of the phase noise corrector: the stripe between four partitions.
module pnc_top import pnc_pkg::*; (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [DATA_WIDTH-1:0]  din_data,
  input  logic                   din_valid,
  input  logic                   din_frame,
  output logic [DATA_WIDTH-1:0]  dout_data,
  output logic                   dout_valid,
  output logic                   dout_frame,
  input  logic                   pclk,
  input  logic                   presetn,
  input  logic                   psel,
  input  logic                   penable,
  input  logic                   pwrite,
  input  logic [11:0]            paddr,
  input  logic [31:0]            pwdata,
  output logic [31:0]            prdata,
  output logic                   pready,
  output logic                   pslverr,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // CONFIGURATION LAYOUT
  // The set crosses as one vector, low to high: frequency coefficients
  // (set c tap t at word 5c + t), time coefficients, pilot pattern, bypass.
  localparam int FREQUENCY_BITS = COEFFICIENT_SETS * FREQUENCY_TAPS * COEFFICIENT_WIDTH;
  localparam int TIME_BITS = TIME_TAPS * COEFFICIENT_WIDTH;
  localparam int PILOT_BITS = 2 * SUBBANDS;
  localparam int CONFIG_BITS = FREQUENCY_BITS + TIME_BITS + PILOT_BITS + 1;

  localparam int FREQUENCY_RESET [COEFFICIENT_SETS][FREQUENCY_TAPS] = '{
    '{32, 64, 64, 64, 32},
    '{0, 0, 128, 80, 48},
    '{0, 48, 96, 64, 48},
    '{48, 64, 96, 48, 0},
    '{48, 80, 128, 0, 0}
  };
  localparam int TIME_RESET [TIME_TAPS] = '{0, 64, 128, 64};

  function automatic logic [CONFIG_BITS-1:0] config_reset();
    logic [CONFIG_BITS-1:0] value;
    value = '0;
    for (int c = 0; c < COEFFICIENT_SETS; c++) begin
      for (int t = 0; t < FREQUENCY_TAPS; t++) begin
        value[COEFFICIENT_WIDTH * (FREQUENCY_TAPS * c + t) +: COEFFICIENT_WIDTH] = COEFFICIENT_WIDTH'(FREQUENCY_RESET[c][t]);
      end
    end
    for (int t = 0; t < TIME_TAPS; t++) begin
      value[FREQUENCY_BITS + COEFFICIENT_WIDTH * t +: COEFFICIENT_WIDTH] = COEFFICIENT_WIDTH'(TIME_RESET[t]);
    end
    return value;
  endfunction

  localparam logic [CONFIG_BITS-1:0] CONFIG_RESET = config_reset();

  // RESETS AND APB CLOCK
  logic                  core_reset_n;
  logic [PARTITIONS-1:0] part_reset_n;
  logic                  stream_reset_n;
  logic                  apb_clk;
  logic                  apb_reset_n;

  pnc_stripe_reset u_reset (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .test_mode      (test_mode),
    .core_reset_n   (core_reset_n),
    .part_reset_n   (part_reset_n),
    .stream_reset_n (stream_reset_n),
    .apb_clk        (apb_clk),
    .apb_reset_n    (apb_reset_n)
  );

  // STREAM CONTROL
  logic       accepted_valid;
  logic       accepted_frame;
  logic       apply;
  logic       stream_valid;
  logic       pass_start;
  logic       pass_captured;
  logic [1:0] pass_epoch;
  logic [1:0] pass_depth;
  logic       frame_error;
  logic       rejected_frame;
  logic       configured;
  logic       commit_waiting;

  pnc_stripe_stream u_stream (
    .clk            (clk),
    .reset_n        (stream_reset_n),
    .din_valid      (din_valid),
    .din_frame      (din_frame),
    .configured     (configured),
    .commit_waiting (commit_waiting),
    .accepted_valid (accepted_valid),
    .accepted_frame (accepted_frame),
    .apply          (apply),
    .stream_valid   (stream_valid),
    .pass_start     (pass_start),
    .pass_captured  (pass_captured),
    .pass_epoch     (pass_epoch),
    .pass_depth     (pass_depth),
    .frame_error    (frame_error),
    .rejected_frame (rejected_frame)
  );

  // APB REGISTER FILE
  logic [CONFIG_BITS-1:0]        shadow;
  logic                          commit_coming;
  logic                          commit;
  logic                          pending;
  logic [3:0][COUNTER_WIDTH-1:0] counters;
  logic [3:0]                    counter_clear;

  pnc_stripe_apb #(
    .CONFIG_BITS  (CONFIG_BITS),
    .CONFIG_RESET (CONFIG_RESET)
  ) u_apb (
    .apb_clk       (apb_clk),
    .apb_reset_n   (apb_reset_n),
    .scan_en       (scan_en),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .shadow        (shadow),
    .commit_coming (commit_coming),
    .commit        (commit),
    .pending       (pending),
    .counters      (counters),
    .counter_clear (counter_clear)
  );

  // CONFIGURATION CROSSING
  logic [CONFIG_BITS-1:0]                                            active;
  logic [COEFFICIENT_SETS-1:0][FREQUENCY_TAPS-1:0][COEFFICIENT_WIDTH-1:0] frequency_coefficients;
  logic [TIME_TAPS-1:0][COEFFICIENT_WIDTH-1:0]                      time_coefficients;
  logic [PILOT_BITS-1:0]                                            active_pilot;
  logic                                                             active_bypass;

  pnc_stripe_config #(
    .WIDTH       (CONFIG_BITS),
    .RESET_VALUE (CONFIG_RESET)
  ) u_config (
    .apb_clk        (apb_clk),
    .apb_reset_n    (apb_reset_n),
    .commit_coming  (commit_coming),
    .commit         (commit),
    .shadow         (shadow),
    .pending        (pending),
    .clk            (clk),
    .core_reset_n   (core_reset_n),
    .scan_en        (scan_en),
    .apply          (apply),
    .commit_waiting (commit_waiting),
    .configured     (configured),
    .active         (active)
  );

  assign {active_bypass, active_pilot, time_coefficients, frequency_coefficients} = active;

  // PARTITIONS, NORTH TO SOUTH
  logic [PARTITIONS-1:0][SUBBANDS_PER_PART-1:0][2*PHASOR_WIDTH-1:0] pil_phasor;
  logic [PARTITIONS-1:0]                                           pil_valid;
  logic [PARTITIONS-1:0][2*POINT_WIDTH-1:0]                        srf_point;
  logic [PARTITIONS-1:0][SUBBAND_INDEX_WIDTH-1:0]                  srf_index;
  logic [PARTITIONS-1:0]                                           srf_valid;
  logic [PARTITIONS-1:0][PARITY_COUNT_WIDTH-1:0]                   parity_counts;

  pnc_part u_part0 (
    .clk              (clk),
    .rst_n            (part_reset_n[0]),
    .din_data         (din_data[PART_DATA_WIDTH*0 +: PART_DATA_WIDTH]),
    .din_valid        (accepted_valid),
    .din_frame        (accepted_frame),
    .dout_data        (dout_data[PART_DATA_WIDTH*0 +: PART_DATA_WIDTH]),
    .pil_phasor       (pil_phasor[0]),
    .pil_valid        (pil_valid[0]),
    .srf_point        (srf_point[0]),
    .srf_index        (srf_index[0]),
    .srf_valid        (srf_valid[0]),
    .cfg_pilot        (active_pilot[2*SUBBANDS_PER_PART*0 +: 2*SUBBANDS_PER_PART]),
    .cfg_bypass       (active_bypass),
    .sts_parity_count (parity_counts[0]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[PART_SCAN_CHAINS*0 +: PART_SCAN_CHAINS]),
    .scan_out         (scan_out[PART_SCAN_CHAINS*0 +: PART_SCAN_CHAINS])
  );

  pnc_part u_part1 (
    .clk              (clk),
    .rst_n            (part_reset_n[1]),
    .din_data         (din_data[PART_DATA_WIDTH*1 +: PART_DATA_WIDTH]),
    .din_valid        (accepted_valid),
    .din_frame        (accepted_frame),
    .dout_data        (dout_data[PART_DATA_WIDTH*1 +: PART_DATA_WIDTH]),
    .pil_phasor       (pil_phasor[1]),
    .pil_valid        (pil_valid[1]),
    .srf_point        (srf_point[1]),
    .srf_index        (srf_index[1]),
    .srf_valid        (srf_valid[1]),
    .cfg_pilot        (active_pilot[2*SUBBANDS_PER_PART*1 +: 2*SUBBANDS_PER_PART]),
    .cfg_bypass       (active_bypass),
    .sts_parity_count (parity_counts[1]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[PART_SCAN_CHAINS*1 +: PART_SCAN_CHAINS]),
    .scan_out         (scan_out[PART_SCAN_CHAINS*1 +: PART_SCAN_CHAINS])
  );

  pnc_part u_part2 (
    .clk              (clk),
    .rst_n            (part_reset_n[2]),
    .din_data         (din_data[PART_DATA_WIDTH*2 +: PART_DATA_WIDTH]),
    .din_valid        (accepted_valid),
    .din_frame        (accepted_frame),
    .dout_data        (dout_data[PART_DATA_WIDTH*2 +: PART_DATA_WIDTH]),
    .pil_phasor       (pil_phasor[2]),
    .pil_valid        (pil_valid[2]),
    .srf_point        (srf_point[2]),
    .srf_index        (srf_index[2]),
    .srf_valid        (srf_valid[2]),
    .cfg_pilot        (active_pilot[2*SUBBANDS_PER_PART*2 +: 2*SUBBANDS_PER_PART]),
    .cfg_bypass       (active_bypass),
    .sts_parity_count (parity_counts[2]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[PART_SCAN_CHAINS*2 +: PART_SCAN_CHAINS]),
    .scan_out         (scan_out[PART_SCAN_CHAINS*2 +: PART_SCAN_CHAINS])
  );

  pnc_part u_part3 (
    .clk              (clk),
    .rst_n            (part_reset_n[3]),
    .din_data         (din_data[PART_DATA_WIDTH*3 +: PART_DATA_WIDTH]),
    .din_valid        (accepted_valid),
    .din_frame        (accepted_frame),
    .dout_data        (dout_data[PART_DATA_WIDTH*3 +: PART_DATA_WIDTH]),
    .pil_phasor       (pil_phasor[3]),
    .pil_valid        (pil_valid[3]),
    .srf_point        (srf_point[3]),
    .srf_index        (srf_index[3]),
    .srf_valid        (srf_valid[3]),
    .cfg_pilot        (active_pilot[2*SUBBANDS_PER_PART*3 +: 2*SUBBANDS_PER_PART]),
    .cfg_bypass       (active_bypass),
    .sts_parity_count (parity_counts[3]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[PART_SCAN_CHAINS*3 +: PART_SCAN_CHAINS]),
    .scan_out         (scan_out[PART_SCAN_CHAINS*3 +: PART_SCAN_CHAINS])
  );

  // The stripe's chains are stitched after placement.
  assign scan_out[SCAN_CHAINS-1:PARTITIONS*PART_SCAN_CHAINS] = '0;

  // PASS SEQUENCE
  logic                     sequence_valid;
  logic [SUBBAND_WIDTH-1:0] sequence_subband;
  logic                     pass_is_captured;
  logic                     pass_returns;
  logic [1:0]               write_slot;
  logic [2:0][1:0]          tap_slots;
  logic [3:0]               used_slots;

  pnc_stripe_pass u_pass (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .scan_en          (scan_en),
    .pass_start       (pass_start),
    .pass_captured    (pass_captured),
    .pass_epoch       (pass_epoch),
    .pass_depth       (pass_depth),
    .sequence_valid   (sequence_valid),
    .sequence_subband (sequence_subband),
    .captured         (pass_is_captured),
    .returns          (pass_returns),
    .write_slot       (write_slot),
    .tap_slots        (tap_slots),
    .used_slots       (used_slots)
  );

  // GATHER AND FREQUENCY PASS
  logic                                                 shift;
  logic [FREQUENCY_TAPS-1:0][2*PHASOR_WIDTH-1:0]        window;
  logic                                                 read_valid;
  logic [SUBBAND_WIDTH-1:0]                             read_subband;
  logic                                                 filtered_valid;
  logic [SUBBAND_WIDTH-1:0]                             filtered_subband;
  logic [2*FILTERED_WIDTH-1:0]                          filtered;

  pnc_stripe_gather u_gather (
    .clk        (clk),
    .reset_n    (core_reset_n),
    .scan_en    (scan_en),
    .pil_phasor (pil_phasor),
    .pil_valid  (pil_valid),
    .shift      (shift),
    .window     (window)
  );

  pnc_stripe_frequency u_frequency (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .sequence_valid   (sequence_valid),
    .sequence_subband (sequence_subband),
    .coefficients     (frequency_coefficients),
    .shift            (shift),
    .window           (window),
    .read_valid       (read_valid),
    .read_subband     (read_subband),
    .filtered_valid   (filtered_valid),
    .filtered_subband (filtered_subband),
    .filtered         (filtered)
  );

  // HISTORY AND TIME PASS
  logic                                        operand_valid;
  logic [SUBBAND_WIDTH-1:0]                    operand_subband;
  logic [TIME_TAPS-1:0][2*FILTERED_WIDTH-1:0]  operands;
  logic [1:0]                                  history_errors;
  logic                                        point_valid;
  logic [SUBBAND_WIDTH-1:0]                    point_subband;
  logic [2*POINT_WIDTH-1:0]                    point;

  pnc_stripe_history u_history (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .scan_en          (scan_en),
    .read_valid       (read_valid),
    .read_subband     (read_subband),
    .filtered_valid   (filtered_valid),
    .filtered_subband (filtered_subband),
    .filtered         (filtered),
    .captured         (pass_is_captured),
    .returns          (pass_returns),
    .write_slot       (write_slot),
    .tap_slots        (tap_slots),
    .used_slots       (used_slots),
    .operand_valid    (operand_valid),
    .operand_subband  (operand_subband),
    .operands         (operands),
    .history_errors   (history_errors)
  );

  pnc_stripe_time u_time (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .coefficients    (time_coefficients),
    .operand_valid   (operand_valid),
    .operand_subband (operand_subband),
    .operands        (operands),
    .point_valid     (point_valid),
    .point_subband   (point_subband),
    .point           (point)
  );

  // RETURN
  pnc_stripe_return u_return (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .scan_en       (scan_en),
    .point_valid   (point_valid),
    .point_subband (point_subband),
    .point         (point),
    .srf_point     (srf_point),
    .srf_index     (srf_index),
    .srf_valid     (srf_valid)
  );

  // STATUS COUNTERS
  pnc_stripe_status u_status (
    .clk            (clk),
    .core_reset_n   (core_reset_n),
    .scan_en        (scan_en),
    .parity_counts  (parity_counts),
    .history_errors (history_errors),
    .frame_error    (frame_error),
    .rejected_frame (rejected_frame),
    .apb_clk        (apb_clk),
    .apb_reset_n    (apb_reset_n),
    .counter_clear  (counter_clear),
    .counters       (counters)
  );

  // OUTPUT CONTROL
  pnc_stripe_output u_output (
    .clk            (clk),
    .output_reset_n (stream_reset_n),
    .scan_en        (scan_en),
    .stream_valid   (stream_valid),
    .pass_start     (pass_start),
    .pass_captured  (pass_captured),
    .pass_epoch     (pass_epoch),
    .dout_valid     (dout_valid),
    .dout_frame     (dout_frame)
  );

endmodule
