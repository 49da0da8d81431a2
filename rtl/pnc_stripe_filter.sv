// Three-stage FIR sum of one component: products, partial sums, then round and saturate.
module pnc_stripe_filter import pnc_pkg::*; #(
  parameter int TAPS = 4,
  parameter int VALUE_WIDTH = 11,
  parameter int SHIFT = 7,
  parameter int RESULT_WIDTH = 12
) (
  input  logic                                   clk,
  input  logic [TAPS-1:0][VALUE_WIDTH-1:0]       values,
  input  logic [TAPS-1:0][COEFFICIENT_WIDTH-1:0] coefficients,
  output logic [RESULT_WIDTH-1:0]                result
);

  // Each coefficient is split into a signed upper and an unsigned lower
  // half, so that a stage holds two short products rather than one long one.
  localparam int LOW_BITS = COEFFICIENT_WIDTH / 2;
  localparam int HIGH_BITS = COEFFICIENT_WIDTH - LOW_BITS;
  localparam int LOW_PRODUCT_WIDTH = VALUE_WIDTH + LOW_BITS + 1;
  localparam int HIGH_PRODUCT_WIDTH = VALUE_WIDTH + HIGH_BITS;
  localparam int GROWTH = $clog2(TAPS + 1);
  localparam int LOW_SUM_WIDTH = LOW_PRODUCT_WIDTH + GROWTH;
  localparam int HIGH_SUM_WIDTH = HIGH_PRODUCT_WIDTH + GROWTH;
  localparam int TOTAL_WIDTH = HIGH_SUM_WIDTH + LOW_BITS + 1;
  localparam int SCALED_WIDTH = TOTAL_WIDTH - SHIFT;
  localparam int LIMIT = (1 << (RESULT_WIDTH - 1)) - 1;

  // STAGE 1: PRODUCTS
  logic [TAPS-1:0][LOW_PRODUCT_WIDTH-1:0]  low_products;
  logic [TAPS-1:0][HIGH_PRODUCT_WIDTH-1:0] high_products;

  for (genvar t = 0; t < TAPS; t++) begin : g_tap
    logic signed [VALUE_WIDTH-1:0]        value;
    logic signed [LOW_BITS:0]             low_coefficient;
    logic signed [HIGH_BITS-1:0]          high_coefficient;
    logic signed [LOW_PRODUCT_WIDTH-1:0]  low_product;
    logic signed [HIGH_PRODUCT_WIDTH-1:0] high_product;

    assign value = values[t];
    assign low_coefficient = {1'b0, coefficients[t][LOW_BITS-1:0]};
    assign high_coefficient = coefficients[t][COEFFICIENT_WIDTH-1:LOW_BITS];
    assign low_product = value * low_coefficient;
    assign high_product = value * high_coefficient;

    always_ff @(posedge clk) begin
      low_products[t] <= low_product;
      high_products[t] <= high_product;
    end
  end

  // STAGE 2: PARTIAL SUMS
  // The rounding constant rides in the lower sum.
  logic signed [LOW_SUM_WIDTH-1:0]  low_total;
  logic signed [HIGH_SUM_WIDTH-1:0] high_total;
  logic [LOW_SUM_WIDTH-1:0]         low_sum;
  logic [HIGH_SUM_WIDTH-1:0]        high_sum;

  always_comb begin
    low_total = LOW_SUM_WIDTH'(1 << (SHIFT - 1));
    high_total = '0;
    for (int t = 0; t < TAPS; t++) begin
      low_total = low_total + LOW_SUM_WIDTH'(signed'(low_products[t]));
      high_total = high_total + HIGH_SUM_WIDTH'(signed'(high_products[t]));
    end
  end

  always_ff @(posedge clk) begin
    low_sum <= low_total;
    high_sum <= high_total;
  end

  // STAGE 3: COMBINE, SCALE AND SATURATE
  logic signed [TOTAL_WIDTH-1:0]  total;
  logic signed [SCALED_WIDTH-1:0] scaled;
  logic [RESULT_WIDTH-1:0]        limited;

  assign total = (TOTAL_WIDTH'(signed'(high_sum)) <<< LOW_BITS) + TOTAL_WIDTH'(signed'(low_sum));
  assign scaled = SCALED_WIDTH'(total >>> SHIFT);

  always_comb begin
    if (scaled > SCALED_WIDTH'(LIMIT)) begin
      limited = RESULT_WIDTH'(LIMIT);
    end else if (scaled < -SCALED_WIDTH'(LIMIT)) begin
      limited = RESULT_WIDTH'(-LIMIT);
    end else begin
      limited = scaled[RESULT_WIDTH-1:0];
    end
  end

  always_ff @(posedge clk) begin
    result <= limited;
  end

endmodule
