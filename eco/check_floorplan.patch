--- a/flow/check_floorplan.tcl
+++ b/flow/check_floorplan.tcl
@@ -317,10 +317,12 @@
   }
 
   # List the chain pins that a net reaches through buffers
-  # Scan inputs of flip-flops, latch data and the A1 input of a test_mode mux count.
+  # Scan inputs of flip-flops, latch data and the A1 input of a test_mode mux count. A chain passes the
+  # interlock gate in front of its scan mux as it passes a buffer, if the gate's other input is ilock_n.
   set test_mode_pad [find_pad test_mode]
+  set ilock_pad [find_pad ilock_n]
   proc chain_loads {net} {
-    global test_mode_pad
+    global test_mode_pad ilock_pad
     set loads {}
     set nets [list $net]
     while {[llength $nets]} {
@@ -336,6 +338,9 @@
           if {$next ne "NULL"} {
             lappend nets $next
           }
+        } elseif {[string match *.g_scan.u_scan_gate [$inst getName]] && $pin_name eq "A" \
+            && [driver_of [[$inst findITerm B] getNet]] eq $ilock_pad} {
+          lappend nets [[$inst findITerm X] getNet]
         } elseif {[string match sg13g2_sdf* [[$inst getMaster] getName]] && $pin_name eq "SCD"} {
           lappend loads $pin
         } elseif {[is_latch $inst] && $pin_name eq "D"} {
