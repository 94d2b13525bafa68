Interface specification: ERROR at offsets without a register, ahb_hrdata during ERROR, the cases that meet, and each reset alone

--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -374,8 +374,8 @@
 -----------------
 
 The registers sit in the core domain and are reached from the AHB-Lite
-slave across the bridge. Only word accesses are legal. ``haddr[1:0]`` is
-ignored.
+slave across the bridge. Only word accesses to the offsets in the table are
+legal. ``haddr[1:0]`` is ignored.
 
 ======= ========== ====== =========== =====================================
 Offset  Name       Access Reset       Fields
@@ -404,8 +404,11 @@
 0xFFFFFFFF. A counter with its enable at 0 does not count, and a write still
 loads it. An error bit is set in the
 cycle of its event and cleared by writing 1 to it; an event in the same
-cycle as the clearing write wins. Other offsets below 0x1000 read 0 and
-ignore writes, with an OKAY response.
+cycle as the clearing write wins.
+
+No register sits at the offsets 0x01C to 0xFFC. An access to one of them
+gets an ERROR response and has no effect (see AHB-Lite slave), so a wrong
+address in software is reported on the bus.
 
 PEAK holds the largest occupancy (STATUS bits 15:8) seen at a core clock
 edge since the core reset ended or PEAK was last written. At the edge that
@@ -421,24 +424,65 @@
 --------------
 
 A transfer starts in an address phase with ``ahb_hsel``, ``ahb_htrans[1]``
-and ``ahb_hready`` all 1. IDLE and BUSY transfers get a zero-wait OKAY.
+and ``ahb_hready`` all 1. IDLE and BUSY transfers get a zero-wait OKAY at
+any address.
+
+The slave decides in the address phase whether it serves an access. It
+serves the access when all of these hold:
 
-- An access with ``ahb_hsize`` other than word gets an ERROR response and has
-  no effect.
-- While the core is not ready (see Resets), every access gets an ERROR
-  response.
-- Otherwise the slave inserts wait states (``ahb_hreadyout`` 0), passes the
-  access across the bridge, and ends it with OKAY when the acknowledgement
-  returns. A read returns the register's value at the core clock edge at
-  which the access is made.
+- ``ahb_hsize`` is word (3'b010),
+- a register sits at the offset, that is ``ahb_haddr[11:2]`` is at most 6
+  (offsets 0x000 to 0x018),
+- the core is ready (see Resets).
+
+A served access gets wait states (``ahb_hreadyout`` 0) while the slave passes
+it across the bridge, and ends with OKAY when the acknowledgement returns. A
+read returns the register's value at the core clock edge at which the access
+is made. Every other access gets an ERROR response and has no effect. Nothing
+of it is passed across the bridge.
 
 An ERROR response takes two cycles, the first with ``ahb_hreadyout`` 0 and
-``ahb_hresp`` 1, the second with both 1. An OKAY response has ``ahb_hresp``
-0. Outside its own data phases the slave drives ``ahb_hreadyout`` 1 and
+``ahb_hresp`` 1, the second with both 1. An access that is not served gets
+it in the two cycles after its address phase, with no wait states. A served
+access that is still waiting when the core-ready bit falls also ends with
+ERROR (see Core reset alone). An OKAY response has ``ahb_hresp`` 0.
+Outside its own data phases the slave drives ``ahb_hreadyout`` 1 and
 ``ahb_hresp`` 0. With the core ready, a served access has at most 16 hclk
 cycles of data phase, or 22 if its address phase falls in the first six hclk
 cycles after ``ahb_hresetn`` rises.
 
+``ahb_hrdata`` changes only when an access ends with OKAY, which loads the
+register's value at the core clock edge of the access (for a write, the
+value before the write), and in a fabric reset, which sets it to 0. During
+both cycles of an ERROR response it therefore holds the data of the last
+access that ended with OKAY, or 0 if none has ended with OKAY since the
+fabric reset.
+
+The next address phase may fall in the last cycle of a data phase, which for
+an ERROR response is its second cycle. The slave then decides the next
+access as if it came alone.
+
+================================================= ============================
+Case                                              Outcome
+================================================= ============================
+wrong size at an offset without a register        ERROR, no effect
+offset without a register, core not ready         ERROR, no effect
+offset without a register in the first hclk       ERROR at once, not held,
+cycle after ``ahb_hresetn`` rises                 ``ahb_hrdata`` 0
+offset without a register in the first hclk       ERROR, because the core is
+cycle after ``rst_n`` rises                       not ready
+offset without a register in the first hclk       ERROR, no effect
+cycle after the core-ready bit rises on the
+fabric side
+offset without a register, then a register        ERROR, then the register
+access with its address phase in the second       access is served (OKAY
+cycle of the ERROR response                       once the core is ready)
+register access ending with OKAY, then an         OKAY, then ERROR in the two
+offset without a register in its last cycle       cycles after
+IDLE or BUSY at any offset, also in the second    zero-wait OKAY
+cycle of an ERROR response
+================================================= ============================
+
 The bridge is one four-phase request and acknowledgement. The address,
 write data and direction that it holds have no reset and load only when a
 new request rises while the acknowledgement is low, so they never change
@@ -473,6 +517,10 @@
 After the reset, the core side acts only on a request that rises while it
 is ready, so a request left high from before the reset is not served.
 
+An access to an offset without a register gets ERROR before and after the
+core-ready bit rises, so only an access to a register shows when the core
+has become ready.
+
 PEAK is 0 from the first ``clk`` edge of a core reset and compares from the
 edge after the second stage of the synchronizer rises. The overlay stays
 empty until the core is ready, so PEAK stays 0 until an update is taken. An
@@ -489,12 +537,18 @@
 the core side has already started is finished there, and its acknowledgement
 falls when the request falls. Its result is not returned.
 
-An access in the first hclk cycle after ``ahb_hresetn`` rises is served.
-The slave keeps the bridge request low for six hclk cycles after the reset,
-holding such an access in wait states, so that an acknowledgement of an
-access from before the reset has risen and fallen before a new request
-rises. A served access whose address phase falls in these six cycles has at
-most 22 hclk cycles of data phase.
+An access to a register in the first hclk cycle after ``ahb_hresetn``
+rises is served. The slave keeps the bridge request low for six hclk cycles
+after the reset, holding such an access in wait states, so that an
+acknowledgement of an access from before the reset has risen and fallen
+before a new request rises. A served access whose address phase falls in
+these six cycles has at most 22 hclk cycles of data phase.
+
+An access in that first cycle that is not served, such as one to an offset
+without a register, is not held. It gets its ERROR response in the two
+cycles after its address phase, with ``ahb_hrdata`` 0. A register access
+whose address phase falls in the second cycle of that response is held as
+above, with at most 22 hclk cycles of data phase.
 
 PEAK keeps its value and follows the occupancy through a fabric reset. A
 write of PEAK that the core side has already started is made, although its
