// Reset synchronizers of both domains and the core reset pipeline to the partitions.
module pnc_stripe_reset import pnc_pkg::*; (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  pclk,
  input  logic                  presetn,
  input  logic                  test_mode,
  output logic                  core_reset_n,
  output logic [PARTITIONS-1:0] part_reset_n,
  output logic                  stream_reset_n,
  output logic                  apb_clk,
  output logic                  apb_reset_n
);

  // CORE DOMAIN
  pnc_reset_sync u_core_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_n)
  );

  // One stage to the partitions, which register it once more. The stream
  // control and the output control take two stages of their own, so that
  // nothing is accepted for the partitions before they leave reset and
  // dout_valid and dout_frame change on the same edges as dout_data.
  logic [PARTITIONS-1:0] part_stage;
  logic                  stream_stage1;
  logic                  stream_stage2;

  always_ff @(posedge clk) begin
    part_stage <= {PARTITIONS{core_reset_n}};
    stream_stage1 <= core_reset_n;
    stream_stage2 <= stream_stage1;
  end

  // In test mode the reset pin reaches every reset directly, so that scan
  // controls it.
  assign part_reset_n = test_mode ? {PARTITIONS{core_reset_n}} : part_stage;
  assign stream_reset_n = test_mode ? core_reset_n : stream_stage2;

  // APB DOMAIN
  pnc_test_clock_mux u_apb_clock (
    .functional_clk (pclk),
    .test_clk       (clk),
    .test_mode      (test_mode),
    .clk_out        (apb_clk)
  );

  pnc_reset_sync u_apb_sync (
    .clk         (apb_clk),
    .reset_in_n  (presetn),
    .test_mode   (test_mode),
    .reset_out_n (apb_reset_n)
  );

endmodule
