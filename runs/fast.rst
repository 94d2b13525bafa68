Runs of the 1 GHz grade
=======================

``lht_fast`` is the function of the metal revision implemented anew for a
1,000 ps core clock on the shrunk outline (plan, section Timing budget of
the 1 GHz grade). Each run is ``make ... CONFIG=lht_fast`` from a fresh
synthesis, in a build folder of its own. Slack is at SS with 5% derates and
35 ps of setup uncertainty, hold at FF with 8 ps. Placement times with ideal
clocks, the later stages with the tree and with the port budgets counted
from the mean clock arrival. Rows marked "flow" read the flow's own
extraction, the row marked "sign-off" the sign-off command's.

=== ======== ============= ========= ========= ======= ======== ===== ========= ======
Run Flow     Stage         WNS (ps)  TNS (ps)  Hold    Overflow DRC   Area um2  Cells
=== ======== ============= ========= ========= ======= ======== ===== ========= ======
f01 9e44424  placement     +6.8      0.0       n/a     not run  n/r   14,112    n/k
f01 9e44424  tree          -33.4     -4,273    +10.0   not run  n/r   14,573    n/k
f01 9e44424  GDS, flow     -56.6     -10,812   +5.3    0        0     14,784    n/k
f02 d0d8da9  tree          -10.8     -214      +10.0   not run  n/r   14,546    n/k
f02 d0d8da9  gl. route     -28.5     -1,678    +10.2   0        n/r   n/k       n/k
f02 d0d8da9  GDS, flow     -17.1     -728      +7.9    0        0     14,753    62,171
f02 d0d8da9  GDS, sign-off -18.4     see below +5.1    0        0     14,753    62,171
f03 (1)      tree          -35.2     -7,442    +10.0   not run  n/r   n/k       n/k
f04 02ade02  tree          -7.8      -48       +9.4    not run  n/r   14,635    n/k
f05 f2ad6ac  tree          -3.7      -19       +9.7    not run  n/r   14,559    n/k
f05 f2ad6ac  gl. route     -18.1     -1,086    +10.0   0        n/r   n/k       n/k
f05 f2ad6ac  GDS, flow     -5.7      -60       +5.4    0        0     14,778    n/k
f05 f2ad6ac  GDS, sign-off -5.0      -27.8     +4.4    0        0     14,778    61,716
f06 346e81f  tree          -38.4     -3,751    +9.7    not run  n/r   14,642    n/k
f06 346e81f  GDS, flow     -98.2     -18,940   +8.2    4,938    5,565 14,868    n/k
f06 346e81f  GDS, sign-off -72.4     -14,720   +3.8    4,938    5,565 14,868    63,132
f07 65844fc  tree          -41.3     -7,015    n/k     not run  n/r   n/k       n/k
f08 2d0843c  placement     -8.7      -28.2     n/a     not run  n/r   n/k       n/k
f08 2d0843c  tree          +6.4      0.0       +9.6    not run  n/r   14,655    n/k
f08 2d0843c  gl. route     +3.2      0.0       +10.1   0        n/r   n/k       n/k
f08 2d0843c  GDS, flow     +3.0      0.0       +5.2    0        0     14,923    n/k
f08 2d0843c  GDS, sign-off -15.5     -184.6    +0.7    0        0     14,923    62,109
f09 (3)      gl. route     +20.4     0.0       +10.2   0        n/r   n/k       n/k
f09 (3)      GDS, flow     +4.4      0.0       +5.1    0        0     14,909    n/k
f09 (3)      GDS, sign-off +6.2      0.0       +3.9    0        0     14,909    n/k
f10 (2)      gl. route     +21.1     0.0       +10.2   0        n/r   n/k       n/k
f10 (2)      GDS, flow     -4.1      -4.1      +5.0    0        0     14,927    n/k
f11 753a34e  GDS, flow     +4.4      0.0       +5.1    0        0     14,909    n/k
f11 753a34e  GDS, sign-off +5.7      0.0       +3.9    0        0     14,909    62,160
=== ======== ============= ========= ========= ======= ======== ===== ========= ======

