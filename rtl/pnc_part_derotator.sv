// Derotation of one subband's symbol by the conjugate of its phasor.
module pnc_part_derotator
  import pnc_pkg::*;
(
  input  logic                     clk,
  input  logic [SYMBOL_WIDTH-1:0]  symbol,      // stage 201
  input  logic [2*POINT_WIDTH-1:0] phasor,      // stage 201
  output logic [SYMBOL_WIDTH-1:0]  derotated    // stage 204
);

  // Each phasor component is split as 64 * high + low, with high signed and
  // low unsigned, so that the products of 8 by 12 bits close over two stages.
  localparam int HALF_WIDTH = POINT_WIDTH / 2;
  localparam int PARTIAL_WIDTH = COMPONENT_WIDTH + HALF_WIDTH + 1;
  localparam int LOW_WIDTH = PARTIAL_WIDTH - HALF_WIDTH;
  localparam int SUM_WIDTH = PARTIAL_WIDTH + 1;
  localparam int ROUNDED_WIDTH = SUM_WIDTH - 4;

  logic signed [COMPONENT_WIDTH-1:0] symbol_in_phase;
  logic signed [COMPONENT_WIDTH-1:0] symbol_quadrature;
  logic signed [HALF_WIDTH-1:0]      phasor_in_phase_high;
  logic signed [HALF_WIDTH:0]        phasor_in_phase_low;
  logic signed [HALF_WIDTH-1:0]      phasor_quadrature_high;
  logic signed [HALF_WIDTH:0]        phasor_quadrature_low;

  assign symbol_in_phase = symbol[SYMBOL_WIDTH-1:COMPONENT_WIDTH];
  assign symbol_quadrature = symbol[COMPONENT_WIDTH-1:0];
  assign phasor_in_phase_high = phasor[2*POINT_WIDTH-1:POINT_WIDTH+HALF_WIDTH];
  assign phasor_in_phase_low = {1'b0, phasor[POINT_WIDTH+HALF_WIDTH-1:POINT_WIDTH]};
  assign phasor_quadrature_high = phasor[POINT_WIDTH-1:HALF_WIDTH];
  assign phasor_quadrature_low = {1'b0, phasor[HALF_WIDTH-1:0]};

  // PARTIAL SUMS AT STAGE 202
  // The low sums keep only their bits from 6 up. The bits below can never
  // carry into the rounded result, because the high sums are zero there.
  logic signed [PARTIAL_WIDTH-1:0] in_phase_high;
  logic signed [LOW_WIDTH-1:0]     in_phase_low;
  logic signed [PARTIAL_WIDTH-1:0] quadrature_high;
  logic signed [LOW_WIDTH-1:0]     quadrature_low;

  always_ff @(posedge clk) begin
    in_phase_high <= PARTIAL_WIDTH'(symbol_in_phase * phasor_in_phase_high) + PARTIAL_WIDTH'(symbol_quadrature * phasor_quadrature_high);
    in_phase_low <= LOW_WIDTH'((PARTIAL_WIDTH'(symbol_in_phase * phasor_in_phase_low) + PARTIAL_WIDTH'(symbol_quadrature * phasor_quadrature_low)) >>> HALF_WIDTH);
    quadrature_high <= PARTIAL_WIDTH'(symbol_quadrature * phasor_in_phase_high) - PARTIAL_WIDTH'(symbol_in_phase * phasor_quadrature_high);
    quadrature_low <= LOW_WIDTH'((PARTIAL_WIDTH'(symbol_quadrature * phasor_in_phase_low) - PARTIAL_WIDTH'(symbol_in_phase * phasor_quadrature_low)) >>> HALF_WIDTH);
  end

  // SUM AND ROUNDING AT STAGE 203
  // In units of 64, adding 8 and dropping 4 bits is round(v / 1024).
  logic signed [ROUNDED_WIDTH-1:0] in_phase_rounded;
  logic signed [ROUNDED_WIDTH-1:0] quadrature_rounded;

  always_ff @(posedge clk) begin
    in_phase_rounded <= ROUNDED_WIDTH'((SUM_WIDTH'(in_phase_high) + SUM_WIDTH'(in_phase_low) + SUM_WIDTH'(8)) >>> 4);
    quadrature_rounded <= ROUNDED_WIDTH'((SUM_WIDTH'(quadrature_high) + SUM_WIDTH'(quadrature_low) + SUM_WIDTH'(8)) >>> 4);
  end

  // CLAMP AT STAGE 204
  function automatic logic [COMPONENT_WIDTH-1:0] clamp(input logic signed [ROUNDED_WIDTH-1:0] value);
    if (value > ROUNDED_WIDTH'(127)) begin
      return COMPONENT_WIDTH'(127);
    end else if (value < -ROUNDED_WIDTH'(128)) begin
      return COMPONENT_WIDTH'(-128);
    end else begin
      return value[COMPONENT_WIDTH-1:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    derotated <= {clamp(in_phase_rounded), clamp(quadrature_rounded)};
  end

endmodule
