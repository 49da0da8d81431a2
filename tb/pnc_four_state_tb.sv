// Four-state check that no output of pnc_top is unknown once both resets have acted.
module pnc_four_state_tb;

  localparam int SUBBANDS = pnc_pkg::SUBBANDS;
  localparam int DATA_WIDTH = pnc_pkg::DATA_WIDTH;
  localparam int SCAN_CHAINS = pnc_pkg::SCAN_CHAINS;
  localparam int CHECKED_EDGES = 600;
  localparam int STREAM_EDGES = 200;

  `include "pnc_top_ports.svh"

  int unknowns = 0;
  int valid_outputs = 0;
  bit checking = 1'b0;

  // CLOCKS
  always #0.465ns clk = ~clk;

  initial begin : apb_clock
    #3.17ns;
    forever begin
      pclk = 1'b1;
      #5ns pclk = 1'b0;
      #5ns;
    end
  end

  // APB ACCESS
  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data);
    @(posedge pclk);
    #2.5ns;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : 32'h0;
    @(posedge pclk);
    #2.5ns;
    penable = 1'b1;
    @(posedge pclk);
    #2.5ns;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  // CHECK
  // Outputs are looked at a quarter period before each edge, where the receiver samples them.
  always @(negedge clk) begin
    #0.2325ns;
    if (checking && dout_valid === 1'b1) begin
      valid_outputs++;
    end
    if (checking && $isunknown({dout_valid, dout_frame, dout_data, pready, pslverr, prdata})) begin
      unknowns++;
      if (unknowns <= 10) begin
        $display("ERROR %0.3f ns: unknown output, dout_valid %b dout_frame %b pready %b pslverr %b prdata %h, unknown data subbands %s",
                 $realtime / 1ns, dout_valid, dout_frame, pready, pslverr, prdata, unknown_subbands());
      end
    end
  end

  function automatic string unknown_subbands();
    string text = "";
    for (int s = 0; s < SUBBANDS; s++) begin
      if ($isunknown(dout_data[16*s +: 16])) begin
        text = {text, $sformatf(" %0d", s)};
      end
    end
    return text.len() > 0 ? text : " none";
  endfunction

  // STREAM
  // Both resets fall just after time 0 so that asynchronous flops see an edge.
  initial begin : stream
    #0.1ns;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (8) @(posedge clk);
    #0.2325ns rst_n = 1'b1;
    wait (presetn);
    repeat (200) @(posedge clk);
    for (int i = 0; i < STREAM_EDGES; i++) begin
      #0.2325ns;
      din_valid = 1'b1;
      din_frame = i % 64 == 0;
      for (int s = 0; s < SUBBANDS; s++) begin
        din_data[16*s +: 16] = din_frame ? 16'h4040 : 16'($urandom);
      end
      @(posedge clk);
    end
    #0.2325ns;
    din_valid = 1'b0;
    din_frame = 1'b0;
    din_data = '0;
  end

  // REGISTERS
  initial begin : registers
    repeat (5) @(posedge pclk);
    #2.5ns presetn = 1'b1;
    apb_access(1'b1, 12'h000, 32'h0);
    apb_access(1'b1, 12'h004, 32'h0);
    apb_access(1'b1, 12'h004, 32'h0);
    apb_access(1'b0, 12'h008, 32'h0);
    apb_access(1'b0, 12'h100, 32'h0);
    apb_access(1'b0, 12'h10C, 32'h0);
  end

  // RUN
  initial begin : run
    wait (!rst_n && !presetn);
    wait (rst_n && presetn);
    @(posedge clk);
    checking = 1'b1;
    repeat (CHECKED_EDGES) @(posedge clk);
    $display("%0d edges checked, %0d with dout_valid high, %0d with an unknown output", CHECKED_EDGES, valid_outputs, unknowns);
    // Without a stream at the outputs the data path went unchecked, so that fails too.
    if (unknowns == 0 && valid_outputs > 0) begin
      $display("FOUR STATE PASS");
    end else begin
      $error("unknown outputs or no stream at the outputs");
      $display("FOUR STATE FAIL");
    end
    $finish;
  end

endmodule
