Runs of the metal revision
==========================

``lht_shrink_peak_metal`` is the peak outline of release 1.1 with the
unmapped-offset check built from its spare cells, in metal alone (plan,
section Metal revision of the peak outline). The ECO netlist and the layout
come from ``make ... CONFIG=lht_shrink_peak_metal`` through
``make/metal_eco.mk``, and start from the final layout of ``lht_shrink_peak``
in release 1.1 (run p04, DEF ``aadd59ed``). Slack is sign-off's at SS for
setup and at FF for hold.

======= ========== ========= ========= ======= ======== ===== ========= ======
Run     Start      Stage     WNS (ps)  Hold    Overflow DRC   Area um2  Cells
======= ========== ========= ========= ======= ======== ===== ========= ======
m01     p04        GDS       +11.1     +6.5    0        0     8,869     57,383
m02     p05        GDS       +11.1     +6.5    0        0     8,869     57,383
m03     p06        GDS       +11.1     +6.5    0        0     8,869     57,383
m04     p07        GDS       +11.1     +6.5    0        0     8,869     57,383
m05     p08        GDS       +11.1     +6.5    0        0     8,869     57,383
m06     p04        GDS       +11.3     +6.5    0        0     n/k       n/k
======= ========== ========= ========= ======= ======== ===== ========= ======

m01: the first metal layout
---------------------------

The netlist stage follows each address and size port through its input
buffer and hold delay cells, and takes the nearest spare group that can
serve: every needed cell free, its tie driven by a TIELO, and its tie wired
no higher than M4. That is ``spare_c01_r3``, 40.7 um from the centre of the
join points. The patch makes or cuts 57 connections on 23 nets. The
equivalence checker proves the ECO netlist equal to the patched RTL, and the
same proof of the peak outline's ECO netlist fails on the two registers that
the change reaches and nowhere else::

  metal: group spare_c01_r3, 40.7 um from the centre of the patch's pins
  metal: 11 spare cells of spare_c01_r3 used, 57 connections made or cut, 23 nets changed
  frozen proof: u_ahb_slave.ahb_hresp[0] differs
  frozen proof: u_ahb_slave.waiting[0] differs
  frozen proof: PASS, the frozen netlist fails only on the changed registers (2 points)

The routing stage takes the wires off the size net and the tie, keeps those
of the address nets, holds every other net, and fixes the held wires in the
box of the changed nets' pins widened by 2 um (4,290 nets). Global routing
took 13 nets, and detailed routing ended with no violation::

  route: held wires fixed within (-1.89 52.81) (45.04 68.15) um
  route: 56499 other nets held, 4290 of them fixed
  route: 0 violations after detailed routing

The whole sign-off run, with ``--record``, ended SIGNOFF PASS, 30 checks
passed and antenna, rebuilt, levels and record not applicable. It wrote the
outline's rows of ``runs/signoff.csv``::

  PASS  frozen       18 of 18 items passed, 516 s
  PASS  goals        9 of 9 items passed, 0 s
  SIGNOFF PASS lht_shrink_peak_metal: 30 passed; not applicable: antenna, rebuilt, levels, record

================================ ==============================================
Frozen against p04               Figure
================================ ==============================================
cells added, removed, resized,   0, 0, 0, 0 (goal: 0 each)
moved
nets rerouted                    23 (goal: at most 23)
ports, pins, pin order, outline, no change
base layers, clock tree
V4, M5, V5, M6, V6, M7, V7, M8,  no change
V8, M9, V9, Pad
masks changed                    M1, M2, M3, M4, V1, V2, V3, on the 23 nets
================================ ==============================================

================== ===================================== =========================
Spare cells        Used                                  Left
================== ===================================== =========================
``spare_c01_r3``   ``inv_1``, ``inv_2``, ``nand2_1``,    ``inv_3``, ``inv_4``,
                   ``nand2_2``, ``nor2_1``, ``nor2_2``,  ``flop_1``
                   ``aoi21_1``, ``oai21_1``,
                   ``aoi22_1``, ``oai22_1``, ``ao22_1``
other 49 groups    none                                  every cell: 639 gates
                                                         and 40 flops in all
================== ===================================== =========================

