// =============================================================================
// kdh_sram_64x256.sv    Wrapper of the 64x256 SRAM macro
// =============================================================================

module kdh_sram_64x256 (
  input  logic         clk,
  input  logic         scan_mode,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  // Macro held idle in scan mode, where shifting must not write it
  logic enable;

  assign enable = ce & ~scan_mode;

  fakeram7_64x256 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (enable)
  );

endmodule
