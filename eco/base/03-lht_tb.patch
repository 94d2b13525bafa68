Testbench: the readies of a cycle that ends with rst_n low are 0, and the core_reset run begins by dropping rst_n inside a ready cycle with every port offered, 142 ps before the edge and at nine other phases

--- a/tb/lht_tb.sv
+++ b/tb/lht_tb.sv
@@ -393,6 +393,17 @@
     return "";
   endfunction
 
+  // rst_n clears the reset synchronizer at once, and the readies fall with
+  // it, so a cycle that ends with rst_n low has every ready at 0
+  function automatic lht_outputs_t readies_in_reset(lht_outputs_t want, bit rst_n);
+    if (!rst_n) begin
+      want.lk_ready = '{0, 0};
+      want.up_ready = '{0, 0};
+      want.bu_ready = 0;
+    end
+    return want;
+  endfunction
+
   function automatic bit live_tag(int tag, int oldest, int inflight);
     int slot = tag & ((1 << (TAG_W - 1)) - 1);
     if (slot >= DEPTH) return 0;
@@ -603,7 +614,7 @@
     // Compare every core-side output with the hypotheses
     if (reset_seen) begin
       foreach (models[i]) begin
-        string message = compare(models[i].outputs(), got);
+        string message = compare(readies_in_reset(models[i].outputs(), in.rst_n), got);
         keep.push_back(message == "");
         if (i == 0) first = message;
       end
@@ -2010,6 +2021,9 @@
     longint functional_edges;
     bit [10:0] kept [8];
 
+    // rst_n falling inside ready cycles
+    test_reset_fall();
+
     // Reset in the wait states of a read, then of a write
     $display("core_reset: reset during the wait states of a read");
     agents(RANDOM, RANDOM, RANDOM);
@@ -2214,6 +2228,73 @@
     index_span = 2048;
   endtask
 
+  // rst_n falls inside a cycle in which every ready is 1 and every port is
+  // offered a transfer: both lookups, an update pair of the current epoch and
+  // a retirement. From the fall no ready may be 1, so that nothing is taken
+  // at the edge that ends the cycle. The first fall comes 142 ps before that
+  // edge, the others at other phases of the cycle, before and after the drive
+  // point.
+  function automatic bit all_ready();
+    return lk_req_ready[0] === 1'b1 && lk_req_ready[1] === 1'b1 && up_ready[0] === 1'b1 &&
+           up_ready[1] === 1'b1 && bu_ready === 1'b1;
+  endfunction
+
+  task automatic test_reset_fall();
+    real fall [$];
+    fall.push_back(clk_period - 0.142);
+    for (int k = 1; k < 10; k++) fall.push_back(clk_period * (0.02 + 0.1 * k));
+    foreach (fall[round]) begin
+      int limit = 50;
+      real offer;
+      // Entries in flight, so that a retirement is legal
+      offer_pair(11'(8 * round + 1), random_row(), 1, 11'(8 * round + 2), random_row());
+      agents(MANUAL, MANUAL, MANUAL);
+      while (!all_ready() && limit > 0) begin
+        manual_edge();
+        limit--;
+      end
+      if (limit == 0) fail("reset_fall: the readies never were all 1");
+      // The drive point is 0.35 of a period after the edge that began the cycle
+      offer = fall[round] < clk_period * 0.35 ? fall[round] : clk_period * 0.35;
+      @(posedge clk);
+      #(offer);
+      for (int p = 0; p < 2; p++) begin
+        lk_req_valid[p] = 1;
+        lk_req_addr[p]  = address_for(11'(16 * round + 4 * p));
+        up_valid[p]     = 1;
+        up_index[p]     = 11'(16 * round + 4 * p + 1);
+        up_row[p]       = random_row();
+        up_epoch[p]     = EPOCH_W'(models[0].epoch);
+      end
+      rt_valid = 1;
+      rt_two   = 0;
+      mp_valid = 0;
+      #(fall[round] - offer);
+      if (!all_ready()) fail($sformatf("reset_fall: a ready was 0 before rst_n fell, %0.3f ns into the cycle", fall[round]));
+      rst_n = 0;
+      #0.001;
+      if ({lk_req_ready[0], lk_req_ready[1], up_ready[0], up_ready[1], bu_ready} !== 5'b0)
+        fail($sformatf("reset_fall: readies %b just after rst_n fell %0.3f ns into the cycle",
+                       {lk_req_ready[0], lk_req_ready[1], up_ready[0], up_ready[1], bu_ready}, fall[round]));
+      #(clk_period - fall[round] - 0.002);
+      if ({lk_req_ready[0], lk_req_ready[1], up_ready[0], up_ready[1], bu_ready} !== 5'b0)
+        fail($sformatf("reset_fall: readies %b at the edge after rst_n fell %0.3f ns into the cycle",
+                       {lk_req_ready[0], lk_req_ready[1], up_ready[0], up_ready[1], bu_ready}, fall[round]));
+      #0.01;
+      lk_req_valid = '{0, 0};
+      up_valid     = '{0, 0};
+      rt_valid     = 0;
+      agents(OFF, OFF, OFF);
+      cycles(2);
+      rst_n = 1;
+      first_access_after_ready();
+      // Both pipes answer again after the reset
+      lookup(0, 11'(16 * round));
+      lookup(1, 11'(16 * round + 4));
+      cycles(4);
+    end
+  endtask
+
   // Directed fills with consecutive row indices, so that neighbours sit in
   // different banks and no two entries of a full queue share a row
   bit [10:0] fill_next = 0;
