deliberate test bug: a row's first update, which stores its operand, counts as an add of finite operands,
so a stored infinity or NaN sets HSUM_OVF or VSUM_OVF. The overflow run of the
testbench must fail on it.

diff --git a/rtl/hae_fp32_add.sv b/rtl/hae_fp32_add.sv
--- a/rtl/hae_fp32_add.sv
+++ b/rtl/hae_fp32_add.sv
@@ -211,7 +211,7 @@
   // an add of two finite operands, for the overflow flags; with it, an exponent field of all ones in the sum
   // can only be an infinity from rounding
   always_ff @(posedge clk) begin
-    sum_of_finite <= !a2_pass && !a2_nan && !a2_inf;
+    sum_of_finite <= !a2_nan && !a2_inf;
   end
 
 endmodule
