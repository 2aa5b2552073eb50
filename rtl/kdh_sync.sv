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

  // Scan drives the reset straight from the port
  assign q = scan_mode ? d : stage2;

endmodule
