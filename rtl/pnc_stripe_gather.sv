// Gather bank: loads the pilot phasors of all partitions, then shifts one subband a cycle.
module pnc_stripe_gather import pnc_pkg::*; (
  input  logic                                                       clk,
  input  logic                                                       reset_n,
  input  logic                                                       scan_en,
  input  logic [PARTITIONS-1:0][SUBBANDS_PER_PART-1:0][2*PHASOR_WIDTH-1:0] pil_phasor,
  input  logic [PARTITIONS-1:0]                                      pil_valid,
  input  logic                                                       shift,
  output logic [FREQUENCY_TAPS-1:0][2*PHASOR_WIDTH-1:0]              window
);

  localparam int PHASOR_BITS = 2 * PHASOR_WIDTH;

  // The bank holds subbands s to B-1 at entries 0 up; zeros enter at the top.
  logic [SUBBANDS-1:0][PHASOR_BITS-1:0] bank;
  logic [SUBBANDS:0][PHASOR_BITS-1:0]   bank_above;

  assign bank_above = {{PHASOR_BITS{1'b0}}, bank};

  // Each partition's slice loads on its own pil_valid, which reaches only
  // the clock gate. The select is the local shift, so the long pilot nets see
  // one gate each.
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_partition
    logic bank_clk;

    pnc_clock_gate u_gate (
      .clk       (clk),
      .enable    (pil_valid[p] || shift),
      .scan_en   (scan_en),
      .gated_clk (bank_clk)
    );

    for (genvar i = 0; i < SUBBANDS_PER_PART; i++) begin : g_subband
      localparam int S = p * SUBBANDS_PER_PART + i;

      logic [PHASOR_BITS-1:0] phasor;

      assign bank[S] = phasor;

      always_ff @(posedge bank_clk) begin
        phasor <= shift ? bank_above[S + 1] : pil_phasor[p][i];
      end
    end
  end

  // Subbands s-1 and s-2 have left the bank. A load clears them, since
  // subbands below 0 are zero.
  logic [1:0][PHASOR_BITS-1:0] behind;
  logic                        behind_clk;

  pnc_clock_gate u_behind_gate (
    .clk       (clk),
    .enable    (pil_valid[0] || shift),
    .scan_en   (scan_en),
    .gated_clk (behind_clk)
  );

  always_ff @(posedge behind_clk) begin
    if (shift) begin
      behind[0] <= bank[0];
      behind[1] <= behind[0];
    end else begin
      behind <= '0;
    end
  end

  assign window[0] = behind[1];
  assign window[1] = behind[0];
  assign window[2] = bank[0];
  assign window[3] = bank_above[1];
  assign window[4] = bank_above[2];

  // CHECKS
  assert property (@(posedge clk) disable iff (!reset_n) shift |-> pil_valid == '0);
  assert property (@(posedge clk) disable iff (!reset_n) pil_valid != '0 |-> pil_valid == '1);

endmodule
