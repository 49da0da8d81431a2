// Shared control of a partition: delay-line addressing, epoch tracking and the bypass ring.
module pnc_part_control (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       scan_en,
  input  logic       valid_pin,         // stage 1, accepted valid from the pin register
  input  logic       bypass_pin,        // cfg_bypass from the pin register
  output logic       write_cycle,       // the coming edge writes the delay line
  output logic [7:0] memory_address,
  output logic       queue_clear,       // start of a stream, clears the point queues
  output logic       epoch_load,        // the coming edge loads the interpolators (stage 199)
  output logic       epoch_bypass,      // bypass of the epoch that epoch_load starts
  output logic       parity_valid,      // stage 200
  output logic       output_valid       // stage 206, one stage before the output register
);

  // A word read at edge r was written 2 * READ_OFFSET - 1 edges earlier. With
  // the write at n + 3 and the selected symbol at r + 2, or one edge later for
  // the second symbol of a word, every symbol leaves the delay line at n + 200.
  localparam int READ_OFFSET = 98;
  localparam int OUTPUT_STAGE = 206;
  localparam int TRACK_STAGE = 199;

  // DELAY-LINE PHASE AND ADDRESS
  logic [7:0] word_address;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_cycle <= 1'b1;
      word_address <= '0;
      memory_address <= '0;
    end else if (write_cycle) begin
      write_cycle <= 1'b0;
      word_address <= word_address + 1'b1;
      memory_address <= word_address - 8'(READ_OFFSET - 1);
    end else begin
      write_cycle <= 1'b1;
      memory_address <= word_address;
    end
  end

  // INPUT-SIDE EPOCH COUNTER
  logic       valid_previous;
  logic       stream_start;
  logic [5:0] input_position;
  logic [1:0] input_epoch;
  logic       ring_write;

  assign stream_start = valid_pin && !valid_previous;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_previous <= 1'b0;
      input_position <= '0;
      input_epoch <= '0;
      ring_write <= 1'b0;
      queue_clear <= 1'b0;
    end else begin
      valid_previous <= valid_pin;
      ring_write <= valid_pin && (stream_start || input_position == 6'd63);
      queue_clear <= stream_start;
      if (stream_start) begin
        input_position <= '0;
        input_epoch <= '0;
      end else if (valid_pin) begin
        input_position <= input_position + 1'b1;
        if (input_position == 6'd63) begin
          input_epoch <= input_epoch + 1'b1;
        end
      end
    end
  end

  // BYPASS RING
  // Entry e mod 4 is written at G + 3 and read at G + 199, when the
  // interpolators load the epoch. Epoch e + 4 rewrites it at G + 259 while
  // epoch e is still leaving, so only the load takes it.
  logic       ring_clk;
  logic [3:0] bypass_ring;

  pnc_clock_gate u_ring_gate (
    .clk       (clk),
    .enable    (ring_write),
    .scan_en   (scan_en),
    .gated_clk (ring_clk)
  );

  always_ff @(posedge ring_clk) begin
    for (int e = 0; e < 4; e++) begin
      if (input_epoch == 2'(e)) begin
        bypass_ring[e] <= bypass_pin;
      end
    end
  end

  // OUTPUT-SIDE STREAM TRACKING
  logic       track_valid;
  logic       track_grid;
  logic [1:0] track_epoch;

  pnc_stream_delay #(
    .DELAY (TRACK_STAGE - 1)
  ) u_stream_delay (
    .clk       (clk),
    .rst_n     (reset_n),
    .valid_in  (valid_pin),
    .valid_out (track_valid),
    .grid_out  (track_grid),
    .epoch_out (track_epoch)
  );

  assign epoch_load = track_grid;
  assign epoch_bypass = bypass_ring[track_epoch];

  // DELAYED VALID
  // Every stage is cleared by the reset, so the output register loads zero
  // one edge after the reset reaches the partition's flops.
  logic [OUTPUT_STAGE:TRACK_STAGE+1] valid_stage;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[OUTPUT_STAGE-1:TRACK_STAGE+1], track_valid};
    end
  end

  assign parity_valid = valid_stage[200];
  assign output_valid = valid_stage[OUTPUT_STAGE];

endmodule
