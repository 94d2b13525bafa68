Design description of the mended copy: its top, slave and bench

--- a/design.json
+++ b/design.json
@@ -13,8 +13,8 @@
     "rtl/lht_banks.sv",
     "rtl/lht_regs.sv",
     "rtl/lht_bridge_core.sv",
-    "rtl/lht_ahb_slave.sv",
-    "rtl/lht.sv"
+    "build/lht/src/rtl/lht_ahb_slave.sv",
+    "build/lht/src/rtl/lht.sv"
   ],
   "inc": [],
   "clocks": [
@@ -46,7 +46,7 @@
     "files": [
       "tb/fakeram_256x64.sv",
       "tb/lht_model.sv",
-      "tb/lht_tb.sv"
+      "build/lht/src/tb/lht_tb.sv"
     ],
     "inc": [],
     "data": [],
