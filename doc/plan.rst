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

Next stepping: occupancy peak register
--------------------------------------

The next stepping takes the shrunk outline and adds one control register,
PEAK, which holds the largest overlay occupancy seen since the core reset
ended or since PEAK was last written. Without it, software can read the
occupancy only as a snapshot in STATUS. The change is a late change on a
signed-off layout, so the RTL, scripts and databases of release 1.0 are not
edited, and make still rebuilds ``lht`` and ``lht_shrink`` exactly. The
change is kept in ``eco/`` as patches against release 1.0 (the register
unit, the reference model, the testbench, ``design.json`` and the interface
specification). Make applies them to a copy in the build folder and builds a
third configuration, ``lht_shrink_peak``, as an ECO on the closing layout of
``lht_shrink``, with its own sign-off configuration.

Behaviour
~~~~~~~~~

The occupancy that STATUS bits 15:8 return is the overlay's count register
``occupancy_q``, which changes only at a clock edge. A read made in cycle t
returns the value of cycle t, because the bridge captures the read data at
the edge that ends the cycle of the access. In this section the occupancy at
an edge is the occupancy of the cycle that the edge ends.

PEAK is an 8-bit register in the core domain, beside the other registers of
``lht_regs``. The table gives its next value for each case, normal operation
first.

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

An occupancy first held in cycle t is therefore seen by a STATUS read in
cycle t and by a PEAK read from cycle t+1 on. A PEAK read in cycle r returns
the largest occupancy of the cycles from the start point up to r-1, never
that of cycle r. No comparator sits in the read path for cycle r, since the
bridge's handshake hides the one-cycle lag from software. After a write,
PEAK follows the occupancy up from the written value, so a write below the
current occupancy is raised to it one cycle later, and writing 0 starts a new
measurement.

The occupancy is at most D (66) and takes 7 bits. PEAK keeps 8 bits, and the
comparison is 8 bits wide with the occupancy's bit 7 at 0, so bit 7 can only
be set by a write. Unlike a write of HWM, a write of PEAK is not clamped, and
a value above D is kept until the next write or core reset. Bits 31:8 read 0
and ignore writes.

Core reset alone. ``rst_n`` clears the synchronizer at once, and every
register of the unit, PEAK among them, loads its reset value at each ``clk``
edge while ``core_rst_n`` is low. PEAK is therefore 0 from the first ``clk``
edge of the reset. With ``clk`` stopped it keeps its old value until that
edge, which no access can see, because every access gets ERROR until the
core is ready. The reset ends at the edge at which the synchronizer's second
stage rises, two ``clk`` edges after ``rst_n`` rises, and the first
comparison is made at the next edge. The update readies are 0 until the core
is ready, so the overlay and PEAK stay 0 through the clearing sweep. An
access in the first ``hclk`` cycle after ``rst_n`` rises ends with ERROR and
leaves PEAK at 0. A write of PEAK that waits when ``rst_n`` asserts ends with
ERROR, and PEAK is 0 after the reset whether or not the write was made.

Fabric reset alone. PEAK is a core register, so it keeps its value and keeps
following the occupancy. A write of PEAK that the core side has already
started when ``ahb_hresetn`` falls is made, although its response is not
returned. An access in the first ``hclk`` cycle after ``ahb_hresetn`` rises
is held for six ``hclk`` cycles and then served like any other, within 22
``hclk`` cycles.

Specification text
~~~~~~~~~~~~~~~~~~

The patch of the interface specification adds a row to the register table of
section Control registers, after STATUS::

  0x018   PEAK       RW     0           7:0 largest occupancy since the
                                        core reset or the last write

It adds this paragraph to the same section, after the paragraph under the
table::

  PEAK holds the largest occupancy (STATUS bits 15:8) seen at a core clock
  edge since the core reset ended or PEAK was last written. At the edge that
  ends cycle t, PEAK takes the occupancy of cycle t if that is larger, so an
  occupancy first held in cycle t is read from PEAK from cycle t+1 on, one
  cycle after STATUS shows it. A write to PEAK loads bits 7:0 of the written
  value at the edge of the write, and the occupancy of that cycle is not
  compared. From the next edge on, PEAK follows the occupancy up from the
  written value, so a value below the occupancy is raised to it one cycle
  later. A written value above D is kept until the next write or core reset.

