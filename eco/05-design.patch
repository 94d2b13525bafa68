Design description of the patched copy: patched register unit, model, bench and specification, and the peak run

--- a/design.json
+++ b/design.json
@@ -11,7 +11,7 @@
     "rtl/lht_lookup_pipe.sv",
     "rtl/lht_bank_arbiter.sv",
     "rtl/lht_banks.sv",
-    "rtl/lht_regs.sv",
+    "build/lht_shrink_peak/src/rtl/lht_regs.sv",
     "rtl/lht_bridge_core.sv",
     "build/lht/src/rtl/lht_ahb_slave.sv",
     "build/lht/src/rtl/lht.sv"
@@ -45,8 +45,8 @@
     "top": "lht_tb",
     "files": [
       "tb/fakeram_256x64.sv",
-      "tb/lht_model.sv",
-      "build/lht/src/tb/lht_tb.sv"
+      "build/lht_shrink_peak/src/tb/lht_model.sv",
+      "build/lht_shrink_peak/src/tb/lht_tb.sv"
     ],
     "inc": [],
     "data": [],
@@ -63,11 +63,12 @@
       "+test=random +seed=1",
       "+test=random +seed=2",
       "+test=random +seed=3",
-      "+test=rewrites"
+      "+test=rewrites",
+      "+test=peak"
     ]
   },
-  "spec": "doc/interface.rst",
-  "model": "tb/lht_model.sv",
+  "spec": "build/lht_shrink_peak/src/doc/interface.rst",
+  "model": "build/lht_shrink_peak/src/tb/lht_model.sv",
   "macros": [
     "fakeram_256x64"
   ],
