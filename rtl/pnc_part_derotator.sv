// Derotation of one subband's symbol by the conjugate of its phasor.
module pnc_part_derotator
  import pnc_pkg::*;
(
  input  logic                     clk,
  input  logic [SYMBOL_WIDTH-1:0]  symbol,      // stage 200
  input  logic [2*POINT_WIDTH-1:0] phasor,      // stage 200
  output logic [SYMBOL_WIDTH-1:0]  derotated    // stage 204
);

  // Each phasor component is split into three chunks of 4 bits, the upper
  // one signed, so that a stage holds no product wider than 8 by 4 bits.
  localparam int CHUNKS = 3;
  localparam int CHUNK_WIDTH = POINT_WIDTH / CHUNKS;
  localparam int PRODUCT_WIDTH = COMPONENT_WIDTH + CHUNK_WIDTH;
  localparam int PARTIAL_WIDTH = PRODUCT_WIDTH + 1;
  localparam int LOW_WIDTH = PARTIAL_WIDTH - CHUNK_WIDTH;
  localparam int SUM_WIDTH = PARTIAL_WIDTH + CHUNK_WIDTH;
  localparam int ROUNDED_WIDTH = SUM_WIDTH - 6;

  // INPUTS AT STAGE 201
  // Both operands are registered beside the products. Their sources, the
  // accumulators and the delay line's output register, each feed a dozen
  // products, and at 833 ps that load and wire did not fit in front of them.
  logic [SYMBOL_WIDTH-1:0]  symbol_registered;
  logic [2*POINT_WIDTH-1:0] phasor_registered;

  always_ff @(posedge clk) begin
    symbol_registered <= symbol;
    phasor_registered <= phasor;
  end

  logic signed [COMPONENT_WIDTH-1:0] symbol_in_phase;
  logic signed [COMPONENT_WIDTH-1:0] symbol_quadrature;
  logic signed [CHUNK_WIDTH:0]       phasor_in_phase_chunk [CHUNKS];
  logic signed [CHUNK_WIDTH:0]       phasor_quadrature_chunk [CHUNKS];

  assign symbol_in_phase = symbol_registered[SYMBOL_WIDTH-1:COMPONENT_WIDTH];
  assign symbol_quadrature = symbol_registered[COMPONENT_WIDTH-1:0];

  always_comb begin
    for (int c = 0; c < CHUNKS - 1; c++) begin
      phasor_in_phase_chunk[c] = {1'b0, phasor_registered[POINT_WIDTH+CHUNK_WIDTH*c +: CHUNK_WIDTH]};
      phasor_quadrature_chunk[c] = {1'b0, phasor_registered[CHUNK_WIDTH*c +: CHUNK_WIDTH]};
    end
    phasor_in_phase_chunk[CHUNKS-1] = {phasor_registered[2*POINT_WIDTH-1], phasor_registered[2*POINT_WIDTH-1 -: CHUNK_WIDTH]};
    phasor_quadrature_chunk[CHUNKS-1] = {phasor_registered[POINT_WIDTH-1], phasor_registered[POINT_WIDTH-1 -: CHUNK_WIDTH]};
  end

  // PARTIAL SUMS AT STAGE 202
  // Chunk 0 is the lowest. Each sum adds the two 8 by 4 bit products of one
  // chunk, so that only the six sums are registered, not the twelve products.
  // The low sums keep only their bits from 4 up. The bits below can never
  // carry into the rounded result, because the other sums are zero there.
  logic signed [PARTIAL_WIDTH-1:0] in_phase_sum [CHUNKS];
  logic signed [PARTIAL_WIDTH-1:0] quadrature_sum [CHUNKS];

  always_comb begin
    for (int c = 0; c < CHUNKS; c++) begin
      in_phase_sum[c] = PARTIAL_WIDTH'(symbol_in_phase * phasor_in_phase_chunk[c])
                      + PARTIAL_WIDTH'(symbol_quadrature * phasor_quadrature_chunk[c]);
      quadrature_sum[c] = PARTIAL_WIDTH'(symbol_quadrature * phasor_in_phase_chunk[c])
                        - PARTIAL_WIDTH'(symbol_in_phase * phasor_quadrature_chunk[c]);
    end
  end

  logic signed [PARTIAL_WIDTH-1:0] in_phase_high;
  logic signed [PARTIAL_WIDTH-1:0] in_phase_middle;
  logic signed [LOW_WIDTH-1:0]     in_phase_low;
  logic signed [PARTIAL_WIDTH-1:0] quadrature_high;
  logic signed [PARTIAL_WIDTH-1:0] quadrature_middle;
  logic signed [LOW_WIDTH-1:0]     quadrature_low;

  always_ff @(posedge clk) begin
    in_phase_high <= in_phase_sum[2];
    in_phase_middle <= in_phase_sum[1];
    in_phase_low <= LOW_WIDTH'(in_phase_sum[0] >>> CHUNK_WIDTH);
    quadrature_high <= quadrature_sum[2];
    quadrature_middle <= quadrature_sum[1];
    quadrature_low <= LOW_WIDTH'(quadrature_sum[0] >>> CHUNK_WIDTH);
  end

  // SUM AND ROUNDING AT STAGE 203
  // In units of 16, adding 32 and dropping 6 bits is round(v / 1024).
  logic signed [ROUNDED_WIDTH-1:0] in_phase_rounded;
  logic signed [ROUNDED_WIDTH-1:0] quadrature_rounded;

  always_ff @(posedge clk) begin
    in_phase_rounded <= ROUNDED_WIDTH'(((SUM_WIDTH'(in_phase_high) <<< CHUNK_WIDTH) + SUM_WIDTH'(in_phase_middle) + SUM_WIDTH'(in_phase_low) + SUM_WIDTH'(32)) >>> 6);
    quadrature_rounded <= ROUNDED_WIDTH'(((SUM_WIDTH'(quadrature_high) <<< CHUNK_WIDTH) + SUM_WIDTH'(quadrature_middle) + SUM_WIDTH'(quadrature_low) + SUM_WIDTH'(32)) >>> 6);
  end

  // CLAMP
  // The low bound is -127, not -128, since the equalizer negates each
  // component. Bypass symbols pass through here too.
  function automatic logic [COMPONENT_WIDTH-1:0] clamp(input logic signed [ROUNDED_WIDTH-1:0] value);
    if (value > ROUNDED_WIDTH'(127)) begin
      return COMPONENT_WIDTH'(127);
    end else if (value < -ROUNDED_WIDTH'(127)) begin
      return COMPONENT_WIDTH'(-127);
    end else begin
      return value[COMPONENT_WIDTH-1:0];
    end
  endfunction

  // CLAMP AT STAGE 204
  always_ff @(posedge clk) begin
    derotated <= {clamp(in_phase_rounded), clamp(quadrature_rounded)};
  end

endmodule
