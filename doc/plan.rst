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

Every core-side output comes from a register, and no input but ``rst_n``
reaches an output through logic, so the port budgets of the neighbours and of
this block do not add up in one cycle. The five readies are each gated by the
output of the reset synchronizer, so that they fall as soon as ``rst_n``
asserts. That path from ``rst_n`` is bounded by its one-period limit less the
output budget. The 450 ps and 500 ps output budgets are measured from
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

Next stepping: occupancy peak register
--------------------------------------

The next stepping adds one control register, PEAK, to the shrunk outline.
PEAK holds the largest overlay occupancy seen since the core reset ended or
since PEAK was last written. Without it, software sees the occupancy only as
a snapshot in STATUS. Release 1.0 is signed off, so its RTL, scripts and
databases are not edited, and make still rebuilds ``lht`` and ``lht_shrink``
exactly. The change is kept in ``eco/`` as patches against release 1.0 (the
register unit, the reference model, the testbench and its README,
``design.json`` and the interface specification). Make applies them to a copy
in ``build/lht_shrink_peak/src`` and builds a third configuration,
``lht_shrink_peak``, as an ECO on the closing layout of ``lht_shrink`` (run
s03), with its own sign-off configuration. Its first layout is run p01, whose
record gives the measured results.

Behaviour
~~~~~~~~~

The occupancy that STATUS bits 15:8 return is the overlay's count register
``occupancy_q``, which changes only at a clock edge. A read made in cycle t
returns the value of cycle t, because the bridge captures the read data at
the edge that ends the cycle of the access. Here the occupancy at an edge is
the occupancy of the cycle that the edge ends.

PEAK is an 8-bit register in the core domain, in ``lht_regs`` beside the
other control registers.

=============================================== ============================
In core cycle t                                 PEAK in cycle t+1
=============================================== ============================
no write of PEAK, core out of reset             larger of PEAK and the
                                                occupancy of cycle t
write of PEAK with data ``d``                   ``d[7:0]``, occupancy of
                                                cycle t not compared
``core_rst_n`` low (core reset)                 0
``ahb_hresetn`` low (fabric reset)              as without it
=============================================== ============================

An occupancy first held in cycle t is seen by a STATUS read in cycle t and
by a PEAK read from cycle t+1 on. No comparator sits in the read path, and
the bridge's handshake hides the one-cycle lag from software. After a write,
PEAK follows the occupancy up from the written value, so a value below the
current occupancy is raised to it one cycle later, and writing 0 starts a new
measurement.

The occupancy is at most D (66) and takes 7 bits. PEAK keeps 8 bits and
compares with the occupancy's bit 7 at 0, so bit 7 can only be set by a
write. Unlike a write of HWM, a write of PEAK is not clamped, and a value
above D is kept until the next write or core reset. Bits 31:8 read 0 and
ignore writes.

In a core reset alone PEAK is 0 from the first ``clk`` edge of the reset,
and no access sees the old value, because every access gets ERROR until the
core is ready. It compares from the edge after the synchronizer's second stage
rises, and stays 0 through the clearing sweep, since the update readies are 0
until then. A write of PEAK that waits when ``rst_n`` asserts ends with ERROR.
In a fabric reset alone PEAK keeps its value and keeps following the
occupancy, and a write that the core side has already started is made,
although its response is not returned.

The patch of the interface specification adds PEAK at offset 0x018 to section
Control registers, with the timing above, and a paragraph on PEAK to each of
the subsections Core reset alone and Fabric reset alone of section Resets.

Register unit and testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Only ``rtl/lht_regs.sv`` changes. The occupancy already reaches the register
unit for STATUS (port ``occupancy``, ``COUNT_W`` bits), so no port is added
there or at the top. The patch adds a decode ``write_peak`` for word offset
``10'h006``, the register ``peak[7:0]`` with a synchronous reset on
``core_rst_n``, and the read mux entry ``10'h006: access_rdata = {24'h0,
peak}``.

Two groups of registers get a new next-state function: the new
``u_regs.peak[7:0]``, and the core side's read data register
``u_bridge_core.read_data[7:0]``, which the read mux feeds.
``read_data[31:8]`` keep their function, because PEAK reads 0 there, as the
default entry did.

The reference model gets PEAK as the specification states it, with a column
in its history of readable values. The testbench listed 0x018 among the
unmapped offsets, so the patch moves that entry to 0x020. The bench does not
pin the edge at which a write lands, so it cannot tell a design that compares
the write cycle's occupancy from one whose write landed an edge earlier. The
``peak`` run therefore writes CTRL first, whose landing edge the lookup
readies show, and makes a write of PEAK exactly 1,111 ``hclk`` cycles (2,500
core cycles) later, when the two clocks are in the same phase again, so that
it lands at the same offset. The queue drains two entries a cycle across that
edge, so a design that compares the write cycle reads a value two higher. A
read of PEAK another 1,111 ``hclk`` cycles later, made while the queue fills,
must return PEAK without the occupancy of its own cycle. The 1 GHz grade's
copy of the bench (``eco/fast``) takes 1,110 ``hclk`` cycles (2,775 core
cycles at 1,000 ps) for that phase.

============ ================================================================
Run          PEAK cases
============ ================================================================
registers    reset value, write and read back, bits 31:8, a value above D,
             0x020 as the unmapped offset
peak         tracking under the sustained workload, a write of 0 that
             restarts the measurement, a write at the edge of a new peak,
             the pinned write and read edges, a core reset alone in
             mid-traffic and a fabric reset alone, each with an access in
             the first ``hclk`` cycle after its release
============ ================================================================

The ``peak`` run is the bench's twelfth, which is as many as the sign-off
command takes, and the runs together stay under its 40 seconds.

ECO netlist
~~~~~~~~~~~

