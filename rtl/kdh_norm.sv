// =============================================================================
// kdh_norm.sv    Descriptor normalizer, reciprocal square root
// =============================================================================

module kdh_norm #(
  parameter int LANES = 64
) (
  input  logic                          clk,
  input  logic                          core_rst,
  input  logic                          scan_en,
  input  logic                          scan_mode,

  // Pointwise outputs from the lanes
  input  logic                          pw_valid,
  input  logic [$clog2(128/LANES)-1:0]  pw_part,
  input  logic [8*LANES-1:0]            pw_data,

  // Normalized components to the compressor
  output logic                          norm_scale_valid,
  output logic [7:0]                    norm_high,
  output logic [7:0]                    norm_low,
  output logic                          norm_valid,
  output logic                          norm_last,
  output logic [63:0]                   norm_data
);

  import kdh_tables_pkg::*;

  localparam int PARTS     = 128 / LANES;
  localparam int PART_BITS = $clog2(PARTS);

  // ===========================================================================
  // Carry-save arithmetic
  // ===========================================================================

  // Three rows to a sum row and a carry row
  function automatic logic [1:0][31:0] add_three(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    add_three[0] = a ^ b ^ c;
    add_three[1] = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // Eight rows to two in four levels. carry_in is added at bit 0, which is
  // free in the first carry row.
  function automatic logic [1:0][31:0] add_eight(input logic [7:0][31:0] rows, input logic carry_in);
    logic [1:0][31:0] first_a;
    logic [1:0][31:0] first_b;
    logic [1:0][31:0] second_a;
    logic [1:0][31:0] second_b;
    logic [1:0][31:0] third;

    first_a       = add_three(rows[0], rows[1], rows[2]);
    first_b       = add_three(rows[3], rows[4], rows[5]);
    first_a[1][0] = carry_in;
    second_a      = add_three(first_a[0], first_a[1], first_b[0]);
    second_b      = add_three(first_b[1], rows[6], rows[7]);
    third         = add_three(second_a[0], second_a[1], second_b[0]);
    add_eight     = add_three(third[0], third[1], second_b[1]);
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

  // Five rows to two in three levels, carry_in added at bit 0
  function automatic logic [1:0][31:0] add_five(input logic [4:0][31:0] rows, input logic carry_in);
    logic [1:0][31:0] first;
    logic [1:0][31:0] second;

    first       = add_three(rows[0], rows[1], rows[2]);
    first[1][0] = carry_in;
    second      = add_three(first[0], first[1], rows[3]);
    add_five    = add_three(second[0], second[1], rows[4]);
  endfunction

  // Four rows to two in two levels, carry_in added at bit 0
  function automatic logic [1:0][31:0] add_four(input logic [3:0][31:0] rows, input logic carry_in);
    logic [1:0][31:0] first;

    first       = add_three(rows[0], rows[1], rows[2]);
    first[1][0] = carry_in;
    add_four    = add_three(first[0], first[1], rows[3]);
  endfunction

  // ===========================================================================
  // Schedule
  // ===========================================================================

  // Steps count from the cycle after the last part is stored. The sum of
  // squares reads four components a step, the root takes a fixed number of
  // steps, and the scaling reads the extremes and then the components again.
  // The store is read for 87 cycles, inside the 128-cycle pass that
  // separates the last part of one centre from the first part of the next.
  localparam logic [6:0] SUM_LAST     = 7'd31;
  localparam logic [6:0] STEP_K       = 7'd35;
  localparam logic [6:0] STEP_SHIFT   = 7'd36;
  localparam logic [6:0] STEP_SEED    = 7'd37;
  localparam logic [6:0] STEP_T       = 7'd38;
  localparam logic [6:0] STEP_V       = 7'd42;
  localparam logic [6:0] STEP_W       = 7'd46;
  localparam logic [6:0] STEP_Y       = 7'd47;
  localparam logic [6:0] STEP_Y1      = 7'd51;
  localparam logic [6:0] STEP_EXTREME = 7'd52;
  localparam logic [6:0] STEP_TRIPLE  = 7'd52;
  localparam logic [6:0] SCALE_FIRST  = 7'd55;
  localparam logic [6:0] SCALE_LAST   = 7'd86;

  logic       busy;
  logic [6:0] step;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      busy <= 1'b0;
      step <= '0;
    end else if (pw_valid && pw_part == PART_BITS'(PARTS - 1)) begin
      busy <= 1'b1;
      step <= '0;
    end else if (busy) begin
      busy <= step != SCALE_LAST;
      step <= step + 1'b1;
    end
  end

  // ===========================================================================
  // Component store
  // ===========================================================================

  logic [1023:0] components;

  for (genvar part = 0; part < PARTS; part++) begin : g_part
    logic               part_clk;
    logic [8*LANES-1:0] part_store;

    kdh_clock_gate u_gate (
      .clk         (clk),
      .enable      (pw_valid && pw_part == PART_BITS'(part)),
      .reset       (core_rst),
      .test_enable (scan_en),
      .gated_clk   (part_clk)
    );

    always_ff @(posedge part_clk)
      part_store <= pw_data;

    assign components[8*LANES*part +: 8*LANES] = part_store;
  end

  // ===========================================================================
  // Group read
  // ===========================================================================

  logic        sum_issue;
  logic        scale_issue;
  logic        extreme_issue;
  logic [4:0]  group;
  logic [31:0] sum_pick;
  logic [31:0] scale_pick;
  logic [7:0]  high_value;
  logic [7:0]  low_value;

  // Flags that travel with a group
  typedef struct packed {
    logic sum;
    logic first;
    logic extremes;
    logic scale;
    logic upper;
    logic last;
  } group_flags_t;

  group_flags_t pick_flags;

  assign sum_issue     = busy && step <= SUM_LAST;
  assign scale_issue   = busy && step >= SCALE_FIRST;
  assign extreme_issue = busy && step == STEP_EXTREME;
  assign group         = sum_issue ? step[4:0] : 5'(step - SCALE_FIRST);

  // n rises with p, so the compressor's scale max |n| follows from the
  // largest and smallest p alone. These two are scaled first and sent ahead
  // of the components, so the compressor needs no store of its own. The
  // group is held twice to halve the load on each copy.
  always_ff @(posedge clk) begin
    sum_pick <= components[32*group +: 32];
    if (extreme_issue)
      scale_pick <= {16'd0, low_value, high_value};
    else
      scale_pick <= components[32*group +: 32];
  end

  always_ff @(posedge clk) begin
    if (core_rst)
      pick_flags <= '0;
    else
      pick_flags <= '{sum:      sum_issue,
                      first:    sum_issue && step == 7'd0,
                      extremes: extreme_issue,
                      scale:    scale_issue,
                      upper:    group[0],
                      last:     scale_issue && step == SCALE_LAST};
  end

  // ===========================================================================
  // Sum of squares and extremes
  // ===========================================================================

  logic signed [7:0]  sum_value [4];
  logic [4:0][31:0]   square_rows [4];
  logic [1:0][31:0]   square_pair [4];
  logic [7:0][31:0]   group_rows;
  logic [1:0][31:0]   group_pair;
  logic [14:0]        square_sum [4];
  logic [14:0]        square_carry [4];
  logic signed [7:0]  pair_high [2];
  logic signed [7:0]  pair_low [2];
  logic               square_valid;
  logic               square_first;
  logic [16:0]        group_sum;
  logic [16:0]        group_carry;
  logic signed [7:0]  group_high;
  logic signed [7:0]  group_low;
  logic               group_valid;
  logic               group_first;
  logic [21:0]        total;

  function automatic logic signed [7:0] larger(input logic signed [7:0] a, input logic signed [7:0] b);
    larger = (a > b) ? a : b;
  endfunction

  function automatic logic signed [7:0] smaller(input logic signed [7:0] a, input logic signed [7:0] b);
    smaller = (a < b) ? a : b;
  endfunction

  // p^2 = (m + s)^2 = m^2 + 2sm + s, with s the sign of p and m the low
  // seven bits of p inverted when s is set. m^2 is built from the products
  // m[i] m[j], once for i = j and doubled for i < j, so with 2sm no column
  // holds more than five bits. Each bit goes to the lowest row that is free
  // in its column. No bit is negative, so the two rows of a square add up
  // to it without carrying out of 15 bits.
  function automatic logic [4:0][31:0] square_terms(input logic [7:0] value);
    logic [6:0] magnitude;
    int         height [15];

    magnitude    = value[6:0] ^ {7{value[7]}};
    square_terms = '0;
    for (int index = 0; index < 15; index++)
      height[index] = 0;

    for (int i = 0; i < 7; i++) begin
      square_terms[height[2 * i]][2 * i] = magnitude[i];
      height[2 * i]++;
      for (int j = i + 1; j < 7; j++) begin
        square_terms[height[i + j + 1]][i + j + 1] = magnitude[i] & magnitude[j];
        height[i + j + 1]++;
      end
      square_terms[height[i + 1]][i + 1] = value[7] & magnitude[i];
      height[i + 1]++;
    end
  endfunction

  always_comb begin
    for (int lane = 0; lane < 4; lane++)
      sum_value[lane] = sum_pick[8*lane +: 8];
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      square_rows[lane] = square_terms(sum_value[lane]);
      square_pair[lane] = add_five(square_rows[lane], sum_value[lane][7]);
    end
    for (int lane = 0; lane < 4; lane++) begin
      group_rows[2*lane]     = 32'(square_sum[lane]);
      group_rows[2*lane + 1] = 32'(square_carry[lane]);
    end
    group_pair = add_eight(group_rows, 1'b0);
  end

  // Squares and pair extremes
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      square_sum[lane]   <= square_pair[lane][0][14:0];
      square_carry[lane] <= square_pair[lane][1][14:0];
    end

    for (int pair = 0; pair < 2; pair++) begin
      pair_high[pair] <= larger(sum_value[2*pair], sum_value[2*pair + 1]);
      pair_low[pair]  <= smaller(sum_value[2*pair], sum_value[2*pair + 1]);
    end
  end

  // Group sum and group extremes
  always_ff @(posedge clk) begin
    group_sum   <= group_pair[0][16:0];
    group_carry <= group_pair[1][16:0];
    group_high  <= larger(pair_high[0], pair_high[1]);
    group_low   <= smaller(pair_low[0], pair_low[1]);
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      square_valid <= 1'b0;
      square_first <= 1'b0;
      group_valid  <= 1'b0;
      group_first  <= 1'b0;
    end else begin
      square_valid <= pick_flags.sum;
      square_first <= pick_flags.first;
      group_valid  <= square_valid;
      group_first  <= square_first;
    end
  end

  // Accumulate
  always_ff @(posedge clk) begin
    if (group_valid) begin
      total      <= (group_first ? 22'd0 : total) + 22'(group_sum) + 22'(group_carry);
      high_value <= group_first ? group_high : larger(group_high, high_value);
      low_value  <= group_first ? group_low  : smaller(group_low, low_value);
    end
  end

  // ===========================================================================
  // Reciprocal square root
  // ===========================================================================

  logic [3:0]        k;
  logic [15:0]       y0;
  logic [15:0]       u;
  logic [15:0]       w;
  logic [15:0]       y1 [4];
  logic [17:0]       y1_triple [4];
  logic [15:0]       operand_a;
  logic [15:0]       operand_b;
  logic [7:0][31:0]  low_rows;
  logic [7:0][31:0]  high_rows;
  logic [1:0][31:0]  low_pair;
  logic [1:0][31:0]  high_pair;
  logic [23:0]       product_rows [4];
  logic [1:0][31:0]  merge_first;
  logic [1:0][31:0]  merge_second;
  logic [31:0]       product_sum;
  logic [31:0]       product_carry;
  logic [31:14]      product;

  // Largest k with total * 4^k below 2^22
  function automatic logic [3:0] shift_count(input logic [21:0] operand);
    shift_count = 4'd0;
    for (int candidate = 1; candidate <= 10; candidate++)
      if (operand < (22'd1 << (22 - 2 * candidate)))
        shift_count = 4'(candidate);
  endfunction

  always_ff @(posedge clk) begin
    if (busy && step == STEP_K)
      k <= shift_count(total);

    // u holds S' >> 6, and the seed index S' >> 16 is its top six bits
    if (busy && step == STEP_SHIFT)
      u <= 16'((total << {k, 1'b0}) >> 6);

    if (busy && step == STEP_SEED)
      y0 <= rsq_lookup(u[15:10]);

    if (busy && step == STEP_W)
      w <= (product[31:16] < 16'd49152) ? 16'd49152 - product[31:16] : 16'd0;

    // One copy of y1 and of its triple for each lane of the scaling
    if (busy && step == STEP_Y1)
      for (int lane = 0; lane < 4; lane++)
        y1[lane] <= product[30:15];

    if (busy && step == STEP_TRIPLE)
      for (int lane = 0; lane < 4; lane++)
        y1_triple[lane] <= {1'b0, y1[lane], 1'b0} + 18'(y1[lane]);
  end

  // Shared 16x16 multiplier in three stages: each operand byte gives eight
  // rows reduced to two, the four rows are merged to two, then added.
  always_ff @(posedge clk) begin
    if (busy && step == STEP_T) begin
      operand_a <= y0;
      operand_b <= y0;
    end else if (busy && step == STEP_V) begin
      operand_a <= u;
      operand_b <= product[29:14];
    end else if (busy && step == STEP_Y) begin
      operand_a <= y0;
      operand_b <= w;
    end
  end

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      low_rows[index]  = operand_a[index]     ? 32'(operand_b) << index       : 32'd0;
      high_rows[index] = operand_a[index + 8] ? 32'(operand_b) << (index + 8) : 32'd0;
    end
    low_pair  = add_eight(low_rows, 1'b0);
    high_pair = add_eight(high_rows, 1'b0);

    merge_first  = add_three({8'd0, product_rows[0]}, {8'd0, product_rows[1]}, {product_rows[2], 8'd0});
    merge_second = add_three(merge_first[0], merge_first[1], {product_rows[3], 8'd0});
  end

  // The low rows are below 2^24 and the high rows have no bits below 2^8
  always_ff @(posedge clk) begin
    product_rows[0] <= low_pair[0][23:0];
    product_rows[1] <= low_pair[1][23:0];
    product_rows[2] <= high_pair[0][31:8];
    product_rows[3] <= high_pair[1][31:8];
    product_sum     <= merge_second[0];
    product_carry   <= merge_second[1];
    product         <= 18'((product_sum + product_carry) >> 14);
  end

  // ===========================================================================
  // Component scaling
  // ===========================================================================

  logic signed [7:0]  scale_value [4];
  logic [1:0][31:0]   scale_pair [4];
  logic [23:0]        scale_sum [4];
  logic [23:0]        scale_carry [4];
  logic signed [23:0] scaled [4];
  logic [4:0]         scale_shift;
  group_flags_t       scale_flags1;
  group_flags_t       scale_flags2;

  function automatic logic [7:0] sat8(input logic signed [23:0] operand);
    if (operand > 24'sd127)
      sat8 = 8'h7F;
    else if (operand < -24'sd128)
      sat8 = 8'h80;
    else
      sat8 = operand[7:0];
  endfunction

  // p * y1 in carry-save form modulo 2^24, which holds every product
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      scale_value[lane] = scale_pick[8*lane +: 8];
      scale_pair[lane]  = add_four(radix_rows(scale_value[lane], 32'(y1[lane]), 32'(y1_triple[lane])), scale_value[lane][7]);
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      scale_sum[lane]   <= scale_pair[lane][0][23:0];
      scale_carry[lane] <= scale_pair[lane][1][23:0];
      scaled[lane]      <= scale_sum[lane] + scale_carry[lane];
    end

    scale_shift <= 5'd18 - 5'(k);
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      scale_flags1 <= '0;
      scale_flags2 <= '0;
    end else begin
      scale_flags1 <= pick_flags;
      scale_flags2 <= scale_flags1;
    end
  end

  // Shift and saturate. A beat of eight components is built from two groups,
  // lower half first, and sent with the upper half.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (scale_flags2.extremes || (scale_flags2.scale && !scale_flags2.upper))
        norm_data[8*lane +: 8] <= sat8(scaled[lane] >>> scale_shift);
      if (scale_flags2.scale && scale_flags2.upper)
        norm_data[32 + 8*lane +: 8] <= sat8(scaled[lane] >>> scale_shift);
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      norm_scale_valid <= 1'b0;
      norm_valid       <= 1'b0;
      norm_last        <= 1'b0;
    end else begin
      norm_scale_valid <= scale_flags2.extremes;
      norm_valid       <= scale_flags2.scale && scale_flags2.upper;
      norm_last        <= scale_flags2.last;
    end
  end

  assign norm_high = norm_data[7:0];
  assign norm_low  = norm_data[15:8];

  // ===========================================================================
  // Assertions
  // ===========================================================================

`ifndef SYNTHESIS
  localparam int PART_GROUPS = 32 / PARTS;

  // Registers start random in simulation, so the checks wait for the first
  // core reset.
  logic                 reset_seen;
  logic [PART_BITS-1:0] expected_part;

  initial
    reset_seen = 1'b0;

  always @(posedge clk) begin
    if (core_rst)
      reset_seen <= 1'b1;

    if (core_rst)
      expected_part <= '0;
    else if (pw_valid)
      expected_part <= (pw_part == PART_BITS'(PARTS - 1)) ? '0 : pw_part + 1'b1;
  end

  part_order: assert property (
    @(posedge clk) disable iff (!reset_seen || core_rst)
    pw_valid |-> pw_part == expected_part
  ) else $error("part %0d arrived out of order", pw_part);

  // A part may overwrite its share of the store only once the scaling has
  // read that share for the previous centre.
  part_spacing: assert property (
    @(posedge clk) disable iff (!reset_seen || core_rst)
    pw_valid && busy |-> step >= SCALE_FIRST + 7'(PART_GROUPS) * (7'(pw_part) + 7'd1) - 7'd1
  ) else $error("part %0d arrived at step %0d, before the store was read", pw_part, step);
`endif

endmodule