It adds to section Resets, subsection Core reset alone::

  PEAK is 0 from the first clk edge of a core reset and compares from the
  edge after the second stage of the synchronizer rises. The overlay stays
  empty until the core is ready, so PEAK stays 0 until an update is taken.
  An access made before the core-ready bit has crossed gets an ERROR
  response and leaves PEAK unchanged.

and to subsection Fabric reset alone::

  PEAK keeps its value and follows the occupancy through a fabric reset. A
  write of PEAK that the core side has already started is made, although its
  response is not returned.

Register unit and testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Only ``rtl/lht_regs.sv`` changes. The occupancy already reaches the register
unit for STATUS (port ``occupancy``, ``COUNT_W`` bits), so no port is added
there or at the top, and ``rtl/lht.sv`` is not patched.

- A decode ``write_peak`` for word offset ``10'h006``, beside the other five.
- A register ``peak[7:0]`` with a synchronous reset to 0 on ``core_rst_n``,
  which loads ``access_wdata[7:0]`` on ``write_peak`` and otherwise takes
  ``8'(occupancy)`` when that is larger.
- A read mux entry ``10'h006: access_rdata = {24'h0, peak}``.

Two groups of registers get a new next-state function: the new
``u_regs.peak[7:0]``, and the core side's read data register
``u_bridge_core.read_data[7:0]``, which the read mux feeds.
``read_data[31:8]`` keep their function, because PEAK reads 0 there, as the
default entry did.

The reference model gets PEAK as the specification states it, with a column
in its history of readable values. The testbench lists 0x018 among the
unmapped offsets, so the patch moves that entry to 0x020. The bench does not
pin the edge at which a write lands, so the rule that the write cycle's
occupancy is not compared cannot be told from a write that lands one edge
earlier. The ``peak`` run therefore first writes CTRL, whose landing edge the
lookup readies show, and then makes a write of PEAK exactly 1,111 ``hclk``
cycles (2,500 core cycles) later, when the two clocks are in the same phase
again, so that it lands at the same offset. The queue drains two entries a
cycle across that edge, so a design that compares the write cycle reads a
value two higher. A read of PEAK another 1,111 ``hclk`` cycles later is made
at the same offset while the queue fills, and must return PEAK without the
occupancy of its own cycle.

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
logic. A synthesis of the whole patched RTL cannot replace the frozen
netlist. A trial with the release synthesis script gave 47,177 cells against
43,859, a worst estimated slack of -120.7 ps against -84.3 ps and twice the
SLVT cells, although the change adds 8 flops. The netlist step therefore
takes only the cones of the changed registers from it.

1. Synthesize the patched RTL in the build folder with the release script.
2. Take the fan-in cones of ``u_regs.peak[7:0]`` and
   ``u_bridge_core.read_data[7:0]`` back to registers, ports and macro pins.
   In the trial these held 117 gates (10.6 um2) besides the 8 flops.
3. Copy them into the frozen netlist of ``lht``. The flops keep their
   register names, and the new gates and nets take the prefix ``peak_``,
   because the numbered names of two syntheses collide. Each cone input is
   joined to the frozen register of the same name (its ``QN``) or the port.
4. Sweep the gates of the frozen netlist that no longer reach a register,
   port or macro pin once the old ``D`` nets of ``read_data[7:0]`` are cut.
   In the trial these were 29 gates (3.4 um2). The 12 cells that already
   reach nothing (the logic of the overlay's kept wires
   ``mp_inflight_plain`` and ``mp_inflight_wrapped`` and two unconnected tie
   cells) are left alone.
5. Prove the result equal to the patched RTL with the equivalence job of
   ``make equiv``. The same proof of the frozen netlist against the patched
   RTL must fail, with nothing unproved but ``read_data[7:0]`` and PEAK's
   missing registers. That is the check's failing case, and it also checks
   that no changed register was left out.

The ECO netlist then has 43,859 + 125 - 29 = 43,955 cells, against the size
ceiling of 150,000. The cone copy and the sweep are a script on the
gate-level netlists (``scripts/eco_cones.py``), and the synthesis and the
proof run through the tool settings as for release 1.0.

