// Wiener time pass: four taps over epochs k-2 to k+1, giving the surface point of epoch k.
module pnc_stripe_time import pnc_pkg::*; (
  input  logic                                        clk,
  input  logic                                        reset_n,
  input  logic [TIME_TAPS-1:0][COEFFICIENT_WIDTH-1:0] coefficients,
  input  logic                                        operand_valid,
  input  logic [SUBBAND_WIDTH-1:0]                    operand_subband,
  input  logic [TIME_TAPS-1:0][2*FILTERED_WIDTH-1:0]  operands,
  output logic                                        point_valid,
  output logic [SUBBAND_WIDTH-1:0]                    point_subband,
  output logic [2*POINT_WIDTH-1:0]                    point
);

  localparam int PRODUCT_WIDTH = FILTERED_WIDTH + COEFFICIENT_WIDTH;
  localparam int SUM_WIDTH = PRODUCT_WIDTH + 2;
  localparam int SHIFT = 7;
  localparam int LIMIT = (1 << (POINT_WIDTH - 1)) - 1;

  // STAGE 1: PRODUCTS
  logic [TIME_TAPS-1:0][1:0][PRODUCT_WIDTH-1:0] products;
  logic                                         product_valid;
  logic [SUBBAND_WIDTH-1:0]                     product_subband;

  for (genvar t = 0; t < TIME_TAPS; t++) begin : g_tap
    logic signed [FILTERED_WIDTH-1:0]    value_i;
    logic signed [FILTERED_WIDTH-1:0]    value_q;
    logic signed [COEFFICIENT_WIDTH-1:0] coefficient;
    logic signed [PRODUCT_WIDTH-1:0]     product_i;
    logic signed [PRODUCT_WIDTH-1:0]     product_q;

    assign value_i = operands[t][2*FILTERED_WIDTH-1:FILTERED_WIDTH];
    assign value_q = operands[t][FILTERED_WIDTH-1:0];
    assign coefficient = coefficients[t];
    assign product_i = value_i * coefficient;
    assign product_q = value_q * coefficient;

    always_ff @(posedge clk) begin
      products[t][1] <= product_i;
      products[t][0] <= product_q;
    end
  end

  always_ff @(posedge clk) begin
    product_subband <= operand_subband;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= operand_valid;
    end
  end

  // STAGE 2: SUM AND ROUNDING CONSTANT
  logic [1:0][SUM_WIDTH-1:0] sums;
  logic                      sum_valid;
  logic [SUBBAND_WIDTH-1:0]  sum_subband;

  for (genvar c = 0; c < 2; c++) begin : g_component
    logic signed [SUM_WIDTH-1:0] total;

    always_comb begin
      total = SUM_WIDTH'(1 << (SHIFT - 1));
      for (int t = 0; t < TIME_TAPS; t++) begin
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
  logic [1:0][POINT_WIDTH-1:0] limited;

  for (genvar c = 0; c < 2; c++) begin : g_limit
    logic signed [SUM_WIDTH-SHIFT-1:0] scaled;

    assign scaled = sums[c][SUM_WIDTH-1:SHIFT];

    always_comb begin
      if (scaled > (SUM_WIDTH-SHIFT)'(LIMIT)) begin
        limited[c] = POINT_WIDTH'(LIMIT);
      end else if (scaled < -(SUM_WIDTH-SHIFT)'(LIMIT)) begin
        limited[c] = POINT_WIDTH'(-LIMIT);
      end else begin
        limited[c] = scaled[POINT_WIDTH-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    point <= {limited[1], limited[0]};
    point_subband <= sum_subband;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      point_valid <= 1'b0;
    end else begin
      point_valid <= sum_valid;
    end
  end

endmodule