The layout keeps the frozen netlist and receives only the new and changed
logic. A whole synthesis of the patched RTL with the release script cannot
replace the frozen netlist. In the build of p01 it gave 47,177 cells against
43,859, a worst estimated slack of -120.7 ps against -84.3 ps and 1,981 SLVT
cells against 995, for 8 more flops. It is therefore only the source of the
changed cones. ``scripts/eco_cones.py`` builds the ECO netlist
``build/lht_shrink_peak/synth.v`` in these steps.

1. Synthesize the patched RTL in ``build/lht_shrink_peak/resynth`` with the
   release script and settings.
2. Take the fan-in cones of ``u_regs.peak[7:0]`` and
   ``u_bridge_core.read_data[7:0]`` back to registers, ports and macro pins.
3. Copy them into the frozen netlist of ``lht``. The flops keep their
   register names, and the new gates and nets take the prefix ``peak_``,
   because the numbered names of two syntheses collide. Each cone input is
   joined to the frozen register of the same name or to the port.
4. Sweep the gates that no longer reach a register, port or macro pin once
   the old ``D`` inputs of ``read_data[7:0]`` are cut. Gates that reached
   nothing before the change are left alone.
5. Write the changes for the layout to ``eco_patch.tsv``: the new cells and
   their connections, the register inputs to join, and the swept gates.

======================================== =====================
Netlist figure (p01)                     Value
======================================== =====================
cells of the frozen netlist              43,859
gates of the cones                       117 (10.6 um2)
flops of PEAK                            8
gates swept                              29 (3.4 um2)
gates that already reached nothing       10, kept
cells of the ECO netlist                 43,955
======================================== =====================

The cell counts leave out the eight SRAMs, which the script's log counts as
well (43,867 to 43,963).

``make peak-equiv`` runs two proofs against the patched RTL with the
equivalence checker. The ECO netlist must be proved equal. The frozen netlist
must fail, and ``scripts/eco_equiv_fails.py`` accepts that failure only when
every failing point is a bit of ``read_data[7:0]`` or a flop of PEAK (16
points in p01). This is the proof's failing case, and it also shows that no
changed register was left out. Make then runs the script again with only
PEAK allowed to change, and the script must reject the proof there.

The sign-off configuration takes the ECO netlist as ``files.synth``, not the
whole synthesis. The layout implements the ECO netlist, so sign-off's
equivalence check compares the final netlist with it register by register.
``signoff/lht.shared.toml`` takes the design from the variable ``design``,
which ``lht.toml`` and ``lht_shrink.toml`` set to ``design.json``.
``signoff/lht_shrink_peak.toml`` includes the locked limits and the shared
file, sets ``design`` to the patched copy and adds the shrink's goal on die
area. The copy names the patched ``lht_regs.sv``, ``lht_model.sv``,
``lht_tb.sv`` and specification in the build folder, and the release files
for everything else, so the planted stall fault still patches the
``rtl/lht.sv`` that the design reads.

======================== ====================================================
Check                    Compares
======================== ====================================================
equiv                    the final netlist with ``files.synth``, the ECO
                         netlist
rtl                      the final netlist with the patched RTL of the
                         copied ``design.json``
frozen                   the final DEF with the closing DEF of
                         ``lht_shrink``
size                     the ECO netlist with the planned cells
gatesim                  the bench on the ECO netlist and on the final
                         netlist
bench, coverage, mutants the patched RTL and bench
crossings                the final netlist, where PEAK loads from the held
                         write data, which the existing qualified entry
                         covers
======================== ====================================================

Layout
~~~~~~

The layout is built by make as the stages of ``lht_shrink_peak``. Its
floorplan stage, ``flow/lht_shrink_peak/floorplan.tcl``, is the ECO
placement. It reads a copy of the closing database of ``lht_shrink``, adds
the changes and writes ``2_floorplan.odb``. Its placement stage only checks
the legality of every cell and times the result. The clock, routing, ECO and
finishing stages are the flow's own. Every start cell stays LOCKED and
``dont_touch`` and every start net ``dont_touch`` through them, so their
repairs reach only the new cells and nets. The ECO stage releases the start
nets for its routed repair, but not the clock nets, and at its end restores
each start cell's placement status and ``dont_touch`` as they stood in
``lht_shrink``. The clock stage keeps the tree as it is and only reports the
leaves that took new flops.

The ECO placement takes these steps.

1. Remove the fill, lock every start cell and note its status.
2. Add the flops and gates of the ECO netlist under their names, the flops as
   ``SDFHx1`` scan flops. A cone input is joined to the net on the ``QN``
   pin of the register of the same name, or to the port's net, since net
   names differ between the netlist and the layout. Each gate starts at the
   centre of the cells that it connects and each flop at the centre of the
   123 flops of ``u_regs`` and ``u_bridge_core.read_data``. Detailed
   placement then moves only the new cells to legal sites.
3. Give each of the 7 ``occupancy_q`` bits a ``BUFx2`` beside its flop that
   takes the comparator's load. The bits lie about 95 um from the unit and
   drive overlay paths that closed at +9.4 ps in s03, so those paths see one
   input pin more and no long wire.
4. Hang each new flop on the nearest ungated leaf of ``clk``, at most four on
   one leaf, and none on a leaf that already has as many clock pins as the
   largest leaf.
5. Retire the cells that fed only the old ``D`` inputs. Their outputs are
   disconnected and their inputs tied low, and they stay in place, so no
   start cell is removed. The gates swept from the netlist must be among
   them, or the stage stops. Cells that reached nothing before are left
   alone.
6. Cut chain 3 at its link nearest the unit's centre and thread the new flops
   there in order of place, each with the scan enable of its nearest chained
   neighbour. The chain keeps an even length, so it still returns its input
   uninverted. The stage logs every chain's length in the format of the
   stitch record, which the scan shift check reads.
