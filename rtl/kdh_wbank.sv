// =============================================================================
// kdh_wbank.sv    Pointwise, depthwise, head and scale weight memories
// =============================================================================

module kdh_wbank #(
  parameter int LANES = 64
) (
  input  logic                                clk,
  input  logic                                core_rst,
  input  logic                                scan_en,
  input  logic                                scan_mode,

  // Line writes from the register port
  input  logic                                wr_valid,
  input  logic [8:0]                          wr_line,
  input  logic [511:0]                        wr_data,

  // Reads from the sequencer
  input  logic                                pw_read,
  input  logic [7:0]                          pw_addr,
  input  logic                                pw_upper,
  input  logic                                pair_read,
  input  logic [5:0]                          pair_addr,
  input  logic                                pair_upper,
  input  logic [2:0]                          op_tag,

  // Weight operand to the lanes
  output logic [8*LANES-1:0]                  w_data,
  output logic                                w_valid,
  output logic [2:0]                          w_tag
);

  localparam int SLICES = LANES / 16;

  // ===========================================================================
  // Read control pipeline
  // ===========================================================================

  logic       pw_valid1;
  logic       pw_valid2;
  logic       pw_valid3;
  logic       pair_valid1;
  logic       pair_valid2;
  logic       pair_valid3;
  logic       upper1;
  logic       upper2;
  logic       upper3;
  logic [2:0] tag1;
  logic [2:0] tag2;
  logic [2:0] tag3;
  logic [2:0] tag4;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      pw_valid1   <= 1'b0;
      pw_valid2   <= 1'b0;
      pw_valid3   <= 1'b0;
      pair_valid1 <= 1'b0;
      pair_valid2 <= 1'b0;
      pair_valid3 <= 1'b0;
      w_valid     <= 1'b0;
    end else begin
      pw_valid1   <= pw_read;
      pw_valid2   <= pw_valid1;
      pw_valid3   <= pw_valid2;
      pair_valid1 <= pair_read;
      pair_valid2 <= pair_valid1;
      pair_valid3 <= pair_valid2;
      w_valid     <= pw_valid3 || pair_valid3;
    end
  end

  always_ff @(posedge clk) begin
    upper1 <= pw_read ? pw_upper : pair_upper;
    upper2 <= upper1;
    upper3 <= upper2;
    tag1   <= op_tag;
    tag2   <= tag1;
    tag3   <= tag2;
    tag4   <= tag3;
  end

  assign w_tag = tag4;

  // ===========================================================================
  // Pointwise macros
  // ===========================================================================

  // Macro m holds bytes 16m to 16m+15 of every pointwise line, at the line
  // number. At 32 lanes slice s reads macro s or s+2.
  logic [127:0] pw_rd [4];

  for (genvar m = 0; m < 4; m++) begin : g_pw
    logic         ce;
    logic         we;
    logic [7:0]   addr;
    logic [127:0] rd_out;
    logic         read_enable;
    logic         read1;
    logic         read_data_enable;
    logic         clk_read;

    assign read_enable = pw_read && (SLICES == 4 || pw_upper == 1'(m / 2));

    always_ff @(posedge clk) begin
      if (core_rst) begin
        ce               <= 1'b0;
        we               <= 1'b0;
        read1            <= 1'b0;
        read_data_enable <= 1'b0;
      end else begin
        ce               <= read_enable || (wr_valid && wr_line[8]);
        we               <= wr_valid && wr_line[8];
        read1            <= read_enable;
        read_data_enable <= read1;
      end
    end

    always_ff @(posedge clk) begin
      addr <= wr_valid ? wr_line[7:0] : pw_addr;
    end

    kdh_sram_256x128 u_sram (
      .clk       (clk),
      .scan_mode (scan_mode),
      .ce        (ce),
      .we        (we),
      .addr      (addr),
      .wdata     (wr_data[128*m +: 128]),
      .rdata     (rd_out)
    );

    // The read data has no reset, so the gate stays closed during a reset
    // and its enable comes straight from a register.
    kdh_clock_gate u_gate_read (
      .clk         (clk),
      .enable      (read_data_enable),
      .reset       (1'b0),
      .test_enable (scan_en),
      .gated_clk   (clk_read)
    );

    logic [127:0] read_data;

    always_ff @(posedge clk_read) begin
      read_data <= rd_out;
    end

    assign pw_rd[m] = read_data;
  end

  // ===========================================================================
  // Depthwise, head and scale macros
  // ===========================================================================

  // Word addresses are the line numbers 0 to 47. Macro n holds bytes 32n to
  // 32n+31 of every line.
  logic [511:0] pair_rd;

  for (genvar n = 0; n < 2; n++) begin : g_pair
    logic         ce;
    logic         we;
    logic [5:0]   addr;
    logic [255:0] rd_out;
    logic         read_data_enable;
    logic         clk_read;

    // read_data_enable is a copy of pair_valid2 beside this pair's gate
    always_ff @(posedge clk) begin
      if (core_rst) begin
        ce               <= 1'b0;
        we               <= 1'b0;
        read_data_enable <= 1'b0;
      end else begin
        ce               <= pair_read || (wr_valid && !wr_line[8]);
        we               <= wr_valid && !wr_line[8];
        read_data_enable <= pair_valid1;
      end
    end

    always_ff @(posedge clk) begin
      addr <= wr_valid ? wr_line[5:0] : pair_addr;
    end

    kdh_sram_64x256 u_sram (
      .clk       (clk),
      .scan_mode (scan_mode),
      .ce        (ce),
      .we        (we),
      .addr      (addr),
      .wdata     (wr_data[256*n +: 256]),
      .rdata     (rd_out)
    );

    kdh_clock_gate u_gate_read (
      .clk         (clk),
      .enable      (read_data_enable),
      .reset       (1'b0),
      .test_enable (scan_en),
      .gated_clk   (clk_read)
    );

    logic [255:0] read_data;

    always_ff @(posedge clk_read) begin
      read_data <= rd_out;
    end

    assign pair_rd[256*n +: 256] = read_data;
  end

  // ===========================================================================
  // Slice distribution
  // ===========================================================================

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic [127:0] pw_slice;
    logic [127:0] pair_slice;
    logic [127:0] next;
    logic [127:0] distribute;
    logic         clk_slice;

    always_comb begin
      if (SLICES == 4) begin
        pw_slice   = pw_rd[s];
        pair_slice = pair_rd[128*s +: 128];
      end else begin
        pw_slice   = pw_rd[2*upper3 + s];
        pair_slice = pair_rd[256*upper3 + 128*s +: 128];
      end
      next = pw_valid3 ? pw_slice : pair_slice;
    end

    kdh_clock_gate u_gate (
      .clk         (clk),
      .enable      (pw_valid3 || pair_valid3),
      .reset       (core_rst),
      .test_enable (scan_en),
      .gated_clk   (clk_slice)
    );

    always_ff @(posedge clk_slice) begin
      distribute <= next;
    end

    assign w_data[128*s +: 128] = distribute;
  end

  // ===========================================================================
  // Assertions
  // ===========================================================================

  write_while_idle: assert property (
    @(posedge clk) disable iff (core_rst !== 1'b0)
    wr_valid |-> !pw_read && !pair_read && !pw_valid1 && !pair_valid1
  ) else $error("weight write met a weight read");

endmodule
