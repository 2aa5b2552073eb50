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
  // Schedule
  // ===========================================================================

  // Steps count from the cycle after the last part is stored. The sum of
  // squares reads four components a step, the root takes a fixed number of
  // steps, and the scaling reads the extremes and then the components again.
  // The store is read for 84 cycles, inside the 128-cycle pass that
  // separates the last part of one centre from the first part of the next.
  localparam logic [6:0] SUM_LAST     = 7'd31;
  localparam logic [6:0] STEP_K       = 7'd35;
  localparam logic [6:0] STEP_SHIFT   = 7'd36;
  localparam logic [6:0] STEP_SEED    = 7'd37;
  localparam logic [6:0] STEP_T       = 7'd38;
  localparam logic [6:0] STEP_V       = 7'd41;
  localparam logic [6:0] STEP_W       = 7'd44;
  localparam logic [6:0] STEP_Y       = 7'd45;
  localparam logic [6:0] STEP_Y1      = 7'd48;
  localparam logic [6:0] STEP_EXTREME = 7'd49;
  localparam logic [6:0] SCALE_FIRST  = 7'd52;
  localparam logic [6:0] SCALE_LAST   = 7'd83;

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
  logic [31:0] pick;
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
  // of the components, so the compressor needs no store of its own.
  always_ff @(posedge clk) begin
    if (extreme_issue)
      pick <= {16'd0, low_value, high_value};
    else
      pick <= components[32*group +: 32];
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

  logic signed [7:0]  value [4];
  logic [14:0]        square [4];
  logic signed [7:0]  group_high;
  logic signed [7:0]  group_low;
  logic               square_valid;
  logic               square_first;
  logic [16:0]        group_sum;
  logic               group_sum_valid;
  logic               group_sum_first;
  logic [21:0]        total;

  function automatic logic signed [7:0] larger(input logic signed [7:0] a, input logic signed [7:0] b);
    larger = (a > b) ? a : b;
  endfunction

  function automatic logic signed [7:0] smaller(input logic signed [7:0] a, input logic signed [7:0] b);
    smaller = (a < b) ? a : b;
  endfunction

  always_comb begin
    for (int lane = 0; lane < 4; lane++)
      value[lane] = pick[8*lane +: 8];
  end

  // Squares and group extremes
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++)
      square[lane] <= 15'(16'(value[lane]) * 16'(value[lane]));

    group_high <= larger(larger(value[0], value[1]), larger(value[2], value[3]));
    group_low  <= smaller(smaller(value[0], value[1]), smaller(value[2], value[3]));
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      square_valid    <= 1'b0;
      square_first    <= 1'b0;
      group_sum_valid <= 1'b0;
      group_sum_first <= 1'b0;
    end else begin
      square_valid    <= pick_flags.sum;
      square_first    <= pick_flags.first;
      group_sum_valid <= square_valid;
      group_sum_first <= square_first;
    end
  end

  // Group sum and running extremes
  always_ff @(posedge clk) begin
    group_sum <= (17'(square[0]) + 17'(square[1])) + (17'(square[2]) + 17'(square[3]));

    if (square_valid) begin
      high_value <= square_first ? group_high : larger(group_high, high_value);
      low_value  <= square_first ? group_low  : smaller(group_low, low_value);
    end
  end

  // Accumulate
  always_ff @(posedge clk) begin
    if (group_sum_valid)
      total <= (group_sum_first ? 22'd0 : total) + 22'(group_sum);
  end

  // ===========================================================================
  // Reciprocal square root
  // ===========================================================================

  logic [3:0]   k;
  logic [15:0]  y0;
  logic [15:0]  u;
  logic [15:0]  w;
  logic [15:0]  y1;
  logic [15:0]  operand_a;
  logic [15:0]  operand_b;
  logic [15:0]  partial [4];
  logic [31:0]  product_sum;
  logic [31:14] product;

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

    if (busy && step == STEP_Y1)
      y1 <= product[30:15];
  end

  // Shared 16x16 multiplier, operands, four 8x8 partial products, sum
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

    partial[0] <= operand_a[7:0]  * operand_b[7:0];
    partial[1] <= operand_a[7:0]  * operand_b[15:8];
    partial[2] <= operand_a[15:8] * operand_b[7:0];
    partial[3] <= operand_a[15:8] * operand_b[15:8];

    product <= product_sum[31:14];
  end

  assign product_sum = 32'(partial[0]) + {8'd0, partial[1], 8'd0} + {8'd0, partial[2], 8'd0} + {partial[3], 16'd0};

  // ===========================================================================
  // Component scaling
  // ===========================================================================

  logic signed [16:0] scale_low  [4];
  logic signed [16:0] scale_high [4];
  logic signed [24:0] scale_sum  [4];
  logic [4:0]         scale_shift;
  group_flags_t       scale_flags1;
  group_flags_t       scale_flags2;

  function automatic logic [7:0] sat8(input logic signed [24:0] operand);
    if (operand > 25'sd127)
      sat8 = 8'h7F;
    else if (operand < -25'sd128)
      sat8 = 8'h80;
    else
      sat8 = operand[7:0];
  endfunction

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      scale_low[lane]  <= value[lane] * $signed({1'b0, y1[7:0]});
      scale_high[lane] <= value[lane] * $signed({1'b0, y1[15:8]});
      scale_sum[lane]  <= 25'(scale_high[lane]) * 25'sd256 + 25'(scale_low[lane]);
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
        norm_data[8*lane +: 8] <= sat8(scale_sum[lane] >>> scale_shift);
      if (scale_flags2.scale && scale_flags2.upper)
        norm_data[32 + 8*lane +: 8] <= sat8(scale_sum[lane] >>> scale_shift);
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

endmodule
