// =============================================================================
// kdh_reduce.sv    Adder tree of the score-head products
// =============================================================================

module kdh_reduce #(
  parameter int LANES = 64
) (
  input  logic                                clk,
  input  logic                                core_rst,
  input  logic                                scan_en,

  input  logic                                in_valid,
  input  logic [1:0]                          in_logit,
  input  logic                                in_first,
  input  logic                                in_final,
  input  logic [16*LANES-1:0]                 in_data,

  output logic                                logit_valid,
  output logic [91:0]                         logit_data
);

  localparam int QUADS  = LANES / 4;
  localparam int SLICES = LANES / 16;

  // ===========================================================================
  // Control pipeline
  // ===========================================================================

  logic [3:0] valid_pipe;
  logic [1:0] logit_pipe [4];
  logic [3:0] first_pipe;
  logic [3:0] final_pipe;

  logic gather_enable;
  logic array_enable;

  // gather_enable and array_enable copy valid_pipe[1] and valid_pipe[2]
  // beside their gates
  always_ff @(posedge clk) begin
    if (core_rst) begin
      valid_pipe    <= '0;
      gather_enable <= 1'b0;
      array_enable  <= 1'b0;
    end else begin
      valid_pipe    <= {valid_pipe[2:0], in_valid};
      gather_enable <= valid_pipe[0];
      array_enable  <= valid_pipe[1];
    end
  end

  always_ff @(posedge clk) begin
    logit_pipe[0] <= in_logit;
    logit_pipe[1] <= logit_pipe[0];
    logit_pipe[2] <= logit_pipe[1];
    logit_pipe[3] <= logit_pipe[2];
    first_pipe    <= {first_pipe[2:0], in_first};
    final_pipe    <= {final_pipe[2:0], in_final};
  end

  // ===========================================================================
  // Sums of four lanes
  // ===========================================================================

  logic        clk_quad;
  logic [17:0] quad_sum [QUADS];

  // The sums have no reset, so no gate here opens for one. The quad gate
  // takes in_valid as it comes from the lanes.
  kdh_clock_gate u_gate_quad (
    .clk         (clk),
    .enable      (in_valid),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gated_clk   (clk_quad)
  );

  for (genvar g = 0; g < QUADS; g++) begin : g_quad
    logic signed [17:0] total;

    always_comb begin
      total = 18'(signed'(in_data[64*g +: 16]))
            + 18'(signed'(in_data[64*g+16 +: 16]))
            + 18'(signed'(in_data[64*g+32 +: 16]))
            + 18'(signed'(in_data[64*g+48 +: 16]));
    end

    always_ff @(posedge clk_quad) begin
      quad_sum[g] <= total;
    end
  end

  // ===========================================================================
  // Slice sums
  // ===========================================================================

  logic [19:0] slice_sum [SLICES];

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic signed [19:0] total;

    always_comb begin
      total = 20'(signed'(quad_sum[4*s]))
            + 20'(signed'(quad_sum[4*s+1]))
            + 20'(signed'(quad_sum[4*s+2]))
            + 20'(signed'(quad_sum[4*s+3]));
    end

    always_ff @(posedge clk) begin
      if (valid_pipe[0]) begin
        slice_sum[s] <= total;
      end
    end
  end

  // ===========================================================================
  // Array sum
  // ===========================================================================

  // The slice sums cross the array in a cycle of their own, and the adder
  // takes them from registers beside it.
  logic        clk_gather;
  logic        clk_array;
  logic [19:0] gathered [SLICES];

  kdh_clock_gate u_gate_gather (
    .clk         (clk),
    .enable      (gather_enable),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gated_clk   (clk_gather)
  );

  always_ff @(posedge clk_gather) begin
    gathered <= slice_sum;
  end

  logic signed [21:0] array_total;
  logic [21:0]        array_sum;

  always_comb begin
    array_total = '0;
    for (int s = 0; s < SLICES; s++) begin
      array_total = array_total + 22'(signed'(gathered[s]));
    end
  end

  kdh_clock_gate u_gate_array (
    .clk         (clk),
    .enable      (array_enable),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gated_clk   (clk_array)
  );

  always_ff @(posedge clk_array) begin
    array_sum <= array_total;
  end

  // ===========================================================================
  // Logits over the parts
  // ===========================================================================

  // The logit registers double as accumulators, since the next centre's
  // first part arrives long after the back has taken the logits.
  logic [22:0] logit [4];
  logic [22:0] logit_next;

  always_comb begin
    logit_next = 23'(signed'(array_sum));
    if (!first_pipe[3]) begin
      logit_next = logit[logit_pipe[3]] + 23'(signed'(array_sum));
    end
  end

  always_ff @(posedge clk) begin
    if (valid_pipe[3]) begin
      logit[logit_pipe[3]] <= logit_next;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      logit_valid <= 1'b0;
    end else begin
      logit_valid <= valid_pipe[3] && final_pipe[3] && logit_pipe[3] == 2'd3;
    end
  end

  assign logit_data = {logit[3], logit[2], logit[1], logit[0]};

endmodule