Area is the design area that the flow reports, taps and spare cells
included. n/a: not applicable, n/r: not reached, n/k: not kept. Runs f01
to f05 synthesized 46,947 cells at 56.1% utilization by the plan's
definition, and placed them the same, byte for byte, since the netlist and
placement scripts did not change after f01. f06 and f07 synthesized the
mended sources into 47,499 cells, and f08 into 46,545 (56.1%).

1. The skew step of d0d8da9 extended to the entries' clock gates, stopped
   at global routing.
2. f10 differed from f09 in its routing stage's list of switching ports,
   and in its ECO repair's price of area, and was dropped (below).
3. f09 is commit 753a34e without the ECO stage's last repair, which f11
   adds.

f01: synthesis at 1,000 ps and every repair move
------------------------------------------------

The first synthesis at 1,000 ps, with the flow of lht, placed at -43.4 ps.
The worst path ran from ``u_overlay.retire_q[1]`` to ``d1_valid_q`` through
a full adder of the drain count, whose sum output took 207 ps into 7 fF at
SS::

  _56170_/SN (FAx1_ASAP7_75t_L)          207.0   526.8
  ...
  u_overlay.d1_valid_q$_DFF_P_/D                 984.1
                                  -43.4   slack (VIOLATED)

Synthesis with the full adder barred gave 46,947 cells in place of 43,865,
and placement at -32.6 ps, now on the mispredict inputs into the pointers,
where many gates were still LVT: lht's placement repairs by sizing and
buffering alone and keeps each cell's threshold. f01 lets setup repair use
every move, threshold swaps and rebuilt logic among them, and placed at
+6.8 ps with 13.8% SLVT.

The tree then lost 40 ps. Every failing path came from ``mp_tag`` into an
entry's clock-gate enable or into the overlay's pointers and counts. The
entries hold three quarters of the registers, behind gates with two or
three tree levels each, so the mean arrival that the input budgets count
from lies about 160 ps after the gates' own clock pins, and the tree
builder had placed the pointer registers up to 46 ps ahead of the mean.
Some gates were ICGx8DC and RVT cells, with 69 to 90 ps of enable setup
against 40 ps in SLVT, since the tree builder picks gates of any kind.
f01 ended at -56.6 ps on the flow's extraction. Its whole sign-off run was
stopped once f02 was laid out; placement, size, grid, structure, macros,
LVS, equivalence and crossings had passed.

Experiments on f01's placement, each one clock tree stage:

================================================ ========= =========
Tree stage of f01's placement                    WNS (ps)  TNS (ps)
================================================ ========= =========
f01 as built                                     -33.4     -4,273
clock gates copied by the tree builder           -56.6     -12,488
sink clusters of 80 pins and 120 um              -33.5     -3,375
gates swapped to SLVT                            -32.1     -4,088
gates in SLVT, skew buffers                      -18.2     -888
gates in SLVT, skew buffers, SLVT tree (f02)     -10.8     -214
f02 with the single buffer behind each gate cut  -13.0     -346
================================================ ========= =========

f02: clock gates, skew buffers and an SLVT tree
-----------------------------------------------

f02 swaps every clock gate to the SLVT gate of its drive after the tree,
clocks late the registers that miss setup from their inputs and have time
behind them, in two rounds of buffers on their clock pins, each register at
most 40 ps after the mean, and builds the tree of SLVT buffers, which
shortens the levels behind each gate. It placed as f01, reached -10.8 ps at
the tree and -28.5 ps at global routing, routed with no overflow and no
violations, and ended at -17.1 ps on the flow's extraction after the ECO
stage. Sign-off read -18.4 ps at SS and +5.1 ps of hold at FF, with SLVT at
16.0% of the cells (9,936 of 62,171).

The worst path is still a gate enable. The gate's clock pin is three levels
from the root and its registers five, so the enable from the mispredict port
has about 158 ps less than a path into a register::

  clkbuf_leaf_0__007306_/Y (BUFx8_ASAP7_75t_SL)               0.2425
  u_overlay.g_entry[16].u_entry.index_q[5]$_DFF_P_/CLK         0.2456
                              0.5500    0.7956 ^ input external delay
  ...
  u_overlay.g_entry[63].u_entry.u_icg.u_cell/ENA (ICGx3_ASAP7_75t_SL)   1.0294
  u_overlay.g_entry[63].u_entry.u_icg.u_cell/CLK (ICGx3_ASAP7_75t_SL)   1.0875
                                       -0.0184   slack (VIOLATED)

