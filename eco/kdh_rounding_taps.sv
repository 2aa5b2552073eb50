// =============================================================================
// kdh_rounding_taps.sv    Rounding logic on the start's register outputs
// =============================================================================

// The ECO synthesizes the rounding logic of one lane on its own, with the
// inputs as the start database drives them: every register gives its
// inverted output, and the saturated value comes from the data input of
// the result register.
module kdh_rounding_taps (
  input  logic [30:0] product_n,
  input  logic [4:0]  shift_n,
  input  logic        pointwise_n,
  output logic        guard,
  output logic        sticky,
  input  logic [30:0] shifted_n,
  input  logic        shifted_guard_n,
  input  logic        shifted_sticky_n,
  input  logic [7:0]  saturated,
  output logic [7:0]  rounded
);

  kdh_rounding u_rounding (
    .product        (~product_n),
    .shift          (~shift_n),
    .pointwise      (~pointwise_n),
    .guard          (guard),
    .sticky         (sticky),
    .shifted        (~shifted_n),
    .shifted_guard  (~shifted_guard_n),
    .shifted_sticky (~shifted_sticky_n),
    .saturated      (saturated),
    .rounded        (rounded)
  );

endmodule
