deliberate test bug: VSUM_OVF is cleared by a write of 1 to bit 5 of FLAGS instead of bit 6, so clearing
HSUM_OVF alone also clears VSUM_OVF and a clear of VSUM_OVF alone leaves it. The overflow run of the
testbench must fail on it.

diff --git a/rtl/hae_regs.sv b/rtl/hae_regs.sv
--- a/rtl/hae_regs.sv
+++ b/rtl/hae_regs.sv
@@ -255,7 +255,7 @@
       flag_vrow_last_sticky <= flag_vrow_last || (flag_vrow_last_sticky && !(clear_request && clear_mask[2]));
       flag_hlist_id_sticky <= flag_hlist_id || (flag_hlist_id_sticky && !(clear_request && clear_mask[3]));
       flag_edge_overflow_sticky <= flag_edge_overflow || (flag_edge_overflow_sticky && !(clear_request && clear_mask[4]));
-      flag_vertex_overflow_sticky <= flag_vertex_overflow || (flag_vertex_overflow_sticky && !(clear_request && clear_mask[5]));
+      flag_vertex_overflow_sticky <= flag_vertex_overflow || (flag_vertex_overflow_sticky && !(clear_request && clear_mask[4]));
       flag_round_overflow_sticky <= flag_round_overflow || (flag_round_overflow_sticky && !(clear_request && clear_mask[6]));
     end
   end
