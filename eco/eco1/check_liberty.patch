ECO 1: Liberty check without scan_out, which the functional mode holds low

--- a/scripts/check_liberty.tcl
+++ b/scripts/check_liberty.tcl
@@ -1,6 +1,7 @@
 # Liberty model check of vrast
 
 # Sampled ports on each edge
+# scan_out is held low in the functional mode, so neither side times it.
 set sample {
   west {
     inputs {prim_valid prim_data[0] prim_data[128] prim_data[255] attr_in[0] attr_in[127]}
@@ -12,7 +13,7 @@
   }
   north {
     inputs {reg_req reg_write reg_addr[0] reg_wdata[0] rst_n preempt_req scan_in[0]}
-    outputs {reg_ack reg_rdata[0] reg_rdata[31] preempt_ack scan_out[0]}
+    outputs {reg_ack reg_rdata[0] reg_rdata[31] preempt_ack}
   }
 }
 
