Testbench notes: the peak run and its pinned edges

--- a/tb/README.rst
+++ b/tb/README.rst
@@ -30,6 +30,9 @@
              one-cycle reset during a read
 random       random traffic, seeds 1 to 3
 rewrites     mispredicts one wrap behind the alloc pointer, with drains
+peak         PEAK under the sustained workload, writes that restart it or
+             land at the edge of a new peak, a write and a read at pinned
+             edges, and each reset alone with an access right after it
 ============ ==============================================================
 
 AHB-Lite bridge
@@ -42,6 +45,15 @@
 specification leaves open; the model keeps each possible landing edge as a
 hypothesis and drops those that the outputs contradict.
 
+Two rules of PEAK show only at a known edge: the occupancy of a write's own
+cycle is not compared, and a read does not see the occupancy of its own
+cycle. The peak run writes CTRL, whose landing edge the lookup readies pin,
+and repeats the access to PEAK 1,111 ``hclk`` cycles later, when ``hclk`` and
+``clk`` (1.111 ns) are in the same phase again. The bridge is then at the
+same offset, so the bench pins that write's landing edge in the model, and
+checks a read made another 1,111 ``hclk`` cycles later against PEAK in its
+own cycle. The run fails at another ``clk`` period.
+
 A request left high across a core reset must not be served again. The slave
 drops a waiting request when the core-ready bit falls on its side, so with
 ``hclk`` running no such request exists. The core_reset run therefore stops
