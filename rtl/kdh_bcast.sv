// =============================================================================
// kdh_bcast.sv    Broadcast file of the depthwise outputs
// =============================================================================

module kdh_bcast #(
  parameter int LANES = 64
) (
  input  logic                                clk,
  input  logic                                core_rst,
  input  logic                                scan_en,

  // Depthwise results of one part from every lane
  input  logic                                write_valid,
  input  logic [$clog2(128/LANES)-1:0]        write_part,
  input  logic [8*LANES-1:0]                  write_data,

  // Channel read, one a cycle
  input  logic                                read_valid,
  input  logic [6:0]                          read_channel,
  input  logic [2:0]                          read_tag,
  input  logic                                position_start,

  output logic [8*(LANES/16)-1:0]             data,
  output logic                                valid,
  output logic [2:0]                          tag
);

  localparam int PARTS     = 128 / LANES;
  localparam int PART_BITS = $clog2(PARTS);
  localparam int SLICES    = LANES / 16;

  // ===========================================================================
  // File
  // ===========================================================================

  logic [8*LANES-1:0] file [PARTS];

  for (genvar q = 0; q < PARTS; q++) begin : g_part
    logic               clk_part;
    logic [8*LANES-1:0] entries;

    kdh_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_valid && write_part == q),
      .reset       (core_rst),
      .test_enable (scan_en),
      .gated_clk   (clk_part)
    );

    always_ff @(posedge clk_part) begin
      entries <= write_data;
    end

    assign file[q] = entries;
  end

  // ===========================================================================
  // Read register and broadcast stages
  // ===========================================================================

  logic [7:0] read_data;
  logic [7:0] spread1;
  logic [7:0] spread2 [2];
  logic [7:0] spread3 [SLICES];
  logic [3:0] read_valid_pipe;
  logic [2:0] tag_pipe [4];

  always_ff @(posedge clk) begin
    if (core_rst) begin
      read_valid_pipe <= '0;
    end else begin
      read_valid_pipe <= {read_valid_pipe[2:0], read_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag_pipe[0] <= read_tag;
    tag_pipe[1] <= tag_pipe[0];
    tag_pipe[2] <= tag_pipe[1];
    tag_pipe[3] <= tag_pipe[2];
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      read_data <= file[read_channel[6 -: PART_BITS]][8*read_channel[6-PART_BITS:0] +: 8];
    end
    if (read_valid_pipe[0]) begin
      spread1 <= read_data;
    end
    if (read_valid_pipe[1]) begin
      spread2[0] <= spread1;
      spread2[1] <= spread1;
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    always_ff @(posedge clk) begin
      if (read_valid_pipe[2]) begin
        spread3[s] <= spread2[s * 2 / SLICES];
      end
    end

    assign data[8*s +: 8] = spread3[s];
  end

  assign valid = read_valid_pipe[3];
  assign tag   = tag_pipe[3];

  // ===========================================================================
  // Assertions
  // ===========================================================================

  // Parts written since the current position started
  logic [PARTS-1:0] written;

  always_ff @(posedge clk) begin
    if (core_rst || position_start) begin
      written <= '0;
    end else if (write_valid) begin
      written[write_part] <= 1'b1;
    end
  end

  read_after_write: assert property (
    @(posedge clk) disable iff (core_rst !== 1'b0)
    read_valid |-> written[read_channel[6 -: PART_BITS]]
  ) else $error("broadcast entry %0d read before its write", $sampled(read_channel));

endmodule
