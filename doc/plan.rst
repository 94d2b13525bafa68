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

The test bypass of the reset synchronizer selects between ``rst_n`` and the
second stage with ``scan_mode``. Synthesis builds that multiplexer free of
hazards, with a third, consensus term (``rst_n`` AND the second stage), so
the netlist keeps a path from ``rst_n`` to the core registers that does not
pass the synchronizer. In functional mode the consensus term can only be 1
when the selected term is 1 as well, so it never changes the reset that the
registers see: a release of ``rst_n`` reaches them only after the second
stage has risen, two ``clk`` edges later. The crossings check cannot follow
that argument and reads the term as an unsynchronized reset, so the sign-off
configuration lists it as scheme "other" for the func mode, taken on this
reason and not verified by the check. The bench's core_reset run tests a
release of ``rst_n`` in mid-traffic.

In the shift mode ``scan_mode`` and ``scan_en`` are 1, both clocks run at
10 ns, ``rst_n`` bypasses its synchronizer and every bank's chip enable is
held low. Every register but the two stages of the core reset synchronizer
becomes an ``SDFHx1`` scan flop after the floorplan. Nine chains are stitched
by placement: chains 0 to 7 on clk, of equal length, and chain 8 on hclk, so
no chain mixes clocks and no lockup latch is needed.

Sizes
-----

The overlay depth was chosen at the first synthesis so that the placed
design comes nearest 50,000 cells, as the table shows (run records r02 to
r04). Depth 66 was chosen.

===== =================== ===============
Depth Synthesized cells   Placed cells
===== =================== ===============
64    41,114              46,273
66    43,247              49,216
68    47,088              52,877
===== =================== ===============

At depth 66 a tag has 8 bits (a 7-bit slot and the wrap bit), the epoch 9
bits and the counts 7 bits. Each entry holds an 11-bit index, a 64-bit row
and its wrap bit, 76 flops behind one clock gate, so the entries hold 5,016
flops.

Timing budget
-------------

The core clock leaves 1,111 - 35 = 1,076 ps before setup. The slowest scan
flop's setup is about 45 ps, and the 5% derate on cells and nets costs about
50 ps on a full path, so a register-to-register path has about 980 ps.

============================ ======= ===========================================
Path                         Budget  Content
============================ ======= ===========================================
overlay search (cycle 1)     980 ps  index copy, 11-bit compare, validity mask,
                                     youngest pick (parallel prefix), 66-way
                                     64-bit AND-OR read, hit register
bank read and merge          980 ps  SRAM access 218 ps (240 ps with the 10%
(cycle 2)                            derate of its typical-only view), up to
                                     175 um of wire, 8-way select, merge,
                                     response register
north inputs                 641 ps  1,111 - 400 - 35 - setup: hash, buffer
                                     and head multiplexers, index copies
south inputs                 491 ps  1,111 - 550 - 35 - setup: mispredict
                                     legality and the selects of the
                                     precomputed pointer and count values
north outputs                626 ps  1,111 - 450 - 35: clock to output of
                                     a port register and the wire to the pin
south outputs                576 ps  1,111 - 500 - 35
============================ ======= ===========================================

Every core-side output comes from a register, and no input reaches an output
through logic, so the port budgets of the neighbours and of this block do not
add up in one cycle. The 450 ps and 500 ps output budgets are measured from
the mean clock arrival at the port registers, so the tree must place them
near that mean.

Floorplan
---------

Outline
~~~~~~~

Utilization is the standard-cell area of the synthesized netlist with every
flop counted as a scan flop (no tap, fill or decap cells) over the core area
outside the macros. The floorplan stage computes it from the netlist that it
reads. At depth 66 the cell area is 7,706 um2, so the core area is
7,706 / 0.50 + 5,618 = 21,030 um2, where 5,618 um2 are the eight SRAMs of
16.72 by 42 um. At 4:1 that is 288.5 by 72.9 um, or 270 rows of 0.27 um.
The die is the core, with no margin, so the pins sit on the core edge.

