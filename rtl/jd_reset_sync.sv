// ============================================================================
// jd_reset_sync.sv: reset synchronizer with test bypass
// ============================================================================

module jd_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic sync1_q;
  logic sync2_q;

  // Assert at once, release on the second clock edge
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      sync1_q <= 1'b0;
      sync2_q <= 1'b0;
    end else begin
      sync1_q <= 1'b1;
      sync2_q <= sync1_q;
    end
  end

  // In test mode the reset port drives the flops directly, so scan controls every reset.
  assign rst_out_n = test_mode ? rst_in_n : sync2_q;

endmodule
