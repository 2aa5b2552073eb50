diff --git a/rtl/kdh_lane.sv b/rtl/kdh_lane.sv
index 290a999..18893d3 100644
--- a/rtl/kdh_lane.sv
+++ b/rtl/kdh_lane.sv
@@ -30,6 +30,7 @@ module kdh_lane #(
   input  logic [3:0]                       next_digit,
   input  logic                             mult_load,
   input  logic                             shift_load,
+  input  logic                             round,
 
   output logic [15:0]                      product,
   output logic [7:0]                       result
@@ -263,24 +264,45 @@ module kdh_lane #(
     rq_product <= {upper, 1'b0, digit_negative} + {{6{digit_row[24]}}, digit_row};
   end
 
-  // Shift stage, kept short for guard and sticky bits of a rounding mode
+  // Shift stage, which also keeps the first bit shifted out (guard) and
+  // whether any bit below it was set (sticky)
   logic [30:0] rq_shifted;
+  logic        rq_guard;
+  logic        rq_sticky;
+  logic        guard;
+  logic        sticky;
 
   always_ff @(posedge clk_rq_shift) begin
     rq_shifted <= $signed(rq_product) >>> shift_ring[0];
+    rq_guard   <= guard;
+    rq_sticky  <= sticky;
   end
 
-  // Saturation only
+  // Saturation, then round half to even
   logic       in_range;
   logic [7:0] saturated;
+  logic [7:0] rounded;
 
   always_comb begin
     in_range  = (rq_shifted[30:7] == '0) || (rq_shifted[30:7] == '1);
     saturated = in_range ? rq_shifted[7:0] : {rq_shifted[30], {7{~rq_shifted[30]}}};
   end
 
+  kdh_rounding u_rounding (
+    .product        (rq_product),
+    .shift          (shift_ring[0]),
+    .pointwise      (round),
+    .guard          (guard),
+    .sticky         (sticky),
+    .shifted        (rq_shifted),
+    .shifted_guard  (rq_guard),
+    .shifted_sticky (rq_sticky),
+    .saturated      (saturated),
+    .rounded        (rounded)
+  );
+
   always_ff @(posedge clk_rq_result) begin
-    result <= saturated;
+    result <= rounded;
   end
 
 endmodule
diff --git a/rtl/kdh_lanes.sv b/rtl/kdh_lanes.sv
index db413ad..4766714 100644
--- a/rtl/kdh_lanes.sv
+++ b/rtl/kdh_lanes.sv
@@ -373,6 +373,7 @@ module kdh_lanes #(
         .next_digit      (next_digit),
         .mult_load       (mult_load),
         .shift_load      (shift_load),
+        .round           (rq4.pointwise),
         .product         (products[16*LANE +: 16]),
         .result          (results[8*LANE +: 8])
       );
diff --git a/rtl/kdh_rounding.sv b/rtl/kdh_rounding.sv
new file mode 100644
index 0000000..4ba4421
--- /dev/null
+++ b/rtl/kdh_rounding.sv
@@ -0,0 +1,74 @@
+// =============================================================================
+// kdh_rounding.sv    Round half to even at a lane output
+// =============================================================================
+
+module kdh_rounding (
+  // Shift stage
+  input  logic [30:0] product,
+  input  logic [4:0]  shift,
+  input  logic        pointwise,
+  output logic        guard,
+  output logic        sticky,
+
+  // Result stage
+  input  logic [30:0] shifted,
+  input  logic        shifted_guard,
+  input  logic        shifted_sticky,
+  input  logic [7:0]  saturated,
+  output logic [7:0]  rounded
+);
+
+  // ===========================================================================
+  // Guard and sticky bits
+  // ===========================================================================
+
+  // The low bits of the product are shifted by the largest step first, so
+  // that each step keeps only the bits that later steps can still move to
+  // position 0. A zero below the product stands for the guard position,
+  // and every bit that a step shifts out lies below it.
+  logic [31:0] tail_32;
+  logic [15:0] tail_16;
+  logic [7:0]  tail_8;
+  logic [3:0]  tail_4;
+  logic [1:0]  tail_2;
+
+  always_comb begin
+    tail_32 = {product, 1'b0};
+    tail_16 = shift[4] ? tail_32[31:16] : tail_32[15:0];
+    tail_8  = shift[3] ? tail_16[15:8] : tail_16[7:0];
+    tail_4  = shift[2] ? tail_8[7:4] : tail_8[3:0];
+    tail_2  = shift[1] ? tail_4[3:2] : tail_4[1:0];
+  end
+
+  // Only the guard bit is gated by the pass type, since rounding up needs
+  // it set.
+  always_comb begin
+    guard  = pointwise && (shift[0] ? tail_2[1] : tail_2[0]);
+    sticky = (shift[4] && (|tail_32[15:0]))
+          || (shift[3] && (|tail_16[7:0]))
+          || (shift[2] && (|tail_8[3:0]))
+          || (shift[1] && (|tail_4[1:0]))
+          || (shift[0] && tail_2[0]);
+  end
+
+  // ===========================================================================
+  // Increment
+  // ===========================================================================
+
+  // The increment is formed from the shifted value alone, beside the
+  // saturation select, and replaces the saturated value only where it
+  // applies: in range and below 127.
+  logic       in_range;
+  logic       round_up;
+  logic       increment;
+  logic [7:0] incremented;
+
+  always_comb begin
+    in_range    = (shifted[30:7] == '0) || (shifted[30:7] == '1);
+    round_up    = shifted_guard && (shifted_sticky || shifted[0]);
+    increment   = round_up && in_range && (shifted[7:0] != 8'h7f);
+    incremented = shifted[7:0] + 8'd1;
+    rounded     = increment ? incremented : saturated;
+  end
+
+endmodule
