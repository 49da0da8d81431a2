// Behavioral model of the 32x46 register file: one read and one masked write port.
module fakeregfile_32x46 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [4:0]  raddr_in,
  output logic [45:0] rdata_out,
  input  logic        wen_in,
  input  logic [4:0]  waddr_in,
  input  logic [45:0] wdata_in,
  input  logic [45:0] wmask_in
);

  logic [45:0] memory [32];
  int unsigned writes;
  int unsigned generation;
  logic [45:0] stored;

  initial begin
    writes = 0;
    generation = 0;
    for (int i = 0; i < 32; i++) begin
      memory[i] = 46'({$urandom, $urandom});
    end
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      stored = (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      if (generation != pnc_fault_pkg::generation) begin
        generation = pnc_fault_pkg::generation;
        writes = 0;
      end
      writes = writes + 1;
      if (pnc_fault_pkg::history_flip_period != 0 && writes % pnc_fault_pkg::history_flip_period == 0) begin
        if (wmask_in[22]) begin
          stored[22] ^= 1'b1;
        end else begin
          stored[45] ^= 1'b1;
        end
        pnc_fault_pkg::history_flip_count = pnc_fault_pkg::history_flip_count + 1;
      end
      memory[waddr_in] <= stored;
    end
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

endmodule
