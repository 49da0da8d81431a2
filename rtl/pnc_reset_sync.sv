// Reset synchronizer: asserts at once, releases on the second clock edge.
module pnc_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic stage1;
  logic stage2;
  logic functional_mode;

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // TEST BYPASS
  // In test mode the pin drives the reset, so that scan controls it. The mux
  // is built from kit cells because synthesis gives a mux a consensus term,
  // through which the pin reached every reset in function as well. Here
  // test_mode low holds A2 high, so its case analysis cuts the pin's arc.
  // Both terms stay high while both inputs are high, so a change of
  // test_mode outside reset does not pulse the reset.
  INVx1_ASAP7_75t_L u_mode (
    .A (test_mode),
    .Y (functional_mode)
  );

  OA22x2_ASAP7_75t_L u_bypass (
    .A1 (reset_in_n),
    .A2 (functional_mode),
    .B1 (stage2),
    .B2 (test_mode),
    .Y  (reset_out_n)
  );

endmodule
