AHB-Lite slave: load the held fields on a rising request alone, with no term of ahb_hresetn, so that a fabric reset that meets the flops at different edges cannot leave the previous access's fields under a request that the core side sees; the assertion states that the fields change only where a request could rise and never while one is high

--- a/rtl/lht_ahb_slave.sv
+++ b/rtl/lht_ahb_slave.sv
@@ -110,9 +110,12 @@
     end
   end
 
-  // Load the held fields only as a request rises, which a reset in the same cycle stops
+  // Load the held fields at every edge at which the request can rise. The
+  // enable comes from hclk registers alone, so the fields always load with a
+  // rising request; where a fabric reset keeps the request low, the core side
+  // does not sample them.
   always_ff @(posedge hclk) begin
-    if (request_rise & ahb_hresetn) begin
+    if (request_rise) begin
       held_address <= phase_address;
       held_write <= phase_write;
       held_wdata <= ahb_hwdata;
@@ -130,7 +133,8 @@
 
   assign unused_bits = ^{ahb_haddr[1:0], ahb_htrans[0]};
 
-  // Check the held fields
-  assert property (@(posedge hclk) !$stable({held_address, held_write, held_wdata}) |-> $rose(request));
+  // Check the held fields: they change only at an edge at which a request
+  // could rise, never while a request is high and the core side can sample them
+  assert property (@(posedge hclk) !$stable({held_address, held_write, held_wdata}) |-> $past(request_rise) && !$past(request));
 
 endmodule
