// Pilot capture and removal for the subbands of a partition.
module pnc_part_pilot
  import pnc_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        reset_n,
  input  logic                                        scan_en,
  input  logic [PART_DATA_WIDTH-1:0]                  aligned_data,  // stage 2
  input  logic                                        capture,       // accepted frame, stage 1 control
  input  logic [2*SUBBANDS_PER_PART-1:0]              pilot_pattern, // registered at the pins at n + 2
  output logic [2*PHASOR_WIDTH*SUBBANDS_PER_PART-1:0] pil_phasor,
  output logic                                        pil_valid
);

  localparam int N = SUBBANDS_PER_PART;
  localparam int SUM_WIDTH = COMPONENT_WIDTH + 2;
  localparam logic signed [SUM_WIDTH-1:0] LIMIT = SUM_WIDTH'(255);

  // CAPTURE AT N + 2
  logic                       capture_clk;
  logic [PART_DATA_WIDTH-1:0] pilot_symbols;
  logic                       captured;

  pnc_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    pilot_symbols <= aligned_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      captured <= 1'b0;
    end else begin
      captured <= capture;
    end
  end

  // REMOVAL BY THE CONJUGATE PILOT
  // A set bit 2s+1 means a = -1 and a set bit 2s means b = -1.
  function automatic logic [PHASOR_WIDTH-1:0] saturate(input logic signed [SUM_WIDTH-1:0] value);
    if (value > LIMIT) begin
      return PHASOR_WIDTH'(255);
    end else if (value < -LIMIT) begin
      return PHASOR_WIDTH'(-255);
    end else begin
      return value[PHASOR_WIDTH-1:0];
    end
  endfunction

  logic [2*PHASOR_WIDTH*N-1:0] phasors;

  always_comb begin
    for (int s = 0; s < N; s++) begin
      logic signed [SUM_WIDTH-1:0] in_phase;
      logic signed [SUM_WIDTH-1:0] quadrature;
      logic signed [SUM_WIDTH-1:0] a_in_phase;
      logic signed [SUM_WIDTH-1:0] a_quadrature;
      logic signed [SUM_WIDTH-1:0] b_in_phase;
      logic signed [SUM_WIDTH-1:0] b_quadrature;
      in_phase = SUM_WIDTH'($signed(pilot_symbols[SYMBOL_WIDTH*s+COMPONENT_WIDTH +: COMPONENT_WIDTH]));
      quadrature = SUM_WIDTH'($signed(pilot_symbols[SYMBOL_WIDTH*s +: COMPONENT_WIDTH]));
      a_in_phase = pilot_pattern[2*s+1] ? -in_phase : in_phase;
      a_quadrature = pilot_pattern[2*s+1] ? -quadrature : quadrature;
      b_in_phase = pilot_pattern[2*s] ? -in_phase : in_phase;
      b_quadrature = pilot_pattern[2*s] ? -quadrature : quadrature;
      phasors[2*PHASOR_WIDTH*s+PHASOR_WIDTH +: PHASOR_WIDTH] = saturate(a_in_phase + b_quadrature);
      phasors[2*PHASOR_WIDTH*s +: PHASOR_WIDTH] = saturate(a_quadrature - b_in_phase);
    end
  end

  // SOUTH PIN REGISTERS AT N + 3
  logic phasor_clk;

  pnc_clock_gate u_phasor_gate (
    .clk       (clk),
    .enable    (captured),
    .scan_en   (scan_en),
    .gated_clk (phasor_clk)
  );

  always_ff @(posedge phasor_clk) begin
    pil_phasor <= phasors;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pil_valid <= 1'b0;
    end else begin
      pil_valid <= captured;
    end
  end

endmodule
