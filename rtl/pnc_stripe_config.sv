// Configuration crossing: hold register on the APB clock, active set on the core clock.
module pnc_stripe_config #(
  parameter int                 WIDTH = 1,
  parameter logic [WIDTH-1:0]   RESET_VALUE = '0
) (
  input  logic             apb_clk,
  input  logic             apb_reset_n,
  input  logic             commit_coming,
  input  logic             commit,
  input  logic [WIDTH-1:0] shadow,
  output logic             pending,
  input  logic             clk,
  input  logic             core_reset_n,
  input  logic             scan_en,
  input  logic             apply,
  output logic             commit_waiting,
  output logic             configured,
  output logic [WIDTH-1:0] active
);

  logic request;
  logic acknowledge;
  logic fetch;

  // APB SIDE
  logic acknowledge_sync;
  logic fetch_sync;
  logic automatic_pending;
  logic handshake_idle;
  logic handshake_pending;
  logic issue_automatic;
  logic issue_commit;
  logic issue_fetch;

  pnc_sync u_acknowledge_sync (
    .clk      (apb_clk),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  pnc_sync u_fetch_sync (
    .clk      (apb_clk),
    .async_in (fetch),
    .sync_out (fetch_sync)
  );

  assign handshake_idle = !request && !acknowledge_sync;
  assign handshake_pending = request || acknowledge_sync || automatic_pending;
  assign issue_automatic = handshake_idle && automatic_pending;
  assign issue_commit = commit && !handshake_pending;
  assign issue_fetch = handshake_idle && fetch_sync && !commit_coming;

  // PENDING covers the fetch from the moment it is seen, also while a
  // handshake that a core reset met runs to its end, so that it stays high
  // from a core reset until the copy is applied. A commit decided before the
  // fetch was seen is still sent, and its request serves both.
  assign pending = handshake_pending || fetch_sync;

  always_ff @(posedge apb_clk) begin
    if (!apb_reset_n) begin
      request <= 1'b0;
      automatic_pending <= 1'b1;
    end else begin
      request <= request ? !acknowledge_sync : (issue_automatic || issue_commit || issue_fetch);
      automatic_pending <= automatic_pending && !issue_automatic;
    end
  end

  // Hold register. It has no reset: the first request after an APB reset
  // loads the reset values into it. It changes only while the handshake is
  // idle, so the core never copies it while it moves.
  logic             hold_clk;
  logic [WIDTH-1:0] hold;

  pnc_clock_gate u_hold_gate (
    .clk       (apb_clk),
    .enable    (issue_automatic || issue_commit),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold <= issue_automatic ? RESET_VALUE : shadow;
  end

  // CORE SIDE
  logic request_sync;

  pnc_sync u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  assign commit_waiting = request_sync && !acknowledge;
  assign configured = !fetch;

  // The acknowledge takes no core reset. It rises only on an apply outside
  // reset and falls only once the request has, so that a core reset neither
  // cuts a phase short nor lets the core apply one request twice. An APB
  // reset clears the request, and the acknowledge follows it.
  always_ff @(posedge clk) begin
    acknowledge <= acknowledge ? request_sync : (apply && core_reset_n);
  end

  // After a core reset the core fetches a fresh copy and refuses streams
  // until it has applied one.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      fetch <= 1'b1;
    end else begin
      fetch <= fetch && !apply;
    end
  end

  // Active set, loaded from the hold register only while the synchronized
  // request stands
  logic active_clk;

  pnc_clock_gate u_active_gate (
    .clk       (clk),
    .enable    (apply || !core_reset_n),
    .scan_en   (scan_en),
    .gated_clk (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (!core_reset_n) begin
      active <= RESET_VALUE;
    end else begin
      active <= hold;
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!core_reset_n) apply |-> commit_waiting);
  assert property (@(posedge apb_clk) disable iff (!apb_reset_n) commit |-> handshake_idle && !automatic_pending);
  assert property (@(posedge apb_clk) disable iff (!apb_reset_n) request && !acknowledge_sync |=> $stable(hold));

endmodule
