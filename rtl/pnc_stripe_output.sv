// Output control: dout_valid and dout_frame, delayed to leave with the partitions' data.
module pnc_stripe_output import pnc_pkg::*; (
  input  logic       clk,
  input  logic       output_reset_n,
  input  logic       scan_en,
  input  logic       stream_valid,
  input  logic       pass_start,
  input  logic       pass_captured,
  input  logic [1:0] pass_epoch,
  output logic       dout_valid,
  output logic       dout_frame
);

  // stream_valid follows the pins by one edge and the output register adds
  // one more, so the delay line takes the rest of the latency.
  localparam int DELAY = LATENCY_CYCLES - 3;

  // FRAME RING
  // One entry per epoch modulo 4, written at the input grid and read at the
  // output grid 206 cycles later.
  logic       ring_clk;
  logic [3:0] ring;

  pnc_clock_gate u_ring_gate (
    .clk       (clk),
    .enable    (pass_start),
    .scan_en   (scan_en),
    .gated_clk (ring_clk)
  );

  always_ff @(posedge ring_clk) begin
    ring[pass_epoch] <= pass_captured;
  end

  // DELAYED STREAM
  logic       delayed_valid;
  logic       delayed_grid;
  logic [1:0] delayed_epoch;

  pnc_stream_delay #(
    .DELAY (DELAY)
  ) u_delay (
    .clk       (clk),
    .rst_n     (output_reset_n),
    .valid_in  (stream_valid),
    .valid_out (delayed_valid),
    .grid_out  (delayed_grid),
    .epoch_out (delayed_epoch)
  );

  // OUTPUT REGISTERS
  // They have no reset. They load zero from the delay line's reset flops on
  // the same edge at which the partitions' data registers load zero.
  always_ff @(posedge clk) begin
    dout_valid <= delayed_valid;
    dout_frame <= delayed_grid && ring[delayed_epoch];
  end

endmodule
