// Pilot history: the last four filtered phasors of every subband, with parity.
module pnc_stripe_history import pnc_pkg::*; (
  input  logic                                      clk,
  input  logic                                      reset_n,
  input  logic                                      scan_en,
  input  logic                                      read_valid,
  input  logic [SUBBAND_WIDTH-1:0]                  read_subband,
  input  logic                                      filtered_valid,
  input  logic [SUBBAND_WIDTH-1:0]                  filtered_subband,
  input  logic [2*FILTERED_WIDTH-1:0]               filtered,
  input  logic                                      captured,
  input  logic                                      returns,
  input  logic [1:0]                                write_slot,
  input  logic [2:0][1:0]                           tap_slots,
  input  logic [3:0]                                used_slots,
  output logic                                      operand_valid,
  output logic [SUBBAND_WIDTH-1:0]                  operand_subband,
  output logic [TIME_TAPS-1:0][2*FILTERED_WIDTH-1:0] operands,
  output logic [1:0]                                history_errors
);

  localparam int VALUE_BITS = 2 * FILTERED_WIDTH;
  localparam int WORD_BITS = VALUE_BITS + 1;
  localparam int ADDRESS_WIDTH = 5;

  function automatic logic pair_of(input logic [SUBBAND_WIDTH-1:0] subband, input logic [SUBBAND_WIDTH-1:0] pair);
    return (subband >> ADDRESS_WIDTH) == pair;
  endfunction

  // SELECT STAGE SIGNALS
  logic [HISTORY_PAIRS-1:0][1:0][2*WORD_BITS-1:0] read_registered;
  logic [3:0][WORD_BITS-1:0]                      slots;
  logic [VALUE_BITS-1:0]                          current;
  logic [WORD_BITS-1:0]                           current_word;

  // MEMORIES
  // Subband s is read at grid edge + 6 + s and written two cycles later,
  // while subband s + 2 is read.
  for (genvar k = 0; k < HISTORY_PAIRS; k++) begin : g_pair
    logic       read_enable;
    logic       read_done;
    logic       write_pair;
    logic       read_clk;
    logic [1:0][2*WORD_BITS-1:0] read_data;
    logic [1:0][2*WORD_BITS-1:0] read_held;

    assign read_registered[k] = read_held;

    assign read_enable = read_valid && pair_of(read_subband, SUBBAND_WIDTH'(k));
    assign write_pair = filtered_valid && pair_of(filtered_subband, SUBBAND_WIDTH'(k));

    for (genvar h = 0; h < 2; h++) begin : g_half
      pnc_rf_32x46 u_memory (
        .clk           (clk),
        .read_enable   (read_enable),
        .read_address  (read_subband[ADDRESS_WIDTH-1:0]),
        .read_data     (read_data[h]),
        .write_enable  (write_pair && write_slot[1] == 1'(h)),
        .write_address (filtered_subband[ADDRESS_WIDTH-1:0]),
        .write_data    ({current_word, current_word}),
        .write_mask    (write_slot[0] ? {{WORD_BITS{1'b1}}, {WORD_BITS{1'b0}}}
                                      : {{WORD_BITS{1'b0}}, {WORD_BITS{1'b1}}})
      );
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        read_done <= 1'b0;
      end else begin
        read_done <= read_enable;
      end
    end

    // Read data goes into a register before any parity or select logic.
    pnc_clock_gate u_read_gate (
      .clk       (clk),
      .enable    (read_done),
      .scan_en   (scan_en),
      .gated_clk (read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_held <= read_data;
    end
  end

  // SLOT SELECT
  // The first memory of a pair holds slots 0 and 1, the second slots 2 and
  // 3. The odd slot is the upper word.
  always_comb begin
    slots = '0;
    for (int k = 0; k < HISTORY_PAIRS; k++) begin
      if (pair_of(filtered_subband, SUBBAND_WIDTH'(k))) begin
        slots[0] = read_registered[k][0][WORD_BITS-1:0];
        slots[1] = read_registered[k][0][2*WORD_BITS-1:WORD_BITS];
        slots[2] = read_registered[k][1][WORD_BITS-1:0];
        slots[3] = read_registered[k][1][2*WORD_BITS-1:WORD_BITS];
      end
    end
  end

  // A pass without a captured pilot repeats the previous epoch.
  assign current = captured ? filtered : slots[tap_slots[2]][VALUE_BITS-1:0];
  assign current_word = {^current, current};

  // TIME PASS OPERANDS
  always_ff @(posedge clk) begin
    operands[0] <= slots[tap_slots[0]][VALUE_BITS-1:0];
    operands[1] <= slots[tap_slots[1]][VALUE_BITS-1:0];
    operands[2] <= slots[tap_slots[2]][VALUE_BITS-1:0];
    operands[3] <= current;
    operand_subband <= filtered_subband;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= filtered_valid && returns;
    end
  end

  // PARITY
  // Only slots written earlier in this stream are checked, once per pass.
  logic [3:0] mismatch;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      mismatch[j] = (^slots[j]) && used_slots[j];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      history_errors <= '0;
    end else if (filtered_valid) begin
      history_errors <= 2'(mismatch[0]) + 2'(mismatch[1]) + 2'(mismatch[2]) + 2'(mismatch[3]);
    end else begin
      history_errors <= '0;
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!reset_n)
    filtered_valid && read_valid |-> filtered_subband != read_subband);
  assert property (@(posedge clk) disable iff (!reset_n) filtered_valid |-> $countones(used_slots) <= 3);

endmodule
