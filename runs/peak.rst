Runs of the peak outline
========================

``lht_shrink_peak`` is ``lht_shrink`` with the occupancy peak register PEAK,
built as an ECO on the closing layout of ``lht_shrink`` (run s03). The ECO
netlist and the layout come from ``make ... CONFIG=lht_shrink_peak`` through
``make/peak_eco.mk``. Slack is sign-off's at SS for setup and at FF for hold:
for p01 from runs of some checks only (``--only``), for p02 to p07 from
whole sign-off runs.

======= ========== ========= ========= ======= ======== ===== ========= ======
Run     Start      Stage     WNS (ps)  Hold    Overflow DRC   Area um2  Cells
======= ========== ========= ========= ======= ======== ===== ========= ======
p01     s03        GDS       +11.1     +6.5    0        0     8,869     57,383
p02     s04        GDS       +11.1     +6.5    0        0     8,869     57,383
p03     p02        record    +11.1     +6.5    0        0     8,869     57,383
p04     s05        GDS       +11.1     +6.5    0        0     8,869     57,383
p05     s06        GDS       +11.1     +6.5    0        0     8,869     57,383
p06     s07        GDS       +11.1     +6.5    0        0     8,869     57,383
p07     s08        GDS       +11.1     +6.5    0        0     8,869     57,383
p08     s09        GDS       +11.1     +6.5    0        0     8,869     57,383
p09     s12        GDS       +2.5      +6.8    0        0     8,945     59,086
======= ========== ========= ========= ======= ======== ===== ========= ======

p01: the first ECO layout
-------------------------

The ECO netlist is the frozen netlist of ``lht`` with the fan-in cones of
``u_regs.peak[7:0]`` and ``u_bridge_core.read_data[7:0]`` copied from a
synthesis of the patched RTL with the release script (47,177 cells, worst
estimated slack -120.7 ps, so it could not replace the frozen netlist). The
copy takes 117 gates (10.6 um2) and the 8 flops, and the sweep takes the 29
gates (3.4 um2) that fed only the old read mux. Ten gates of the frozen
netlist already reached nothing and stay. The netlist grows from 43,859 to
43,955 cells. The equivalence checker proves it equal to the patched RTL, and
the same proof of the frozen netlist fails on 16 points, every one of them a
bit of ``read_data[7:0]`` or a flop of PEAK without a partner::

  eco: the cones hold 117 gates (10.6 um2) and 81 inputs
  eco: sweeping 29 gates (3.4 um2) that fed only the old inputs
  eco: 125 cells added, 29 swept, 8 register inputs joined to new cones: 43867 cells to 43963
  frozen proof: PASS, the frozen netlist fails only on the changed registers (16 points)

The layout keeps every cell of s03 locked and out of repair while the new
cells are placed, routed and repaired. The 34 cells (3.6 um2) that fed only
the old read mux, five repair buffers among them, are retired in place with
their inputs on four tie cells. Each occupancy bit drives the comparator
through a new buffer beside its flop. The PEAK flops hang on the leaves
``clknet_leaf_14_clk``, ``clknet_leaf_8_clk`` and ``clknet_leaf_7_clk``,
which grow to 22, 25 and 21 clock pins with the spare flops, and arrive 1.0
to 3.6 ps later on the flow's placement estimates. Chain 3 is cut at link
424, 2.8 um from the unit's centre, and grows from 830 to 838 flops; the scan
shift simulation shifts through all nine chains. The routing of the changed
nets took seconds and left no violation. The ECO stage's routed repair added
one buffer for a slew violation, found no hold violation, and routed its
change.

The spare groups are placed on the 20.52 by 17 um grid after the new cells.
50 of the 56 grid points have twice a group's area free within 3 um; the
other six lie on banks. Every flop of the block lies within 27.1 um of a
group.

