// Directed bench: a core reset while a commit's acknowledge crosses, then a COMMIT at each pclk edge after it.
module pnc_commit_reset_tb;

  localparam int SUBBANDS = pnc_pkg::SUBBANDS;
  localparam int DATA_WIDTH = pnc_pkg::DATA_WIDTH;
  localparam int SCAN_CHAINS = pnc_pkg::SCAN_CHAINS;
  localparam int LATENCY = pnc_pkg::LATENCY_CYCLES;
  localparam int EPOCH = pnc_pkg::EPOCH_CYCLES;

  localparam longint PCLK_PERIOD_PS = 10000;
  localparam longint PCLK_FIRST_PS = 4000;
  localparam longint APB_DRIVE_PS = PCLK_PERIOD_PS / 4;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int APB_RESET_CYCLES = 4;
  localparam int PULSE_CYCLES = 4;
  localparam longint DELAY_FIRST_PS = 10000;
  localparam longint DELAY_LAST_PS = 120000;
  localparam int EDGE_FIRST = 1;
  localparam int EDGE_LAST = 10;
  localparam longint PENDING_LIMIT_PS = 2000000;
  localparam longint SETTLE_PS = 200000;
  localparam int STREAM_CYCLES = 80;
  localparam int OUTPUT_MARGIN = 8;
  localparam int REPORT_LIMIT = 10;

  localparam logic [11:0] CONTROL_ADDRESS = 12'h000;
  localparam logic [11:0] COMMIT_ADDRESS = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;

  `include "pnc_top_ports.svh"

  // RUN SETTINGS
  real period_ns = 0.93;
  longint period_ps;
  bit configured = 1'b0;

  // TALLIES
  int trials = 0;
  int failures = 0;
  int refused = 0;
  int accepted = 0;
  int skipped = 0;

  // TIME
  function automatic longint now_ps();
    return longint'($realtime / 1ps);
  endfunction

  task automatic wait_until_ps(longint target);
    longint delta = target - now_ps();
    if (delta > 0) begin
      #(delta * 1ps);
    end
  endtask

  function automatic longint clk_edge_ps(longint index);
    return period_ps - period_ps / 2 + index * period_ps;
  endfunction

  // Index of the first rising clk edge at or after time_ps.
  function automatic longint clk_index_from(longint time_ps);
    longint first = period_ps - period_ps / 2;
    if (time_ps <= first) begin
      return 0;
    end
    return (time_ps - first + period_ps - 1) / period_ps;
  endfunction

  function automatic longint pclk_edge_after(longint time_ps);
    if (time_ps < PCLK_FIRST_PS) begin
      return PCLK_FIRST_PS;
    end
    return PCLK_FIRST_PS + ((time_ps - PCLK_FIRST_PS) / PCLK_PERIOD_PS + 1) * PCLK_PERIOD_PS;
  endfunction

  function automatic string nanoseconds(longint time_ps);
    return $sformatf("%0.2f ns", real'(time_ps) / 1000.0);
  endfunction

  function automatic void note(inout string problems, input string text);
    problems = problems.len() == 0 ? text : {problems, ", ", text};
  endfunction

  // CLOCKS
  initial begin : core_clock
    wait (configured);
    for (longint index = 0; ; index++) begin
      wait_until_ps(clk_edge_ps(index));
      clk = 1'b1;
      wait_until_ps(clk_edge_ps(index) + period_ps / 2);
      clk = 1'b0;
    end
  end

  initial begin : apb_clock
    wait (configured);
    wait_until_ps(PCLK_FIRST_PS);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD_PS / 2 * 1ps) pclk = 1'b0;
      #(PCLK_PERIOD_PS / 2 * 1ps);
    end
  end

  // RESET PULSES
  task automatic pulse_core_reset(longint fall_ps, int cycles);
    wait_until_ps(fall_ps);
    rst_n = 1'b0;
    wait_until_ps(fall_ps + cycles * period_ps);
    rst_n = 1'b1;
  endtask

  task automatic pulse_apb_reset(longint fall_ps, longint rise_ps);
    wait_until_ps(fall_ps);
    presetn = 1'b0;
    wait_until_ps(rise_ps);
    presetn = 1'b1;
  endtask

  // APB MASTER
  // The setup phase is sampled at the pclk edge at setup_ps and the access
  // phase one edge later.
  task automatic apb_transfer(longint setup_ps, bit write, logic [11:0] address, logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    wait_until_ps(setup_ps - PCLK_PERIOD_PS + APB_DRIVE_PS);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : 32'h0;
    wait_until_ps(setup_ps + APB_DRIVE_PS);
    penable = 1'b1;
    wait_until_ps(setup_ps + PCLK_PERIOD_PS - APB_DRIVE_PS);
    read_data = prdata;
    error = pslverr;
    wait_until_ps(setup_ps + PCLK_PERIOD_PS + APB_DRIVE_PS);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
  endtask

  // STREAM
  // Every component lies in -127..127, so that bypass returns it unchanged.
  function automatic logic [DATA_WIDTH-1:0] random_symbols();
    logic [DATA_WIDTH-1:0] value;
    for (int c = 0; c < 2 * SUBBANDS; c++) begin
      value[8*c +: 8] = 8'($urandom_range(254) - 127);
    end
    return value;
  endfunction

  // Inputs change a quarter period after an edge and outputs are read a
  // quarter period before one, as the receiver samples them there.
  task automatic send_stream(bit bypass, inout string problems);
    logic [DATA_WIDTH-1:0] symbols [STREAM_CYCLES];
    longint first = clk_index_from(now_ps() + period_ps);
    longint last = first + STREAM_CYCLES + LATENCY + OUTPUT_MARGIN;
    int missing_valid = 0;
    int extra_valid = 0;
    int missing_frame = 0;
    int extra_frame = 0;
    int nonzero = 0;
    int unknown = 0;
    int changed = 0;
    int unchanged = 0;
    string first_change = "";
    foreach (symbols[i]) begin
      symbols[i] = random_symbols();
    end
    for (longint index = first; index <= last; index++) begin
      int position = int'(index - first);
      int output_position = position - LATENCY;
      bit in_stream = output_position >= 0 && output_position < STREAM_CYCLES;
      bit frame_expected = in_stream && output_position % EPOCH == 0;

      // Drive
      wait_until_ps(clk_edge_ps(index) - period_ps + period_ps / 4);
      din_valid = position < STREAM_CYCLES;
      din_frame = position < STREAM_CYCLES && position % EPOCH == 0;
      din_data = position < STREAM_CYCLES ? symbols[position] : '0;

      // Read
      if (output_position < -OUTPUT_MARGIN) begin
        continue;
      end
      wait_until_ps(clk_edge_ps(index) - period_ps / 4);
      if ($isunknown({dout_valid, dout_frame, dout_data})) begin
        unknown++;
        continue;
      end
      if (in_stream && !dout_valid) missing_valid++;
      if (!in_stream && dout_valid) extra_valid++;
      if (frame_expected && !dout_frame) missing_frame++;
      if (!frame_expected && dout_frame) extra_frame++;
      if (!dout_valid && dout_data != '0) nonzero++;
      if (in_stream && dout_valid) begin
        for (int s = 0; s < SUBBANDS; s++) begin
          if (dout_data[16*s +: 16] == symbols[output_position][16*s +: 16]) begin
            unchanged++;
          end else begin
            changed++;
            if (first_change.len() == 0) begin
              first_change = $sformatf("first at symbol %0d subband %0d, din %04h dout %04h",
                                       output_position, s, symbols[output_position][16*s +: 16], dout_data[16*s +: 16]);
            end
          end
        end
      end
    end

    if (unknown > 0) note(problems, $sformatf("unknown outputs on %0d edges", unknown));
    if (missing_valid > 0) note(problems, $sformatf("dout_valid low for %0d of %0d symbols", missing_valid, STREAM_CYCLES));
    if (extra_valid > 0) note(problems, $sformatf("dout_valid high on %0d edges outside the stream", extra_valid));
    if (missing_frame > 0) note(problems, $sformatf("dout_frame missing for %0d frames", missing_frame));
    if (extra_frame > 0) note(problems, $sformatf("dout_frame high on %0d edges without a frame", extra_frame));
    if (nonzero > 0) note(problems, $sformatf("dout_data not zero on %0d edges with dout_valid low", nonzero));
    if (bypass && changed > 0) begin
      note(problems, $sformatf("%0d of %0d output symbols differ from din_data, %s", changed, changed + unchanged, first_change));
    end
    if (!bypass && changed == 0 && unchanged > 0) begin
      note(problems, "the stream came out unchanged, as in bypass");
    end
  endtask

  // TRIAL
  // rst_n falls delay_ps after presetn rises, and the COMMIT has its setup
  // phase at pclk edge commit_edge after that.
  task automatic run_trial(longint delay_ps, int commit_edge);
    longint start_ps = pclk_edge_after(now_ps() + PCLK_PERIOD_PS);
    longint release_edge_ps = start_ps + APB_RESET_CYCLES * PCLK_PERIOD_PS;
    longint release_ps = release_edge_ps + APB_DRIVE_PS;
    longint first_fall_ps = clk_edge_ps(clk_index_from(start_ps + APB_DRIVE_PS)) + period_ps / 4;
    longint fall_ps = clk_edge_ps(clk_index_from(release_ps + delay_ps - period_ps / 4)) + period_ps / 4;
    longint control_ps = release_edge_ps + 3 * PCLK_PERIOD_PS;
    longint commit_ps = pclk_edge_after(fall_ps) + (commit_edge - 1) * PCLK_PERIOD_PS;
    longint read_ps;
    logic [31:0] read_data;
    logic error;
    logic commit_error;
    logic busy;
    bit pending;
    string problems = "";

    // The CONTROL write holds the bus until its access edge, so a COMMIT
    // before the next edge cannot be sent.
    if (commit_ps < control_ps + 2 * PCLK_PERIOD_PS) begin
      skipped++;
      return;
    end
    trials++;

    // Resets
    fork
      pulse_apb_reset(start_ps + APB_DRIVE_PS, release_ps);
      pulse_core_reset(first_fall_ps, CORE_RESET_CYCLES);
      pulse_core_reset(fall_ps, PULSE_CYCLES);
    join_none

    // Bypass in the shadow registers
    apb_transfer(control_ps, 1'b1, CONTROL_ADDRESS, 32'h1, read_data, error);
    if (error !== 1'b0) note(problems, $sformatf("the CONTROL write gave pslverr %b", error));

    // Commit
    apb_transfer(commit_ps, 1'b1, COMMIT_ADDRESS, 32'h0, read_data, commit_error);
    if (commit_error === 1'b1) begin
      refused++;
    end else if (commit_error === 1'b0) begin
      accepted++;
    end else begin
      note(problems, $sformatf("COMMIT pslverr %b", commit_error));
    end

    // Wait for PENDING
    pending = 1'b1;
    for (read_ps = commit_ps + 2 * PCLK_PERIOD_PS; read_ps - commit_ps <= PENDING_LIMIT_PS; read_ps += 2 * PCLK_PERIOD_PS) begin
      apb_transfer(read_ps, 1'b0, STATUS_ADDRESS, 32'h0, read_data, error);
      if (read_data[0] === 1'b0) begin
        pending = 1'b0;
        break;
      end
    end
    if (pending) note(problems, $sformatf("PENDING still high %s after the COMMIT", nanoseconds(PENDING_LIMIT_PS)));

    // Busy
    apb_transfer(read_ps + 2 * PCLK_PERIOD_PS + SETTLE_PS, 1'b0, STATUS_ADDRESS, 32'h0, read_data, error);
    busy = read_data[1];
    if (commit_error === 1'b1 && busy !== 1'b1) note(problems, $sformatf("BUSY %b after a refused COMMIT", busy));
    if (commit_error === 1'b0 && busy !== 1'b0) note(problems, $sformatf("BUSY %b after an accepted COMMIT", busy));

    send_stream(commit_error === 1'b0, problems);

    if (problems.len() > 0) begin
      failures++;
      if (failures <= REPORT_LIMIT) begin
        $display("ERROR D %s K %0d, COMMIT pslverr %b: %s", nanoseconds(fall_ps - release_ps), commit_edge, commit_error, problems);
      end
    end
  endtask

  // MAIN
  initial begin : main
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = longint'(period_ns * 1000.0);
    if (period_ps < 4 || period_ps > PCLK_PERIOD_PS) begin
      $display("ERROR clk period of %0d ps is out of range", period_ps);
      $display("COMMIT RESET FAIL");
      $finish;
    end
    configured = 1'b1;
    $display("commit reset sweep at clk %0d ps: rst_n falls %s to %s after presetn rises in steps of one clk period, COMMIT at pclk edges %0d to %0d after it",
             period_ps, nanoseconds(DELAY_FIRST_PS), nanoseconds(DELAY_LAST_PS), EDGE_FIRST, EDGE_LAST);

    for (longint delay_ps = DELAY_FIRST_PS; delay_ps <= DELAY_LAST_PS; delay_ps += period_ps) begin
      for (int commit_edge = EDGE_FIRST; commit_edge <= EDGE_LAST; commit_edge++) begin
        run_trial(delay_ps, commit_edge);
      end
    end

    $display("%0d trials, %0d failures, %0d COMMITs refused, %0d accepted, %0d skipped where the COMMIT would meet the CONTROL write",
             trials, failures, refused, accepted, skipped);
    if (failures == 0 && trials > 0 && refused > 0 && accepted > 0) begin
      $display("COMMIT RESET PASS");
    end else begin
      if (refused == 0 || accepted == 0) begin
        $display("ERROR the sweep must see both refused and accepted COMMITs");
      end
      $display("COMMIT RESET FAIL");
    end
    $finish;
  end

endmodule