The failing endpoints are the entries' gate enables and the pointer and
count registers behind ``mp_tag``. Every cell on these paths is SLVT.

.. image:: f02_place.png

.. image:: f02_final.png

The pictures are f02's placement and its routed layout, colored by unit as
lht's. The overlay's pointers and pick logic (magenta) lie west of the
south pins, between the west bank pairs and the entries.

f03: the gates clocked late with their entries
----------------------------------------------

f03 extended the skew step to an entry's gate and its 76 registers, where
the enable missed setup and every register behind the gate had time to
spare. The first round moved 41 clock pins, most of them gates, and the
mean arrival rose from 217.8 ps to 247.6 ps, since the entries hold three
quarters of the registers. The gates gained little against the later mean,
and every register that was not moved fell behind it: the tree stage read
-35.2 ps (TNS -7,442 ps) against f02's -10.8 ps, and global routing
-193.2 ps before repair. The run was stopped there.

f04: the entries' branches at full strength
-------------------------------------------

f04 drives every buffer behind the entries' gates with BUFx12f in SLVT
(720 buffers). The entries' registers come earlier, and with them the mean
arrival, by about 9 ps (217.8 ps to 208.5 ps at the tree), while the gates'
own clocks stay. The tree stage read -7.8 ps (TNS -48 ps) against f02's
-10.8 ps (TNS -214 ps). The experiment before it, which took out the single
buffer behind each gate and drove the branches from an ICGx5, read -13.0 ps,
since the gate drove its seven leaf buffers over long wires. f04 was stopped
at global routing, at -145.5 ps before repair, when the release run started:
its ``lht_fast`` lane builds the same flow, with the input ports buffered
again after each repair (f05).

f05: the release run
--------------------

f05 is ``lht_fast`` as ``make signoff SIGNOFF_FLAGS=--release`` built it
from a clean checkout of f2ad6ac, in its own lane beside the four released
outlines: f04's flow with every input port buffered again after each
setup repair (16 ports at placement, 27 at global routing). It reached
-3.7 ps at the tree and -18.1 ps at global routing after repair, routed with
186 violations that the ECO stage cleared, and ended at -5.7 ps on the
flow's extraction. Sign-off reads -5.0 ps at SS, with 16 of 14,151
endpoints missing by 27.8 ps in all, and +4.4 ps of hold at FF::

  u_overlay.g_entry[19].u_entry.row_q[18]$_DFF_P_/CLK          0.2429
                              0.5500    0.7929 ^ input external delay
  u_overlay.g_entry[39].u_entry.u_icg.u_cell/ENA (ICGx2_ASAP7_75t_SL)   1.0237
  u_overlay.g_entry[39].u_entry.u_icg.u_cell/CLK (ICGx2_ASAP7_75t_SL)   1.0970
                             -0.0433    1.0187   library setup time
                                       -0.0050   slack (VIOLATED)

Its whole sign-off (``--release``, beside the release run, in its
checkout and build folder) ended FAIL on these checks, each listed in
``signoff/pending``::

  FAIL  slack        41 of 42 items passed
        fail setup/func/SS: -0.005008 ns (at least 0), mp_tag[2] to u_overlay.g_entry[39].u_entry.u_icg.u_cell/ENA; 16 of 14151 endpoints miss, by 0.02777 ns in all
  FAIL  clocks       13 of 16 items passed
        fail port_skew/func/SS/clk: 0.058969 ns (at most 0.05), u_overlay.inflight_q[4]$_DFF_P_/CLK at 0.2844, mean 0.2255; 22 of 6167 port registers over
        fail slew/func/TT: 67.517 ps (at most 60), u_overlay.retire_q[0]$_DFFE_PP_/CLK; 18 of 6788 pins over
  FAIL  bench        15 of 16 items passed
        fail run/test=peak: BENCH FAIL, after: ERROR 1220850 ns: the timed write needs clk at 1.111 ns, not 1.000 ns
  ERROR coverage, mutants (the same run); FAIL gatesim (synth/test=peak, final/test=peak)
  ERROR record       runs/signoff.csv has no row for lht_fast
  SIGNOFF FAIL lht_fast (not signed off): 23 passed; failed: bench, coverage, mutants, gatesim, slack, clocks, record

