Talakmau-LHT integration guide
==============================

Talakmau-LHT is the speculative local branch-history table of the core's
front end. Every core carries one instance, with fetch and the direction
predictor to its north and the branch unit to its south. It is a hard block
in ASAP7 with a 900 MHz core clock (1 GHz in its faster grade), an AHB-Lite
slave on a 400 MHz fabric clock, eight SRAM banks along its south edge and
nine scan chains. The die is the core, with no margin, so every pin lies on
the outline.

Outlines
--------

The frozen design is laid out in two outlines of the same width, a third
outline adds one register to the shrunk one, and a fourth changes the third
in metal alone. A fifth is a faster grade that can take the place of the
fourth.

========================= ================ ====================================
Outline                   Size (um)        Stepping
========================= ================ ====================================
``lht``                   288.52 x 72.90   first stepping
``lht_shrink``            288.52 x 68.04   release 1.0 build of the shrunk
                                           outline, without PEAK
``lht_shrink_peak``       288.52 x 68.04   the next stepping, in which the
                                           branch unit grows
``lht_shrink_peak_metal`` 288.52 x 68.04   the metal revision of the next
                                           stepping, on its base layers
``lht_fast``              288.52 x 68.04   the next stepping at 1 GHz, in the
                                           place of ``lht_shrink_peak_metal``
========================= ================ ====================================

``lht_shrink`` is ``lht`` with 18 rows (4.86 um) taken off the south edge for
the grown branch unit. It is an ECO on the final layout of ``lht`` and keeps
the logic, the scan chains and their order, and the order of the pins on each
edge. With both unrotated, the south-west corner of ``lht_shrink`` lies 4.86 um
above that of ``lht`` in the chip frame. Every north, east and west pin then
keeps its position and shape. Every south pin keeps its x-position and its
order, and moves up by 4.86 um with the south edge.

``lht_shrink_peak`` is ``lht_shrink`` with the register PEAK, built as an ECO
on the final layout of ``lht_shrink``. It keeps the outline, every pin and its
place, the supply straps, the clocks and the port budgets, so at its boundary
the chip sees the same block as ``lht_shrink``. Software sees one register
more: PEAK at offset 0x018 holds the largest overlay occupancy since the core
reset or its last write, where the other outlines read 0 as an unused offset.
The interface specification, section Control registers, states it. The scan
chains change as given under Scan and test mode. The README gives the sign-off
status of each outline.

``lht_shrink_peak_metal`` is ``lht_shrink_peak`` with one change made in
metal alone, for a revision of the next stepping whose base layers are
already made. Every cell, spare and filler keeps its place and size, and
only wires and vias of M1 to M4 and V1 to V3 change, so the masks of V4 and
above and every pin, strap, clock and port budget are those of
``lht_shrink_peak``. At its boundary the chip sees the same block. Software
sees one change: an access to an offset without a register (0x01C to 0xFFC)
now ends with the two-cycle ERROR response and has no effect, where
``lht_shrink_peak`` reads 0, ignores a write and answers OKAY. The patched
interface specification, section AHB-Lite slave, states it, and software
that touches those offsets now takes a bus error. The change uses 11 spare
cells of one group (below).

Its layout carries the two reset mends of the other outlines (the readies
falling with ``rst_n``, and the held fields loading on a rising request
alone), built from further spare cells on the base layers of release 1.1's
``lht_shrink_peak``. Release 1.3's layout of this outline lacks them. On
that layout, keep the readies from being taken in the cycle in which
``rst_n`` falls, and assert and release ``ahb_hresetn`` in step with
``hclk``. The README gives each layout's status.

``lht_fast`` is the 1 GHz grade of the next stepping. It has the function of
``lht_shrink_peak_metal``, with PEAK and the ERROR response at offsets
without a register, and the same AHB-Lite map, but it is not an ECO. Its
netlist is synthesized anew from the metal revision's sources with a core
clock of 1,000 ps and laid out afresh on the outline of ``lht_shrink``. Every
pin lies where ``lht_shrink_peak_metal`` has it, on the same layer and with
the same shape, and so do the banks and the M4 tracks. They are recorded from
the metal revision's final layout in ``flow/lht_fast/outline.tsv``, and
``scripts/record_outline.py`` compares every layout of ``lht_fast`` with that
record. The chip can therefore take either grade wherever the next stepping
takes ``lht_shrink_peak_metal``, and at the boundary it sees the same block
but for the core clock. ``lht_fast`` does not fit the place of ``lht``, whose
outline is 4.86 um taller. Its cells, clock trees, scan chains and spare
groups are its own, so its power, timing models, test patterns and spare
cells differ from those of the metal revision, as the sections below give.

