// Accepted valid delayed by a fixed count, with the epoch grid counted behind it.
module pnc_stream_delay #(
  parameter int DELAY = 200
) (
  input  logic       clk,
  input  logic       rst_n,      // synchronous, active low
  input  logic       valid_in,   // accepted valid: continuous from its rise; a rise never comes sooner than 208 cycles after a fall
  output logic       valid_out,  // valid_in delayed by DELAY cycles
  output logic       grid_out,   // valid_out high at an epoch's first symbol (every 64th cycle from the delayed rise)
  output logic [1:0] epoch_out   // epoch number mod 4 of the symbol on valid_out, counted from 0 at the delayed rise
);

  // A timer loaded at an edge of valid_in expires DELAY - 1 edges later, and
  // the output changes at the edge after that. DELAY must be 2 or more.
  localparam int TIMER_WIDTH = $clog2(DELAY);
  localparam logic [TIMER_WIDTH-1:0] TIMER_START = TIMER_WIDTH'(DELAY - 2);

  logic                   valid_previous;
  logic                   rise;
  logic                   fall;
  logic                   start_running;
  logic [TIMER_WIDTH-1:0] start_timer;
  logic                   start_expired;
  logic                   stop_running;
  logic [TIMER_WIDTH-1:0] stop_timer;
  logic                   stop_expired;
  logic [5:0]             position;

  // EDGES OF THE INPUT
  assign rise = valid_in && !valid_previous;
  assign fall = !valid_in && valid_previous;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_previous <= 1'b0;
    end else begin
      valid_previous <= valid_in;
    end
  end

  // START TIMER
  assign start_expired = start_running && (start_timer == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_running <= 1'b0;
      start_timer <= '0;
    end else if (rise) begin
      start_running <= 1'b1;
      start_timer <= TIMER_START;
    end else if (start_expired) begin
      start_running <= 1'b0;
    end else if (start_running) begin
      start_timer <= start_timer - 1'b1;
    end
  end

  // STOP TIMER
  // The two timers can run together when a stream is shorter than DELAY.
  assign stop_expired = stop_running && (stop_timer == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stop_running <= 1'b0;
      stop_timer <= '0;
    end else if (fall) begin
      stop_running <= 1'b1;
      stop_timer <= TIMER_START;
    end else if (stop_expired) begin
      stop_running <= 1'b0;
    end else if (stop_running) begin
      stop_timer <= stop_timer - 1'b1;
    end
  end

  // DELAYED VALID AND EPOCH GRID
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_out <= 1'b0;
      grid_out <= 1'b0;
      epoch_out <= '0;
      position <= '0;
    end else if (start_expired) begin
      valid_out <= 1'b1;
      grid_out <= 1'b1;
      epoch_out <= '0;
      position <= '0;
    end else if (stop_expired) begin
      valid_out <= 1'b0;
      grid_out <= 1'b0;
    end else if (valid_out) begin
      grid_out <= (position == 6'd63);
      position <= position + 1'b1;
      if (position == 6'd63) begin
        epoch_out <= epoch_out + 1'b1;
      end
    end
  end

endmodule