Power at the workload is 36.5 mW (e), the static IR drop 1.14% (8.0 mV),
DRC and LVS are clean, and the views and every own check pass. The skew
step breaks two clock targets: it places the late registers at most 40 ps
after the mean on placement estimates, and routing moved 22 of them up to
59.0 ps after it, and its BUFx2 buffers give 18 clock pins up to 67.5 ps of
slew at TT. A stronger buffer and a limit with room for routing would mend
both, at a cost in setup that no run has measured.

The report lists the worst setup paths: the enables of the gates of entries 39,
49 and 57 (-5.0, -4.1 and -2.6 ps) and ``epoch_copy_q[8]`` and ``[4]``
(-2.5 and -2.4 ps), all behind ``mp_tag``. On the flow's extraction the
misses also take in ``retire_q``, ``alloc_next_q`` and the pending entry
counts. The electrical check, which failed f02
on ``mp_row[58]``, passes.

.. image:: f05_place.png

.. image:: f05_final.png

The pictures are f05's placement and its routed layout, colored by unit as
lht's.

Best layout
-----------

f05 is the best layout. Its failing paths all start at the south inputs,
whose 550 ps budget does not scale with the period, so each gains what the
period gains, and the layout meets a period of 1,005 ps (995 MHz), but only
with its port registers up to 59.0 ps from the mean. The grade is not
signed off, and the misses are listed in ``signoff/pending``. What
limits it is the early clock of the entries' gates, which lie two tree
levels above the registers that set the mean arrival, against a mispredict
enable that must be decoded for 66 entries across the die. The plan's
section names the RTL change that the pointers would need, which does not
reach the gate enables.

f06 and f07: the mended sources at 1 GHz
----------------------------------------

f06 is lht_fast in the record run of 346e81f (``runs/runs.rst``, record of
r25): the metal copy's function with the two reset mends of ``eco/base``,
synthesized again at 1,000 ps (47,499 cells, 552 more than f05). Its flow
differs from f05's in the mends and in the BUFx4 SLVT buffer that the
port-buffer step now puts back. The tree stage ended at -38.4 ps, against
-3.7 ps in f05, global routing ended at 11 tracks of overflow and the
incremental routing after the routing stage's repair at 4,938, and the ECO
stage left 5,565 routing violations::

  eco: worst setup slack -98.2 ps, worst hold slack 8.2 ps, 23 slew and load violations
  eco: 5565 routing violations left