Every outline delivers a cell named ``lht`` under the same file names, so each
stepping takes the views of one outline only. A chip of the next stepping
takes those of one grade.

Signal pins
-----------

The table gives the pins of each group and where they lie. An x-position is
counted from the west edge, and a y-position from the south edge of ``lht``.
In the frame of ``lht_shrink`` the east and west windows lie 4.86 um lower.

=========== ======================== ===== ========================= ====== =======
Edge        Group                    Layer Window (um)               Inputs Outputs
=========== ======================== ===== ========================= ====== =======
north       ``lk0_*``                M5    x 2.0 to 142.3            44     86
north       ``up0_*``                M5    x 2.0 to 142.3            85     9
north       ``clk``                  M5    x 143.8                   1      0
north       ``rst_n``                M5    x 144.7                   1      0
north       ``lk1_*``                M5    x 146.3 to 286.5          44     86
north       ``up1_*``                M5    x 146.3 to 286.5          85     9
south       ``mp_*``                 M5    x 96.2 to 192.3           73     0
south       ``rt_*``                 M5    x 96.2 to 192.3           2      0
south       ``bu_*``                 M5    x 96.2 to 192.3           0      16
west        ``ahb_*``                M4    y 52.9 to 71.9            60     34
west        ``hclk``                 M4    y 52.9 to 71.9            1      0
east        ``scan_*``               M4    y 52.9 to 71.9            11     9
all         total                                                    407    249
=========== ======================== ===== ========================= ====== =======

The counts hold for the overlay depth of 66 that the block is built with, at
which a tag has 8 bits, an epoch 9 bits and a count 7 bits. The meaning of each
port is given in the interface specification, section Ports. Every port, the
clocks included, was closed with a ``BUFx2_ASAP7_75t_R`` as its driver and a
load of 5 fF.

Supply
------

``VDD`` and ``VSS`` are the block's M8 and M9 straps. The M8 straps run east to
west, 1.6 um wide, with a VDD and a VSS strap in every 10.8 um. The M9 straps
run north to south, 1.6 um wide, with a VDD and a VSS strap in every 21.6 um.
M1 to M7 hold the block's own grid and no supply pin. The grid of each outline
starts from its own south-west corner, so the M9 straps of the two outlines
keep their x-positions, but the M8 straps of ``lht_shrink`` lie 4.86 um higher
than those of ``lht``. The straps of ``lht_fast`` lie where those of
``lht_shrink_peak_metal`` lie (run f01). Take the supply pins of each outline
from its own abstract.

The specification gives the block 3% of 0.7 V (21 mV) per rail of static IR
drop at the typical corner, measured from its own M8 and M9 pins. This share
adds to the drop of the chip's grid up to those pins, which the chip must
budget on its own.

``lht_fast`` clocks its core logic 11% faster and has a netlist of its own,
so its power and IR drop are not those of ``lht_shrink_peak_metal``. The
README gives them by run, as it gives those of the other outlines, and the
same share of 3% applies.

Clocks and port budgets
-----------------------

========= ============================ ======================= =====================================
Clock     Pin                          Frequency               Registers
========= ============================ ======================= =====================================
``clk``   north edge, centre, M5       900 MHz (1,111 ps),     core registers, SRAM clock pins,
                                       1 GHz (1,000 ps) in     chains 0 to 7
                                       ``lht_fast``
``hclk``  west edge, M4                400 MHz (2,500 ps)      AHB-Lite slave and its side of the
                                                               bridge, chain 8
========= ============================ ======================= =====================================

The two clocks are asynchronous to each other. Every crossing between them
passes a two-flop synchronizer or a held field inside the block, so declare
them asynchronous at the top. The ``clk`` tree starts at its pin at the north
centre and also drives the SRAM clock pins, which are never gated. ``hclk``
has a small tree at the west end. The block was closed with a clock
uncertainty of 35 ps for setup and 8 ps for hold on ``clk``, and 75 ps for
both on ``hclk``. ``lht_fast`` keeps these uncertainties at its faster
clock, because jitter and skew do not shrink with the period.

Each port budget counts from the mean clock arrival at the block's registers,
not from the clock pin. The functional constraints take that reference from
the sign-off command's ``at_mean_arrival``. An input budget is the time after
that arrival by which your logic must deliver the signal at the pin. An
output budget is the time that your logic needs after the pin before the next
arrival. The table gives the maximum budgets, and every minimum is 0 ps.