7. Place the spare groups (below).
8. Destroy the wires of every net whose pins changed, and remove the nets left
   empty. The routing stage routes them again.
9. Set every start cell and start net ``dont_touch``.

In p01 the unit's centre lay at x 15.4, y 41.1 um. The PEAK flops hang on
``clknet_leaf_14_clk``, ``clknet_leaf_8_clk`` and ``clknet_leaf_7_clk``,
which have 22, 25 and 21 clock pins after the ECO, spare flops included. The
34 retired cells (3.6 um2, five repair buffers among them) are tied to four
new tie cells. Chain 3 was cut at link 424, 2.8 um from the unit's centre,
and grew from 830 to 838 flops.

The ECO stage extracts the routed layout and runs the routed repair of the
release, with its margins of 2 ps for setup and 5 ps for hold, when setup is
below 2 ps, hold below 0 or a slew or load limit is broken. The routed repair
routes and extracts each of its rounds again, and the stage then routes every
net left without wires and counts the routing violations left, which must be
none. In p01 the stage found two slew and load violations, and its repair
added one buffer and left no net unrouted and no routing violation.

The cone copy also copies the reset bypass multiplexer into the register
unit, so the ``scan_mode`` net gains a load there. In p01 that net carries
the block's worst slew, 275 ps against the limit of 320 ps, and the
electrical check passes.

The ``[frozen]`` table of the sign-off configuration starts from the closing
DEF of ``lht_shrink`` and keeps the ports, the pin order, the outline, the
placement and the clock tree. The logic is not kept, because it changes.
``except`` lists the new clock sinks, the eight flops of PEAK and the spare
flops, which hang on existing leaves of ``clk`` while the tree's buffers keep
their places. The retired cells keep their places and masters, so they are not
listed::

  [frozen]
  start = "$start"
  keep = ["ports", "pin_order", "outline", "placement", "clock_tree"]
  except = ["u_regs.peak*", "spare_*_flop_*"]

In p01 the check counted 878 cells added, none removed, resized or moved, and
841 nets rerouted, and fill was not counted as start cells. The record of
run p01 breaks these figures down.

Spare cells
~~~~~~~~~~~

A later fix in metal alone can use only cells that are already placed. The
mix of a spare group follows from the logic of the late fixes that this block
is most likely to need.

================== ================================= =========================
Fix                Example in this block             Cells
================== ================================= =========================
changed decode bit a register decoded at the wrong   INV on the address bit,
                   word offset                       NAND2 and INV to add a
                                                     term
added qualifier    a write that must also wait for   NAND2 and INV, or one
                   ``core_ready``                    AOI21 or OAI21 folded
                                                     into an existing OR
inverted polarity  an enable taken with the wrong    INV
                   sense
missing enable     a register that must hold while   AO22 as a multiplexer,
                   its enable is 0                   INV for the select, INV
                                                     for Q
one-flop delay     an event that must be counted a   flop, INV for Q
                   cycle later
================== ================================= =========================

The library has no MUX2 cell, so the multiplexer is an AO22 with the select
and its inverse, and an XOR for a changed compare is a NOR2 and an AOI21.
The flops have only ``QN``, so a fix that needs ``Q`` spends an inverter. The
largest of these fixes, a delayed and qualified enable on one register, takes
a flop, an AO22, a NAND2 and four inverters. A group holds that, or two or
three of the smaller fixes, and a fix that needs a second flop takes it from
the next group.

==================== ===== =========== ======================================
Cell                 Count Area (um2)  Inputs
==================== ===== =========== ======================================
INVx1_ASAP7_75t_L    4     0.175       tied low
NAND2x1_ASAP7_75t_L  2     0.175       tied low
NOR2x1_ASAP7_75t_L   2     0.175       tied low
AOI21x1_ASAP7_75t_L  1     0.117       tied low
OAI21x1_ASAP7_75t_L  1     0.117       tied low
AOI22x1_ASAP7_75t_L  1     0.146       tied low
OAI22x1_ASAP7_75t_L  1     0.146       tied low
AO22x1_ASAP7_75t_L   1     0.131       tied low
DFFHQNx1_ASAP7_75t_L 1     0.292       D tied low, clock on a ``clk`` leaf
TIELOx1_ASAP7_75t_L  1     0.044       drives the group's 31 inputs
group                15    1.516       5.6 um of row
==================== ===== =========== ======================================

The cells are LVT in the x1 size, because the flow bars the smaller ``xp``
cells. Neither the Liberty files nor the limits set a fanout limit, so one
TIELO ties every input of its group. The gates and the tie cell are LOCKED
and ``dont_touch``, and so is the tie net, so that repair neither removes nor
sizes them.

The spare flop is a plain ``DFFHQNx1``, not an ``SDFHx1``. The scan shift
check fails on a scan flop that no chain reaches, and stitching the spares
into the chains would change the scan order of the start layout. The flop
hangs on the nearest ungated leaf of ``clk`` whose driver lies within 20 um
(Manhattan distance) and that has fewer clock pins than the largest leaf (29
in s03), so that a later fix needs metal only for ``D`` and ``QN``. A group without
such a leaf has no flop. With ``LHT_SPARE_CLOCK=tie`` the stage ties every
spare clock low instead.

Groups stand on a grid whose columns lie 20.52 um apart from x = 20.27 um, so
that four of them fall in the channels of the bank pairs, and whose rows lie
17 um apart from y = 8.5 um. A group is placed at every grid point that has at
least twice its area free within 3 um once the new cells are placed, and is
named after its column and row (``spare_c07_r2_nand2_1``, say).