Sign-off failed setup by 72.4 ps at SS (499 of 14,151 endpoints, from
``mp_tag`` into the overlay's pointers), routing, DRC (330 spacing faults on
M4, 108 on M6), LVS (196 shorts), slew (58 pins, up to 414 ps at SS) and the
clock targets (port registers up to 63.9 ps from the mean, clock pins up to
82.8 ps at TT); the views stopped at the extraction (``RCX-0577``, 1,282
faults of the layout). Scan shift, the four-state check, the held-field
trace, the floorplan check (56.2% of the plan's utilization, 16.8% SLVT)
and the outline record (668 lines equal) passed.

f07 took back f05's BUFx2 port buffers (65844fc) to see whether the buffer
broke the routing. Its tree ended at -41.3 ps and detailed routing left
2,771 violations, and the ECO stage 4,060 after its second round, so the run
was stopped and the setting taken back (b181ee3). The cause of the
congestion, which f05 of the release sources did not have, is not found.

.. image:: f06_final.png

f08: synthesis for the gates' early clock
-----------------------------------------

f08 is ``make CONFIG=lht_fast BUILD=build/lht_fast finish`` from a clean
build folder at 2d0843c. It differs from f06 in synthesis alone: the
constraints of synthesis clock the entries' gates 130 ps early, as the tree
does, and synthesis keeps the best of four draws by its estimate
(``tools/README.rst``, section Settings). The layout scripts are those of
f06. Synthesis gave 46,545 cells, 954 fewer than f06, and estimated the
clock missed by 19 ps, on the path from ``mp_tag[3]`` into the gate enable of
entry 41.

The tree stage reached +6.4 ps with no failing endpoint, against -38.4 ps in
f06, and with it the routing closed. Global routing read -102.7 ps before
its repair and +3.2 ps after it. The first routes overflowed and the
router's own passes cleared them, and the incremental routing after the
repair left 365 tracks of overflow, which its passes cleared as well (4,938
in f06). Detailed routing went from 16,434 violations in its first pass to
none::

  clock: round 1, 134 registers behind 22 skew buffers, mean arrival 215.8 ps
  clock: round 2, 8 registers behind 7 skew buffers, mean arrival 216.4 ps
  route: 0 violations after detailed routing
  eco: worst setup slack -3.8 ps, worst hold slack -0.3 ps, 0 slew and load violations
  eco: 0 routing violations left

The ECO stage repaired the routed layout to +3.0 ps of setup and +5.2 ps of
hold on the flow's extraction. Sign-off, run by ``make ...
signoff-fast-judge SIGNOFF_VIEWS=``, reads -15.5 ps at SS, with 36 of 14,151
endpoints missing by 184.6 ps in all, and +0.7 ps of hold at FF::

  fail setup/func/SS: -0.015503 ns (at least 0), mp_tag[2] to u_overlay.alloc_next_q[5]$_DFFE_PP_/D; 36 of 14151 endpoints miss, by 0.1846 ns in all
  fail slew/func/SS: 84 pins over; worst scan_en_buffer_l0_115/A 0.3279 ns (at most 0.32)

The worst paths per group start at ``mp_tag`` and end at
``alloc_next_q[5]`` (-15.5 ps), ``alloc_q[7]`` (-14.1 ps),
``occupancy_q[6]`` (-12.0 ps), ``old_mp_q[29]`` (-11.4 ps) and
``speculative_mp_q[22]`` (-10.9 ps). The flow's extraction reads these paths
about 18 ps better than sign-off does, so the ECO stage's margin of 2 ps is
too small for this grade.

=================== ============ ============
Sign-off            f06          f08
=================== ============ ============
Setup at SS         -72.4 ps     -15.5 ps
Failing endpoints   499          36
Hold at FF          +3.8 ps      +0.7 ps
Routing violations  5,565        0
DRC and LVS         fail         pass
Slew at SS          58 pins      84 pins
Port skew           63.9 ps      48.3 ps
Clock pin slew, TT  82.8 ps      58.3 ps
Placed cells        63,132       62,109
=================== ============ ============

Routing, DRC, LVS and the clock targets pass, and their rows in
``signoff/pending`` go. The slew limit of 320 ps at SS is broken on the scan
enable's buffer tree, by up to 7.9 ps at ``scan_en_buffer_l0_115/A`` and at
the SE pins of the entries' registers behind it. Power at the workload is
36.6 mW, the static IR drop 1.11% (7.8 mV), and SLVT is 19.2% of the cells.
Scan shift, the four-state check, the held-field trace, the floorplan check
and the outline record (668 lines equal) pass, and the views were made and
read back. The record check fails because ``runs/signoff.csv`` still holds
f06's figures (setup -72.4 ps, 47,499 cells). The peak bench run, coverage,
mutants and the netlist runs stay open at 1.000 ns, as in f05.

f08 does not show what crowded f06's routing. The two runs share every
layout script, so the congestion came with f06's netlist, whose tree stage
missed by 38.4 ps and left the routing stage's repair that much more to do.
f06's congestion map was not kept, and no run has compared the two
repairs. The remaining setup miss was not worked on.

.. image:: f08_final.png

The picture is f08's routed layout, colored by unit as lht's.

f09 to f11: margins for sign-off, and slew with the scan ports switching
------------------------------------------------------------------------

f08 left two causes, each read from its reports. The ECO stage aimed at
2 ps of setup on the flow's extraction, where sign-off read the worst
paths about 18 ps worse. And the flow saw no slew on the scan enable's
buffer tree, because the functional constraints hold ``scan_en`` at 0 by
case analysis: on lht's layout the router's timer gave the worst buffer
input 115 ps with the case and 298 ps without it, and sign-off times the
tree as switching. Commit 753a34e gives the stages options of the outline,
whose defaults leave the other outlines' commands as they were (lht's final
DEF, rebuilt from that commit, equals lht's of 56cb0ee byte for byte). For
lht_fast the routing stage and the ECO stage aim 20 ps past the clock, and
the tree and routing stages repair slew and load with ``scan_en`` switching,
keeping 8% of each slew limit in hand.

f09 reached +20.4 ps at global routing and -7.5 ps after detailed routing.
The incremental routing after the repair left 456 tracks of overflow, which
the router's own passes cleared, and detailed routing ended with no
violation.
The ECO repair, aiming at 20 ps, stopped at +4.4 ps, where it judged further
steps to cost more area than they gave (RSZ-9933). The worst slew on the
scan enable's tree, with ``scan_en`` switching, fell to 242.5 ps. Sign-off,
run with ``--only slack,electrical``, met setup by 6.2 ps, so the paths read
1.8 ps better than the flow's extraction here, and found 16 pins over the
slew limit elsewhere: an INVx1 (``rebuffer3``) drove 15 loads of
``scan_mode``, the other port held by case analysis, at 335.2 ps::

  fail slew/func/SS: 16 pins over; worst _059593_/A 0.3352 ns (at most 0.32)
  figures: period_ns=1 setup_slack_ns=0.006198 hold_slack_ns=0.003937

f10 let ``scan_mode`` switch in the routing stage too and gave the ECO
repair a lower price of area (``set_opt_config -area_per_period 10``). Its
routing stage went another way, and the ECO stage ended at -4.1 ps on the
flow's extraction, so the run was dropped and neither change kept.

f11 is f09 with one step after the ECO repair: with ``scan_en`` and
``scan_mode`` switching, repair slew and load with the same margin, place
and route the changes, and extract again. Its stages up to that step are
f09's (the stamps of floorplan to routing were unchanged), and the step
mended the 16 pins::

  eco: with scan_en and scan_mode switching, 16 slew and load violations, worst slew at the scan enable's buffer inputs 242.5 ps at scan_en_buffer_l0_35/A
  eco: after the repair with scan_en and scan_mode switching, 0 slew and load violations, worst slew at the scan enable's buffer inputs 242.5 ps at scan_en_buffer_l0_35/A

Commit 8e75ba4 gives the grade's bench a peak run that times its write and
read of PEAK at 1,110 ``hclk`` cycles (2,775 ``clk`` cycles) when ``clk``
runs at 1.000 ns, so the bench, coverage, mutant and netlist runs can pass.
f11 was judged by ``make CONFIG=lht_fast BUILD=build/lht_fast
compare-pins-chip signoff-fast-judge SIGNOFF_VIEWS= SIGNOFF_FLAGS=--record``,
with ``signoff/pending`` emptied, and its views were made beside it::

  PASS  bench        16 of 16 items passed, 484 s
  PASS  electrical   13 of 13 items passed, 527 s
  PASS  slack        42 of 42 items passed, 527 s
  PASS  drc          3 of 3 items passed, 867 s
  PASS  gatesim      24 of 24 items passed, 883 s
  PASS  mutants      2 of 2 items passed, 921 s
  PASS  clocks       16 of 16 items passed, 1317 s
  figures: ... power_mw=36.539 period_ns=1 setup_slack_ns=0.005734 hold_slack_ns=0.003937
  SIGNOFF PASS lht_fast: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

That run was made in a second checkout of the repository, beside which the
locked files do not lie, so its ``lock`` check had nothing to compare (N/A);
the whole judgement was made again from the main checkout at the merge
commit eee0d6d, on the same layout::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS lht_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels

and its own checks passed again. Setup
at SS is met by 5.7 ps and hold at FF by 3.9 ps; port skew is 48.9 ps
(limit 50 ps), clock pin slew 58.0 ps at TT (limit 60 ps), power 36.5 mW at
the workload and the static IR drop 1.01% (7.1 mV). The bench covers 99.8%
of lines and 99.6% of branches, and catches every mutant. 62,160 cells are
placed, 19.6% of them SLVT, and the plan's utilization is 56.1%. The own
checks passed: the pins against lht's in the chip frame, the outline record
(668 lines equal) and its damaged copy, scan shift through the nine chains,
the four-state check, the held-field trace, the floorplan check and the SLVT
share. The views were made and read back. Setup is met by a margin that the
flow's extraction does not predict to within the 18 ps that f08 showed, so a
later change to the grade's netlist or layout needs a sign-off run, not the
flow's figures alone.

.. image:: f11_final.png

The picture is f11's routed layout, colored by unit as lht's.
