// =============================================================================
// kdh_lane.sv    One INT8 multiply-accumulate lane
// =============================================================================

module kdh_lane #(
  parameter int PARTS = 2
) (
  // Gated clocks, one for each register group
  input  logic                             clk_operand,
  input  logic                             clk_product,
  input  logic                             clk_acc,
  input  logic                             clk_rq_acc,
  input  logic                             clk_rq_digit,
  input  logic                             clk_rq_product,
  input  logic                             clk_rq_shift,
  input  logic                             clk_rq_result,
  input  logic [PARTS-2:0]                 clk_own,
  input  logic                             clk_mult,
  input  logic                             clk_shift,

  // Operand selection
  input  logic [1:0]                       a_select,
  input  logic [$clog2(PARTS)-1:0]         own_part,
  input  logic [7:0]                       feature,
  input  logic [7:0]                       broadcast,
  input  logic [7:0]                       weight,

  // Accumulate, requantizer and scale controls
  input  logic                             first,
  input  logic [3:0]                       next_digit,
  input  logic                             mult_load,
  input  logic                             shift_load,

  output logic [15:0]                      product,
  output logic [7:0]                       result
);

  localparam logic [1:0] A_FEATURE   = 2'd0;
  localparam logic [1:0] A_BROADCAST = 2'd1;

  localparam int SCALES = 2 * PARTS;

  function automatic logic [15:0] csa16_sum(logic [15:0] a, logic [15:0] b, logic [15:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [15:0] csa16_carry(logic [15:0] a, logic [15:0] b, logic [15:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // ===========================================================================
  // Scales and own pointwise outputs
  // ===========================================================================

  // Multipliers and shifts sit in two rings in the order of the requantizer
  // passes of a position (depthwise parts, then pointwise parts). A ring
  // turns by one after each pass has used its entry 0, so the scale in use
  // needs no select. Loading shifts the new value in at the far end.
  logic [7:0] mult_ring  [SCALES];
  logic [4:0] shift_ring [SCALES];

  always_ff @(posedge clk_mult) begin
    for (int k = 0; k < SCALES - 1; k++) begin
      mult_ring[k] <= mult_ring[k+1];
    end
    mult_ring[SCALES-1] <= mult_load ? weight : mult_ring[0];
  end

  always_ff @(posedge clk_shift) begin
    for (int k = 0; k < SCALES - 1; k++) begin
      shift_ring[k] <= shift_ring[k+1];
    end
    shift_ring[SCALES-1] <= shift_load ? weight[4:0] : shift_ring[0];
  end

  // The last part stays in the result register until the heads have read it
  logic [7:0] own [PARTS];

  for (genvar q = 0; q < PARTS - 1; q++) begin : g_part
    logic [7:0] own_q;

    always_ff @(posedge clk_own[q]) begin
      own_q <= result;
    end

    assign own[q] = own_q;
  end

  assign own[PARTS-1] = result;

  // ===========================================================================
  // Operands
  // ===========================================================================

  logic [7:0] operand_a;
  logic [7:0] operand_b;
  logic [7:0] next_a;

  always_comb begin
    case (a_select)
      A_FEATURE:   next_a = feature;
      A_BROADCAST: next_a = broadcast;
      default:     next_a = own[own_part];
    endcase
  end

  always_ff @(posedge clk_operand) begin
    operand_a <= next_a;
    operand_b <= weight;
  end

  // ===========================================================================
  // Multiplier to carry-save form
  // ===========================================================================

  // Baugh-Wooley rows with an added 2^8 sum to the product plus 2^15. All
  // rows are positive and their sum stays below 2^16, which keeps every
  // carry inside the 16-bit vectors.
  logic [15:0] row [9];

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      row[i] = 16'({operand_a[6:0] & {7{operand_b[i]}}}) << i;
    end
    row[0][14] = operand_a[7] & operand_b[7];
    row[1][8]  = 1'b1;
    row[7]     = {2'b00, ~(operand_b[6:0] & {7{operand_a[7]}}), 7'b0};
    row[8]     = {2'b00, ~(operand_a[6:0] & {7{operand_b[7]}}), 7'b0};
  end

  logic [15:0] sum1 [3];
  logic [15:0] carry1 [3];
  logic [15:0] sum2 [2];
  logic [15:0] carry2 [2];
  logic [15:0] sum3;
  logic [15:0] carry3;
  logic [15:0] sum4;
  logic [15:0] carry4;

  always_comb begin
    for (int g = 0; g < 3; g++) begin
      sum1[g]   = csa16_sum(row[3*g], row[3*g+1], row[3*g+2]);
      carry1[g] = csa16_carry(row[3*g], row[3*g+1], row[3*g+2]);
    end
    sum2[0]   = csa16_sum(sum1[0], carry1[0], sum1[1]);
    carry2[0] = csa16_carry(sum1[0], carry1[0], sum1[1]);
    sum2[1]   = csa16_sum(carry1[1], sum1[2], carry1[2]);
    carry2[1] = csa16_carry(carry1[1], sum1[2], carry1[2]);
    sum3      = csa16_sum(sum2[0], carry2[0], sum2[1]);
    carry3    = csa16_carry(sum2[0], carry2[0], sum2[1]);
    sum4      = csa16_sum(sum3, carry3, carry2[1]);
    carry4    = csa16_carry(sum3, carry3, carry2[1]);
  end

  // The five low carry bits are zero by the row offsets
  logic [15:0] partial_sum;
  logic [15:5] partial_carry;
  logic        acc_load;

  // A copy of the first-product flag in every lane keeps its fan-out out of
  // the accumulate loop
  always_ff @(posedge clk_product) begin
    partial_sum   <= sum4;
    partial_carry <= carry4[15:5];
    acc_load      <= first;
  end

  // ===========================================================================
  // Accumulator
  // ===========================================================================

  // The bias of 2^15 is removed by inverting the top bit of the sum row and
  // sign-extending it, at no cost in adders.
  logic [23:0] acc;
  logic [23:0] acc_base;
  logic [23:0] addend_sum;
  logic [23:0] addend_carry;
  logic [23:0] row_sum;
  logic [23:0] row_carry;
  logic [23:0] acc_next;

  always_comb begin
    acc_base     = acc_load ? 24'd0 : acc;
    addend_sum   = {{9{~partial_sum[15]}}, partial_sum[14:0]};
    addend_carry = {8'd0, partial_carry, 5'd0};
    row_sum      = acc_base ^ addend_sum ^ addend_carry;
    row_carry    = {((acc_base[22:0] & addend_sum[22:0]) | (acc_base[22:0] & addend_carry[22:0]) | (addend_sum[22:0] & addend_carry[22:0])), 1'b0};
    acc_next     = row_sum + row_carry;
  end

  always_ff @(posedge clk_acc) begin
    acc <= acc_next;
  end

  assign product = acc[15:0];

  // ===========================================================================
  // Requantizer: digit-serial multiply, shift, saturate
  // ===========================================================================

  // The last sum of a pass is copied from the accumulator adder at the edge
  // that the accumulator takes it. The first digit then starts from a
  // register, and the next pass can load the accumulator behind it.
  logic [22:0] rq_acc;

  always_ff @(posedge clk_rq_acc) begin
    rq_acc <= acc_next[22:0];
  end

`ifndef SYNTHESIS
  // A sum of 128 products of two INT8 values is at most 2^21 in magnitude,
  // which keeps every product of the requantizer inside 31 bits. A sum of
  // unknown weights, in a four-state run before any load, is not judged.
  always_ff @(posedge clk_rq_acc) begin
    if (!$isunknown(acc_next)) begin
      sum_bound: assert ($signed(acc_next) <= 24'sd2097152 && $signed(acc_next) >= -24'sd2097152)
        else $error("requantizer sum %0d outside +/-2^21", $signed(acc_next));
    end
  end
`endif

  // Radix-4 digits of the multiplier, most significant first, recoded one
  // cycle ahead. Each lane registers its own first-cycle flags, so that their
  // fan-out stays off the multiplier path.
  logic [2:0] next_bits;
  logic       digit_one;
  logic       digit_two;
  logic       digit_negative;
  logic       digit_fold;
  logic       digit_keep;

  always_comb begin
    next_bits = (mult_ring[0][7:5] & {3{next_digit[3]}})
              | (mult_ring[0][5:3] & {3{next_digit[2]}})
              | (mult_ring[0][3:1] & {3{next_digit[1]}})
              | ({mult_ring[0][1:0], 1'b0} & {3{next_digit[0]}});
  end

  always_ff @(posedge clk_rq_digit) begin
    digit_one      <= next_bits[1] ^ next_bits[0];
    digit_two      <= (next_bits[2] && !next_bits[1] && !next_bits[0]) || (!next_bits[2] && next_bits[1] && next_bits[0]);
    digit_negative <= next_bits[2] && !(next_bits[1] && next_bits[0]);
    digit_fold     <= next_digit[3] && mult_ring[0][7];
    digit_keep     <= !next_digit[3];
  end

  // A negative digit adds the complement of its multiple, and its carry in
  // takes bit 0 of the shifted product, which is always zero. In the first
  // cycle the unsigned top bit of the multiplier, four times the weight of
  // the first digit, stands in for the shifted product.
  logic [24:0] multiple;
  logic [24:0] digit_row;
  logic [28:0] upper;
  logic [30:0] rq_product;

  always_comb begin
    multiple  = {{2{rq_acc[22]}}, rq_acc};
    digit_row = ((multiple & {25{digit_one}}) | ({multiple[23:0], 1'b0} & {25{digit_two}})) ^ {25{digit_negative}};
    upper     = ({{6{rq_acc[22]}}, rq_acc} & {29{digit_fold}}) | (rq_product[28:0] & {29{digit_keep}});
  end

  always_ff @(posedge clk_rq_product) begin
    rq_product <= {upper, 1'b0, digit_negative} + {{6{digit_row[24]}}, digit_row};
  end

  // Shift stage, kept short for guard and sticky bits of a rounding mode
  logic [30:0] rq_shifted;

  always_ff @(posedge clk_rq_shift) begin
    rq_shifted <= $signed(rq_product) >>> shift_ring[0];
  end

  // Saturation only
  logic       in_range;
  logic [7:0] saturated;

  always_comb begin
    in_range  = (rq_shifted[30:7] == '0) || (rq_shifted[30:7] == '1);
    saturated = in_range ? rq_shifted[7:0] : {rq_shifted[30], {7{~rq_shifted[30]}}};
  end

  always_ff @(posedge clk_rq_result) begin
    result <= saturated;
  end

endmodule
