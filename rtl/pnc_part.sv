// Partition of the phase noise corrector: pilot extraction, delay, interpolation and derotation of N subbands.
module pnc_part
  import pnc_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic [PART_DATA_WIDTH-1:0]             din_data,
  input  logic                                   din_valid,
  input  logic                                   din_frame,
  output logic [PART_DATA_WIDTH-1:0]             dout_data,
  output logic [2*PHASOR_WIDTH*SUBBANDS_PER_PART-1:0] pil_phasor,
  output logic                                   pil_valid,
  input  logic [2*POINT_WIDTH-1:0]               srf_point,
  input  logic [SUBBAND_INDEX_WIDTH-1:0]         srf_index,
  input  logic                                   srf_valid,
  input  logic [2*SUBBANDS_PER_PART-1:0]         cfg_pilot,
  input  logic                                   cfg_bypass,
  output logic [PARITY_COUNT_WIDTH-1:0]          sts_parity_count,
  input  logic                                   scan_en,
  input  logic                                   test_mode,
  input  logic [PART_SCAN_CHAINS-1:0]            scan_in,
  output logic [PART_SCAN_CHAINS-1:0]            scan_out
);

  localparam int N = SUBBANDS_PER_PART;

  // RESET
  logic reset_pin_n;
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_pin_n <= rst_n;
  end

  assign reset_n = test_mode ? rst_n : reset_pin_n;

  // SCAN
  // The chains are stitched after placement and only declared here.
  // verilator lint_off UNUSEDSIGNAL
  logic [PART_SCAN_CHAINS-1:0] scan_unused;
  // verilator lint_on UNUSEDSIGNAL

  assign scan_unused = scan_in;
  assign scan_out = '0;

  // WEST INPUT STAGES
  logic [PART_DATA_WIDTH-1:0] input_data;    // stage 1, at the west pins
  logic [PART_DATA_WIDTH-1:0] aligned_data;  // stage 2, beside valid and frame

  always_ff @(posedge clk) begin
    input_data <= din_data;
    aligned_data <= input_data;
  end

  // SOUTH PIN REGISTERS
  logic                           valid_pin;
  logic                           frame_pin;
  logic                           srf_valid_pin;
  logic [SUBBAND_INDEX_WIDTH-1:0] srf_index_pin;
  logic [2*POINT_WIDTH-1:0]       srf_point_pin;
  logic [2*N-1:0]                 pilot_pin;
  logic                           bypass_pin;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_pin <= 1'b0;
      frame_pin <= 1'b0;
      srf_valid_pin <= 1'b0;
    end else begin
      valid_pin <= din_valid;
      frame_pin <= din_frame;
      srf_valid_pin <= srf_valid;
    end
  end

  always_ff @(posedge clk) begin
    srf_index_pin <= srf_index;
    srf_point_pin <= srf_point;
    pilot_pin <= cfg_pilot;
    bypass_pin <= cfg_bypass;
  end

  // CONTROL
  logic       write_cycle;
  logic [7:0] memory_address;
  logic       queue_clear;
  logic       epoch_load;
  logic       epoch_bypass;
  logic       parity_valid;
  logic       output_valid;

  pnc_part_control u_control (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .valid_pin      (valid_pin),
    .bypass_pin     (bypass_pin),
    .write_cycle    (write_cycle),
    .memory_address (memory_address),
    .queue_clear    (queue_clear),
    .epoch_load     (epoch_load),
    .epoch_bypass   (epoch_bypass),
    .parity_valid   (parity_valid),
    .output_valid   (output_valid)
  );

  // PILOT EXTRACTION
  pnc_part_pilot u_pilot (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .aligned_data  (aligned_data),
    .capture       (valid_pin && frame_pin),
    .pilot_pattern (pilot_pin),
    .pil_phasor    (pil_phasor),
    .pil_valid     (pil_valid)
  );

  // SUBBAND SLICES
  logic [N-1:0]               mismatch;
  logic [PART_DATA_WIDTH-1:0] derotated;  // stage 204

  for (genvar s = 0; s < N; s++) begin : g_slice
    pnc_part_slice u_slice (
      .clk            (clk),
      .reset_n        (reset_n),
      .scan_en        (scan_en),
      .symbol         (aligned_data[SYMBOL_WIDTH*s +: SYMBOL_WIDTH]),
      .write_cycle    (write_cycle),
      .memory_address (memory_address),
      .point          (srf_point_pin),
      .append         (srf_valid_pin && srf_index_pin == SUBBAND_INDEX_WIDTH'(s)),
      .queue_clear    (queue_clear),
      .epoch_load     (epoch_load),
      .epoch_bypass   (epoch_bypass),
      .mismatch       (mismatch[s]),
      .derotated      (derotated[SYMBOL_WIDTH*s +: SYMBOL_WIDTH])
    );
  end

  // PARITY STATUS
  logic [PARITY_COUNT_WIDTH-1:0] mismatch_count;

  always_comb begin
    mismatch_count = '0;
    for (int s = 0; s < N; s++) begin
      mismatch_count = mismatch_count + PARITY_COUNT_WIDTH'(mismatch[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sts_parity_count <= '0;
    end else if (parity_valid) begin
      sts_parity_count <= mismatch_count;
    end else begin
      sts_parity_count <= '0;
    end
  end

  // EAST OUTPUT STAGES
  // The two stages carry the symbols from the slices to the east pins and
  // make the latency 208.
  logic [PART_DATA_WIDTH-1:0] east_data;  // stage 205
  logic [PART_DATA_WIDTH-1:0] last_data;  // stage 206

  always_ff @(posedge clk) begin
    east_data <= derotated;
    last_data <= east_data;
    dout_data <= output_valid ? last_data : '0;
  end

endmodule