=============================== =============================================
Spare cells                     Figure
=============================== =============================================
Groups                          50
Cells                           740 (72.9 um2)
Gates and ties                  700, inputs tied low, ``dont_touch``
Flops (``DFFHQNx1``)            40, each on the nearest leaf of ``clk`` within
                                20 um, at most up to the largest leaf's 29
                                clock pins; the 10 groups without such a leaf
                                have none
=============================== =============================================

The spare flops are plain ``DFFHQNx1`` cells rather than ``SDFHx1``. The
scan shift check counts every scan flop as a chain member and fails on one
that no chain reaches, and stitching the spares into the chains would
change the scan order of the start layout.

The spare flops hang on clock leaves rather than having their clocks tied,
so that a later fix needs metal only for D and Q. With them on the leaves,
sign-off's clocks and constrained checks both passed on a trial layout of
the same script, on which two leaves reached 30 clock pins; the script now
keeps every leaf within 29. A second layout with every spare clock tied low
(``LHT_SPARE_CLOCK=tie``) passed sign-off's early run, whose constrained
check counted no register clock pin without a clock and no unconstrained
endpoint, so the tied clocks would be accepted there too. The tied variant
was not judged by the clocks check.

============================== ================= =================
Figure                         lht_shrink (s03)  lht_shrink_peak
============================== ================= =================
Setup at SS, func              +9.4 ps (e)       +11.1 ps (e)
Hold at FF, func               +6.4 ps           +6.5 ps
Setup, flow's own extraction   +16.4 ps          +16.9 ps
Hold, flow's own extraction    +5.1 ps           +5.2 ps
Routing violations             0                 0
Cell area                      8,781.6 um2       8,868.8 um2
Placed cells                   56,505            57,383
Wire length                    723,346 um        726,760 um
Power at the workload          31.9 mW (e)       32.0 mW (e)
Static IR drop, worst rail     0.75%, 5.3 mV (e) 0.78%, 5.4 mV (e)
Clock pin slew at TT           32.6 ps           34.2 ps
Port register skew at SS       21.7 ps           21.7 ps
============================== ================= =================

The frozen check against the closing DEF of s03 keeps the ports, the pin
order, the outline, the placement and the clock tree, with the 48 new sinks
(8 PEAK flops and 40 spare flops) listed under ``except``. Fill is not
counted as start cells.

================= =====
Frozen figure     p01
================= =====
cells_added       878
cells_removed     0
cells_resized     0
cells_moved       0
nets_rerouted     841
================= =====

