// =============================================================================
// kdh_sync.sv    Two-stage reset synchronizer with scan bypass
// =============================================================================

module kdh_sync (
  input  logic clk,
  input  logic scan_mode,
  input  logic d,
  output logic q,
  output logic q_early
);

  // The second stage samples on the falling edge, so the port handshake
  // outputs (q_early) fall at the rising edge at which the domain enters
  // reset. The domain's reset is that stage retimed to the rising edge.
  logic stage1;
  logic stage2;
  logic aligned;

  always_ff @(posedge clk)
    stage1 <= d;

  always_ff @(negedge clk)
    stage2 <= stage1;

  always_ff @(posedge clk)
    aligned <= stage2;

  assign q_early = stage2;

  // Scan drives the reset straight from the port. The bypass is built from
  // kit cells that synthesis and layout keep as they are: merged into the
  // reset logic, the port would reach every reset register past the case
  // analysis on scan_mode.
  logic scan_mode_n;

  INVx1_ASAP7_75t_R u_bypass_select (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (d),
    .A2 (scan_mode),
    .B1 (aligned),
    .B2 (scan_mode_n),
    .Y  (q)
  );

endmodule
