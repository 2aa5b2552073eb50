// =============================================================================
// kdh_lanes.sv    Lane array, broadcast file and head reduction
// =============================================================================

module kdh_lanes #(
  parameter int LANES = 64
) (
  input  logic                                clk,
  input  logic                                core_rst,
  input  logic                                scan_en,

  // Lane operation from the sequencer
  input  logic                                mac_valid,
  input  logic [1:0]                          a_select,
  input  logic                                first,
  input  logic                                last,
  input  logic [1:0]                          kind,
  input  logic [$clog2(128/LANES)-1:0]        part,
  input  logic [1:0]                          logit,
  input  logic                                scale_load,
  input  logic [1:0]                          scale_select,
  input  logic                                position_start,
  input  logic [2:0]                          op_tag,
  input  logic                                bcast_read,
  input  logic [6:0]                          bcast_channel,
  input  logic [15:0]                         bcast_select,

  // Operands from the line buffer and the weight banks
  input  logic [8*LANES-1:0]                  feat_data,
  input  logic                                feat_valid,
  input  logic [2:0]                          feat_tag,
  input  logic [8*LANES-1:0]                  w_data,
  input  logic                                w_valid,
  input  logic [2:0]                          w_tag,

  // Results to the back of the head
  output logic                                pw_valid,
  output logic [$clog2(128/LANES)-1:0]        pw_part,
  output logic [8*LANES-1:0]                  pw_data,
  output logic                                logit_valid,
  output logic [91:0]                         logit_data
);

  localparam int PARTS     = 128 / LANES;
  localparam int PART_BITS = $clog2(PARTS);
  localparam int SLICES    = LANES / 16;

  localparam logic [1:0] A_FEATURE   = 2'd0;
  localparam logic [1:0] A_BROADCAST = 2'd1;
  localparam logic [1:0] K_POINTWISE = 2'd1;
  localparam logic [1:0] K_HEAD      = 2'd2;

  typedef struct packed {
    logic                 mac;
    logic                 scale;
    logic [1:0]           a_select;
    logic                 first;
    logic                 last;
    logic [1:0]           kind;
    logic [PART_BITS-1:0] part;
    logic [1:0]           logit;
    logic [1:0]           scale_select;
    logic [2:0]           tag;
  } op_t;

  typedef struct packed {
    logic                 valid;
    logic                 pointwise;
    logic [PART_BITS-1:0] part;
  } rq_t;

  // ===========================================================================
  // Shared control stages
  // ===========================================================================

  op_t op_in;
  op_t op1;
  op_t op2;
  op_t op3;

  always_comb begin
    op_in.mac          = mac_valid;
    op_in.scale        = scale_load;
    op_in.a_select     = a_select;
    op_in.first        = first;
    op_in.last         = last;
    op_in.kind         = kind;
    op_in.part         = part;
    op_in.logit        = logit;
    op_in.scale_select = scale_select;
    op_in.tag          = op_tag;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      op1 <= '0;
      op2 <= '0;
      op3 <= '0;
    end else begin
      op1 <= op_in;
      op2 <= op1;
      op3 <= op2;
    end
  end

  // ===========================================================================
  // Broadcast file and head reduction
  // ===========================================================================

  logic [8*SLICES-1:0] bcast_data;
  logic                bcast_valid;
  logic [2:0]          bcast_tag;
  logic [8*LANES-1:0]  results;
  logic [16*LANES-1:0] products;
  op_t                 slice_op4 [SLICES];
  op_t                 slice_op7 [SLICES];
  rq_t                 slice_rq5 [SLICES];
  rq_t                 slice_rq6 [SLICES];

  kdh_bcast #(
    .LANES (LANES)
  ) u_bcast (
    .clk            (clk),
    .core_rst       (core_rst),
    .scan_en        (scan_en),
    .write_valid    (slice_rq6[0].valid && !slice_rq6[0].pointwise),
    .write_part     (slice_rq6[0].part),
    .write_data     (results),
    .read_valid     (bcast_read),
    .read_channel   (bcast_channel),
    .read_select    (bcast_select),
    .read_tag       (op_tag),
    .position_start (position_start),
    .data           (bcast_data),
    .valid          (bcast_valid),
    .tag            (bcast_tag)
  );

  kdh_reduce #(
    .LANES (LANES)
  ) u_reduce (
    .clk         (clk),
    .core_rst    (core_rst),
    .scan_en     (scan_en),
    .in_valid    (slice_op7[0].mac && slice_op7[0].kind == K_HEAD),
    .in_logit    (slice_op7[0].logit),
    .in_first    (slice_op7[0].part == '0),
    .in_final    (slice_op7[0].part == PART_BITS'(PARTS - 1)),
    .in_data     (products),
    .logit_valid (logit_valid),
    .logit_data  (logit_data)
  );

  // ===========================================================================
  // Pointwise outputs
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (core_rst) begin
      pw_valid <= 1'b0;
      pw_part  <= '0;
    end else begin
      pw_valid <= slice_rq5[0].valid && slice_rq5[0].pointwise;
      pw_part  <= slice_rq5[0].part;
    end
  end

  assign pw_data = results;

  // ===========================================================================
  // Slices
  // ===========================================================================

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    op_t op4;
    op_t op5;
    op_t op6;
    op_t op7;
    rq_t rq0;
    rq_t rq1;
    rq_t rq2;
    rq_t rq3;
    rq_t rq4;
    rq_t rq5;
    rq_t rq6;

    // Requantizer stages of a pass: rq0 to rq3 hold the four multiplier
    // digits, rq4 the shift, rq5 the saturation and rq6 the result.
    always_ff @(posedge clk) begin
      if (core_rst) begin
        op4 <= '0;
        op5 <= '0;
        op6 <= '0;
        op7 <= '0;
        rq0 <= '0;
        rq1 <= '0;
        rq2 <= '0;
        rq3 <= '0;
        rq4 <= '0;
        rq5 <= '0;
        rq6 <= '0;
      end else begin
        op4           <= op3;
        op5           <= op4;
        op6           <= op5;
        op7           <= op6;
        rq0.valid     <= op6.mac && op6.last;
        rq0.pointwise <= op6.kind == K_POINTWISE;
        rq0.part      <= op6.part;
        rq1           <= rq0;
        rq2           <= rq1;
        rq3           <= rq2;
        rq4           <= rq3;
        rq5           <= rq4;
        rq6           <= rq5;
      end
    end

    assign slice_op4[s] = op4;
    assign slice_op7[s] = op7;
    assign slice_rq5[s] = rq5;
    assign slice_rq6[s] = rq6;

    // Clock gates of the lane register groups
    logic             clk_operand;
    logic             clk_product;
    logic             clk_acc;
    logic             clk_rq_acc;
    logic             clk_rq_digit;
    logic             clk_rq_product;
    logic             clk_rq_shift;
    logic             clk_rq_result;
    logic [PARTS-2:0] clk_own;
    logic             clk_mult;
    logic             clk_shift;
    logic             mult_load;
    logic             shift_load;
    logic [3:0]       next_digit;

    assign mult_load  = op4.scale && !op4.scale_select[0];
    assign shift_load = op4.scale && op4.scale_select[0];
    assign next_digit = {op6.mac && op6.last, rq0.valid, rq1.valid, rq2.valid};

    // No lane register has a reset, so no lane gate opens for one. The
    // enables then come from the slice pipeline registers alone.

    // Scale rings turn after the last use of each scale and shift in new ones
    kdh_clock_gate u_gate_mult (
      .clk         (clk),
      .enable      (rq2.valid || mult_load),
      .reset       (1'b0),
      .test_enable (scan_en),
      .gated_clk   (clk_mult)
    );

    kdh_clock_gate u_gate_shift (
      .clk         (clk),
      .enable      (rq4.valid || shift_load),
      .reset       (1'b0),
      .test_enable (scan_en),
      .gated_clk   (clk_shift)
    );

    kdh_clock_gate u_gate_operand (
      .clk         (clk),
      .enable      (op4.mac),
      .reset       (1'b0),
      .test_enable (scan_en),
      .gated_clk   (clk_operand)
    );

    kdh_clock_gate u_gate_product (
      .clk         (clk),
      .enable      (op5.mac),
      .reset       (1'b0),
      .test_enable (scan_en),
      .gated_clk   (clk_product)
    );

    kdh_clock_gate u_gate_acc (
      .clk         (clk),
      .enable      (op6.mac),
      .reset       (1'b0),
      .test_enable (scan_en),
      .gated_clk   (clk_acc)
    );

    kdh_clock_gate u_gate_rq_acc (
      .clk         (clk),
      .enable      (op6.mac && op6.last),
      .reset       (1'b0),
      .test_enable (scan_en),
      .gated_clk   (clk_rq_acc)
    );

    kdh_clock_gate u_gate_rq_digit (
      .clk         (clk),
      .enable      (|next_digit),
      .reset       (1'b0),
      .test_enable (scan_en),
      .gated_clk   (clk_rq_digit)
    );

    kdh_clock_gate u_gate_rq_product (
      .clk         (clk),
      .enable      (rq0.valid || rq1.valid || rq2.valid || rq3.valid),
      .reset       (1'b0),
      .test_enable (scan_en),
      .gated_clk   (clk_rq_product)
    );

    kdh_clock_gate u_gate_rq_shift (
      .clk         (clk),
      .enable      (rq4.valid),
      .reset       (1'b0),
      .test_enable (scan_en),
      .gated_clk   (clk_rq_shift)
    );

    kdh_clock_gate u_gate_rq_result (
      .clk         (clk),
      .enable      (rq5.valid),
      .reset       (1'b0),
      .test_enable (scan_en),
      .gated_clk   (clk_rq_result)
    );

    for (genvar q = 0; q < PARTS - 1; q++) begin : g_part
      kdh_clock_gate u_gate_own (
        .clk         (clk),
        .enable      (rq6.valid && rq6.pointwise && rq6.part == q),
        .reset       (1'b0),
        .test_enable (scan_en),
        .gated_clk   (clk_own[q])
      );
    end

    scale_quiet: assert property (
      @(posedge clk) disable iff (core_rst !== 1'b0)
      op4.scale |-> !(|next_digit) && !rq4.valid
    ) else $error("scale load met a requantizer pass");

    // A new pass may enter the multiplier during the last digit of the one before
    requantizer_free: assert property (
      @(posedge clk) disable iff (core_rst !== 1'b0)
      op6.mac && op6.last |-> !(|next_digit[2:0])
    ) else $error("requantizer pass met a pass still in the multiplier");

    // Lanes
    for (genvar k = 0; k < 16; k++) begin : g_lane
      localparam int LANE = 16 * s + k;

      kdh_lane #(
        .PARTS (PARTS)
      ) u_lane (
        .clk_operand     (clk_operand),
        .clk_product     (clk_product),
        .clk_acc         (clk_acc),
        .clk_rq_acc      (clk_rq_acc),
        .clk_rq_digit    (clk_rq_digit),
        .clk_rq_product  (clk_rq_product),
        .clk_rq_shift    (clk_rq_shift),
        .clk_rq_result   (clk_rq_result),
        .clk_own         (clk_own),
        .clk_mult        (clk_mult),
        .clk_shift       (clk_shift),
        .a_select        (op4.a_select),
        .own_part        (op4.part),
        .feature         (feat_data[8*LANE +: 8]),
        .broadcast       (bcast_data[8*s +: 8]),
        .weight          (w_data[8*LANE +: 8]),
        .first           (op5.first),
        .next_digit      (next_digit),
        .mult_load       (mult_load),
        .shift_load      (shift_load),
        .product         (products[16*LANE +: 16]),
        .result          (results[8*LANE +: 8])
      );
    end
  end

  // ===========================================================================
  // Operand latency assertions
  // ===========================================================================

  // Every operand read lands in the lane operand registers exactly five
  // cycles after the sequencer issued it. The tag names the issuing cycle.
  op_t lane_op;

  assign lane_op = slice_op4[0];

  operand_stage: assert property (
    @(posedge clk) disable iff (core_rst !== 1'b0)
    (lane_op.mac || lane_op.scale) |-> $past(mac_valid || scale_load, 4) && lane_op.tag == $past(op_tag, 4)
  ) else $error("lane operand stage is not four cycles behind the sequencer");

  operand_issue: assert property (
    @(posedge clk) disable iff (core_rst !== 1'b0)
    $past(mac_valid || scale_load, 4) |-> lane_op.mac || lane_op.scale
  ) else $error("sequencer operation lost before the lane operand stage");

  feature_latency: assert property (
    @(posedge clk) disable iff (core_rst !== 1'b0)
    lane_op.mac && lane_op.a_select == A_FEATURE |-> feat_valid && feat_tag == lane_op.tag
  ) else $error("feature operand missed its five-cycle slot");

  broadcast_latency: assert property (
    @(posedge clk) disable iff (core_rst !== 1'b0)
    lane_op.mac && lane_op.a_select == A_BROADCAST |-> bcast_valid && bcast_tag == lane_op.tag
  ) else $error("broadcast operand missed its five-cycle slot");

  weight_latency: assert property (
    @(posedge clk) disable iff (core_rst !== 1'b0)
    (lane_op.mac || lane_op.scale) |-> w_valid && w_tag == lane_op.tag
  ) else $error("weight operand missed its five-cycle slot");

  stray_feature: assert property (
    @(posedge clk) disable iff (core_rst !== 1'b0)
    feat_valid |-> lane_op.mac && lane_op.a_select == A_FEATURE
  ) else $error("feature operand arrived with no lane operation");

endmodule
