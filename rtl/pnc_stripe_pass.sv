// Pass sequencer: holds the settings of the running pass and counts its subbands.
module pnc_stripe_pass import pnc_pkg::*; (
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     scan_en,
  input  logic                     pass_start,
  input  logic                     pass_captured,
  input  logic [1:0]               pass_epoch,
  input  logic [1:0]               pass_depth,
  output logic                     sequence_valid,
  output logic [SUBBAND_WIDTH-1:0] sequence_subband,
  output logic                     captured,
  output logic                     returns,
  output logic [1:0]               write_slot,
  output logic [2:0][1:0]          tap_slots,
  output logic [3:0]               used_slots
);

  // PASS SETTINGS
  // Taps 0 to 2 read epochs e-3 to e-1. Epochs below 0 are epoch 0.
  logic [2:0][1:0] slots_next;
  logic [3:0]      used_next;

  assign slots_next[2] = pass_epoch - 2'd1;
  assign slots_next[1] = (pass_depth >= 2'd2) ? pass_epoch - 2'd2 : 2'd0;
  assign slots_next[0] = (pass_depth == 2'd3) ? pass_epoch - 2'd3 : 2'd0;

  always_comb begin
    used_next = '0;
    if (pass_depth != 2'd0) begin
      for (int t = 0; t < 3; t++) begin
        used_next[slots_next[t]] = 1'b1;
      end
    end
  end

  logic settings_clk;

  pnc_clock_gate u_settings_gate (
    .clk       (clk),
    .enable    (pass_start),
    .scan_en   (scan_en),
    .gated_clk (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    captured <= pass_captured;
    returns <= (pass_depth != 2'd0);
    write_slot <= pass_epoch;
    tap_slots <= slots_next;
    used_slots <= used_next;
  end

  // SUBBAND SEQUENCE
  // Subband s is offered at grid edge + 3 + s, so that the gather bank,
  // loaded at grid edge + 4, shows its window one cycle later.
  logic launch;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      launch <= 1'b0;
      sequence_valid <= 1'b0;
      sequence_subband <= '0;
    end else begin
      launch <= pass_start;
      if (launch) begin
        sequence_valid <= 1'b1;
        sequence_subband <= '0;
      end else if (sequence_valid) begin
        sequence_valid <= (sequence_subband != SUBBAND_WIDTH'(SUBBANDS - 1));
        sequence_subband <= sequence_subband + SUBBAND_WIDTH'(1);
      end
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!reset_n) launch |-> !sequence_valid);

endmodule