``signoff/lht.shared.toml`` takes the design from the variable ``design``,
which ``lht.toml`` and ``lht_shrink.toml`` set to ``design.json``.
``signoff/lht_shrink_peak.toml`` includes the locked limits and the shared
file, sets ``design`` to the patched copy and adds the shrink's goal on die
area. The copy names the patched ``lht_regs.sv``, ``lht_model.sv``,
``lht_tb.sv`` and specification in the build folder, and the release files
for everything else, so that the planted stall fault still patches the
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

The layout script ``flow/lht_shrink_peak/eco.tcl`` reads a copy of the
closing database of ``lht_shrink`` and writes the layout of
``lht_shrink_peak``. The figures in this section were read from that closing
layout with ``scripts/eco_room.tcl``.

The register unit is taken as the 91 flops of ``u_regs``, the 32 of
``u_bridge_core.read_data`` and the 526 cells that feed only them, 99.0 um2
in all. Their centre lies at x 17.0, y 42.1 um, above the channel between
banks 0 and 1 and beside the AHB-Lite slave. The cells spread over x 2.5 to
85.1 um, because the registers that take the events of the counters and
error bits sit near the logic that raises them.

=============================== ==========
Free area around the unit       um2
=============================== ==========
within 5 um of the centre       14.8
within 10 um                    53.6
within 20 um                    181.2
=============================== ==========

The 7 bits of ``occupancy_q`` lie at x 82.7, y 10 to 15 um, about 95 um from
the unit's centre, and drive overlay paths that closed at +9.4 ps. Each bit
gets a ``BUFx2_ASAP7_75t_L`` beside its flop, which drives the long wire to
the comparator, so that the flop sees one input pin more.

============================================= ===== ==========
New cells                                     Count Area (um2)
============================================= ===== ==========
PEAK flops (``SDFHx1``)                       8     2.9
gates of the cones                            117   10.6
buffers on ``occupancy_q``                    7     0.5
total                                         132   14.0
cells removed (step 4)                        34    3.6
============================================= ===== ==========

The script takes these steps.

1. Remove the fill. Set every other cell LOCKED, and restore each one's
   status before the database is written.
2. Add the flops and gates of the ECO netlist under their names. A cone
   input is joined to the net on the ``QN`` pin of the register of the same
   name, since net names differ between the netlist and the layout. Each
   gate starts at the centre of the pins that it connects and each flop at
   the unit's centre. Detailed placement then moves only the new cells to
   legal sites.
3. Place a buffer beside each ``occupancy_q`` flop, with its input on the
   flop's ``QN`` net, and move the comparator's loads on that net to the
   buffer's output.
4. Find the cells that the cut of the old ``D`` nets leaves without a path
   to a register, port or macro pin, as the sweep does in the netlist. In
   the closing layout these are 34 cells (3.6 um2), repair buffers of the old
   read mux included, and 11 other cells already reach nothing there. Remove
   the 34 and write their names to the log.
5. Connect each new flop's clock pin to the nearest ungated leaf of the
   ``clk`` tree, at most four on one leaf. The nearest leaves are
   ``clknet_leaf_14_clk`` and ``clknet_leaf_8_clk`` (18 and 21 clock pins,
   14.0 and 14.6 um from the centre). The tree was built with clusters of up
   to 40 pins, and its largest leaf has 29, so no leaf grows past that. The
   script reports the arrival at both leaves before and after.
6. Stitch the new flops into the chain that passes nearest. Chain 3 holds 36
   of the unit's flops, and its link 426 is the link nearest the unit's
   centre (2.7 um). The script cuts the link there and threads the eight
   flops in order of place, so chain 3 grows from 830 to 838 flops, an even
   length that still returns its input uninverted. The scan enable comes
   from the nearest buffer of the enable tree's first level. The script logs
   the length of every chain in the format of the stitch record, which the
   scan shift check reads.
7. Place the spare groups (below) on the database of step 6, and report the
   groups placed and the farthest flop from a group.
