Testbench notes: the cases at offsets without a register, why they share the registers run, and the short core resets

--- a/tb/README.rst
+++ b/tb/README.rst
@@ -22,10 +22,11 @@
 mispredicts  random traffic with late redirects, mispredicts in a row,
              stale updates, squashed and reused tags, the epoch bound
 limits       full queue, high-water mark, over-retirement, illegal tags
-registers    reset values, reads and writes, unmapped offsets, byte and
-             halfword accesses
+registers    reset values, reads and writes, byte and halfword accesses,
+             then the offsets without a register (see below)
 core_reset   ``rst_n`` alone during wait states and with accesses, in test
-             mode, and a request left high across a core reset
+             mode, short resets as the request of a write crosses, and a
+             request left high across a core reset
 fabric_reset ``ahb_hresetn`` across a write with core traffic running, and a
              one-cycle reset during a read
 random       random traffic, seeds 1 to 3
@@ -35,6 +36,53 @@
              edges, and each reset alone with an access right after it
 ============ ==============================================================
 
+Offsets without a register
+--------------------------
+
+An access to the offsets 0x01C to 0xFFC gets ERROR. The registers run ends
+with the cases below, which ``+test=unmapped`` also runs alone. They have no
+run of their own in ``design.json``, because the sign-off command takes at
+most twelve runs and the twelve are already used.
+
+============= ================================================================
+Case          What is driven and checked
+============= ================================================================
+offsets       0x01C, 0x01F, 0x020, 0x03C, 0x040, 0x07C, 0x080, 0x100, 0x200,
+              0x400, 0x800, 0xFFC, 0xFFF, 0x218 and 0xF18, one random alias
+              of each register in the low five bits, and 16 random offsets
+no effect     reads, and writes of all ones and all zeros, with every
+              register away from its reset value, which must read the same
+              afterwards
+sizes         every size but word at those offsets
+read data     ``ahb_hrdata`` of the ERROR response after a read and after a
+              write
+back to back  the next address phase in the last cycle of the data phase:
+              registers, offsets without a register, wrong sizes, IDLE and
+              BUSY
+IDLE and BUSY at each offset, with ``ahb_hsel`` 1
+traffic       random sequences beside random core traffic, and under the
+              sustained workload, where 6 operations a cycle must hold
+fabric reset  an access in the first ``hclk`` cycle after the release, and
+              a register access at once after it
+core reset    accesses during the reset and in the first ``hclk`` cycle
+              after ``rst_n`` rises, then pairs of an unmapped access and a
+              read of CTRL until the read is served
+============= ================================================================
+
+The monitor holds every access that the address phase refuses (a wrong size,
+an offset without a register, or the core not ready for four ``hclk`` cycles
+or more) to an ERROR response in exactly the two cycles after its address
+phase. In both cycles ``ahb_hrdata`` must keep the value that the last OKAY
+left, or 0 after a fabric reset. The model never receives a write to an
+offset without a register, so a register that such a write changes fails
+the comparison.
+
+The bench does not watch the bridge request or the core-side access itself,
+because sign-off bars a bench from reaching inside the design. The slave
+raises the request only during the wait states of an access, so an access
+that crossed the bridge would show at the ports as wait states before its
+response, which the two-cycle check catches.
+
 AHB-Lite bridge
 ---------------
 
