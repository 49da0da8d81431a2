// Linear interpolation of one subband's phasor between surface points.
module pnc_part_interpolator
  import pnc_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     scan_en,
  input  logic [2*POINT_WIDTH-1:0] point,        // from the srf pin register
  input  logic                     append,       // point is this subband's
  input  logic                     queue_clear,
  input  logic                     epoch_load,   // the coming edge starts an epoch at stage 200
  input  logic                     epoch_bypass, // bypass of that epoch
  output logic [2*POINT_WIDTH-1:0] phasor        // stage 200, P_I in the upper half
);

  localparam int SLOPE_WIDTH = POINT_WIDTH + 1;
  localparam int ACCUMULATOR_WIDTH = POINT_WIDTH + 6;

  // Bypass holds the phasor (1024, 0), which returns every symbol unchanged.
  localparam logic [POINT_WIDTH-1:0] UNIT = POINT_WIDTH'(1024);
  localparam logic [5:0] HALF = 6'd32;

  // POINT QUEUE
  logic [1:0]               count;
  logic                     shift;
  logic [2*POINT_WIDTH-1:0] next_point;
  logic [2*POINT_WIDTH-1:0] pending_point;
  logic                     next_enable;
  logic                     pending_enable;
  logic                     next_clk;
  logic                     pending_clk;

  assign shift = epoch_load && (count == 2'd2);
  assign next_enable = (append && count == 2'd0) || shift;
  assign pending_enable = append && count != 2'd0;

  always_ff @(posedge clk) begin
    if (!reset_n || queue_clear) begin
      count <= '0;
    end else if (append && !shift && count != 2'd2) begin
      count <= count + 1'b1;
    end else if (shift && !append) begin
      count <= 2'd1;
    end
  end

  pnc_clock_gate u_next_gate (
    .clk       (clk),
    .enable    (next_enable),
    .scan_en   (scan_en),
    .gated_clk (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_point <= shift ? pending_point : point;
  end

  pnc_clock_gate u_pending_gate (
    .clk       (clk),
    .enable    (pending_enable),
    .scan_en   (scan_en),
    .gated_clk (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_point <= point;
  end

  // QUEUE CHECKS
  // The partition's reset arrives through registers, so for the first edges
  // the queue holds its start state. The checks wait until reset_n has been
  // low. reset_seen takes its start from the declaration, not from a random
  // or all-ones start, and synthesis removes it since only the checks read it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && reset_n && !queue_clear) begin
      assert (!(append && count == 2'd2 && !shift));
      assert (!(epoch_load && count == 2'd0));
    end
  end

  // SLOPE
  // A single queued point is the last of the stream and is held flat.
  // Bypass holds its unit phasor flat too.
  logic                          slope_clk;
  logic signed [SLOPE_WIDTH-1:0] slope_in_phase;
  logic signed [SLOPE_WIDTH-1:0] slope_quadrature;

  pnc_clock_gate u_slope_gate (
    .clk       (clk),
    .enable    (epoch_load),
    .scan_en   (scan_en),
    .gated_clk (slope_clk)
  );

  always_ff @(posedge slope_clk) begin
    if (count == 2'd2 && !epoch_bypass) begin
      slope_in_phase <= $signed({pending_point[2*POINT_WIDTH-1], pending_point[2*POINT_WIDTH-1:POINT_WIDTH]}) - $signed({next_point[2*POINT_WIDTH-1], next_point[2*POINT_WIDTH-1:POINT_WIDTH]});
      slope_quadrature <= $signed({pending_point[POINT_WIDTH-1], pending_point[POINT_WIDTH-1:0]}) - $signed({next_point[POINT_WIDTH-1], next_point[POINT_WIDTH-1:0]});
    end else begin
      slope_in_phase <= '0;
      slope_quadrature <= '0;
    end
  end

  // ACCUMULATORS AT STAGE 200
  // They hold 64 times the phasor plus one half and add the slope once a
  // symbol, so that their upper bits are the phasor rounded half up.
  logic signed [ACCUMULATOR_WIDTH-1:0] accumulator_in_phase;
  logic signed [ACCUMULATOR_WIDTH-1:0] accumulator_quadrature;

  always_ff @(posedge clk) begin
    if (epoch_load && epoch_bypass) begin
      accumulator_in_phase <= {UNIT, HALF};
      accumulator_quadrature <= {POINT_WIDTH'(0), HALF};
    end else if (epoch_load) begin
      accumulator_in_phase <= {next_point[2*POINT_WIDTH-1:POINT_WIDTH], HALF};
      accumulator_quadrature <= {next_point[POINT_WIDTH-1:0], HALF};
    end else begin
      accumulator_in_phase <= accumulator_in_phase + ACCUMULATOR_WIDTH'(slope_in_phase);
      accumulator_quadrature <= accumulator_quadrature + ACCUMULATOR_WIDTH'(slope_quadrature);
    end
  end

  assign phasor = {accumulator_in_phase[ACCUMULATOR_WIDTH-1:6], accumulator_quadrature[ACCUMULATOR_WIDTH-1:6]};

endmodule
