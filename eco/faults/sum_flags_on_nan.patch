deliberate test bug: an add with a NaN operand or a NaN result counts as an add of finite operands, so the
NaN's exponent field of all ones sets HSUM_OVF or VSUM_OVF. The overflow run of the
testbench must fail on it.

diff --git a/rtl/hae_fp32_add.sv b/rtl/hae_fp32_add.sv
--- a/rtl/hae_fp32_add.sv
+++ b/rtl/hae_fp32_add.sv
@@ -211,7 +211,7 @@
   // an add of two finite operands, for the overflow flags; with it, an exponent field of all ones in the sum
   // can only be an infinity from rounding
   always_ff @(posedge clk) begin
-    sum_of_finite <= !a2_pass && !a2_nan && !a2_inf;
+    sum_of_finite <= !a2_pass && !a2_inf;
   end
 
 endmodule
