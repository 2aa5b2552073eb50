// =============================================================================
// kdh_sync.sv    Two-stage reset synchronizer with scan bypass
// =============================================================================

module kdh_sync (
  input  logic clk,
  input  logic scan_mode,
  input  logic d,
  output logic q
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= d;
    stage2 <= stage1;
  end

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
    .B1 (stage2),
    .B2 (scan_mode_n),
    .Y  (q)
  );

endmodule