============================================ ================================
Spare figure (p01)                           Value
============================================ ================================
grid points                                  56, 6 of them on banks
groups                                       50, 10 of them without a flop
spare cells                                  740 (72.9 um2)
gates and ties                               700
flops                                        40, on 33 leaves
farthest flop of the block from a group      27.1 um (``u_ahb_slave``)
============================================ ================================

On the closing layout of ``lht_shrink``, ``scripts/eco_room.tcl`` counts
13,361 um2 of rows and 8,858 um2 of placed cells, taps and repair buffers
included, which leaves 4,503 um2 free. The spare groups take 1.6% of that.
The cell area of p01 is 87.2 um2 above that of s03, 72.9 um2 of it spare
cells. The 66% of the rows that is placed is not the utilization of section
Outline, which counts 7,706 um2 of synthesized cells over the 14,013 um2 of
core outside the macros, or 55%.

Order of runs and risks
~~~~~~~~~~~~~~~~~~~~~~~

You build the peak outline with make and ``CONFIG=lht_shrink_peak``, through
make includes of its own (``make/peak.mk`` and ``make/peak_eco.mk``), which
leave the targets of ``lht`` and ``lht_shrink`` as they are. The layout
starts from ``build/lht_shrink/6_final.odb``, which make builds first when
it is missing.

1. ``make peak-src`` copies the release sources to the build folder and
   applies the patches of ``eco/``. A patch that does not apply stops the
   build, and ``make peak-patches-bad`` shows that one fails on a damaged
   copy.
2. ``make bench-peak`` runs the sign-off command's lock, design, bench,
   mutants and coverage checks on the patched copy.
3. ``make peak-equiv`` synthesizes the patched RTL, builds the ECO netlist
   and runs both proofs.
4. ``make finish CONFIG=lht_shrink_peak`` runs the ECO placement and the
   flow's stages to the final layout, its GDS and its pictures.
5. ``make signoff-peak CONFIG=lht_shrink_peak`` builds the views, makes a
   whole sign-off run, and then runs the scan shift and four-state
   simulations with the four-state check's failing case, the pin comparisons
   with ``lht`` and ``lht_shrink`` with theirs, and the SLVT share.

Between layouts, run only the sign-off checks that you need with ``--only``
and an output folder of your own. Whole runs are made one at a time. The
figures of a whole run of the peak outline go into ``runs/signoff.csv`` under
``lht_shrink_peak`` for the record check.

The floorplan check runs on the peak outline as on ``lht_shrink``, with two
differences. It counts the eight PEAK flops of chain 3 apart, so that chains
0 to 7 must still differ by one flop at most without them, and it counts the
spare flops, which stay off the chains, apart from the flops that must be
scan flops. ``make ci`` runs it on the ECO's placement, with a damaged copy
that must fail, and ``make signoff`` on the final layout.

=================================== ==========================================
Risk                                Measure and result in p01
=================================== ==========================================
hold at FF                          New sinks make their leaves a little
                                    later, and a PEAK flop feeds
                                    ``read_data`` through a few gates. The
                                    flow's repairs add delay cells. Hold at
                                    FF is +6.5 ps, against +6.4 ps in s03.
setup on the occupancy nets         Each ``occupancy_q`` net gains one buffer
                                    pin. Setup at SS is +11.1 ps, against
                                    +9.4 ps in s03. The paths from
                                    ``occupancy_q`` were not compared alone.
functional ECO in the layout tool   The machine's notes list functional ECOs
                                    in the layout tool as untried. The
                                    frozen, equiv, rtl, routing and DRC
                                    checks passed on p01.
planted fault                       The faults check plants the stall patch
                                    in a copy of the project. On p01 the
                                    patched bench caught it.
=================================== ==========================================

Metal revision of the peak outline
----------------------------------

The next stepping takes ``lht_shrink_peak`` with one change made in metal
alone. In release 1.1 an AHB-Lite access to an offset without a register
(0x01C to 0xFFC) reads 0, ignores a write and ends with OKAY. In the metal
revision, ``lht_shrink_peak_metal``, such an access gets the two-cycle ERROR
response that an access of the wrong size gets, and nothing is passed across
the bridge. IDLE and BUSY transfers keep their zero-wait OKAY at any address,
and the offsets 0x000 to 0x018 behave as in release 1.1. The base layers of
the peak outline are kept: every cell, spare and filler keeps its place and
size, and the logic is built from the spare cells that release 1.1 placed.

RTL patch
~~~~~~~~~

The slave decides in the address phase whether an access is served. Its
``legal`` term gains the address check.

.. code-block:: systemverilog

   assign legal = (ahb_hsize == 3'b010) & (ahb_haddr[11:2] <= 10'd6) & core_ready_sync;

An access that is not legal already sets HRESP with HREADYOUT low in its
first data cycle, sets HREADYOUT in the second, and leaves ``waiting`` low,
so the request to the core side never rises. Nothing else in the RTL
changes. The patch is ``eco/metal/01-lht_ahb_slave.patch``, applied after
release 1.1's patches to a copy in ``build/lht_shrink_peak_metal/src``,
with the patches of the reference model, the testbench, its README, the
interface specification and ``design.json``.

Logic patch
~~~~~~~~~~~

In the peak outline's netlist the size check is one OR4 (``_81028_``), whose
inputs are size bit 1 through an inverter (``_81027_``), size bits 0 and 2
and the inverted ``core_ready_sync``. Its output passes two hold delay cells
that the flow added (``hold23154``, ``hold23155``) and sets HRESP and clears
``waiting`` at the start of a transfer. The smallest join is the inverter's
input: size bit 1 is replaced by size bit 1 AND the address check, so an
unmapped access looks to the rest of the slave exactly like one of the wrong
size. Of the existing connections only the inverter's input is cut from the
net of the size bit's input buffer (``net8080``), which has no other load;
the other 22 cuts free spare inputs from their tie. No existing gate changes
function, and the HRESP and ``waiting`` paths keep their hold delay cells.
The proof of the peak outline's ECO netlist against the patched RTL shows
which registers the join reaches: it fails on ``ahb_hresp`` and ``waiting``
and nowhere else.

