Interface specification: PEAK at offset 0x018, its timing, and its behaviour in each reset alone

--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -390,6 +390,8 @@
                                       updates, saturating
 0x014   STATUS     RO     see fields  7:0 D, 15:8 occupancy,
                                       23:16 bu_inflight
+0x018   PEAK       RW     0           7:0 largest occupancy since the
+                                      core reset or the last write
 ======= ========== ====== =========== =====================================
 
 Unused bits read 0. A write to HWM stores bits 7:0 of the written value, or
@@ -405,6 +407,16 @@
 cycle as the clearing write wins. Other offsets below 0x1000 read 0 and
 ignore writes, with an OKAY response.
 
+PEAK holds the largest occupancy (STATUS bits 15:8) seen at a core clock
+edge since the core reset ended or PEAK was last written. At the edge that
+ends cycle t, PEAK takes the occupancy of cycle t if that is larger, so an
+occupancy first held in cycle t is read from PEAK from cycle t+1 on, one
+cycle after STATUS shows it. A write to PEAK loads bits 7:0 of the written
+value at the edge of the write, and the occupancy of that cycle is not
+compared. From the next edge on, PEAK follows the occupancy up from the
+written value, so a value below the occupancy is raised to it one cycle
+later. A written value above D is kept until the next write or core reset.
+
 AHB-Lite slave
 --------------
 
@@ -461,6 +473,13 @@
 After the reset, the core side acts only on a request that rises while it
 is ready, so a request left high from before the reset is not served.
 
+PEAK is 0 from the first ``clk`` edge of a core reset and compares from the
+edge after the second stage of the synchronizer rises. The overlay stays
+empty until the core is ready, so PEAK stays 0 until an update is taken. An
+access made before the core-ready bit has crossed, such as one in the first
+hclk cycle after ``rst_n`` rises, gets an ERROR response and leaves PEAK
+unchanged.
+
 Fabric reset alone
 ~~~~~~~~~~~~~~~~~~
 
@@ -477,6 +496,12 @@
 rises. A served access whose address phase falls in these six cycles has at
 most 22 hclk cycles of data phase.
 
+PEAK keeps its value and follows the occupancy through a fabric reset. A
+write of PEAK that the core side has already started is made, although its
+response is not returned. An access to PEAK in the first hclk cycle after
+``ahb_hresetn`` rises is served like any other, and a read returns PEAK at
+the core clock edge at which the access is made.
+
 Error bits
 ----------
 
