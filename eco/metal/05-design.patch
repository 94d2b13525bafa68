Design description of the metal copy: patched slave, register unit, model, bench and specification

--- a/design.json
+++ b/design.json
@@ -11,9 +11,9 @@
     "rtl/lht_lookup_pipe.sv",
     "rtl/lht_bank_arbiter.sv",
     "rtl/lht_banks.sv",
-    "build/lht_shrink_peak/src/rtl/lht_regs.sv",
+    "build/lht_shrink_peak_metal/src/rtl/lht_regs.sv",
     "rtl/lht_bridge_core.sv",
-    "build/lht/src/rtl/lht_ahb_slave.sv",
+    "build/lht_shrink_peak_metal/src/rtl/lht_ahb_slave.sv",
     "build/lht/src/rtl/lht.sv"
   ],
   "inc": [],
@@ -45,8 +45,8 @@
     "top": "lht_tb",
     "files": [
       "tb/fakeram_256x64.sv",
-      "build/lht_shrink_peak/src/tb/lht_model.sv",
-      "build/lht_shrink_peak/src/tb/lht_tb.sv"
+      "build/lht_shrink_peak_metal/src/tb/lht_model.sv",
+      "build/lht_shrink_peak_metal/src/tb/lht_tb.sv"
     ],
     "inc": [],
     "data": [],
@@ -67,8 +67,8 @@
       "+test=peak"
     ]
   },
-  "spec": "build/lht_shrink_peak/src/doc/interface.rst",
-  "model": "build/lht_shrink_peak/src/tb/lht_model.sv",
+  "spec": "build/lht_shrink_peak_metal/src/doc/interface.rst",
+  "model": "build/lht_shrink_peak_metal/src/tb/lht_model.sv",
   "macros": [
     "fakeram_256x64"
   ],