The address check is true when bits 11:5 are 0 and bits 4:2 are not all 1.
It reads each address bit on the net that the bit's input buffer drives. That
buffer sits behind the two hold delay cells that the flow put on every
address bit for the phase registers, so the tap is after them. The gates map onto one spare group.

========= ===== =================================== ============================
Net       Kind  Inputs                              Function
========= ===== =================================== ============================
one       INV   A tie                               constant 1
n1        NOR2  A a11, B a10                        neither set
n2        NOR2  A a9, B a8                          neither set
n3        OAI21 A1 a7, A2 a6, B one                 neither set
z         NAND2 A a3, B a2                          not both set
zi        INV   A z                                 a3 and a2
g         AOI21 A1 a4, A2 zi, B a5                  neither a5 nor a4 a3 a2
p         NAND2 A n1, B n2                          one of 11:8 set
q         AOI22 A1 n3, A2 g, B1 tie, B2 tie         one of 7:5 set, or 4:2 all
                                                    set
ok        OAI22 A1 p, A2 q, B1 one, B2 tie          offset 0x000 to 0x018
size      AO22  A1 size bit 1, A2 ok, B1 tie,       size bit 1 of a mapped
                B2 tie                              access
========= ===== =================================== ============================

The output nets are named ``unmapped_<net>``. The script
``flow/lht_shrink_peak_metal/netlist.tcl`` finds every join point by query
in the start layout: it follows each port through its input buffer and delay
cells to the net that the logic reads, and takes the nearest spare group (by
Manhattan distance from the centre of those pins) in which every needed cell
still has its inputs on the group's tie and its output open. It writes the
ECO netlist, the patch list and the edited database.

The patch makes or cuts the connections of 23 nets, which bounds
``nets_rerouted``:

=========================================== =====
Nets                                        Count
=========================================== =====
address bits 11:2, each gains a spare input 10
size bit 1, loses the inverter and gains    1
the AO22
the group's tie, loses 22 inputs            1
new gate outputs                            11
total                                       23
=========================================== =====

Spare cells
~~~~~~~~~~~

The patch takes 11 of the group's 13 gates: two of its four inverters, both
NAND2, both NOR2, and the AOI21, OAI21, AOI22, OAI22 and AO22. The flop and two inverters of that group stay free, and so do the 49
other groups. The mix is short of NOR gates for a seven-bit zero check, so
the OAI cells serve as NOR gates with a spare inverter for the high level.

Two groups nearer the join points cannot serve. In ``spare_c00_r3`` (20.9 um
away) the ``nand2_2`` cell lies under an M3 jog of a held net (``net18764``):
routing with that net free moved it, and routing with it fixed left a short
inside the NAND2, so ``flow/lht_shrink_peak_metal/patch.tcl`` lists that cell
as unusable. The tie of ``spare_c00_r2`` (39.3 um) is wired up to M5, and the
tie is routed again once it loses its inputs, which removes a V4 via and an
M5 piece. The script therefore takes only groups whose tie stays on the
patch's layers, and picks ``spare_c01_r3``, 40.7 um away. It also stops
unless the group's tie is driven by a TIELO cell, because on a high tie the
patch would take every offset below 0x100 as mapped and ignore the size.

Routing and masks
~~~~~~~~~~~~~~~~~

``flow/lht_shrink_peak_metal/route.tcl`` reads the edited database and takes
the wires off the two nets that lost pins (the size bit and the tie), which
would otherwise still reach them. The address nets keep their wires and get
a branch to the new input. Every other net is held, and the wires of the held
nets that reach into the box around every pin of the changed nets, widened by
2 um, are fixed for the run, because the router otherwise moves them aside to
reach the spare pins. The changed nets
may use M2 to M4 only, so V4 and every layer above it keep their masks. The
masks that change are those of M1 to M4 and V1 to V3 around the group, the
join and the address paths. No cell is added, so hold must be met with the
delay already in the paths (below).

Five routing attempts led to this script, each on the start layout:

============================================ ===================================
Attempt                                      Result
============================================ ===================================
``spare_c00_r3``, the wires taken off all    26 nets rerouted, one with a new
23 nets                                      V4 and M5 shape (mask change)
the same, keeping the wires of nets that     24 nets rerouted, ``net18764``
only gained pins                             moved, no mask above M4 changed
the same, with the held wires around the     23 nets, one short inside
patch fixed                                  ``spare_c00_r3_nand2_2``
``spare_c00_r2``, that cell unusable         23 nets, no violation, but the
                                             tie's V4 via and M5 piece removed
``spare_c01_r3``, groups with a tie above    23 nets, no violation
M4 left out
============================================ ===================================

The start layout must be the peak outline's final DEF of release 1.1 (its
hash is kept in ``flow/lht_shrink_peak_metal/start.sha256``), because the
base layers are already on the wafers. Make rebuilds the peak layout when it
is missing, and the routing stage stops unless the rebuilt DEF has that
hash. The bound on ``nets_rerouted`` is a goal of the sign-off configuration
``signoff/lht_shrink_peak_metal.toml``, beside zero cells added, removed,
resized and moved, and the masks of V4 and above are held by its frozen
check.

Timing
~~~~~~

The new paths run from the address and size ports (hclk, input delay 1,250 ps
at most and 0 at least) to ``ahb_hresp`` and ``waiting``. Setup has the rest
of the 2,500 ps period less the slave's logic, and hold gains the delay of
the two hold cells on each address bit, the patch's gates and the two hold
cells behind the OR4, all of it longer than the size path that already met
hold. The figures are in the run record.

