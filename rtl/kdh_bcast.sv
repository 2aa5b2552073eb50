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
  input  logic [15:0]                         read_select,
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

  // Channel c is byte c of the file
  logic [1023:0] file;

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

    assign file[8*LANES*q +: 8*LANES] = entries;
  end

  // ===========================================================================
  // Read registers and broadcast stages
  // ===========================================================================

  // The 128:1 read is split over the read register and stage 1. A group of
  // 16 channels is one slice's lanes in one part, so each group register
  // can stand beside the entries it selects from.
  logic [7:0] group_data [8];
  logic [2:0] group_select;
  logic       clk_group;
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

  kdh_clock_gate u_gate_group (
    .clk         (clk),
    .enable      (read_valid),
    .reset       (core_rst),
    .test_enable (scan_en),
    .gated_clk   (clk_group)
  );

  // The sequencer gives the channel within a group one-hot, which keeps a
  // decoder and its fan-out out of this stage.
  logic [7:0] group_next [8];

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_next[g] = '0;
      for (int c = 0; c < 16; c++) begin
        group_next[g] |= file[128*g + 8*c +: 8] & {8{read_select[c]}};
      end
    end
  end

  always_ff @(posedge clk_group) begin
    group_data   <= group_next;
    group_select <= read_channel[6:4];
  end

  always_ff @(posedge clk) begin
    if (read_valid_pipe[0]) begin
      spread1 <= group_data[group_select];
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

  select_matches: assert property (
    @(posedge clk) disable iff (core_rst !== 1'b0)
    read_valid |-> read_select == 16'(1) << read_channel[3:0]
  ) else $error("one-hot select does not match channel %0d", $sampled(read_channel));

  read_after_write: assert property (
    @(posedge clk) disable iff (core_rst !== 1'b0)
    read_valid |-> written[read_channel[6 -: PART_BITS]]
  ) else $error("broadcast entry %0d read before its write", $sampled(read_channel));

endmodule
