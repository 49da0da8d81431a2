// Return of surface points: one register set per partition at the stripe's edges.
module pnc_stripe_return import pnc_pkg::*; (
  input  logic                                                  clk,
  input  logic                                                  reset_n,
  input  logic                                                  scan_en,
  input  logic                                                  point_valid,
  input  logic [SUBBAND_WIDTH-1:0]                              point_subband,
  input  logic [2*POINT_WIDTH-1:0]                              point,
  output logic [PARTITIONS-1:0][2*POINT_WIDTH-1:0]              srf_point,
  output logic [PARTITIONS-1:0][SUBBAND_INDEX_WIDTH-1:0]        srf_index,
  output logic [PARTITIONS-1:0]                                 srf_valid
);

  // PARTITION OF THE SUBBAND
  logic [PARTITIONS-1:0]          selected;
  logic [SUBBAND_INDEX_WIDTH-1:0] index;

  always_comb begin
    selected = '0;
    index = point_subband[SUBBAND_INDEX_WIDTH-1:0];
    for (int p = 0; p < PARTITIONS; p++) begin
      if (point_subband >= SUBBAND_WIDTH'(p * SUBBANDS_PER_PART)) begin
        selected = '0;
        selected[p] = point_valid;
        index = SUBBAND_INDEX_WIDTH'(point_subband - SUBBAND_WIDTH'(p * SUBBANDS_PER_PART));
      end
    end
  end

  // EDGE REGISTERS
  // The outer partitions' nets cross the inner partitions, so each
  // partition has its own registers and every hop is register to register.
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_partition
    logic                           point_clk;
    logic [2*POINT_WIDTH-1:0]       point_held;
    logic [SUBBAND_INDEX_WIDTH-1:0] index_held;

    assign srf_point[p] = point_held;
    assign srf_index[p] = index_held;

    pnc_clock_gate u_gate (
      .clk       (clk),
      .enable    (selected[p]),
      .scan_en   (scan_en),
      .gated_clk (point_clk)
    );

    always_ff @(posedge point_clk) begin
      point_held <= point;
      index_held <= index;
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        srf_valid[p] <= 1'b0;
      end else begin
        srf_valid[p] <= selected[p];
      end
    end
  end

endmodule
