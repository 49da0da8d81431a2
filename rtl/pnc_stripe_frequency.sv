// Wiener frequency pass: five taps over neighbouring subbands, one subband a cycle.
module pnc_stripe_frequency import pnc_pkg::*; (
  input  logic                                                          clk,
  input  logic                                                          reset_n,
  input  logic                                                          sequence_valid,
  input  logic [SUBBAND_WIDTH-1:0]                                      sequence_subband,
  input  logic [COEFFICIENT_SETS-1:0][FREQUENCY_TAPS-1:0][COEFFICIENT_WIDTH-1:0] coefficients,
  output logic                                                          shift,
  input  logic [FREQUENCY_TAPS-1:0][2*PHASOR_WIDTH-1:0]                 window,
  output logic                                                          read_valid,
  output logic [SUBBAND_WIDTH-1:0]                                      read_subband,
  output logic                                                          filtered_valid,
  output logic [SUBBAND_WIDTH-1:0]                                      filtered_subband,
  output logic [2*FILTERED_WIDTH-1:0]                                   filtered
);

  // COEFFICIENT SET
  // Subbands 0, 1, B-2 and B-1 have sets 1 to 4, all others set 0.
  logic [2:0] set;

  always_comb begin
    if (sequence_subband == SUBBAND_WIDTH'(0)) begin
      set = 3'd1;
    end else if (sequence_subband == SUBBAND_WIDTH'(1)) begin
      set = 3'd2;
    end else if (sequence_subband == SUBBAND_WIDTH'(SUBBANDS - 2)) begin
      set = 3'd3;
    end else if (sequence_subband == SUBBAND_WIDTH'(SUBBANDS - 1)) begin
      set = 3'd4;
    end else begin
      set = 3'd0;
    end
  end

  logic [FREQUENCY_TAPS-1:0][COEFFICIENT_WIDTH-1:0] tap_coefficients;
  logic                                             window_valid;
  logic [SUBBAND_WIDTH-1:0]                         window_subband;

  always_ff @(posedge clk) begin
    tap_coefficients <= coefficients[set];
    window_subband <= sequence_subband;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= sequence_valid;
    end
  end

  assign shift = window_valid;

  // FILTER, ONE PER COMPONENT
  logic [1:0][FREQUENCY_TAPS-1:0][PHASOR_WIDTH-1:0] components;

  for (genvar t = 0; t < FREQUENCY_TAPS; t++) begin : g_tap
    assign components[1][t] = window[t][2*PHASOR_WIDTH-1:PHASOR_WIDTH];
    assign components[0][t] = window[t][PHASOR_WIDTH-1:0];
  end

  for (genvar c = 0; c < 2; c++) begin : g_component
    pnc_stripe_filter #(
      .TAPS         (FREQUENCY_TAPS),
      .VALUE_WIDTH  (PHASOR_WIDTH),
      .SHIFT        (6),
      .RESULT_WIDTH (FILTERED_WIDTH)
    ) u_filter (
      .clk          (clk),
      .values       (components[c]),
      .coefficients (tap_coefficients),
      .result       (filtered[FILTERED_WIDTH*c +: FILTERED_WIDTH])
    );
  end

  // TAGS BESIDE THE FILTER
  logic                     product_valid;
  logic [SUBBAND_WIDTH-1:0] product_subband;
  logic                     sum_valid;
  logic [SUBBAND_WIDTH-1:0] sum_subband;

  always_ff @(posedge clk) begin
    product_subband <= window_subband;
    sum_subband <= product_subband;
    filtered_subband <= sum_subband;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
      filtered_valid <= 1'b0;
    end else begin
      product_valid <= window_valid;
      sum_valid <= product_valid;
      filtered_valid <= sum_valid;
    end
  end

  // The history is read while the sums form, so that its data is
  // registered beside the filtered value.
  assign read_valid = product_valid;
  assign read_subband = product_subband;

endmodule
