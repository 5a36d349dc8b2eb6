ECO 1: shift timing from scan_en through the scan output gates

--- a/scripts/shift_timing.tcl
+++ b/scripts/shift_timing.tcl
@@ -101,6 +101,64 @@
 set links [time_paths "flop to flop through SI" -from $registers -to $scan_data]
 set last [time_paths "last flop to scan_out" -from $registers -to $scan_outputs]
 
+# Time scan_en through the scan output gates
+# Each scan output is an AND of its chain's end and scan_en ahead of the port
+# buffer, so the enable reaches every scan output. The sign-off modes hold
+# scan_en constant and never time these paths.
+set enable [time_paths "scan_en to scan_out" -from [get_ports scan_en] -to $scan_outputs]
+if {$enable != [llength $scan_outputs]} {
+  lappend failures "$enable of [llength $scan_outputs] scan outputs timed from scan_en"
+}
+
+# Give the driving cell of a net
+proc net_driver {net} {
+  foreach pin [get_pins -quiet -of_objects $net] {
+    if {[get_property $pin direction] eq "output"} {
+      return [get_cells -of_objects $pin]
+    }
+  }
+  return {}
+}
+
+# Give the input pins of a cell
+proc cell_inputs {cell} {
+  set inputs {}
+  foreach pin [get_pins -quiet -of_objects $cell] {
+    if {[get_property $pin direction] eq "input"} {
+      lappend inputs $pin
+    }
+  }
+  return $inputs
+}
+
+# Report the worst slew at the scan output gates' inputs
+# The gate is the cell behind the port buffer. Its enable input hangs on a
+# net of the scan_en tree, beside the flops' SE pins.
+set gate_inputs {}
+foreach port $scan_outputs {
+  set buffer [net_driver [get_nets -quiet [get_full_name $port]]]
+  if {$buffer eq ""} continue
+  set buffer_inputs [cell_inputs $buffer]
+  if {[llength $buffer_inputs] != 1} continue
+  set gate [net_driver [get_nets -quiet -of_objects [lindex $buffer_inputs 0]]]
+  if {$gate ne ""} {
+    lappend gate_inputs {*}[cell_inputs $gate]
+  }
+}
+set worst_slew {}
+foreach input $gate_inputs {
+  set slew [get_property $input slew_max]
+  if {$worst_slew eq "" || $slew > [lindex $worst_slew 0]} {
+    set worst_slew [list $slew [get_full_name $input]]
+  }
+}
+if {$worst_slew eq ""} {
+  lappend failures "no input of a scan output gate found"
+} else {
+  puts [format "shift:   %-34s %6d pins, worst slew %8.1f ps at %s" "scan output gate inputs" \
+    [llength $gate_inputs] {*}$worst_slew]
+}
+
 # Check that every chain is timed from end to end
 if {$first != [llength $scan_inputs] || $last != [llength $scan_outputs]} {
   lappend failures "$first of [llength $scan_inputs] scan inputs and $last of [llength $scan_outputs] scan outputs timed"
