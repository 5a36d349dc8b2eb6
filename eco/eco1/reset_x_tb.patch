ECO 1: reset test with scan_out held low while scan_en is low

--- a/tb/reset_x_tb.sv
+++ b/tb/reset_x_tb.sv
@@ -79,6 +79,8 @@
   int reg_rdata_x = 0;
   int attr_out_x = 0;
   int scan_out_x = 0;
+  int scan_out_checked = 0;
+  int scan_out_high = 0;
 
   // Count errors and report the first ones
   function automatic void fail(string message);
@@ -108,7 +110,16 @@
   // on, every control output is known in every cycle, and a data output is
   // known whenever its valid or acknowledge is high. attr_out has no reset,
   // but attr_in is driven from the start, so it is known from the fourth edge.
+  // scan_out is low in every cycle while scan_en is low, from the first edge
+  // on, in reset and after it.
   always @(negedge clk) begin
+    if (scan_en === 1'b0) begin
+      scan_out_checked++;
+      if (scan_out !== '0) begin
+        scan_out_high++;
+        fail($sformatf("scan_out %b with scan_en low", scan_out));
+      end
+    end
     if (in_reset_check) begin
       if (control_outputs !== '0 || quad_data !== '0 || reg_rdata !== '0)
         fail($sformatf("in reset: prim_credit %b quad_valid %b reg_ack %b preempt_ack %b, quad_data %0s, reg_rdata %0s",
@@ -222,6 +233,10 @@
     // Verdict
     $display("[%0d] control outputs unknown in %0d of %0d cycles checked, %0d errors", edge_count,
              control_unknown, control_checked, errors);
+    $display("[%0d] scan_out not low in %0d of %0d cycles with scan_en low", edge_count,
+             scan_out_high, scan_out_checked);
+    if (scan_out_checked == 0)
+      fail("scan_out was never checked");
     if (errors == 0) begin
       $display("RESET PASS");
     end else begin
