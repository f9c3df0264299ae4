deliberate test bug: the HSUM_OVF register takes the stage-2 overflow in place of the stage-1 one, so
HSUM_OVF follows the vertex lanes and a stage-1 overflow sets nothing. The overflow run of the
testbench must fail on it.

diff --git a/rtl/hexham_hae.sv b/rtl/hexham_hae.sv
--- a/rtl/hexham_hae.sv
+++ b/rtl/hexham_hae.sv
@@ -146,7 +146,7 @@
     .flag_degree      (flag_degree),
     .flag_vrow_last   (flag_vrow_last),
     .flag_hlist_id    (flag_hlist_id),
-    .flag_edge_overflow   (flag_edge_overflow),
+    .flag_edge_overflow   (flag_vertex_overflow),
     .flag_vertex_overflow (flag_vertex_overflow),
     .flag_round_overflow  (flag_round_overflow)
   );
