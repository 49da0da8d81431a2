// Reset synchronizers of both domains and the core reset pipeline to the partitions.
module pnc_stripe_reset import pnc_pkg::*; (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  pclk,
  input  logic                  presetn,
  input  logic                  test_mode,
  output logic                  core_reset_n,
  output logic [PARTITIONS-1:0] part_reset_n,
  output logic                  output_reset_n,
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

  // One stage to the partitions, which register it once more. The output
  // control takes a second stage of its own so that dout_valid and
  // dout_frame leave and enter reset on the same edges as dout_data.
  logic [PARTITIONS-1:0] part_stage;
  logic                  output_stage1;
  logic                  output_stage2;

  always_ff @(posedge clk) begin
    part_stage <= {PARTITIONS{core_reset_n}};
    output_stage1 <= core_reset_n;
    output_stage2 <= output_stage1;
  end

  // In test mode the reset pin reaches every reset directly, so that scan
  // controls it.
  assign part_reset_n = test_mode ? {PARTITIONS{core_reset_n}} : part_stage;
  assign output_reset_n = test_mode ? core_reset_n : output_stage2;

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
