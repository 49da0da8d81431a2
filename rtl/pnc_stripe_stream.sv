// Stream control: acceptance, the epoch grid, drain, pass starts and frame events.
module pnc_stripe_stream import pnc_pkg::*; (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       din_valid,
  input  logic       din_frame,
  input  logic       configured,
  input  logic       commit_waiting,
  output logic       accepted_valid,
  output logic       accepted_frame,
  output logic       apply,
  output logic       stream_valid,
  output logic       pass_start,
  output logic       pass_captured,
  output logic [1:0] pass_epoch,
  output logic [1:0] pass_depth,
  output logic       frame_error,
  output logic       rejected_frame
);

  localparam int DRAIN_CYCLES = LATENCY_CYCLES;
  localparam int POSITION_WIDTH = $clog2(EPOCH_CYCLES);
  localparam int DRAIN_WIDTH = $clog2(DRAIN_CYCLES);

  // PIN REGISTERS
  // They have no reset, so that a frame sampled at the first edge with rst_n
  // high is counted although the synchronized reset is still low.
  logic valid_pin;
  logic frame_pin;

  always_ff @(posedge clk) begin
    valid_pin <= din_valid;
    frame_pin <= din_frame;
  end

  // STATE
  logic                      active;
  logic                      draining;
  logic                      at_grid;
  logic [POSITION_WIDTH-1:0] position;
  logic [DRAIN_WIDTH-1:0]    drain_remaining;
  logic                      final_pending;
  logic [1:0]                epoch;
  logic [1:0]                depth;

  logic idle;
  logic ready;
  logic start;
  logic grid_valid;
  logic stream_end;
  logic pass_now;
  logic captured;
  logic drain_done;

  assign idle = !active && !draining;
  assign ready = idle && configured && !commit_waiting;

  // Acceptance reaches the outer partitions in this same cycle, so it is
  // kept to the pin registers and state flops.
  assign start = valid_pin && frame_pin && ready;
  assign accepted_valid = valid_pin && (active || (frame_pin && ready));
  assign accepted_frame = valid_pin && frame_pin && (ready || (active && at_grid));

  // Configuration applies at once in idle, or at a grid edge that is still
  // valid. None applies while this control is in reset, so that after a core
  // reset the copy, and with it the first stream, waits for the partitions.
  assign grid_valid = active && at_grid && valid_pin;
  assign apply = reset_n && commit_waiting && (idle || grid_valid);

  // Passes
  assign stream_end = active && !valid_pin;
  assign captured = start || (grid_valid && frame_pin);
  assign pass_now = start || (active && at_grid) || (draining && final_pending && at_grid);
  assign drain_done = draining && (drain_remaining == DRAIN_WIDTH'(1));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active <= 1'b0;
      draining <= 1'b0;
      final_pending <= 1'b0;
    end else begin
      active <= start || (active && valid_pin);
      draining <= stream_end || (draining && !drain_done);
      final_pending <= !at_grid && (stream_end || final_pending);
    end
  end

  // Position in the epoch of the symbol in the pin register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      position <= '0;
      at_grid <= 1'b0;
    end else if (start) begin
      position <= POSITION_WIDTH'(1);
      at_grid <= 1'b0;
    end else begin
      position <= position + POSITION_WIDTH'(1);
      at_grid <= (position == POSITION_WIDTH'(EPOCH_CYCLES - 1));
    end
  end

  // Drain of one latency after the last valid symbol
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drain_remaining <= '0;
    end else if (stream_end) begin
      drain_remaining <= DRAIN_WIDTH'(DRAIN_CYCLES - 1);
    end else if (draining) begin
      drain_remaining <= drain_remaining - DRAIN_WIDTH'(1);
    end
  end

  // Epoch number of the last pass, modulo 4, and passes since start up to 3
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      epoch <= '0;
      depth <= '0;
    end else if (start) begin
      epoch <= '0;
      depth <= '0;
    end else if (pass_now) begin
      epoch <= epoch + 2'd1;
      depth <= (depth == 2'd3) ? 2'd3 : depth + 2'd1;
    end
  end

  // PASS START
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pass_start <= 1'b0;
      pass_captured <= 1'b0;
      stream_valid <= 1'b0;
    end else begin
      pass_start <= pass_now;
      pass_captured <= captured;
      stream_valid <= accepted_valid;
    end
  end

  assign pass_epoch = epoch;
  assign pass_depth = depth;

  // EVENTS
  logic missing;
  logic misplaced;
  logic refused;

  assign missing = grid_valid && !frame_pin;
  assign misplaced = active && valid_pin && frame_pin && !at_grid;
  assign refused = valid_pin && frame_pin && ((idle && !ready) || draining);

  // The event registers have no reset either. The counters leave reset one
  // edge after them and so take events from the first symbol after release.
  always_ff @(posedge clk) begin
    frame_error <= missing || misplaced;
    rejected_frame <= refused;
  end

  // CHECKS
  // They wait until reset_n has been low, since its two stages hold no reset
  // of their own and start the simulation with any value. reset_seen takes
  // its start from the declaration, and synthesis removes it since only the
  // checks read it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!reset_n || !reset_seen) !(active && draining));
  assert property (@(posedge clk) disable iff (!reset_n || !reset_seen) !(apply && start));

endmodule
