// Reset synchronizer: asserts at once, releases on the second clock edge.
module grz_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic first;
  logic second;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= 1'b1;
      second <= first;
    end
  end

  // TEST-MODE BYPASS
  // The pin drives the reset directly in test mode, so scan controls it. The
  // raw pin passes one kit OR cell, whose output is 1 whenever test_mode is
  // 0, so in functional mode it ends at a constant and reaches nothing past
  // the synchronizer. Written as a plain multiplexer, synthesis mapped it to
  // OA222 in consensus form, in which the raw pin stays live with test_mode
  // at 0 (signoff crossings, reset entry, run full-2).
  logic test_mode_n;
  logic bypass_n;

  assign test_mode_n = ~test_mode;

  OR2x2_ASAP7_75t_R u_bypass_gate (
    .A (rst_in_n),
    .B (test_mode_n),
    .Y (bypass_n)
  );

  assign rst_out_n = bypass_n && (second || test_mode);

endmodule
