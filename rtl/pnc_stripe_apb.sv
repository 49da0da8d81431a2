// APB register file: shadow configuration and its lock, commit, status and counter read-back.
module pnc_stripe_apb import pnc_pkg::*; #(
  parameter int                       CONFIG_BITS = 1,
  parameter logic [CONFIG_BITS-1:0]   CONFIG_RESET = '0
) (
  input  logic                                   apb_clk,
  input  logic                                   apb_reset_n,
  input  logic                                   scan_en,
  input  logic                                   psel,
  input  logic                                   penable,
  input  logic                                   pwrite,
  input  logic [11:0]                            paddr,
  input  logic [31:0]                            pwdata,
  output logic [31:0]                            prdata,
  output logic                                   pready,
  output logic                                   pslverr,
  output logic [CONFIG_BITS-1:0]                 shadow,
  output logic                                   commit_coming,
  output logic                                   commit,
  input  logic                                   pending,
  input  logic [3:0][COUNTER_WIDTH-1:0]          counters,
  output logic [3:0]                             counter_clear
);

  localparam int FREQUENCY_WORDS = COEFFICIENT_SETS * FREQUENCY_TAPS;
  localparam int FREQUENCY_BITS = FREQUENCY_WORDS * COEFFICIENT_WIDTH;
  localparam int TIME_BITS = TIME_TAPS * COEFFICIENT_WIDTH;
  localparam int PILOT_BITS = 2 * SUBBANDS;

  // Word addresses
  localparam logic [9:0] CONTROL_WORD = 10'h000;
  localparam logic [9:0] COMMIT_WORD = 10'h001;
  localparam logic [9:0] STATUS_WORD = 10'h002;
  localparam logic [9:0] PILOT_WORD = 10'h004;
  localparam logic [9:0] FREQUENCY_WORD = 10'h010;
  localparam logic [9:0] TIME_WORD = 10'h030;
  localparam logic [9:0] COUNTER_WORD = 10'h040;
  localparam logic [9:0] COUNTER_CLEAR_WORD = 10'h044;

  logic [9:0] word;
  logic       setup;
  logic       write_access;

  assign word = paddr[11:2];
  assign setup = psel && !penable;
  assign write_access = psel && penable && pwrite;
  assign pready = 1'b1;

  logic register_reset_n;

  assign register_reset_n = apb_reset_n;

  // SHADOW REGISTERS
  logic [FREQUENCY_BITS-1:0] frequency;
  logic [TIME_BITS-1:0]      time_taps;
  logic [PILOT_BITS-1:0]     pilot;
  logic                      bypass;
  logic                      lock;

  assign shadow = {bypass, pilot, time_taps, frequency};

  // Control
  // LOCK is set by a CONTROL write with bit 1 and cleared only by the APB reset.
  logic control_clk;

  pnc_clock_gate u_control_gate (
    .clk       (apb_clk),
    .enable    (!register_reset_n || (write_access && word == CONTROL_WORD)),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!register_reset_n) begin
      bypass <= CONFIG_RESET[CONFIG_BITS-1];
      lock <= 1'b0;
    end else begin
      bypass <= pwdata[0];
      lock <= lock || pwdata[1];
    end
  end

  // Pilot pattern, 16 subbands a register
  for (genvar i = 0; i < PILOT_REGISTERS; i++) begin : g_pilot
    localparam int LOW = 32 * i;
    localparam int BITS = (PILOT_BITS - LOW < 32) ? PILOT_BITS - LOW : 32;
    localparam int BASE = FREQUENCY_BITS + TIME_BITS + LOW;

    logic            pilot_clk;
    logic [BITS-1:0] value;

    assign pilot[LOW +: BITS] = value;

    pnc_clock_gate u_gate (
      .clk       (apb_clk),
      .enable    (!register_reset_n || (write_access && !lock && word == PILOT_WORD + 10'(i))),
      .scan_en   (scan_en),
      .gated_clk (pilot_clk)
    );

    always_ff @(posedge pilot_clk) begin
      if (!register_reset_n) begin
        value <= CONFIG_RESET[BASE +: BITS];
      end else begin
        value <= pwdata[BITS-1:0];
      end
    end
  end

  // Frequency coefficients, set c tap t at word FREQUENCY_WORD + 5c + t
  for (genvar k = 0; k < FREQUENCY_WORDS; k++) begin : g_frequency
    localparam int LOW = COEFFICIENT_WIDTH * k;

    logic                         frequency_clk;
    logic [COEFFICIENT_WIDTH-1:0] value;

    assign frequency[LOW +: COEFFICIENT_WIDTH] = value;

    pnc_clock_gate u_gate (
      .clk       (apb_clk),
      .enable    (!register_reset_n || (write_access && !lock && word == FREQUENCY_WORD + 10'(k))),
      .scan_en   (scan_en),
      .gated_clk (frequency_clk)
    );

    always_ff @(posedge frequency_clk) begin
      if (!register_reset_n) begin
        value <= CONFIG_RESET[LOW +: COEFFICIENT_WIDTH];
      end else begin
        value <= pwdata[COEFFICIENT_WIDTH-1:0];
      end
    end
  end

  // Time coefficients
  for (genvar t = 0; t < TIME_TAPS; t++) begin : g_time
    localparam int LOW = COEFFICIENT_WIDTH * t;

    logic                         time_clk;
    logic [COEFFICIENT_WIDTH-1:0] value;

    assign time_taps[LOW +: COEFFICIENT_WIDTH] = value;

    pnc_clock_gate u_gate (
      .clk       (apb_clk),
      .enable    (!register_reset_n || (write_access && !lock && word == TIME_WORD + 10'(t))),
      .scan_en   (scan_en),
      .gated_clk (time_clk)
    );

    always_ff @(posedge time_clk) begin
      if (!register_reset_n) begin
        value <= CONFIG_RESET[FREQUENCY_BITS + LOW +: COEFFICIENT_WIDTH];
      end else begin
        value <= pwdata[COEFFICIENT_WIDTH-1:0];
      end
    end
  end

  // COMMIT AND STATUS
  // A commit is decided at the setup phase, where pslverr is registered, and
  // sent at the access phase. The crossing holds back a fetch request in
  // between, so the decision still stands when the commit is sent.
  logic commit_setup;
  logic refused;
  logic locked_word;
  logic lock_refused;
  logic busy;
  logic clear_busy;

  assign commit_setup = setup && pwrite && !lock && word == COMMIT_WORD;
  assign commit_coming = commit_setup;
  assign refused = commit_setup && pending;
  assign clear_busy = write_access && word == STATUS_WORD && pwdata[1];

  // Locked writes
  assign locked_word = word == COMMIT_WORD
                    || (word >= PILOT_WORD && word < PILOT_WORD + 10'(PILOT_REGISTERS))
                    || (word >= FREQUENCY_WORD && word < FREQUENCY_WORD + 10'(FREQUENCY_WORDS))
                    || (word >= TIME_WORD && word < TIME_WORD + 10'(TIME_TAPS));
  assign lock_refused = setup && pwrite && lock && locked_word;

  always_ff @(posedge apb_clk) begin
    if (!register_reset_n) begin
      busy <= 1'b0;
      pslverr <= 1'b0;
      commit <= 1'b0;
    end else begin
      busy <= refused || (busy && !clear_busy);
      pslverr <= refused || lock_refused;
      commit <= commit_setup && !pending;
    end
  end

  // COUNTER CLEAR
  // A write holds its bits for one pclk cycle, which the core samples at
  // least ten times. An APB reset ends a pulse without starting one.
  always_ff @(posedge apb_clk) begin
    if (!register_reset_n) begin
      counter_clear <= '0;
    end else begin
      counter_clear <= (write_access && word == COUNTER_CLEAR_WORD) ? pwdata[3:0] : 4'd0;
    end
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (word == CONTROL_WORD) begin
      read_value[1:0] = {lock, bypass};
    end
    if (word == STATUS_WORD) begin
      read_value[1:0] = {busy, pending};
    end
    for (int i = 0; i < PILOT_REGISTERS; i++) begin
      if (word == PILOT_WORD + 10'(i)) begin
        for (int b = 0; b < 32; b++) begin
          if (32 * i + b < PILOT_BITS) begin
            read_value[b] = pilot[32 * i + b];
          end
        end
      end
    end
    for (int k = 0; k < FREQUENCY_WORDS; k++) begin
      if (word == FREQUENCY_WORD + 10'(k)) begin
        read_value[COEFFICIENT_WIDTH-1:0] = frequency[COEFFICIENT_WIDTH * k +: COEFFICIENT_WIDTH];
      end
    end
    for (int t = 0; t < TIME_TAPS; t++) begin
      if (word == TIME_WORD + 10'(t)) begin
        read_value[COEFFICIENT_WIDTH-1:0] = time_taps[COEFFICIENT_WIDTH * t +: COEFFICIENT_WIDTH];
      end
    end
    for (int n = 0; n < 4; n++) begin
      if (word == COUNTER_WORD + 10'(n)) begin
        read_value[COUNTER_WIDTH-1:0] = counters[n];
      end
    end
  end

  // Read data is registered at the setup phase and holds through the access.
  logic read_clk;

  pnc_clock_gate u_read_gate (
    .clk       (apb_clk),
    .enable    (!register_reset_n || setup),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!register_reset_n) begin
      prdata <= '0;
    end else begin
      prdata <= pwrite ? 32'd0 : read_value;
    end
  end

endmodule
