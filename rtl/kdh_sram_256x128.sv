// =============================================================================
// kdh_sram_256x128.sv    Wrapper of the 256x128 SRAM macro
// =============================================================================

module kdh_sram_256x128 (
  input  logic         clk,
  input  logic         scan_mode,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // Macro held idle in scan mode, where shifting must not write it
  logic enable;

  assign enable = ce & ~scan_mode;

  fakeram_256x128 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (enable)
  );

endmodule
