Talakmau-LHT plan
=================

Talakmau-LHT is the speculative local branch-history table of the core's
front end. Each of the chip's 128 cores carries one instance, with fetch and
the direction predictor to its north and the branch unit to its south. It
holds 2,048 rows of four 16-bit local histories, one row for each 32-byte
fetch block, and in every core cycle it serves two lookups, two speculative
updates, one mispredict and up to two retirements. The block is built in
ASAP7 for a 900 MHz core clock. The behaviour at the ports and registers is
specified in the interface specification, which this plan does not repeat.

The table follows two ideas of the survey "History and Present State of
Processor Branch Prediction Research" (Feng, Xiao and Zhang): the
address-indexed local history table of section 3.1 and the XOR-hashed table
index of the gshare predictor in section 4.

Units
-----

================== =========================================================
Module             Function
================== =========================================================
lht                top level, port registers, wiring
lht_lookup_pipe    two-entry input buffer, index hash, head register,
                   bank select and merge, response register (two copies)
lht_overlay        overlay queue: pointers, epoch, allocation, mispredict,
                   retirement, drain reads, two youngest-match searches
lht_overlay_entry  one entry's index and row behind its clock gate
lht_youngest_pick  youngest match in circular age order, parallel prefix
lht_bank_arbiter   the four arbitration rules and the drain hold
lht_banks          bank address, data and enable selection, clearing sweep
lht_sram           wrapper of one fakeram_256x64 bank
lht_regs           control registers and counters
lht_bridge_core    core side of the AHB-Lite bridge
lht_ahb_slave      AHB-Lite slave and fabric side of the bridge
lht_sync           two-flop synchronizer
lht_reset_sync     core reset synchronizer with scan bypass
lht_icg            clock gate wrapper (ASAP7 ICG cell)
================== =========================================================

Pipeline
--------

============ ================================ ============================ ==========================
Cycle        Lookup pipe                      Overlay                      Banks
============ ================================ ============================ ==========================
0            request taken, index hashed,     updates on the ports written
             entry into the input buffer      at the end of the cycle
1            bank arbitration, address driven youngest-match search, hit   address captured at the
                                              row registered               end of the cycle
2            bank row selected from eight,                                 read data valid after the
             merged with the hit row,                                      clock
             response registered
3            response on the port
============ ================================ ============================ ==========================

A lookup takes 3 cycles when neither it nor a lookup ahead of it in its pipe
waited for a bank, and each such wait adds one cycle. The requirement allows
4, so one stage is held in reserve. It is not used, because the search must
see an update taken in the cycle before and cannot be split, and cycle 2
closes with the wire to the farthest bank (see Timing budget).

Clocks, resets and modes
------------------------

===== ============ ============= ==================================================
Clock Period func  Period shift  Registers
===== ============ ============= ==================================================
clk   1,111 ps     10 ns         everything but the AHB-Lite side of the bridge
hclk  2,500 ps     10 ns         AHB-Lite slave and its side of the bridge
===== ============ ============= ==================================================

The two clocks are asynchronous. Four signals cross between them: the
bridge's request (with its held address, data and direction), its
acknowledgement (with the read data held behind it), the core-ready bit and
the core reset. The request, acknowledgement and core-ready bit go through
two-flop synchronizers. The held fields are stable while they are sampled,
because they load only when a new request rises while the acknowledgement is
low, and the core side samples them only after its synchronized request has
risen. Each crossing is bounded in the constraints by a maximum delay of one
period of the receiving clock.

The core reset ``rst_n`` asserts asynchronously and is released through a
two-stage synchronizer. Every register uses a synchronous reset, because
ASAP7's scan flops have none. The fabric reset ``ahb_hresetn`` is released by
the fabric in step with ``hclk`` and is used directly. The effect of each
reset alone is stated in the interface specification.

In the shift mode ``scan_mode`` and ``scan_en`` are 1, both clocks run at
10 ns, ``rst_n`` bypasses its synchronizer and every bank's chip enable is
held low. Every register but the two stages of the core reset synchronizer
becomes an ``SDFHx1`` scan flop after the floorplan. Nine chains are stitched
by placement: chains 0 to 7 on clk, of equal length, and chain 8 on hclk, so
no chain mixes clocks and no lockup latch is needed.
