--- a/design.json
+++ b/design.json
@@ -61,10 +61,10 @@
       "+test=solve +seed=5",
       "+test=long +seed=6",
       "+test=resets +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
-      "+test=resets +seed=8 +verilator+rand+reset+2 +verilator+seed+11",
       "+test=resets +seed=4 +verilator+rand+reset+2 +verilator+seed+3",
       "+test=testmode +seed=9",
-      "+test=testmode_ilock +seed=10"
+      "+test=testmode_ilock +seed=10",
+      "+test=trig_missed +seed=11"
     ]
   },
   "spec": "doc/plan.rst",