For the shrink, 6% of the height is 4.37 um, which rounds up to 18 rows
(an even number) or 4.86 um. The shrunk core is 288.5 by 68.0 um, and the
same cells then fill it to 55.6% by the same definition.

Macros
~~~~~~

The banks lie in one row along the south edge, flush with it, as four pairs.
In each pair the western SRAM is mirrored, so that the two pin edges face
each other across a channel of 7.07 um, which holds the pair's 74 input nets
a bank with room for about five hold buffers on each. Two pairs lie in the
west third and two in the east third, banks 0 to 7 from west to east. The
middle third of the south edge holds the branch-unit pins and the mispredict
path into the overlay. The SRAMs are 42 um tall, so the macro row fills the
lower 58% of the height at both ends.

Regions and pins
~~~~~~~~~~~~~~~~

============ ================================== =======================================
Region       Holds                              Pins
============ ================================== =======================================
north band   lookup buffers, hashes, bank       ``lk0_``, ``up0_`` on the west half,
             select and merge, response         ``lk1_``, ``up1_`` on the east half,
             registers, update registers        ``clk`` and ``rst_n`` at the centre, M5
centre and   overlay entries, pick and read     none
wings        muxes, placed without a fence
south band   banks, channel logic, drain        ``mp_``, ``rt_``, ``bu_`` in the middle
             staging                            third, M5
west end     AHB-Lite slave and bridge          ``ahb_`` and ``hclk``, M4
east end     scan port logic                    ``scan_``, M4
============ ================================== =======================================

The plan first fenced the overlay as one compact array at about 75% local
density under the merge. The middle third could not hold it, so the fence
became a T over the inner banks, and at that density a third of the die
asked for more routing than the layers give: global routing failed once the
ports were buffered (run records r10 to r12). The overlay is now left to the
placer, which spreads it over the centre and the space above the banks. Its
search then still meets timing, with +44.6 ps placed, because the search
index is copied into six registers beside the entries' groups. East and
west pins lie in the upper 20 um of their edges. The shrunk macro row reaches
42 + 4.86 = 46.86 um above the old south edge, so every east and west pin
lies at 51.9 um or more, which keeps 5 um above it in both outlines.

Power
~~~~~

M1 and M2 carry the rails. Straps run on M5 and M6, M7 carries only the vias
up, and the block's supply pins are straps on M8 and M9. M5 straps cross
each SRAM to reach its M4 supply pins. The static drop must stay within 3%
of 0.7 V (21 mV) per rail at the typical corner, counted at the block's own
M8 and M9 pins. The block is one level, so the 3% is its own share of the
chip's budget. The SRAM's own view gives it about 2.55 mW at 900 MHz (2.69 pJ
of clock energy a cycle and 129 uW of leakage), which already meets the
2.5 mW that the requirements count, so no figure is added. The SRAM clock
pins are never gated.

Clock
~~~~~

The clk tree starts at the north centre. The SRAM clock pins join the
register tree rather than a macro tree, and are clocked about 50 ps early to
meet the SRAMs' 50 ps hold without buffer chains. The 66 per-entry clock
gates are balanced against the free branches. hclk has a small tree at the
west end.

RTL freeze
----------

The RTL is frozen at commit 68cbbb4, after the first whole sign-off run of a
routed layout (run record r12) called for no RTL change. Its synthesized
netlist has 43,859 cells. With every flop counted as a scan flop, its cell
area is 7,706 um2, which at 50% utilization and 4:1 gives the outline below.
From here on an RTL change needs a reason from a report, a review or a
failing test.

============================ ===================
Figure                       Value
============================ ===================
Cell area, plan's definition 7,706 um2
Macro area                   5,618 um2
Core and die                 288.52 x 72.90 um
Die area                     21,033 um2
Rows                         270
Shrink strip                 18 rows, 4.86 um
============================ ===================
