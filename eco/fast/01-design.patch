Design description of the 1 GHz grade: the core clock at 1,000 ps and its functional constraints

--- a/design.json
+++ b/design.json
@@ -20,8 +20,8 @@
   "clocks": [
     {
       "port": "clk",
-      "period_ns": 1.111,
-      "target_ns": 1.111
+      "period_ns": 1.0,
+      "target_ns": 1.0
     },
     {
       "port": "hclk",
@@ -76,7 +76,7 @@
   "flow": {
     "config": "flow/lht/setup.tcl",
     "sdc": [
-      "constraints/lht_func.sdc"
+      "constraints/lht_fast_func.sdc"
     ]
   },
   "goal": {