Timing before (p04's layout) and after, on the flow's own extraction, setup
at the slow corner and hold at the fast one
(``reports/start_timing.rpt`` and ``reports/6_final_timing.rpt``), and from
the sign-off runs:

=============================== ========== ==========
Worst slack (ps)                p04        m01
=============================== ========== ==========
``clk`` setup, flow             +16.9      +16.9
``hclk`` setup, flow            +657.3     +433.1
``clk`` hold, flow              +5.2       +5.2
``hclk`` hold, flow             +10.1      +10.2
setup at SS, sign-off           +11.05     +11.07
hold at FF, sign-off            +6.54      +6.54
=============================== ========== ==========

The worst ``hclk`` setup path now runs through the patch, from
``ahb_haddr[3]`` to ``u_ahb_slave.waiting``, over about 40 um of wire to the
group and back. The patch's paths hold with 77.4 ps to spare, the worst of
them from ``ahb_hsize[1]``, since the address taps sit behind two hold
delay cells and the join in front of two more. The ``clk`` paths and their
slack are unchanged.

The own checks of ``make signoff-metal`` passed: the scan shift through the
nine chains (838 flops in chain 3, from the peak outline's stitch record),
the four-state reset check, the pin comparison against ``lht`` and against
the peak outline (658 pins, every one equal to the start layout's), each
with its damaged copy failing, and the start check failing on the layout of
``lht_shrink``. The patched bench (``make bench-metal``) ran its twelve runs,
caught 30 of 30 and 20 of 20 mutants, and covered 430 of 431 lines and 222
of 223 branches. The one line and branch left is the default branch of the
register unit's read mux, which no input reaches once the slave refuses word
offsets above 6.

.. image:: m01_metal.png

The picture shows the west part of the die (x 0 to 46 um, y 46 to 68 um)
with the used spare cells in red, the changed nets in yellow and the other
spare cells in cyan. The address nets run from the AHB-Lite input buffers
at the west edge to the group at x 40.8 um, and the size net from its input
buffer to the group and back to the size decode.

Not checked: the views of this outline were built and read back by
``make views`` with the model arcs of release 1.1's method, and no test
patterns were made for the changed capture logic (integration guide,
Scan and test mode).

m02: release 1.2
----------------

m02 is the metal revision's part of release 1.2: one ``make signoff
SIGNOFF_FLAGS=--release`` of commit c08e70b on a clean checkout built the
peak layout again (byte for byte p04's, which the start check confirmed),
then this outline, and judged it after the peak outline. It ended SIGNOFF
PASS under the release bars with the figures of m01, its final DEF equals
m01's byte for byte (``dce9667d``), and its own checks passed as in m01.

m03: release 1.2, with the models timed in OpenSTA
--------------------------------------------------

m03 is the metal revision's part of the release 1.2 run of commit ba401a4
(``runs/runs.rst``, r20 and s07). It ended SIGNOFF PASS under the release
bars with the figures of m02, its final DEF equals m02's byte for byte
(``dce9667d``), and its own checks passed as in m02. Its views were made
with every model arc timed in OpenSTA and read back with 0 of 2,574 arcs
off at each corner. Against the router-timed models of m02, the setup arcs
of a falling ``ahb_haddr`` bit, whose paths now run through the patch's
spare gates, were up to 0.52 ps (SS) and 0.70 ps (FF) optimistic.

m04: release 1.2 rebuilt from f6a0d7e
-------------------------------------

m04 is the metal revision's part of the release 1.2 run of commit f6a0d7e
(``runs/runs.rst``, r21 and s08). It ended SIGNOFF PASS under the release
bars with every figure of m03, its final DEF equals m03's byte for byte
(``dce9667d``), its own checks passed as in m03 (the netlist simulations, the pin
comparisons and the start check), and its models were read back with 0 of
2,574 arcs off at each corner. Its picture is m01's.

Review of release 1.2: spare query and own checks on m04's layout
-----------------------------------------------------------------

On branch ``metal-review`` (commits 82283de to 4529f89), in a build folder
holding copies of release 1.2's four layouts (run m04: the peak outline's
final DEF ``aadd59ed``, the metal revision's ``dce9667d``). Every tool run
used 4 threads. The release built this outline at the Makefile's default of
6 threads (``NUM_THREADS ?= 6``, which ``make signoff``'s layout calls do not
override); the routing and finishing stages run at 4 threads on the
release's ``1_eco.odb`` gave its final DEF byte for byte, so this record's
layout is comparable.

The netlist script now finds the spare cells whose pins held wires block by
query (``flow/lht_shrink_peak_metal/spare_access.tcl``) in place of the hand
list. ``make CONFIG=lht_shrink_peak_metal finish NUM_THREADS=4`` ran the
netlist, routing and finishing stages again::

  metal: spare_c00_r3_nand2_2 left out, B and Y are left with one M2 track (y 60.327 um), 0.054 um apart, under 0.092 um; held: _20390_, _20397_, _20560_, net18764
  metal: 32 of 598 free spare cells left out, their pins blocked by held wires
  metal: group spare_c01_r3, 40.7 um from the centre of the patch's pins
  route: 0 violations after detailed routing

``synth.v``, ``eco_patch.tsv`` and ``1_eco.odb`` equal m04's byte for byte,
and so does the final DEF (``dce9667d39d3``). Three trials of the netlist
and routing stages, in scratch folders, tie the query to the layout: with
no cell left out the script takes ``spare_c00_r3`` and routing ends with one
short on M2 between the wires of that NAND2's B and Y pins (``unmapped_n2``
and ``unmapped_p``, at x 20.335 to 20.345 um, y 60.318 to 60.336 um); with
the wires of ``net18764`` taken off the start, the query leaves out 31 cells,
not ``nand2_2``, and the script takes ``spare_c00_r3``; and the patch forced
onto ``spare_c08_r2`` (202 um away) ended with 24 violations, among them an
end-of-line conflict between its ``nand2_2``'s B and Y wires on the M2 track
that the query names (y 41.931 um). ``make CONFIG=lht_shrink_peak_metal
metal-spares NUM_THREADS=4`` passed::

  spares: PASS, group spare_c01_r3 and its 11 cells as in tests/cases/metal_spares.tsv
  spares: expected gate one inv spare_c01_r3_inv_1, found gate one inv spare_c01_r3_inv_2
  spares: expected gate zi inv spare_c01_r3_inv_2, found gate zi inv spare_c01_r3_inv_3
  spares: FAIL, 2 of 12 lines differ from tests/cases/metal_spares.tsv (found group spare_c01_r3, 11 cells)

The last three lines are its must-fail case, with held wires over every
group's first inverter. With an expectation whose ``nand2_2`` was edited to
``spare_c00_r3_nand2_2`` the target failed on that line.

The floorplan, scan and threshold checks ran on the final layout, by the two
lines that ``make signoff-metal`` now runs after its other own checks
(``scripts/check_floorplan.tcl`` and ``scripts/slvt_share.tcl`` with
``LHT_CONFIG=lht_shrink_peak_metal`` and
``LHT_CHECK_DB=build/lht_shrink_peak_metal/6_final.odb``), and passed::

  check: utilization 55.0% as planned, 63.3% placed, 2623 taps
  check: 658 pins checked
  check: chain lengths 831 830 830 830 830 830 830 830 97
  check: flops added by the ECO on each chain 0 0 0 8 0 0 0 0 0
  check: 40 spare flops off the chains
  check: PASS
  slvt share: 3449 of 57383 cells (6.0%), LVT 53934, RVT 0, limit 25%
  slvt share: PASS

The figures equal those of the peak outline's final layout, which the same
checks gave with ``LHT_CONFIG=lht_shrink_peak``. Before the check took the
metal revision as the peak outline (PEAK flops of chain 3 and spare flops
counted apart, the shrunk outline), it failed the layout with 126 misses.
With the damaged copy of ``tests/cases/check_floorplan_bad.tcl`` it failed
the metal layout with 11 misses. ``make spare-table
CONFIG=lht_shrink_peak_metal`` wrote the table of the integration guide's
section Spare cells: 679 free cells in 50 groups, 34 left out by held wires.

In a clone of the branch with lht's build copied from the release (the
placement that CI makes), the shrink and peak CI placements were made at 4
threads and ``make ci-flow-metal NUM_THREADS=4`` passed in 271 s, the proofs
included. On the CI placement, which has no wires, the query leaves no cell
out and the script takes ``spare_c00_r3``, 23.4 um from the centre of the
patch's pins, against 39.8 um for the next group, ``spare_c00_r2``, which
CI took before with the hand list. ``metal-spares`` took about 5 s there,
its must-fail case included.

Not run: ``make signoff`` and ``make signoff-metal`` as a whole (the
sign-off command, the views, the netlist simulations and the pin
comparisons), and ``bash .ci/run`` as a whole (the benches, the early
sign-offs, and CI's placements at its 6 threads).

m05: release 1.3
----------------

m05 is the metal revision's part of the release 1.3 run of commit f2ad6ac
(``runs/runs.rst``, record of r22 and s09). The query of the spare pins
chose ``spare_c01_r3`` with the same 11 cells, the final DEF is dce9667d
again, and ``make signoff-metal`` ran the spare comparison, the floorplan
check and the SLVT count on the final layout for the first time in a
release::

  spares: PASS, group spare_c01_r3 and its 11 cells as in tests/cases/metal_spares.tsv
  check: utilization 55.0% as planned, 63.3% placed, 2623 taps
  check: PASS
  slvt share: 3449 of 57383 cells (6.0%), LVT 53934, RVT 0, limit 25%
  SIGNOFF PASS lht_shrink_peak_metal: 31 passed; not applicable: antenna, rebuilt, levels

Every figure equals m04's.

No run of the mended sources
----------------------------

The metal revision is a change in metal alone on release 1.1's peak layout
(DEF ``aadd59ed``), whose base layers the wafers carry. The peak outline
carries the reset mends of ``eco/base`` from 346e81f on and is a new layout
(p09), so the metal flow stops at its start check, as it must::

  start: FAIL, build/lht_shrink_peak/6_final.def has sha256 a74b6116..., not aadd59ed...

m05, of release 1.3, stays the metal revision's latest layout, without the
mends. Giving them to it needs an ECO on spare cells of release 1.1's peak
layout (five AND gates on the readies and the held fields' enable joined to
``request_rise``), which no run has made. The row stands in
``signoff/pending``.


m06: the two reset mends on spare cells
---------------------------------------

m06 starts again from release 1.1's peak layout (DEF ``aadd59ed``), which a
tree of release 1.3 rebuilds byte for byte, and adds the two reset mends of
``eco/base`` as patches on its spare cells. Each ready goes through a spare
NAND2 and inverter in front of its port's buffer, gated by a net of the core
reset's buffer tree, and the held fields' enable pin that read
``ahb_hresetn`` goes to a group's tie. The patch changes 46 nets.

Three causes were found and mended on the way:

- Five of the changed nets are wired above M4, whose masks may not change.
  The router rewrote their V4 and above when it routed them, so they now keep
  those wires, lose only the low pieces that led to a moved pin, and gain a
  pin through a branch net from one of their load pins on M2-M4. Taking off
  a V3 via left an M4 landing under the minimum area, so the via's M4 metal
  now stays.
- A branch from a load pin of a cell whose other wires cover that pin had no
  access point (``DRT-0073``). The anchor pin is now judged alone, with every
  other net of its cell held.
- Choosing the group nearest the port first left ``up1_ready`` at -14.6 ps on
  the flow's extraction, with 260 ps of slew at the NAND from a tree net 52 um
  away. The group and the tree net are now chosen together, and the flow's
  timer gave +16.6 ps. Group ``spare_c03_r2`` made the router leave M2-M4 on
  three nets, which sign-off's frozen check found as new VIA45 shapes, so the
  group is barred.

Sign-off was run on m06 with ``--only frozen,routing,slack,electrical,goals``::

  PASS  routing      6 of 6 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        42 of 42 items passed
  FAIL  frozen       18 of 19 items passed
        fail pending/*: nothing fails under the pending row lht_shrink_peak_metal:frozen: remove the row
  figures: period_ns=1.111 setup_slack_ns=0.011273 hold_slack_ns=0.006534

The row is removed, and the goal of rerouted nets is now 46. The ECO netlist
was proved equal to the patched RTL (``EQUIVALENT``), and the start netlist's
proof fails on the changed cones alone (50 points). The rest of the sign-off
run, the views and the own checks were not run on m06, so the revision is not
signed off. The figures come from the layout of commit 8131c05.

.. image:: m06_final.png

m06 judged whole
~~~~~~~~~~~~~~~~

At commit 56cb0ee, on a new machine with an empty build folder, the start
tree of commit f2ad6ac, the metal lane and its views were built again, and
``make CONFIG=lht_shrink_peak_metal BUILD=build/lht_shrink_peak_metal
signoff-metal SIGNOFF_VIEWS= SIGNOFF_FLAGS=--record`` judged the layout,
with ``make -j 3 ... views`` beside it. The rebuilt layout gives m06's slack
again (+11.3 ps setup, +6.5 ps hold). The run's last lines::

  PASS  frozen       18 of 18 items passed, 246 s
  PASS  slack        42 of 42 items passed, 755 s
  PASS  drc          3 of 3 items passed
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS lht_shrink_peak_metal: 30 passed; not applicable: antenna, rebuilt, levels, record

The own checks that follow passed: scan shift through the nine chains, the
four-state check, the held-field trace, the pins against lht's and against
the start layout's, the start check, the spare cells against
``tests/cases/metal_spares.tsv``, the floorplan check and the SLVT share
(6.0%). Each check's damaged input failed as it must. The views were made and
read back. The revision is signed off; its record rows in
``runs/signoff.csv`` are this run's, which replace m05's (setup 11.07 ps to
11.27 ps, 10 more excepted endpoints, 0.07% more wire).

The first try of this run stopped before the lane: a make call with
``BUILD`` on its command line passed it to the start tree's make through the
environment, and the start layout was built under the wrong folder name.
Commit 56cb0ee clears those variables for the tree.