What becomes unreachable
~~~~~~~~~~~~~~~~~~~~~~~~

The core side now sees only offsets 0x000 to 0x018. ``held_address`` loads
only when a request rises, which only a legal access makes, so it holds a
word offset of 6 or less at every core-side access (and any value before the
first, which nothing reads). In the register unit ``access_address`` is then
at most 6 at every access. The default branch of the read mux, which word 7
and above reach, can no longer change an output, and neither can a change
that makes a compare also match word 7 or above (a PEAK compare that ignores
bit 0, say). A mutant that changes a compared constant so that its own
offset no longer matches is still caught by an access to that offset. Each
survivor is listed only after the whole bench has run and only where this
rule shows that no input reaches it.

Order of runs
~~~~~~~~~~~~~

``make metal-src`` copies the peak sources and applies ``eco/metal/``.
``make bench-metal`` runs the sign-off command's lock, design, bench, mutants
and coverage checks on that copy. With ``CONFIG=lht_shrink_peak_metal``,
``make finish`` builds the ECO netlist, the routed layout and its GDS (and
the peak layout first, if it is missing), ``make equiv`` proves the ECO
netlist equal to the patched RTL and shows that the peak outline's ECO
netlist fails against it on exactly ``ahb_hresp`` and ``waiting``, and
``make signoff-metal`` builds the views, makes a whole sign-off run and the
netlist simulations and pin comparisons.

Timing budget of the 1 GHz grade
--------------------------------

The 1 GHz grade, ``lht_fast``, has the function of the metal revision of the
peak outline (PEAK, the ERROR response on unmapped offsets, overlay depth 66)
and is laid out anew on the shrunk outline of 288.52 by 68.04 um. Its core
clock has a period of 1,000 ps with the uncertainty of the 900 MHz grade, 35 ps
for setup and 8 ps for hold. The port budgets, ``hclk``, the derates and the
outline are those of ``lht_shrink``. The derates act on the delays and not on
the period, so a layout that met 1,111 ps loses exactly 111 ps on every path
of ``clk``, and a port path loses all of it from the part of the cycle that
the block owns.

Budget
~~~~~~

The core clock leaves 1,000 - 35 = 965 ps before setup. The slowest scan
flop's setup is about 45 ps and the 5% derate costs about 45 ps on a full
path, so a register-to-register path has about 875 ps. The flops that capture
the south inputs set up in 15 to 25 ps at SS, and 22 ps is used for the port
paths below. The enables of the entries' clock gates need 41 ps (ICGx2 in
SLVT) to 85 ps (ICGx8DC in LVT) and the SRAM inputs 50 ps.

============================ ======= ===========================================
Path                         Budget  Derivation
============================ ======= ===========================================
register to register         875 ps  1,000 - 35 - 45 setup - 45 derate
north inputs                 543 ps  1,000 - 400 - 35 - 22 setup
south inputs                 393 ps  1,000 - 550 - 35 - 22 setup
north outputs                515 ps  1,000 - 450 - 35, for the clock to output
                                     of a port register and the wire to the pin
south outputs                465 ps  1,000 - 500 - 35
============================ ======= ===========================================

The port budgets are counted from the mean clock arrival at the registers,
and sign-off lets a port register stand up to 50 ps (5% of the period) either
side of it. A capture register 50 ps ahead of the mean leaves 343 ps on the
south inputs and 493 ps on the north inputs. One 50 ps behind the mean gains
those 50 ps on its inputs and loses them on every path that it launches, its
own output included.

The paths show one more term. The constraints take the register nearest the
mean as the reference, and a port path starts from its late clock arrival and
ends at the capture register's early one. The two lie apart even with the
capture register at the mean, because the 5% derate acts on the clock paths too
and the early and late slews differ. In s08 the reference's late arrival is
about 20 ps after the mean and the capture register's early arrival 18 ps
before its own, so the term costs about 39 ps, 26.6 ps of it the derate (found
by timing the second run of ``lht_fast`` below again without the clock derate).
The south inputs then keep about 354 ps for their port buffer, logic and wire
with the capture register at the mean, and about 304 ps with it 50 ps early. In
s08 the capture registers of the south inputs stand 1 to 15 ps ahead of the
mean, and in the second run up to 18 ps, so the measured term on the pointers,
staging, masks and retirement is 47 to 54 ps.

