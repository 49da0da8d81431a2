// One subband of a partition: delay line, interpolator and derotator beside one macro.
module pnc_part_slice
  import pnc_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     scan_en,
  input  logic [SYMBOL_WIDTH-1:0]  symbol,          // stage 2
  input  logic                     write_cycle,
  input  logic [7:0]               memory_address,
  input  logic [2*POINT_WIDTH-1:0] point,
  input  logic                     append,
  input  logic                     queue_clear,
  input  logic                     epoch_load,
  input  logic                     epoch_bypass,
  output logic                     mismatch,        // stage 200
  output logic [SYMBOL_WIDTH-1:0]  derotated        // stage 204
);

  logic [SYMBOL_WIDTH-1:0]  delayed_symbol;
  logic [2*POINT_WIDTH-1:0] phasor;

  pnc_part_delay_line u_delay_line (
    .clk            (clk),
    .scan_en        (scan_en),
    .symbol         (symbol),
    .write_cycle    (write_cycle),
    .memory_address (memory_address),
    .delayed_symbol (delayed_symbol),
    .mismatch       (mismatch)
  );

  pnc_part_interpolator u_interpolator (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .point        (point),
    .append       (append),
    .queue_clear  (queue_clear),
    .epoch_load   (epoch_load),
    .epoch_bypass (epoch_bypass),
    .phasor       (phasor)
  );

  pnc_part_derotator u_derotator (
    .clk       (clk),
    .symbol    (delayed_symbol),
    .phasor    (phasor),
    .derotated (derotated)
  );

endmodule