================================================ ======== ============= =============
Ports                                            Clock    Input         Output
================================================ ======== ============= =============
``lk0_*``, ``lk1_*``, ``up0_*``, ``up1_*``       ``clk``  400 ps        450 ps
``mp_*``, ``rt_*``, ``bu_*``                     ``clk``  550 ps        500 ps
``ahb_*``                                        ``hclk`` 1,250 ps      1,250 ps
``scan_in[7:0]``, ``scan_out[7:0]``              ``clk``  444 ps        444 ps
``scan_in[8]``, ``scan_out[8]``                  ``hclk`` 1,000 ps      1,000 ps
``scan_en``, ``scan_mode``                       both     444, 1,000 ps
every port, shift mode                           both     4,000 ps      4,000 ps
================================================ ======== ============= =============

``lht_fast`` has the same budgets, because the neighbours' delays do not
shrink with its clock, except those that follow the ``clk`` period. The scan
budgets are 40% of the period of their clock, so those against ``clk`` are
400 ps in ``lht_fast``. ``scan_en`` and ``scan_mode`` are timed against both
clocks. ``ahb_hresetn`` is timed as an AHB-Lite input. In functional mode
``rst_n`` is bounded by one ``clk`` period (1,000 ps in ``lht_fast``) and has
no hold check, because it is asynchronous. The timing models give it the
recovery and removal of its synchronizer instead (see Hand-off views).

Resets
------

=============== ======== ===================================================
Reset           Clock    Behaviour
=============== ======== ===================================================
``rst_n``       ``clk``  core reset, active low, asserts asynchronously and
                         is released through a two-stage synchronizer
``ahb_hresetn`` ``hclk`` fabric reset, active low, may assert
                         asynchronously, is released by the fabric in step
                         with ``hclk`` and is used directly
=============== ======== ===================================================

Every register but the two synchronizer stages resets synchronously.
``hclk`` must run while ``ahb_hresetn`` is low. In functional mode a pulse on
``rst_n`` of any length resets the core fully, because the synchronizer holds
the core in reset for two ``clk`` edges after ``rst_n`` rises.

At power-up, hold both resets low with both clocks running, then release
``ahb_hresetn`` and after it ``rst_n``, the order that the testbench uses.
Neither reset needs the other, so either order works. After its release the
core writes zeros to every word of the eight banks, one word a cycle for 256
cycles, and is ready within 266 ``clk`` cycles of ``rst_n`` rising. Until then
the lookup, update and branch-unit readies are 0, the ``mp_`` and ``rt_``
inputs are ignored, and every AHB-Lite access ends with an ERROR response.

Each reset can also be applied alone. ``rst_n`` alone empties the overlay and
the pipes, returns every register and counter to its reset value and clears
the banks again. The lookup, update and branch-unit readies fall with
``rst_n``, at once and also within a cycle, so no port takes a transfer at the
``clk`` edge that resets the logic behind it. A response already on its port
when ``rst_n`` falls stays there until the next ``clk`` edge. After that edge
no ``rsp_valid`` is 1 until the core is ready. Lookups in flight are lost, and
an AHB-Lite access that waits for the core ends with ERROR.

``ahb_hresetn`` alone, for one or more ``hclk`` cycles, resets the slave and
its side of the bridge and leaves core traffic and the core registers
untouched. A served access whose address phase falls in the first six
``hclk`` cycles after the release has at most 22 ``hclk`` cycles of data
phase. The interface specification, section Resets, states both cases in
full.

Scan and test mode
------------------

In functional mode tie ``scan_en`` and ``scan_mode`` to 0. Every flop but the
two stages of the core reset synchronizer is an ``SDFHx1`` scan flop, stitched
into nine chains by placement.

===== =================================== ======== ==================================
Chain Ports                               Clock    Flops
===== =================================== ======== ==================================
0-7   ``scan_in[7:0]``, ``scan_out[7:0]`` ``clk``  every ``clk`` flop, 830 or 831
                                                   in each chain (838 in chain 3
                                                   of ``lht_shrink_peak``)
8     ``scan_in[8]``, ``scan_out[8]``     ``hclk`` every ``hclk`` flop
===== =================================== ======== ==================================

No chain mixes clocks, so no lockup latch is needed. Each link runs from a
flop's inverted output ``QN`` to the next flop's scan input, so every flop
inverts the shifted data, and a chain of odd length returns its input
inverted. The placement stage of ``lht`` logs each chain's length in
``build/lht/logs/place.log``, and ``lht_shrink`` keeps those chains.
``lht_shrink_peak`` keeps them too, except that the eight flops of PEAK are
threaded into chain 3, which then holds 838 flops, as its ECO placement logs
in ``build/lht_shrink_peak/logs/floorplan.log``. Chain 3 keeps an even
length, so it still returns its input uninverted, but with that outline your
shift sequence must run 838 ``clk`` shifts to unload every chain. The spare
flops of that outline are not scan flops and lie on no chain.
``lht_shrink_peak_metal`` keeps the chains of ``lht_shrink_peak``, but the
capture logic of two ``hclk`` flops (``u_ahb_slave.ahb_hresp`` and
``u_ahb_slave.waiting``) changes and 11 spare gates now carry logic, so
test patterns made for ``lht_shrink_peak`` do not fit it. Make the patterns
again from its final netlist. This project makes no test patterns.

