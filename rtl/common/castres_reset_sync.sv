// ---------------------------------------------------------------------------
// castres_reset_sync.sv : reset synchronizer with test bypass
// ---------------------------------------------------------------------------

module castres_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1_q;
  logic stage2_q;

  // Assertion is asynchronous and release is synchronous to clk.
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // Scan controls the reset straight from the pin. The bypass is one kit
  // cell, so that synthesis cannot fold it into the reset logic of each
  // register, and case analysis on test_mode stops rst_n at this cell.
  logic test_mode_n;

  INVx1_ASAP7_75t_R u_select_inverter (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x2_ASAP7_75t_R u_bypass (
    .A1 (stage2_q),
    .A2 (test_mode_n),
    .B1 (rst_n_in),
    .B2 (test_mode),
    .Y  (rst_n_out)
  );

endmodule