8. Route the changes incrementally. Destroy the wires of every net whose pins
   changed, route globally and in detail, and route the nets that still have
   violations again, as the ECO stage does.
9. Extract, and repair with the ECO stage's margins (2 ps setup, 5 ps hold)
   and its routed repair, with ``dont_touch`` on every start cell, so that
   repair only adds buffers and sizes new cells. The routed repair routes
   and extracts each of its rounds again, so no net that it adds or changes
   is left unrouted. The routing check then counts the violations left,
   which must be none.
10. Fill again, connect the supplies and check the placement. Write
    ``6_final.odb``, ``.def`` and ``.v``, the GDS and the pictures.

The ``[frozen]`` table of the sign-off configuration starts from the closing
DEF of ``lht_shrink``. It keeps the ports, the pin order, the outline, the
placement and the clock tree. The logic is not kept, because it changes.
``except`` lists the eight flops of PEAK, which are new sinks on two leaves
while the tree's own cells keep their places, and the 34 cells of step 4 by
name, with the reason that the ECO removes them as dead logic of the old read
mux::

  [frozen]
  start = "build/lht_shrink/6_final.def"
  keep = ["ports", "pin_order", "outline", "placement", "clock_tree"]
  except = ["u_regs.peak*", ...]

The integration guide gives the chain lengths of ``lht_shrink_peak`` for the
next stepping, since chain 3 is then eight flops longer than the others.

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
one-flop delay     an event that must be counted a   SDFHx1, INV for Q
                   cycle later
================== ================================= =========================

The library has no MUX2 cell, so the multiplexer is an AO22 with the select
and its inverse, and an XOR for a changed compare is a NOR2 and an AOI21.
Every scan flop has only ``QN``, so a fix that needs ``Q`` spends an
inverter. The largest of these fixes, a delayed and qualified enable on one
register, takes a flop, an AO22, a NAND2 and four inverters. A group holds
that, or two or three of the smaller fixes, and a fix that needs a second
flop takes it from the next group.

=================== ===== =========== ========================================
Cell                Count Area (um2)  Inputs
=================== ===== =========== ========================================
INVx1_ASAP7_75t_L   4     0.175       tied low
NAND2x1_ASAP7_75t_L 2     0.175       tied low
NOR2x1_ASAP7_75t_L  2     0.175       tied low
AOI21x1_ASAP7_75t_L 1     0.117       tied low
OAI21x1_ASAP7_75t_L 1     0.117       tied low
AOI22x1_ASAP7_75t_L 1     0.146       tied low
OAI22x1_ASAP7_75t_L 1     0.146       tied low
AO22x1_ASAP7_75t_L  1     0.131       tied low
SDFHx1_ASAP7_75t_L  1     0.365       D, SI, SE and clock tied low
TIELOx1_ASAP7_75t_L 1     0.044       drives the group's 34 inputs
group               15    1.589       5.9 um of row
=================== ===== =========== ========================================

The cells are LVT in the x1 size, because the flow bars the smaller ``xp``
cells. Neither the Liberty files nor the limits set a fanout limit, so one
TIELO ties every input of its group. The gates and the tie cell get
``dont_touch``, so that repair neither removes nor sizes them. The spare flop
does not, because the tree builder cannot take a flop that is
``dont_touch``.

The spare flop's clock is tied low rather than hung on the tree. Only 72 of
the 718 leaves are ungated leaves of ``clk``, and 8 of the 50 groups lie 20 to
47 um from the driver of the nearest ungated leaf, so hanging every spare
flop on the tree would add long stubs to it and clock power for flops that
do nothing. A fix that uses the flop connects its clock to a leaf in the same
metal change. The sign-off checks of clocks and of unconstrained paths may
report a flop without a clock, so the first trial layout is judged by those
two checks. If they report it, the 42 groups within 20 um of an ungated leaf
hang their flop on it, the other 8 get none, and the spare flops join
``except``.

