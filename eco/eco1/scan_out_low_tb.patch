ECO 1: scan_out watch over the top bench's workload

--- /dev/null
+++ b/tb/scan_out_low_tb.sv
@@ -0,0 +1,38 @@
+// scan_out watch over the top bench
+module scan_out_low_tb;
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  // Top bench, unchanged
+  vrast_tb bench ();
+
+  int cycles_checked = 0;
+  int cycles_high = 0;
+
+  // Check scan_out between edges
+  // The bench holds scan_en low in every test, so scan_out must be low in
+  // every cycle, in reset and through the traffic.
+  always @(negedge bench.clk) begin
+    if (bench.scan_en === 1'b0) begin
+      cycles_checked++;
+      if (bench.scan_out !== '0) begin
+        cycles_high++;
+        if (cycles_high <= 10)
+          $display("[%0d] ERROR scan_out %b with scan_en low", bench.cycle, bench.scan_out);
+      end
+    end
+    if (cycles_checked % 10000 == 1 && bench.scan_en === 1'b0)
+      $display("[%0d] scan_out watch: %0d cycles checked, %0d not low", bench.cycle, cycles_checked,
+               cycles_high);
+  end
+
+  // Give the verdict when the bench ends
+  final begin
+    $display("scan_out not low in %0d of %0d cycles with scan_en low", cycles_high, cycles_checked);
+    if (cycles_checked > 0 && cycles_high == 0)
+      $display("SCAN OUT PASS");
+    else
+      $display("SCAN OUT FAIL");
+  end
+
+endmodule
