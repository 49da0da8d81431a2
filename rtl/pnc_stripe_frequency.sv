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

  localparam int PRODUCT_WIDTH = PHASOR_WIDTH + COEFFICIENT_WIDTH;
  localparam int SUM_WIDTH = PRODUCT_WIDTH + 3;
  localparam int SHIFT = 6;
  localparam int LIMIT = (1 << (FILTERED_WIDTH - 1)) - 1;

  // STAGE 0: COEFFICIENT SET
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

  // STAGE 1: PRODUCTS
  logic [FREQUENCY_TAPS-1:0][1:0][PRODUCT_WIDTH-1:0] products;
  logic                                                     product_valid;
  logic [SUBBAND_WIDTH-1:0]                                 product_subband;

  for (genvar t = 0; t < FREQUENCY_TAPS; t++) begin : g_tap
    logic signed [PHASOR_WIDTH-1:0]      phasor_i;
    logic signed [PHASOR_WIDTH-1:0]      phasor_q;
    logic signed [COEFFICIENT_WIDTH-1:0] coefficient;
    logic signed [PRODUCT_WIDTH-1:0]     product_i;
    logic signed [PRODUCT_WIDTH-1:0]     product_q;

    assign phasor_i = window[t][2*PHASOR_WIDTH-1:PHASOR_WIDTH];
    assign phasor_q = window[t][PHASOR_WIDTH-1:0];
    assign coefficient = tap_coefficients[t];
    assign product_i = phasor_i * coefficient;
    assign product_q = phasor_q * coefficient;

    always_ff @(posedge clk) begin
      products[t][1] <= product_i;
      products[t][0] <= product_q;
    end
  end

  always_ff @(posedge clk) begin
    product_subband <= window_subband;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= window_valid;
    end
  end

  assign read_valid = product_valid;
  assign read_subband = product_subband;

  // STAGE 2: SUM AND ROUNDING CONSTANT
  logic [1:0][SUM_WIDTH-1:0] sums;
  logic                             sum_valid;
  logic [SUBBAND_WIDTH-1:0]         sum_subband;

  for (genvar c = 0; c < 2; c++) begin : g_component
    logic signed [SUM_WIDTH-1:0] total;

    always_comb begin
      total = SUM_WIDTH'(1 << (SHIFT - 1));
      for (int t = 0; t < FREQUENCY_TAPS; t++) begin
        total = total + SUM_WIDTH'(signed'(products[t][c]));
      end
    end

    always_ff @(posedge clk) begin
      sums[c] <= total;
    end
  end

  always_ff @(posedge clk) begin
    sum_subband <= product_subband;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= product_valid;
    end
  end

  // STAGE 3: SCALE AND SATURATE
  logic [1:0][FILTERED_WIDTH-1:0] limited;

  for (genvar c = 0; c < 2; c++) begin : g_limit
    logic signed [SUM_WIDTH-SHIFT-1:0] scaled;

    assign scaled = sums[c][SUM_WIDTH-1:SHIFT];

    always_comb begin
      if (scaled > (SUM_WIDTH-SHIFT)'(LIMIT)) begin
        limited[c] = FILTERED_WIDTH'(LIMIT);
      end else if (scaled < -(SUM_WIDTH-SHIFT)'(LIMIT)) begin
        limited[c] = FILTERED_WIDTH'(-LIMIT);
      end else begin
        limited[c] = scaled[FILTERED_WIDTH-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    filtered <= {limited[1], limited[0]};
    filtered_subband <= sum_subband;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      filtered_valid <= 1'b0;
    end else begin
      filtered_valid <= sum_valid;
    end
  end

endmodule
