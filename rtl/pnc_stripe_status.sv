// Status counters on the core clock and their snapshot crossing to the APB clock.
module pnc_stripe_status import pnc_pkg::*; (
  input  logic                                          clk,
  input  logic                                          core_reset_n,
  input  logic                                          scan_en,
  input  logic [PARTITIONS-1:0][PARITY_COUNT_WIDTH-1:0] parity_counts,
  input  logic [1:0]                                    history_errors,
  input  logic                                          frame_error,
  input  logic                                          rejected_frame,
  input  logic                                          apb_clk,
  input  logic                                          apb_reset_n,
  input  logic [3:0]                                    counter_clear,
  output logic [3:0][COUNTER_WIDTH-1:0]                 counters
);

  localparam int PARITY_SUM_WIDTH = PARITY_COUNT_WIDTH + 2;
  localparam int COUNTER_MAX = (1 << COUNTER_WIDTH) - 1;

  // PARITY COUNT PIPELINE
  // The counts come from all four partitions, so they are registered at the
  // stripe's edges before they are added.
  logic [PARTITIONS-1:0][PARITY_COUNT_WIDTH-1:0] parity_registered;
  logic [PARITY_SUM_WIDTH-1:0]                   parity_sum;

  always_ff @(posedge clk) begin
    parity_registered <= parity_counts;
  end

  always_ff @(posedge clk) begin
    parity_sum <= PARITY_SUM_WIDTH'(parity_registered[0]) + PARITY_SUM_WIDTH'(parity_registered[1])
                + PARITY_SUM_WIDTH'(parity_registered[2]) + PARITY_SUM_WIDTH'(parity_registered[3]);
  end

  // COUNTER CLEAR
  // Each APB pulse is synchronized and its rising edge clears its counter
  // in one cycle. The edge register has no reset, so that a core reset
  // neither starts nor repeats a clear.
  logic [3:0] clear_sync;
  logic [3:0] clear_seen;
  logic [3:0] clear;

  pnc_sync #(.WIDTH(4)) u_clear_sync (
    .clk      (clk),
    .async_in (counter_clear),
    .sync_out (clear_sync)
  );

  always_ff @(posedge clk) begin
    clear_seen <= clear_sync;
  end

  assign clear = clear_sync & ~clear_seen;

  // SATURATING COUNTERS
  // A clear acts as the counter's reset, so an event in its cycle is lost.
  logic [3:0][PARITY_SUM_WIDTH-1:0] increment;
  logic [3:0][COUNTER_WIDTH-1:0]    count;
  logic [3:0][COUNTER_WIDTH-1:0]    count_next;

  assign increment[0] = parity_sum;
  assign increment[1] = PARITY_SUM_WIDTH'(history_errors);
  assign increment[2] = PARITY_SUM_WIDTH'(frame_error);
  assign increment[3] = PARITY_SUM_WIDTH'(rejected_frame);

  // The gate checks wait until core_reset_n has been low. reset_seen takes
  // its start from the declaration, not from a random or all-ones start, and
  // synthesis removes it since only the checks read it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_counter
    logic [COUNTER_WIDTH:0] sum;
    logic                   counter_clk;
    logic                   counter_reset_n;

    assign counter_reset_n = core_reset_n && !clear[n];

    assign sum = {1'b0, count[n]} + (COUNTER_WIDTH + 1)'(increment[n]);
    assign count_next[n] = sum[COUNTER_WIDTH] ? COUNTER_WIDTH'(COUNTER_MAX) : sum[COUNTER_WIDTH-1:0];

    pnc_clock_gate u_gate (
      .clk       (clk),
      .enable    (!counter_reset_n || increment[n] != '0),
      .scan_en   (scan_en),
      .gated_clk (counter_clk)
    );

    // The gate check reads the enable at the cell's pin, so that a fault in
    // the expression above reaches it. A gate that opens in a cycle without
    // an event, a clear or the core reset only reloads the count, which no
    // port shows. An unknown in the reference terms never fires it, but an
    // unknown enable in a quiet cycle does.
    always_ff @(posedge clk) begin
      if (reset_seen) begin
        assert (!(u_gate.u_icg.ENA !== 1'b0 && core_reset_n === 1'b1 && clear[n] === 1'b0
                  && increment[n] === '0));
      end
    end

    always_ff @(posedge counter_clk) begin
      if (!counter_reset_n) begin
        count[n] <= '0;
      end else begin
        count[n] <= count_next[n];
      end
    end
  end

  // SNAPSHOT, CORE SIDE
  // A snapshot takes the counts after this cycle's events. After a core
  // reset the first snapshot waits 64 cycles, longer than the APB side can
  // still act on the request that the reset dropped.
  logic                          request;
  logic                          acknowledge;
  logic                          acknowledge_sync;
  logic [5:0]                    guard;
  logic                          guard_done;
  logic                          take;
  logic                          snapshot_clk;
  logic [3:0][COUNTER_WIDTH-1:0] snapshot;

  pnc_sync u_acknowledge_sync (
    .clk      (clk),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  assign guard_done = (guard == 6'd63);
  assign take = guard_done && !request && !acknowledge_sync;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      guard <= '0;
      request <= 1'b0;
    end else begin
      guard <= guard_done ? guard : guard + 6'd1;
      request <= request ? !acknowledge_sync : take;
    end
  end

  pnc_clock_gate u_snapshot_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= count_next;
  end

  // SNAPSHOT, APB SIDE
  logic request_sync;
  logic copy;
  logic counters_clk;

  pnc_sync u_request_sync (
    .clk      (apb_clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  assign copy = request_sync && !acknowledge;

  always_ff @(posedge apb_clk) begin
    if (!apb_reset_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= acknowledge ? request_sync : copy;
    end
  end

  pnc_clock_gate u_counters_gate (
    .clk       (apb_clk),
    .enable    (!apb_reset_n || copy),
    .scan_en   (scan_en),
    .gated_clk (counters_clk)
  );

  always_ff @(posedge counters_clk) begin
    if (!apb_reset_n) begin
      counters <= '0;
    end else begin
      counters <= snapshot;
    end
  end

endmodule
