// =============================================================================
// kdh_clock_gate.sv    Integrated clock gate with reset and test enable
// =============================================================================

module kdh_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic test_enable,
  output logic gated_clk
);

  // Open during reset so that synchronous resets reach gated registers
  logic open;

  assign open = enable | reset;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (open),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