Hold does not depend on the period. An input has a minimum delay of 0 from the
mean arrival, so its path must take longer at FF than the 8 ps of uncertainty,
the capture register's hold time and the distance by which that register is
clocked after the mean. In sign-off run s08 at FF the south inputs meet hold by
27.9 ps at the least (``mp_row`` into the entries' rows), by 32.7 ps into the
drain staging, 37.1 ps into ``inflight_q`` and 41.3 ps into ``retire_q``, and
the north inputs by 30.2 ps (``up0_row``). Every picosecond by which a port
register is clocked later comes off these figures. At FF the tree's delays are
about 0.56 of those at SS (a mean arrival of about 142 ps against 252 ps in
s08), so a register clocked later by a given time at SS moves by little more
than half of it at FF. Register-to-register hold keeps the 8 ps and the tree of
the 900 MHz grade, and its worst in s08 is +6.4 ps at FF, on the scan inputs of
the entries.

Paths near the limit
~~~~~~~~~~~~~~~~~~~~

Sign-off runs r21 and s08 at SS list every endpoint with its worst path. The
table groups the endpoints of s08 within 12% of 1,111 ps (133 ps) of failing
into families, and adds the families further off that the 1 GHz grade also
has to watch. Used is the time of the family's worst path in s08 after its
launch, and Budget is what the same path has at 1,000 ps with its clock term
and setup, so Budget less Used is that path's slack less 111 ps. Both come
from s08's final layout timed in OpenSTA on the flow's extraction, which gives
+5.8 ps where sign-off gives +9.4 ps. The last column is the final layout of
the second run of ``lht_fast`` at 1,000 ps, timed the same way.

================= =============================== ========= ======== ======== ====== ====== ==========
Family            Start and end                   Endpoints r21 (ps) s08 (ps) Used   Budget Second run
                                                  in s08                      (ps)   (ps)   (ps)
================= =============================== ========= ======== ======== ====== ====== ==========
pointers, counts  ``mp_tag`` to ``retire_q``,     73        +8.1     +9.4     456    351    -48.7
                  ``alloc_q``, ``occupancy_q``,
                  ``inflight_q``, the epoch and
                  the pending counts
drain staging     ``mp_tag`` to ``d0_row``,       130       +28.3    +12.7    455    353    -40.8
                  ``d1_row`` and their valid
                  flags
gate enables      ``mp_tag`` to the enables of    66        +24.1    +20.4    287    194    -48.2
                  the entries' clock gates
entry masks       ``mp_tag`` to ``young_mp_q``,   262       +25.9    +35.2    417    338    -37.4
                  ``old_mp_q``, ``retire_mp_q``
                  and ``speculative_mp_q``
retirement        ``rt_two``, ``rt_valid`` to     108       +87.6    +86.6    378    346    +7.5
                  the kept masks
mispredict rows   ``mp_row`` to the entries'      48        +108.9   +90.2    392    369    +47.7
                  rows
search            entry index to ``s0_row_q``,    121       +49.8    +56.2    976    917    +13.5
                  ``s1_row_q``, ``s1_tag_q``
drain to SRAM     ``occupancy_q`` to the SRAMs'   27        +114.6   +84.3    945    904    +86.8
                  ``wd_in``
update rows       ``up1_row`` to the entries'     3         +136.2   +131.4   483    497    +80.9
                  rows
update counts     ``up0_epoch``, ``up1_epoch``    n/l       n/l      +56.5    562    507    -1.3
                  to ``inflight_q`` and
                  ``occupancy_q`` (1)
update masks      ``up1_epoch`` to the kept       0         +155.0   +157.2   455    499    +58.7
                  masks
index copies      ``lk1_req_addr`` to the         0         +158.1   +157.0   442    470    +102.6
                  search index copies
counters          squash and conflict counts      0         +195.3   +140.6   902    924    +116.1
bank read         bank read pins through the      0         +539.1   +411.5   636    924    +225.4
                  merge to ``rsp_row``
drain flags       ``head_q``, ``retire_q`` to     n/l       n/l      n/l                    +4.6
                  ``d0_valid_q`` and
                  ``d1_valid_q`` (2)
================= =============================== ========= ======== ======== ====== ====== ==========

n/l: not listed, because sign-off lists only the worst path of each endpoint.

1. The worst paths of these endpoints come from ``mp_tag``. The s08 figure is
   OpenSTA's on the flow's extraction.
2. The worst paths of these endpoints come from ``mp_tag`` in s08.

Where the time goes
~~~~~~~~~~~~~~~~~~~

The next table breaks the same worst paths of s08 down, in ps at 1,111 ps.
Launch is the input budget of a port path, or the clock to output of the
register or SRAM that starts the path. Clock is the late clock arrival at the
launch (for a port path, at the reference register) less the early one at the
capture, with the shared part credited. Port is the neighbour's driver into
the pin and the port buffer, and Buffers are those that repair inserted. Gates
are counted by threshold, with their number in parentheses. The uncertainty of
35 ps completes each row to 1,111 ps.

================= ====== ===== ===== ========== ========== ========== ===== ===== =====
Family            Launch Clock Port  Buffers    LVT gates  SLVT gates Wire  Setup Slack
================= ====== ===== ===== ========== ========== ========== ===== ===== =====
pointers, counts  550.0  48.9  53.6  88.2 (5)   0          304.1 (10) 10.1  15.4  5.8
drain staging     550.0  46.7  53.5  160.9 (9)  76.0 (2)   136.5 (4)  27.8  15.0  9.9
gate enables      550.0  174.3 52.5  85.9 (4)   128.6 (3)  0          19.7  46.8  18.3
entry masks       550.0  53.2  54.9  120.2 (4)  85.5 (2)   137.5 (5)  18.8  24.3  31.4
retirement        550.0  49.7  48.8  77.6 (2)   172.0 (3)  56.2 (2)   23.5  19.7  78.6
mispredict rows   550.0  23.7  73.4  200.0 (4)  83.9 (2)   0          35.0  22.8  87.1
update counts     400.0  40.9  24.4  85.9 (3)   116.9 (3)  310.0 (7)  24.7  16.8  56.5
update rows       400.0  45.2  65.7  277.9 (6)  98.0 (2)   0          40.9  23.3  125.0
update masks      400.0  50.3  67.1  149.6 (4)  130.0 (5)  90.9 (3)   17.8  15.3  154.9
index copies      400.0  53.6  45.0  82.9 (1)   263.9 (5)  0          50.6  41.5  138.5
search            90.4   34.4        251.6 (8)  239.8 (6)  343.9 (11) 49.9  13.9  51.7
drain to SRAM     93.5   11.2        274.7 (7)  77.0 (1)   385.8 (10) 113.6 50.0  70.4
bank read         239.8  17.1        0          128.4 (2)  0          267.5 23.8  399.4
counters          82.7   18.1        0          812.3 (25) 0          6.9   22.9  133.1
================= ====== ===== ===== ========== ========== ========== ===== ===== =====

The south families are the ones that fail. In the pointers and counts every
gate is SLVT already and the wire takes 10 ps. The time goes into the ten
gates of the legality check and the select, the five buffers that carry the
tag and the accept to 73 registers, and a clock term of 49 ps. The gate
enables have the shortest logic and the largest clock term, 174 ps, because
each entry's gate is clocked about 140 ps ahead of the mean, above the three
levels that feed its entry's 76 flops. The masks' time is the decode of the
tag and its fanout to 262 registers. The search and the drain into the SRAM
pins are register paths with about 250 ps of buffers each, and the drain also
has 114 ps of wire to bank 7 at the east end. The bank read and merge spends
268 ps on wire from the bank's read pins and keeps about 300 ps at 1,000 ps.
Its SRAM access of 239.8 ps is the 218 ps of the view with the 10% derate.

What gives each family its time
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade keeps the released logic and takes its time from synthesis, the
repair's moves and the clock. The run records of ``runs/fast.rst`` give the
figures of each step.

Synthesis at the new clock
  Synthesis at 1,000 ps with the full adder barred (its sum output took
  207 ps into 7 fF on the drain counts) gives 46,947 cells, 3,082 more than
  the first synthesis. After the pin, the worst south path into the pointers
  took 469.5 ps in r21's placement and 381.8 ps in the grade's.

Lower threshold
  At SS an SLVT cell is 17% to 19% faster than its LVT twin in every kind on
  these paths (INVx2 14.5 and 11.9 ps, AO21x2 32.3 and 26.3 ps, AO332x1 53.9
  and 43.8 ps at 20 ps of input slew and 2.88 fF). The placement, tree and
  routing repairs of the grade may swap thresholds and rebuild logic, where
  lht's only size and buffer. The final layouts hold 14% to 16% SLVT, inside
  the ceiling of 25%, and the worst paths of the south families hold no LVT
  cell.

Port registers
  The tree builder balances every register to about the mean arrival, and
  placed the pointer registers up to 46 ps ahead of it. After the tree, the
  registers that miss setup from their inputs and keep the time on the paths
  they launch are clocked later behind buffers, at most 40 ps after the mean
  on placement estimates, and hold at FF is left to the repair. Routing
  moved 22 of them up to 59 ps after the mean in run f05, past the 50 ps that
  sign-off allows, and the BUFx2 buffers gave 18 clock pins 67.5 ps of slew
  at TT, over the 60 ps limit, so the step needs a stronger buffer and a
  limit with room for routing.

Clock gates
  Each entry's gate sits about 140 ps ahead of the mean, above the levels
  that feed its 76 flops, so its enable from the mispredict port has that
  much less time than a path into a register. The tree builder also picks
  gates of any threshold, ICGx8DC among them, whose enable needs 85 ps of
  setup against 41 ps for ICGx2 in SLVT. After the tree every gate takes the
  SLVT cell of its drive, the tree is built of SLVT buffers, and the branches
  behind the entries' gates are driven by the strongest SLVT buffer. The
  entries hold three quarters of the registers, so this brings the mean
  arrival ahead while the gates' own clocks stay. Clocking a gate later with
  its entry moves the mean with it and gains nothing.

SRAM clocks
  The flow hangs each SRAM on the tree net that arrives about 50 ps ahead of
  the mean, which helps the bank read (225 ps to spare at 1,000 ps) and costs
  the drain into the SRAM pins (87 ps to spare). The SRAM inputs keep hold at
  FF with the tree of the grade.

The gate enables stay the worst paths of every routed layout of the grade.
Their logic after the pin is the decode of the tag for 66 entries and its
spread over the die, all SLVT, and the gates' early clock is set by the depth
of the entries' branches. No layout of the runs gives them the last 10 to 20
ps, and the grade is not signed off (README).

A change that this release does not make would hold each register that the
accept selects for in a mispredict version and a kept version, picked in the
next cycle by the registered accept flag, as the masks are since record r08.
The ports would keep their behaviour cycle for cycle. Before it is adopted,
the mispredict versions, which still add and compare the tag modulo 132, and
every reader, which pays the select and the flag's fanout, must be timed, and
the outputs must stay driven from registers (design review, section Review of
the 1 GHz plan). It does not reach the gate enables.

Utilization and routing
~~~~~~~~~~~~~~~~~~~~~~~

By the plan's definition the first synthesis of ``lht_fast`` fills the shrunk
core to 55.1% (7,718 um2 of cells with every flop counted as a scan flop, over
the 14,013 um2 outside the SRAMs), and the second to 56.1% (7,866 um2). The
floorplan stage records these as ``plan_cell_area``. ``lht_shrink`` routes at
55.0% by the same definition and 62.7% placed (run s02).

Placed and routed, the second run holds 9,090 um2 of cells without taps and
fill, or 64.9% of the same area. Its global routing used 39.7% of the tracks
(M4 60.3%, M6 59.2%) against 38.5% in s08 and ended with no overflow, and
detailed routing left no violation. The share of the die that asks for more
than detailed routing can fill rose from 17.8% in s08 (tightest 122%) to
25.7% (tightest 125%). Runs r10 and r11, which did not route clean, had 34%
and 40%. Routing therefore holds at this density with less reserve, and the
0.7 points of the RTL change above leave most of it.

Margins for the flow
~~~~~~~~~~~~~~~~~~~~

lht's records lose about 28 ps from placement to sign-off (r12, +29.4 ps
placed and +1.4 ps signed off), and 19.7 ps in r21. A placement of
``lht_fast`` is timed with ideal clocks and misses the clock terms, about
50 ps on the south inputs and 150 to 175 ps on the gate enables, so the
grade is judged at the clock tree, where the port budgets first count from
the mean arrival. From the tree to sign-off the grade lost 7.6 ps in run f02.

================================== ============================================
Stage                              Aim
================================== ============================================
placement                          within 5% of the period (-50 ps) with ideal
                                   clocks
clock tree                         about +10 ps, the gate enables included
global routing after repair        about 0 ps and no overflow before detailed
                                   routing
================================== ============================================
