--- a/flow/handoff_pads.tcl
+++ b/flow/handoff_pads.tcl
@@ -114,8 +114,12 @@
   }
 }
 
+# A chain passes the interlock gate in front of its scan mux as it passes a buffer, if the gate's other input
+# is ilock_n.
+set ilock_pad [$block findInst u_pad_ilock_n]
+
 proc chain_loads {net} {
-  global test_mode_pad
+  global test_mode_pad ilock_pad
   set loads {}
   set nets [list $net]
   while {[llength $nets]} {
@@ -132,6 +136,9 @@
         if {$next ne "NULL"} {
           lappend nets $next
         }
+      } elseif {[string match *.g_scan.u_scan_gate [$inst getName]] && $pin_name eq "A" \
+          && [driver_of [[$inst findITerm B] getNet]] eq $ilock_pad} {
+        lappend nets [[$inst findITerm X] getNet]
       } elseif {([string match sg13g2_sdf* $master] && $pin_name eq "SCD") || ([is_latch $inst] && $pin_name eq "D")} {
         lappend loads [list chain $pin]
       } elseif {[string match sg13g2_mux2_* $master] && $pin_name eq "A1" \