``lht_fast`` has chains of its own, stitched by placement from its own
netlist, with the PEAK flops among the others. Chain 0 holds 832 flops and
chains 1 to 7 hold 831 each, as its placement logs in
``build/lht_fast/logs/place.log`` (run f01). Chain 0 then returns its input
uninverted, and your shift sequence must run 832 ``clk`` shifts to unload
every chain. Its spare flops lie on no chain either. Test patterns of the
other outlines do not fit ``lht_fast``, so make its own from its final
netlist.

For shift, set ``scan_mode`` and ``scan_en`` to 1 and run both clocks at
10 ns. ``scan_mode`` bypasses the core reset synchronizer, so ``rst_n`` acts
directly, and holds every bank's chip enable low, so the banks are neither
read nor written. ``scan_en`` opens every clock gate. The shift mode is the
only test mode that the constraints time, so capture with ``scan_mode`` at 1
and ``scan_en`` at 0 is not constrained by the block.

Spare cells
-----------

``lht_shrink_peak`` carries groups of spare cells for later fixes in metal
alone. The groups stand on a grid of 20.52 by 17 um, with columns from
x = 20.27 um and rows from y = 8.5 um in the frame of that outline. A group
stands at every grid point with room for it, 50 of the 56, because six points
lie on banks. Each cell is named after its column, row, kind and number
(``spare_c07_r2_nand2_1``, say).

==================== ========= =====
Cell                 Per group Total
==================== ========= =====
INVx1_ASAP7_75t_L    4         200
NAND2x1_ASAP7_75t_L  2         100
NOR2x1_ASAP7_75t_L   2         100
AOI21x1_ASAP7_75t_L  1         50
OAI21x1_ASAP7_75t_L  1         50
AOI22x1_ASAP7_75t_L  1         50
OAI22x1_ASAP7_75t_L  1         50
AO22x1_ASAP7_75t_L   1         50
DFFHQNx1_ASAP7_75t_L 1 or 0    40
TIELOx1_ASAP7_75t_L  1         50
all                  15 or 14  740 (72.9 um2)
==================== ========= =====

Every gate input and every spare flop's ``D`` is tied low to the group's
TIELO. The gates, the tie cells and their nets are ``dont_touch``, so your
tools must leave them as they are. Each spare flop hangs on the nearest
ungated leaf of ``clk`` whose driver lies within 20 um, so a fix that uses
it needs metal only for ``D`` and ``QN``. The ten groups without such a leaf
have no flop. The 34 cells that fed only the old read multiplexer of the
register unit also stay in place, with their inputs tied low to four cells
named ``peak_retired_tie_*``. The figures are those of run p01.

