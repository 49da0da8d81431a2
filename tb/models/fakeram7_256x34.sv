// Behavioral model of the 256x34 single-port macro, with random start contents.
module fakeram7_256x34 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [33:0] wd_in,
  output logic [33:0] rd_out
);

  logic [33:0] memory [256];
  int unsigned writes;
  int unsigned generation;
  logic [33:0] stored;

  initial begin
    writes = 0;
    generation = 0;
    for (int i = 0; i < 256; i++) begin
      memory[i] = 34'({$urandom, $urandom});
    end
  end

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        stored = wd_in;
        if (generation != pnc_fault_pkg::generation) begin
          generation = pnc_fault_pkg::generation;
          writes = 0;
        end
        writes = writes + 1;
        if (pnc_fault_pkg::delay_line_flip_period != 0 && writes % pnc_fault_pkg::delay_line_flip_period == 0) begin
          stored[(writes / pnc_fault_pkg::delay_line_flip_period) % 2 == 0 ? 16 : 33] ^= 1'b1;
          pnc_fault_pkg::delay_line_flip_count = pnc_fault_pkg::delay_line_flip_count + 1;
        end
        memory[addr_in] <= stored;
      end
      rd_out <= memory[addr_in];
    end
  end

endmodule
