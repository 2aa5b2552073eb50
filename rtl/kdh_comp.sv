// =============================================================================
// kdh_comp.sv    Descriptor compression and descriptor buffer
// =============================================================================

module kdh_comp (
  input  logic          clk,
  input  logic          core_rst,
  input  logic          scan_en,
  input  logic          scan_mode,

  // Normalized components
  input  logic          norm_scale_valid,
  input  logic [7:0]    norm_high,
  input  logic [7:0]    norm_low,
  input  logic          norm_valid,
  input  logic          norm_last,
  input  logic [63:0]   norm_data,

  // Slot of the centre being compressed, and its done report
  input  logic [8:0]    desc_slot_x,
  input  logic          desc_slot_parity,
  output logic          desc_done,
  output logic [7:0]    desc_scale,

  // Read port for the emitter
  input  logic          desc_read,
  input  logic [8:0]    desc_read_x,
  input  logic          desc_read_parity,
  input  logic [1:0]    desc_read_word,
  output logic          desc_read_grant,
  output logic          desc_rdata_valid,
  output logic [127:0]  desc_rdata
);

  import kdh_tables_pkg::*;

  localparam int MACROS = 10;

  // ===========================================================================
  // Scale and reciprocal
  // ===========================================================================

  logic [7:0]  high_magnitude;
  logic [7:0]  low_magnitude;
  logic        magnitude_valid;
  logic [7:0]  scale;
  logic [14:0] reciprocal [4];
  logic [16:0] reciprocal_triple [4];
  logic [8:0]  slot_x;
  logic        slot_parity;

  function automatic logic [7:0] magnitude(input logic [7:0] value);
    magnitude = value[7] ? 8'(-value) : value;
  endfunction

  // Magnitudes, scale, reciprocal and triple take a cycle each. The first
  // beat of components reaches the products five cycles after the extremes.
  always_ff @(posedge clk) begin
    if (norm_scale_valid) begin
      high_magnitude <= magnitude(norm_high);
      low_magnitude  <= magnitude(norm_low);
      slot_x         <= desc_slot_x;
      slot_parity    <= desc_slot_parity;
    end

    if (magnitude_valid)
      scale <= (high_magnitude > low_magnitude) ? high_magnitude : low_magnitude;

    // One copy of the reciprocal and of its triple for each lane of the codes
    for (int lane = 0; lane < 4; lane++) begin
      reciprocal[lane]        <= rcp_lookup(scale);
      reciprocal_triple[lane] <= {1'b0, reciprocal[lane], 1'b0} + 17'(reciprocal[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst)
      magnitude_valid <= 1'b0;
    else
      magnitude_valid <= norm_scale_valid;
  end

  assign desc_scale = scale;

  // ===========================================================================
  // Codes
  // ===========================================================================

  logic [1:0][31:0] code_pair [4];
  logic [23:0]      code_sum [4];
  logic [23:0]      code_carry [4];
  logic [31:0]      upper_half;
  logic             upper_due;
  logic             upper_last;
  logic [31:0]      half;
  logic             half_valid;
  logic             half_last;
  logic             code_valid;
  logic             code_last;
  logic [127:0]     word;
  logic [2:0]       chunk;
  logic [1:0]       word_index;
  logic             word_ready;
  logic             last_word;
  logic             last_write;

  // Three rows to a sum row and a carry row
  function automatic logic [1:0][31:0] add_three(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    add_three[0] = a ^ b ^ c;
    add_three[1] = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // Rows of value * operand for a signed value, in radix 4, modulo 2^32.
  // Each digit picks 0, 1, 2 or 3 times the operand, the triple being held
  // ready. The top digit is signed, and a negative top row is inverted here
  // and completed by adding value[7] at bit 0.
  function automatic logic [3:0][31:0] radix_rows(input logic [7:0] value, input logic [31:0] single,
                                                  input logic [31:0] triple);
    for (int digit = 0; digit < 3; digit++) begin
      case (value[2*digit +: 2])
        2'd0:    radix_rows[digit] = 32'd0;
        2'd1:    radix_rows[digit] = single << (2 * digit);
        2'd2:    radix_rows[digit] = single << (2 * digit + 1);
        default: radix_rows[digit] = triple << (2 * digit);
      endcase
    end

    case (value[7:6])
      2'd0:    radix_rows[3] = 32'd0;
      2'd1:    radix_rows[3] = single << 6;
      2'd2:    radix_rows[3] = ~(single << 7);
      default: radix_rows[3] = ~(single << 6);
    endcase
  endfunction

  // Four rows to two in two levels, carry_in added at bit 0
  function automatic logic [1:0][31:0] add_four(input logic [3:0][31:0] rows, input logic carry_in);
    logic [1:0][31:0] first;

    first       = add_three(rows[0], rows[1], rows[2]);
    first[1][0] = carry_in;
    add_four    = add_three(first[0], first[1], rows[3]);
  endfunction

  function automatic logic [3:0] code(input logic [23:0] sum, input logic [23:0] carry);
    logic signed [23:0] rounded;
    logic signed [11:0] value;

    rounded = sum + carry + 24'd2048;
    value   = 12'(rounded >>> 12);
    if (value > 12'sd7)
      code = 4'h7;
    else if (value < -12'sd8)
      code = 4'h8;
    else
      code = value[3:0];
  endfunction

  // A beat of eight components is coded in two cycles, lower half first.
  // Beats come at most every second cycle. The half is registered so that
  // no select lies ahead of the products.
  always_ff @(posedge clk) begin
    if (norm_valid)
      upper_half <= norm_data[63:32];
    half <= upper_due ? upper_half : norm_data[31:0];
  end

  // n * R in carry-save form modulo 2^24, which holds every product. The
  // rounding add and the clamp follow in the next stage.
  always_comb begin
    for (int lane = 0; lane < 4; lane++)
      code_pair[lane] = add_four(radix_rows(half[8*lane +: 8], 32'(reciprocal[lane]), 32'(reciprocal_triple[lane])),
                                 half[8*lane + 7]);
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      code_sum[lane]   <= code_pair[lane][0][23:0];
      code_carry[lane] <= code_pair[lane][1][23:0];
    end
  end

  // Word assembly, four codes a cycle, component 0 lowest
  logic word_clk;

  kdh_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (code_valid),
    .reset       (core_rst),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    for (int lane = 0; lane < 4; lane++)
      word[112 + 4*lane +: 4] <= code(code_sum[lane], code_carry[lane]);
    word[111:0] <= word[127:16];
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      upper_due  <= 1'b0;
      upper_last <= 1'b0;
      half_valid <= 1'b0;
      half_last  <= 1'b0;
      code_valid <= 1'b0;
      code_last  <= 1'b0;
      chunk      <= '0;
      word_index <= '0;
      word_ready <= 1'b0;
      last_word  <= 1'b0;
    end else begin
      upper_due  <= norm_valid;
      upper_last <= norm_valid && norm_last;
      half_valid <= norm_valid || upper_due;
      half_last  <= upper_due && upper_last;
      code_valid <= half_valid;
      code_last  <= half_last;
      word_ready <= code_valid && chunk == 3'd7;
      last_word  <= code_valid && code_last;

      if (norm_scale_valid) begin
        chunk      <= '0;
        word_index <= '0;
      end else if (code_valid) begin
        chunk <= chunk + 1'b1;
        if (chunk == 3'd7)
          word_index <= word_index + 1'b1;
      end
    end
  end

  // ===========================================================================
  // Descriptor buffer
  // ===========================================================================

  // Word w of slot (x, parity) is word {x[5:0], w} of macro 5*parity + x[8:6]
  function automatic logic [MACROS-1:0] macro_select(input logic parity, input logic [2:0] column_group);
    macro_select = MACROS'(1) << (parity ? 4'd5 + 4'(column_group) : 4'(column_group));
  endfunction

  logic [MACROS-1:0] sram_ce;
  logic              sram_we;
  logic [7:0]        sram_addr;
  logic [127:0]      sram_wdata;
  logic [127:0]      sram_rdata [MACROS];
  logic [MACROS-1:0] read_select;
  logic              read_stage1;
  logic              read_stage2;

  // Descriptor writes take the port, a read waits
  assign desc_read_grant = desc_read && !word_ready;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      sram_ce     <= '0;
      sram_we     <= 1'b0;
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
      last_write  <= 1'b0;
      desc_done   <= 1'b0;
    end else begin
      if (word_ready) begin
        sram_ce <= macro_select(slot_parity, slot_x[8:6]);
        sram_we <= 1'b1;
      end else if (desc_read_grant) begin
        sram_ce <= macro_select(desc_read_parity, desc_read_x[8:6]);
        sram_we <= 1'b0;
      end else begin
        sram_ce <= '0;
        sram_we <= 1'b0;
      end

      read_stage1 <= desc_read_grant;
      read_stage2 <= read_stage1;
      last_write  <= last_word;
      desc_done   <= last_write;
    end
  end

  always_ff @(posedge clk) begin
    if (word_ready)
      sram_addr <= {slot_x[5:0], word_index - 2'd1};
    else if (desc_read_grant)
      sram_addr <= {desc_read_x[5:0], desc_read_word};

    read_select <= sram_ce;
  end

  logic wdata_clk;

  kdh_clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (word_ready),
    .reset       (core_rst),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk)
    sram_wdata <= word;

  for (genvar index = 0; index < MACROS; index++) begin : g_macro
    kdh_sram_256x128 u_sram (
      .clk       (clk),
      .ce        (sram_ce[index]),
      .we        (sram_we),
      .addr      (sram_addr),
      .wdata     (sram_wdata),
      .rdata     (sram_rdata[index]),
      .scan_mode (scan_mode)
    );
  end

  // Read data register
  logic [127:0] selected;

  always_comb begin
    selected = '0;
    for (int index = 0; index < MACROS; index++)
      selected |= sram_rdata[index] & {128{read_select[index]}};
  end

  logic rdata_clk;

  kdh_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (read_stage2),
    .reset       (core_rst),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk)
    desc_rdata <= selected;

  always_ff @(posedge clk) begin
    if (core_rst)
      desc_rdata_valid <= 1'b0;
    else
      desc_rdata_valid <= read_stage2;
  end

  // ===========================================================================
  // Assertions
  // ===========================================================================

`ifndef SYNTHESIS
  // Registers start random in simulation, so the checks wait for the first
  // core reset.
  logic reset_seen;
  logic coding;

  initial
    reset_seen = 1'b0;

  always @(posedge clk) begin
    if (core_rst)
      reset_seen <= 1'b1;

    if (core_rst)
      coding <= 1'b0;
    else if (norm_scale_valid)
      coding <= 1'b1;
    else if (desc_done)
      coding <= 1'b0;
  end

  // The slot, the beat counts and the scale serve one centre at a time
  one_centre: assert property (
    @(posedge clk) disable iff (!reset_seen || core_rst)
    norm_scale_valid |-> !coding
  ) else $error("new centre before the last descriptor was written");

  beat_in_centre: assert property (
    @(posedge clk) disable iff (!reset_seen || core_rst)
    norm_valid |-> coding && !norm_scale_valid
  ) else $error("component beat outside a centre");

  // The triple of the reciprocal is ready four cycles after the extremes
  triple_ready: assert property (
    @(posedge clk) disable iff (!reset_seen || core_rst)
    norm_valid |-> !$past(norm_scale_valid) && !$past(norm_scale_valid, 2) && !$past(norm_scale_valid, 3)
  ) else $error("component beat before the reciprocal was ready");

  beat_spacing: assert property (
    @(posedge clk) disable iff (!reset_seen || core_rst)
    norm_valid |-> !upper_due
  ) else $error("component beats in consecutive cycles");
`endif

endmodule