``lht_shrink_peak_metal`` uses 21 gates of five groups. The unmapped-offset
check takes 11 of ``spare_c01_r3`` (two of its inverters, both NAND2 and
both NOR2, and its AOI21, OAI21, AOI22, OAI22 and AO22 cells), and the five
gated readies take a NAND2 and an inverter each, of ``spare_c01_r2``,
``spare_c03_r1``, ``spare_c03_r3`` and two of ``spare_c04_r2``. The held
fields' enable pin goes to the tie of ``spare_c00_r3``. That leaves 629
gates and 40 flops free (every input on the group's tie, the output open)
for later fixes.

Not every free cell can be reached in metal alone, because a metal fix
holds the wires of every other net, and on the final layout some of them
cover spare pins. A pin on M1 is reached by a V1 via onto an M2 track, and a
held wire or via on M1, V1 or M2 closer than the layer's spacing blocks that
access point. A cell is left out when one of its pins has no free access
point, or when two of its pins are left with access points on one M2 track
only, less than 0.092 um apart, so that no via up to M3 fits between them.
The router then shorts the two wires, as it did on
``spare_c00_r3_nand2_2`` in the metal revision's routing trials. This leaves
out 42 free cells, 41 gates and one flop, so 588 gates and 39 flops are
usable. The query judges each pin as if it were on a net of its own, so a
left-out cell whose two crowded pins a fix puts on one net (both on the tie,
say) may still serve, after a routing trial.

The table gives the usable cells by group. ``scripts/spare_table.tcl``
made it (``make spare-table CONFIG=lht_shrink_peak_metal``, which writes
``build/lht_shrink_peak_metal/reports/spare_table.rst``) from the metal
revision's final layout of run m06 (commit 8131c05), with the query that
the metal revision's netlist script uses
(``flow/lht_shrink_peak_metal/spare_access.tcl``). The centre is that of the
group's cells in the frame of ``lht_shrink_peak``. Tie to is the highest
layer of the group's tie wires. A fix that takes a cell off its tie routes
the tie again, so in the four groups whose tie reaches M5 (``c00_r2``,
``c09_r1``, ``c10_r3`` and ``c12_r1``) it changes the masks of V4 and M5; the
metal revision used only groups whose tie stays on M4 or below. Each count is
the usable cells of a kind, and Left out names the free cells whose pins held
wires block. Ten groups have no flop, and the flop of ``spare_c04_r2`` is
left out.

============ ============ ====== === ===== ==== ===== ===== ===== ===== ==== === ========================================
Group        Centre (um)  Tie to INV NAND2 NOR2 AOI21 OAI21 AOI22 OAI22 AO22 DFF Left out
============ ============ ====== === ===== ==== ===== ===== ===== ===== ==== === ========================================
spare_c00_r0 20.55 8.51   M3     4   2     2    1     1     1     1     1    1   -
spare_c00_r1 20.30 24.98  M4     4   2     2    1     1     1     1     1    1   -
spare_c00_r2 18.41 43.74  M5     4   2     2    1     1     1     1     1    1   -
spare_c00_r3 19.93 59.80  M4     4   1     2    1     1     1     1     1    1   nand2_2
spare_c01_r2 41.12 43.74  M3     3   1     2    1     1     1     1     1    1   -
spare_c01_r3 41.23 59.80  M4     2   0     0    0     0     0     0     0    1   -
spare_c02_r0 61.56 8.78   M4     4   2     2    1     1     1     1     1    1   -
spare_c02_r1 61.42 25.65  M3     4   2     2    1     1     1     1     1    1   -
spare_c02_r2 61.51 42.52  M3     4   2     2    1     1     1     0     0    1   ao22_1, oai22_1
spare_c02_r3 61.86 59.53  M3     3   2     2    1     1     1     1     0    1   ao22_1, inv_1
spare_c03_r0 84.19 8.51   M3     4   2     2    1     1     1     1     1    1   -
spare_c03_r1 83.48 26.32  M3     3   1     2    1     1     1     1     1    1   -
spare_c03_r2 82.62 42.80  M4     4   1     2    1     1     0     0     0    1   ao22_1, aoi22_1, nand2_2, oai22_1
spare_c03_r3 82.11 59.67  M4     3   1     2    1     1     1     1     0    1   ao22_1
spare_c04_r0 103.30 8.64  M3     4   2     2    1     1     1     1     1    1   -
spare_c04_r1 102.33 25.65 M3     4   2     2    1     1     1     1     0    1   ao22_1
spare_c04_r2 102.36 42.66 M3     2   0     2    1     1     1     0     1    0   flop_1, oai22_1
spare_c04_r3 102.71 59.53 M3     4   2     2    1     1     1     1     1    1   -
spare_c05_r0 122.82 8.64  M3     4   2     2    1     1     1     1     1    1   -
spare_c05_r1 123.63 25.92 M3     4   2     2    1     1     1     1     1    1   -
spare_c05_r2 122.80 42.52 M4     4   2     2    1     1     1     1     1    1   -
spare_c05_r3 123.74 59.53 M3     4   2     2    1     1     1     1     1    1   -
spare_c06_r0 143.75 8.64  M3     4   2     2    1     1     1     1     0    1   ao22_1
spare_c06_r1 142.99 25.38 M3     4   2     2    1     1     1     1     1    1   -
spare_c06_r2 143.18 42.66 M4     3   0     2    1     1     1     0     0    1   ao22_1, inv_1, nand2_1, nand2_2, oai22_1
spare_c06_r3 143.75 59.67 M3     4   2     2    1     1     1     1     1    1   -
spare_c07_r0 165.16 8.91  M3     4   2     2    1     1     1     1     1    1   -
spare_c07_r1 164.78 25.52 M4     3   2     2    1     1     1     1     0    1   ao22_1, inv_1
spare_c07_r2 163.70 42.66 M4     4   2     1    0     1     1     1     1    1   aoi21_1, nor2_2
spare_c07_r3 163.92 59.40 M3     4   2     2    1     1     1     1     1    1   -
spare_c08_r0 184.60 8.78  M3     4   2     2    1     1     1     1     1    0   -
spare_c08_r1 183.90 25.25 M4     4   2     2    1     1     1     0     1    1   oai22_1
spare_c08_r2 184.54 42.26 M3     2   1     1    1     1     1     1     0    1   ao22_1, inv_1, inv_4, nand2_2, nor2_2
spare_c08_r3 185.09 59.94 M3     4   2     2    1     1     1     1     1    1   -
spare_c09_r0 204.61 8.64  M3     4   2     2    1     1     1     1     1    0   -
spare_c09_r1 204.42 25.65 M5     4   1     2    1     1     1     1     1    1   nand2_1
spare_c09_r2 204.50 42.52 M3     3   2     2    1     0     1     0     0    1   ao22_1, inv_1, oai21_1, oai22_1
spare_c09_r3 205.12 59.80 M4     4   2     2    1     1     1     1     0    1   ao22_1
spare_c10_r0 225.88 8.51  M4     4   2     2    1     1     1     1     1    0   -
spare_c10_r1 225.83 25.65 M3     4   2     2    1     1     1     1     1    0   -
spare_c10_r2 225.72 42.66 M3     4   1     2    1     1     1     0     0    0   ao22_1, nand2_1, oai22_1
spare_c10_r3 226.23 59.53 M5     4   1     2    1     1     1     1     1    1   nand2_2
spare_c11_r2 246.70 44.01 M4     4   2     2    1     1     1     1     0    0   ao22_1
spare_c11_r3 246.19 59.67 M4     4   2     2    1     1     1     1     1    1   -
spare_c12_r0 266.87 8.37  M3     4   2     2    1     1     1     1     1    0   -
spare_c12_r1 267.08 25.38 M5     4   2     2    1     1     1     1     1    0   -
spare_c12_r2 266.98 42.66 M4     4   2     1    1     1     1     1     1    1   nor2_1
spare_c12_r3 266.71 59.67 M3     4   2     2    1     1     1     1     0    1   ao22_1
spare_c13_r2 286.17 43.60 M3     4   2     2    1     1     1     1     1    0   -
spare_c13_r3 287.23 59.67 M3     4   2     2    1     1     1     1     1    0   -
all                              187 85    95   48    48    48    42    35   39  42
============ ============ ====== === ===== ==== ===== ===== ===== ===== ==== === ========================================

``lht_fast`` carries spare groups of its own, placed on the same grid by the
same script (``flow/lht_shrink_peak/spares.tcl``), which its clock tree stage
runs once the tree is built. The six grid points on banks are left out again,
so it has 50 groups with the cells of the table, tied and held in the same
way. Ten groups have no ungated ``clk`` leaf within 20 um and so no flop
(``c05_r0``, ``c07_r0``, ``c09_r0``, ``c10_r0``, ``c10_r1``, ``c10_r2``,
``c12_r0``, ``c12_r1``, ``c13_r2`` and ``c13_r3``), which leaves 740 cells
(72.9 um2) with 40 flops. Every group is free. Its netlist was
synthesized with PEAK, so it has no retired cells of an old read multiplexer.
The groups stand in a layout of their own, so a fix in metal made for
``lht_shrink_peak_metal`` does not carry over and must be made again on the
final layout of ``lht_fast``. The figures are those of run f05, the release
1.3 layout, as its clock tree stage logs them in
``build/lht_fast/logs/cts.log``.

Corners and estimates
---------------------

The block is timed at the kit's SS, TT and FF corners. Setup is closed at SS
and hold at FF, and hold is also checked at SS and TT. Cell and net delays
carry an on-chip-variation derate of 5% late and 5% early.

The SRAM macro ``fakeram_256x64`` has a typical timing view only, which is
used at every corner with a derate of 10% either way. Every path through a
bank, the power figure and the IR-drop figure are therefore estimates. Measured
results of each outline, with their run and commit, are in the README.

Hand-off views
--------------

Build the views of an outline with ``make -j 3 views CONFIG=`` and its name
(``lht``, ``lht_shrink``, ``lht_shrink_peak``, ``lht_shrink_peak_metal`` or
``lht_fast``). ``-j 3`` times the three corners' models side by side. The
target first brings the layout up to date and writes everything to
``build/<config>/views/``. The views are build outputs and are never
committed. A view set is complete when ``read_back.pass`` is written.

================================================== ===================================== ==========================================
View                                               Content                               Read back with
================================================== ===================================== ==========================================
``lht.gds``                                        layout, with the kit's cells merged   KLayout, checked for one top cell ``lht``
                                                                                         and a label for every abstract pin
``lht.lef``                                        abstract                              OpenROAD with the kit's technology LEF,
                                                                                         checked for supply pins on M8 and M9
                                                                                         and obstructions on M1 to M7 only
``lht.v``                                          flat netlist                          OpenSTA, linked with the SS libraries
``lht_ss.spef``, ``lht_tt.spef``, ``lht_ff.spef``  parasitics per corner                 OpenSTA, checked that every driver with
                                                                                         a load is annotated
``lht_ss.lib``, ``lht_tt.lib``, ``lht_ff.lib``     timing model per corner, func mode    OpenSTA, compared with the block (below)
``lht_func.sdc``, ``lht_shift.sdc``                constraints per mode                  OpenSTA, read alone with the netlist
                                                                                         and the parasitics, and compared with
                                                                                         the block's own timing (below)
================================================== ===================================== ==========================================

The abstract has its signal pins on M4 and M5 and its supply pins on M8 and M9.
Its obstructions lie on M1 to M7 only, with each signal pin opened by one track
on every side so that your router can reach it. The GDS holds the SRAM cell
empty, because the kit has no layout of that macro. The netlist leaves out
filler and tap cells, which only the GDS holds. ASAP7 has one set of extraction
rules, so the three SPEF files carry the same parasitics. The constraints are
plain SDC, with no sourced file and no ``at_mean_arrival``, and each port
budget in them refers (as ``-reference_pin``) to the register nearest the mean
clock arrival at SS. Each Liberty file holds the cell ``lht`` in a library
named after its corner (``lht_ss``, ``lht_tt``, ``lht_ff``).

The views of ``lht_fast`` are made by the same scripts from its own layout
and its own functional constraints (``constraints/lht_fast_func.sdc``, which
sets the ``clk`` period to 1,000 ps and then reads ``lht_func.sdc``). Its
models at SS, TT and FF are timed at that clock, and its ``lht_func.sdc``
view declares it. Its abstract has the signal and supply pins of the metal
revision's abstract, shape for shape (run f01). For ``lht_fast`` the target
also makes its patched copy of the sources and synthesizes it, where they are
out of date. The Liberty files of the two grades of the next stepping hold
the same cell in libraries of the same names, so nothing in a model tells its
grade. Take the three corners' models, the netlist, the SPEF and the
constraints from one grade's folder, and never mix the models of
``lht_fast`` with those of ``lht_shrink_peak_metal``.

Each timing model is made in a session that loads only its own corner,
because with several corners loaded the fast model takes the slow
clock-to-output, and from the functional constraints without
``set_driving_cell``, so that no driver of the block's own constraints is
built into the arcs. The router writes a model first (its
``write_timing_model``), and its cell, pins, pin capacitances, limits, output
slews, minimum periods and pulse widths are kept. Its other arcs are not
delivered as it writes them: its clock-to-output and clock tree arcs leave
out the timing derates, whatever the derates name, some of its hold arcs
fall short of the block's, and its timer differs from OpenSTA
(``tools/timing_model.tcl``). So ``scripts/views/model.tcl`` times each of
these arcs in OpenSTA from the views alone, as the chip can time them: the
netlist ``lht.v``, the corner's SPEF and libraries, and the functional
constraints without ``set_driving_cell``, with the block's derates. It
writes the result in place of the router's arcs:

- the setup and hold of every input against its clock, for a rise and a
  fall at the pin, on a grid of the router's clock slews (six at SS, seven
  at TT and FF, from 0 to about 320 ps) by the same input slews,
