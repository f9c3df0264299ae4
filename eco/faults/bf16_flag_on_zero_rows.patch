deliberate test bug: the drain tests the bank's data for a BF16 overflow also for a row that got no update
in the tile and is sent as +0.0, so a row left by an earlier tile sets BF16_OVF. The overflow run of the
testbench must fail on it.

diff --git a/rtl/hae_drain.sv b/rtl/hae_drain.sv
--- a/rtl/hae_drain.sv
+++ b/rtl/hae_drain.sv
@@ -195,7 +195,7 @@
       lane_overflow[l] = 1'b0;
       for (int s = 0; s < SETS; s++) begin
         if (receive_set == 2'(s)) begin
-          lane_overflow[l] = drain_data_valid[l] && !row_zero[s][l] && element_overflow;
+          lane_overflow[l] = drain_data_valid[l] && element_overflow;
         end
       end
     end
