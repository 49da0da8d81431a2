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

  // FILTER, ONE PER COMPONENT
  logic [1:0][TIME_TAPS-1:0][FILTERED_WIDTH-1:0] components;

  for (genvar t = 0; t < TIME_TAPS; t++) begin : g_tap
    assign components[1][t] = operands[t][2*FILTERED_WIDTH-1:FILTERED_WIDTH];
    assign components[0][t] = operands[t][FILTERED_WIDTH-1:0];
  end

  for (genvar c = 0; c < 2; c++) begin : g_component
    pnc_stripe_filter #(
      .TAPS         (TIME_TAPS),
      .VALUE_WIDTH  (FILTERED_WIDTH),
      .SHIFT        (7),
      .RESULT_WIDTH (POINT_WIDTH)
    ) u_filter (
      .clk          (clk),
      .values       (components[c]),
      .coefficients (coefficients),
      .result       (point[POINT_WIDTH*c +: POINT_WIDTH])
    );
  end

  // TAGS BESIDE THE FILTER
  logic                     product_valid;
  logic [SUBBAND_WIDTH-1:0] product_subband;
  logic                     sum_valid;
  logic [SUBBAND_WIDTH-1:0] sum_subband;

  always_ff @(posedge clk) begin
    product_subband <= operand_subband;
    sum_subband <= product_subband;
    point_subband <= sum_subband;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
      point_valid <= 1'b0;
    end else begin
      product_valid <= operand_valid;
      sum_valid <= product_valid;
      point_valid <= sum_valid;
    end
  end

endmodule