Groups stand on a grid whose columns lie 20.52 um apart from x = 20.27 um,
so that four of them fall in the channels of the bank pairs, and whose rows
lie 17 um apart from y = 8.5 um. A group is placed at every grid point that
has at least twice its area free within 3 um, and is named after its column
and row (``spare_c07_r2_nand2_1``, say). The rule is applied in step 7, after
the new cells have taken their room. On the closing layout 50 of the 56
points qualify, the other 6 standing on banks, and every flop then lies
within 27.1 um of a group (Manhattan distance), the farthest being the
AHB-Lite slave's flops at the west edge. The point at column 0 and row 2
lies 3.3 um from the unit's centre and had about 2 um2 of margin there, so
it may drop out once PEAK is placed. The figures below are those of the
closing layout, and the run record gives those of the script.

======================================== ============
Figure                                   Value
======================================== ============
Groups                                   50
Spare cells                              750
Spare cell area                          79.5 um2
Free area of ``lht_shrink``              4,503 um2
Spare area as a share of the free area   1.8%
New cells of PEAK                        14.0 um2
Farthest flop from a group               27.1 um
======================================== ============

The free area is the area of the rows less that of the placed cells, taps
and repair buffers included. ``lht_shrink`` has 13,361 um2 of rows and
8,858 um2 of cells, 66% of the rows. Utilization by the plan's definition
(section Outline) is 7,706 um2 of synthesized cells over the 14,013 um2 of
core outside the macros, or 55%. The spare groups and the new cells together
take 2.1% of the free area.

Order of runs and risks
~~~~~~~~~~~~~~~~~~~~~~~

You run the steps with ``make ... CONFIG=lht_shrink_peak`` through a make
include of their own, which leaves the targets of ``lht`` and ``lht_shrink``
as they are. Each step runs only when the one before it has passed.

1. Copy the sources of release 1.0 to the build folder and apply the patches
   of ``eco/``. A patch that does not apply stops the build.
2. Run the sign-off command's lock, design, bench, mutants and coverage
   checks on the patched copy (``make bench-peak``).
3. Synthesize the patched RTL, build the ECO netlist, and prove it against
   the patched RTL, together with the proof of the frozen netlist that must
   fail.
4. Run the layout script on a copy of the closing database of
   ``lht_shrink``, then the GDS merge and the pictures.
5. Prove the final netlist against the patched RTL, and run the scan shift
   and four-state simulations, the floorplan check, the SLVT share and the
   pin comparison with ``lht``.
6. Run ``signoff run signoff/lht_shrink_peak.toml --only
   frozen,equiv,rtl,placement,routing,slack,electrical,clocks,constrained,faults
   --out build/lht_shrink_peak/signoff-partial`` on the layout.

The whole sign-off run of ``lht_shrink_peak`` is not one of these steps. It
is run as for release 1.0, one at a time, and its figures go into
``runs/signoff.csv`` under ``lht_shrink_peak`` for the record check.

=================================== ==========================================
Risk                                Measure
=================================== ==========================================
hold at FF                          Hold closed at +6.4 ps in ``lht_shrink``.
                                    New sinks make two leaves a little later
                                    at their old flops, and a PEAK flop
                                    feeds ``read_data`` through a few gates.
                                    The routed repair adds delay cells, and
                                    hold is read at SS, TT and FF.
setup on the occupancy nets         The buffers of step 3 add one pin to each
                                    ``occupancy_q`` net, which step 8 routes
                                    again. The slack of the paths from
                                    ``occupancy_q`` is compared before and
                                    after the ECO.
routing of the ECO                  The router can stop on nets that were
                                    not touched. Their wires are destroyed
                                    and routed again, for at most two rounds,
                                    and the routing check must find nothing.
start cells moved or resized        Start cells are LOCKED through placement
                                    and ``dont_touch`` through repair. If
                                    repair still sizes one, the ``frozen``
                                    check fails, and repair then runs with
                                    buffers only.
fill in the placement keep          The fill is removed and placed again.
                                    Whether the ``frozen`` check counts fill
                                    as start cells is seen in step 6.
functional ECO in the layout tool   The machine's notes list functional ECOs
                                    in the layout tool as untried, so the
                                    first run of the script is a trial,
                                    judged by the checks of step 6.
planted fault                       The faults check plants the stall patch
                                    in a copy of the project. Whether that
                                    copy holds the patched files of the build
                                    folder is seen in step 6.
=================================== ==========================================