- the late and the early clock-to-output of every output, for a rise and a
  fall, on the clock slews by the router's loads, to which the closing
  load (5 fF and the pin's own capacitance) is added,
- the latest late and the earliest early arrival of each clock at the
  registers and banks (``max_clock_tree_path`` and ``min_clock_tree_path``),
  on the clock slews,
- the recovery and removal of ``rst_n``, and its combinational arcs to the
  five readies, on the same input slews by the output's loads (below).

Each time counts from the clock edge at the clock pin, and is rounded to
0.001 ps toward pessimism: late arrivals and every check up, early arrivals
down. The models carry no clock uncertainty, as any model: the top's own
applies.

``rst_n`` clears the two flops of the reset synchronizer ``u_reset_sync``
(``DFFASRHQNx1``, with ``rst_n`` on their ``RESETN`` pins) at once, and in
functional mode no other register takes it: the paths behind the
synchronizer are false. So its checks in the models are ``recovery_rising``
and ``removal_rising`` to ``clk``, the checks of those two reset pins for a
rising ``rst_n``, and it has no setup or hold arc. Its assertion has no
check. The synchronizer's output also gates the five readies, so each model
has a ``combinational`` arc from ``rst_n`` to ``lk0_req_ready``,
``lk1_req_ready``, ``up0_ready``, ``up1_ready`` and ``bu_ready``, with an early
and a late table. Time these arcs at the top within the one-period limit that
the block's own constraints give ``rst_n``. For ``lht`` at SS, with no slews, they say that a rising ``rst_n``
must not reach the pin from 188 to 233 ps after a rising ``clk``
edge at the ``clk`` pin. Time them at the top where ``rst_n`` is released by
logic on ``clk``. A release with no relation to ``clk`` is what the
synchronizer is for: a release in that window may leave its first stage
undecided, while the second still holds the reset and gives it a ``clk``
cycle to settle, so the core leaves reset two or three ``clk`` edges after
``rst_n`` rises. A chip that releases ``rst_n`` so may declare the two
checks false. In shift mode ``scan_mode`` takes ``rst_n`` past the
synchronizer; the models are of the functional mode only.

The read-back compares every arc of each model with the block's derated
timing, at each of SS, TT and FF, late and early arcs alike: the setup and
hold of each input and the late and early clock-to-output of each output,
for a rise and a fall, the recovery and removal of ``rst_n`` and its arcs
to the readies, and the late and early clock latency of ``clk`` and
``hclk``. Every group that the chip
uses (``lk0_``, ``lk1_``, ``up0_``, ``up1_``, ``mp_``, ``rt_``, ``bu_``,
``ahb_`` and ``rst_n``) must have arcs, and the scan ports are compared too.
The block is timed in OpenSTA from the views, in the session that times the
tables, as the model is used: each port's delay is
0 against its clock at the clock pin, with no reference pin and no clock
uncertainty, no slew at the pins and 5 fF on each output. Each input's
checks at that point come from its worst path, searched from the port, and
the session stops unless they agree within 0.01 ps with the checks that the
tables take from the slack at the pin. OpenSTA then reads the
model alone, wraps it in a top with the block's ports and times it the same
way. The pessimism of an arc is how much more the model asks or promises
than the block: the model's value less the block's for setup, recovery,
hold, removal and the late clock-to-output and clock latency, and the
block's less the model's for the early clock-to-output and clock latency.
Rounded to 0.01 ps, it must lie from 0 to 2 ps at every arc, so a model is
never optimistic. The report of each corner is
``views/compare_<corner>.txt``. The comparison must also fail on three damaged
inputs: the fast model against the slow block; release 1.0's model of
SS, which the router writes into ``views/work/lht_ss_router.lib`` and in
which it must find late clock-to-output arcs optimistic; and a copy of the
SS model with the hold of a rise at one input 0.5 ps lower and the setup of
a fall there taken out, in which it must find exactly those two arcs, the
one optimistic and the other missing.

The read-back leaves out:

- slews and loads other than the closing ones. Every point of the tables is
  timed in the block, but only the closing point is read back, and between
  points the top interpolates.
- the minimum period and pulse width of the clock pins, which the router
  writes with the derates and with the block's clock uncertainty, and the
  pin capacitances, output slews and limits, which it writes as they are.
- ports without arcs: ``scan_en`` and ``scan_mode``, which are held at 0 in
  functional mode, and ``ahb_haddr[1:0]``, ``ahb_hburst``, ``ahb_hprot`` and
  ``ahb_htrans[0]``, which reach no register.
- the shift mode, which has no model. Its constraints are read back alone.
- the sign-off tool's own timing and the router's. The block's side is
  OpenSTA on the views, so the comparison shows that each Liberty file, as
  OpenSTA reads it, carries the block's derated timing as OpenSTA takes it
  from the handed-off netlist, SPEF and constraints. The models of releases
  1.0.1 and 1.1, and of the first release 1.2 run (commit c08e70b), took
  each arc from the router's timer, which
  at about 400 setup and hold arcs asks 1 to 31 ps more than OpenSTA (it
  times some gates' arcs otherwise, ``AO32`` gates on the earliest path for
  one), and whose early clock-to-output arcs were up to 2.9 ps (``lht``) and
  9.1 ps (``lht_shrink``) optimistic against OpenSTA. Use only views whose
  Liberty header says that OpenSTA timed the arcs.

The constraint views hold what the committed constraints hold, written once the
clock tree is built. In the shift view the enables that ``scan_en`` holds at 1
on the 66 overlay clock gates are also don't-care (``set_logic_dc``), because
OpenSTA passes no rising edge through an ASAP7 clock gate that is held open and
would leave the registers behind the gates without a clock. Each view was read
back in OpenSTA with the netlist and the parasitics, at SS for setup and at FF
for hold, and compared with the block's own timing: the committed constraints
read in OpenSTA on the same netlist and parasitics, one corner a session as
the sign-off reads them, with the same don't-cares on the held clock gates.
At the ten worst endpoints of each clock, and rank by rank, the slacks agree
within 2 ps (``compare_sdc_<mode>_<corner>.txt``), and the read-back fails on
the functional view without its first ``set_max_delay``. The committed
constraints refer the port budgets to the register nearest the mean arrival
of that session, which can be another register than the view's, a few ps
from it. The comparison corrects the block's slack on paths from or to a port
by that difference (early arrivals at the launch of a hold path and the
capture of a setup path, late ones otherwise), and the view's port budgets
stand that much from the session's mean. A path from an input to an output
(``rst_n`` to the readies in shift mode) refers both ends to the register, so
it needs no correction.