The 878 added cells are the 740 spare cells, 107 ECO gates (repair took ten
of the cones' buffers out), nine inverters that repair added, the 8 flops, 7
occupancy buffers, 4 tie cells for the retired cells and 3 other repair
cells.
The 841 rerouted nets are 188 new nets, 34 nets removed with the retired
cells' outputs, and 619 start nets whose wires changed. The ECO destroyed
the wires of 137 of these, the ones whose pins changed. The router changed
the others, since it moves neighbouring wires when it routes new ones; the
routing check finds no violation, open or short.

Checks run on p01 and their results: frozen, slack, electrical, clocks,
equiv, rtl, size, placement, structure, grid, macros, crossings, routing,
DRC, LVS, power, IR drop and faults pass. DRC ran on 42 of the die's 210
windows, as sign-off draws them. The faults check planted the stall patch
in a copy of the project, and the workload run of the patched bench caught
it, so the copy reads the release ``rtl/lht.sv`` as the patched
``design.json`` names it. Clocks passed on p01 as well as on the trial
layout; constrained passed on the trial layout and was not run again on
p01. The hand-off views were built and read back by ``make views``, and
the timing models agree with the block at every corner. The pins
equal those of s03 exactly (658 pins, supply pins included), and the pin
comparison with lht passes as for the shrink. The scan shift and four-state
simulations pass, and the four-state check, which now reads PEAK, fails on a
netlist whose PEAK bit 0 has lost its input. The SLVT share is 6.0% (3,449
of 57,383 cells).

Not run on p01: the function checks (bench, coverage, mutants, gatesim) and
the project checks (goals, rebuilt, levels, record), which a whole run
judges. The floorplan check is not run on this outline, because it expects
chains of equal length; the scan shift simulation traces the chains, and the
pin comparisons and the frozen check hold the outline, the pins and the
placement.

A rebuild with the scripts of this record, from the same start layout and
ECO netlist, gave the same final DEF byte for byte.

.. image:: p01_final.png

The picture shows the new logic and occupancy buffers (red), the PEAK flops
(yellow), the spare groups (cyan) and the retired cells (magenta).

p02: the first whole sign-off run
---------------------------------

p02 rebuilt the outline from a clean checkout of commit 13aa07c with an
empty build folder: lht and lht_shrink through the flow (their final DEF
files are those of release 1.0.1, byte for byte), then ``make signoff-peak
CONFIG=lht_shrink_peak SIGNOFF_FLAGS=--release``, which built the ECO
netlist, the ECO layout and the views, and ran the sign-off command with the
release bars. It took 91 minutes on a shared machine. Its final DEF equals
p01's byte for byte::

  aadd59ed89ac1edb4637a6d0e0580ec183df19f99f5e56132800d975407afa03  build/lht_shrink_peak/6_final.def

Every check passed but one, and the run ended FAIL::

  PASS  frozen, bench (16 runs), coverage, mutants, equiv, rtl, slack, ...
  PASS  faults       1 of 1 items passed, 160 s
  ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for lht_shrink_peak: run once with --record, and commit it
  SIGNOFF FAIL lht_shrink_peak (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels

The record check compares the main figures with a row of ``runs/signoff.csv``,
which for this outline can only come from a run with ``--record``. That run
was not made, so the item stands in ``signoff/pending``, and
lht_shrink_peak is not signed off. Because the make target stops at the
sign-off's verdict, the own checks after it did not run in p02. They ran on
p01's layout, which is the same DEF: the scan shift and four-state
simulations, the pin comparisons and the SLVT count (above).

================================ ===================================
Figure (p02)                     Value
================================ ===================================
Setup at SS, func                +11.1 ps (e)
Hold at FF, func                 +6.5 ps
Setup at SS, shift               +5,068 ps
Bench, operations and latency    6 a cycle, 3 cycles
Mutants caught                   30 of 30, 20 of 20
Coverage, lines and branches     100%, 100%
Power at the workload            32.0 mW (e)
Static IR drop, worst rail       0.78%, 5.4 mV (e)
Clock pin slew at TT             34.2 ps
Port register skew               21.7 ps
DRC and routing violations       0, 0
Frozen: added, removed, resized  878, 0, 0
Frozen: moved, nets rerouted     0, 841
================================ ===================================

p03: the record of the peak outline
-----------------------------------

p03 judged p02's layout (the same final DEF, ``aadd59ed``) with the scripts
of commit a8d834e and ``signoff run signoff/lht_shrink_peak.toml --record``,
which writes the main figures into ``runs/signoff.csv`` in place of
comparing them. Its figures equal p02's. The run ended FAIL on one item
only, which was the pending row of the record check itself, since nothing
failed under it any more::

  FAIL  record       0 of 1 items passed, 0 s
        fail pending/*: nothing fails under the pending row lht_shrink_peak:record: remove the row
        note: 15 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL lht_shrink_peak (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels

The row of ``lht_shrink_peak`` in ``runs/signoff.csv`` comes from this run,
and the pending row is removed, so ``signoff/pending`` is empty again.

p04: release 1.1
----------------

p04 is the peak outline's part of release 1.1: one ``make signoff
SIGNOFF_FLAGS=--release`` on a clean checkout of commit 179b574 with an
empty build folder, which built and signed off lht (r18) and lht_shrink
(s05) first, and then the ECO netlist, the ECO layout on s05's closing
layout and its views. The three outlines took 205 minutes on 15 cores. Since
p02, the routed repair of the ECO stage is one procedure shared with lht,
the ECO placement scripts share their procedures through
``flow/lht_shrink_peak/eco_lib.tcl``, and the floorplan check runs on this
outline. The final DEF equals that of p01 to p03 byte for byte::

  aadd59ed89ac1edb4637a6d0e0580ec183df19f99f5e56132800d975407afa03  build/lht_shrink_peak/6_final.def

The sign-off command passed every check under the release bars, the record
among them, against the row that p03 wrote::

  PASS  slack        42 of 42 items passed, 613 s
  PASS  frozen       6 of 6 items passed, 640 s
  PASS  lvs          7 of 7 items passed, 790 s
  PASS  drc          3 of 3 items passed, 1192 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS lht_shrink_peak: 31 passed; not applicable: antenna, rebuilt, levels

The own checks that ``make signoff`` ran after it all passed, and each that
has a damaged input failed on it:

================================= =========================================
Own check                         Result in p04
================================= =========================================
Scan shift                        pass, 9 chains, chain 3 at 838 flops
Four-state reset                  pass, PEAK read included; fails on PEAK
                                  without an input (PEAK unknown at 450 ns)
Pins against lht                  pass, 656 signal pins, 91 south pins up
                                  4.86 um with the edge; damaged copy fails
Pins against lht_shrink           pass, every pin equals the start layout's;
                                  damaged copy fails on 3 pins
Floorplan and scan                pass, chains of 831 and 830 flops without
                                  the ECO's, 8 PEAK flops on chain 3, 40
                                  spare flops off the chains
SLVT share                        6.0% (3,449 of 57,383 cells)
Timing models                     0 of 2,574 arcs off at SS, TT and FF
Constraint views                  0 of 40 slacks more than 2 ps off, in
                                  each mode and corner
================================= =========================================

The figures of p02 hold unchanged, among them the frozen ones (878 cells
added, 0 removed, 0 resized, 0 moved, 841 nets rerouted). The record of p01
gives the ECO's setup and hold before and after, the spare cells placed and
the routed picture with the new cells and spares marked; p04's layout is the
same.

p05: release 1.2
----------------

p05 is the peak outline's part of release 1.2, the same ``make signoff
SIGNOFF_FLAGS=--release`` of commit c08e70b as r19 and s06 in
``runs/runs.rst``. It ended SIGNOFF PASS with every figure of p04, and its
final DEF equals p04's byte for byte (``aadd59ed``). Its own checks passed
as in p04, and ``make utilization`` gave 55.1%: 7,716 um2 of ECO netlist
cells, every flop counted as a scan flop, over the 14,013 um2 of core
outside the macros.

p06: release 1.2, with the models timed in OpenSTA
--------------------------------------------------

p06 is the peak outline's part of the release 1.2 run of commit ba401a4
(``runs/runs.rst``, r20 and s07). It ended SIGNOFF PASS with every figure
of p05, its final DEF equals p05's byte for byte (``aadd59ed``), and its
own checks passed as in p05. Its views were made the new way: every arc of
the three timing models timed in OpenSTA from the handed-off netlist, SPEF
and constraints, and read back with 0 of 2,574 arcs off at each of SS, TT
and FF.

p07: release 1.2 rebuilt from f6a0d7e
-------------------------------------

p07 is the peak outline's part of the release 1.2 run of commit f6a0d7e
(``runs/runs.rst``, r21 and s08). It ended SIGNOFF PASS with every figure
of p06, its final DEF equals p06's byte for byte (``aadd59ed``), its own
checks passed as in p06, and its models were read back with 0 of 2,574 arcs
off at each corner. Its picture is p01's.

p08: release 1.3
----------------

p08 is the peak outline's part of the release 1.3 run of commit f2ad6ac
(``runs/runs.rst``, record of r22 and s09). Its final DEF is aadd59ed again,
and every figure equals p07's::

  SIGNOFF PASS lht_shrink_peak: 31 passed; not applicable: antenna, rebuilt, levels

p09: the peak register on the mended sources
--------------------------------------------

p09 is the peak outline in the record run of 346e81f (``runs/runs.rst``,
record of r25), on s12. The ECO netlist is the mended frozen netlist of lht
with the cones of the changed registers (133 cells added and 29 swept, 44,404
cells). All 29 swept gates were retired in the layout. In a run of 9635aae's
parent the shrink's timing repair had made one of them, ``_54134_``, the
second stage of an inverter pair feeding live cells, and the ECO placement
now keeps such a gate in place rather than stop. 38 spare flops found a
clock leaf.

Sign-off passed every check but the slew limit: three pins at SS, up to
417 ps against 320 ps, on ``scan_mode_buffered9459``, the net of the
``scan_mode`` port's BUFx2 buffer, which the ECO joins to two gates of the
new read cone 153 um away. The net is a start net, held ``dont_touch``, and
the flow's own extraction saw no slew miss, so the ECO stage's routed repair
left it. A buffer beside the cone's gates for such an input would mend it;
no run has made one, and the rows stand in ``signoff/pending``. Setup at SS
is +2.5 ps, hold +6.8 ps at FF, the IR drop 0.73% (5.1 mV at 32.3 mW, an
estimate), and the frozen check, the views (0 of 2,594 arcs off) and the own
checks passed.

.. image:: p09_final.png


p10: a buffer for a far start net
---------------------------------

In p09 the held BUFx2 of the ``scan_mode`` port drove 153 um to two gates of
the new read cone, 417 ps at SS against the 320 ps limit. The ECO placement
now gives the new loads of a start net a BUFx4f of their own when one lies
more than 40 um from the net's pins (commit 8545e22). p10 is the peak outline
built from commit 2d0843c with that change. Its judgement
(``make signoff-peak``, views first) passed every check but ``electrical``,
which failed only because the six slew rows of ``signoff/pending`` had
nothing left under them::

  FAIL  electrical   13 of 19 items passed
        fail pending/slew/func/SS: nothing fails under the pending row lht_shrink_peak:electrical:slew/func/SS: remove the row
  figures: setup_slack_ns=0.003478 hold_slack_ns=0.006826 power_mw=32.319 synth_cells=44396

The rows are removed. No run since has given SIGNOFF PASS, and the own
checks that follow the judgement (scan shift, four-state, floorplan) did not
run, since the judgement stopped them.

.. image:: p10_final.png

p10 judged whole
~~~~~~~~~~~~~~~~

At commit 56cb0ee, on a new machine with an empty build folder, lht,
lht_shrink and the peak outline were built again and ``make
CONFIG=lht_shrink_peak BUILD=build/lht_shrink_peak signoff-peak
SIGNOFF_VIEWS= SIGNOFF_FLAGS=--record`` judged the layout, with ``make -j 3
... views`` beside it. The layout gives p10's figures again (setup +3.5 ps,
hold +6.8 ps, 44,396 synthesized cells). The run's last lines::

  PASS  electrical   13 of 13 items passed, 684 s
  PASS  slack        42 of 42 items passed, 691 s
  PASS  gatesim      24 of 24 items passed, 1620 s
  PASS  mutants      2 of 2 items passed, 1658 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS lht_shrink_peak: 30 passed; not applicable: antenna, rebuilt, levels, record

The own checks passed: scan shift, the four-state check and its damaged
copy, the held-field trace, the pins against lht's and lht_shrink's (each
damaged copy failing as it must), utilization, the floorplan check and the
SLVT share (10.6%). The views were made and read back. The outline is signed
off; its record rows are this run's, which replace p09's.
