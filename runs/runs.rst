Runs
====

Each row is one layout run of the lht configuration. Slack is at the SS
corner with 5% derates and the constraints' uncertainty; for runs that reach
GDS it is sign-off's, with extracted parasitics, and hold is at FF. Placement runs time
with ideal clocks and estimated wires. Hold at placement is with ideal clocks
and means little until the clock tree exists. Cell area counts standard cells
without taps or fill. A record of each run that decided something follows
the table.

=== ============ ===== ========= ========= ========== ======= ======== ===== ========= ======
Run RTL commit   Depth Stage     WNS (ps)  TNS (ps)   Hold    Overflow DRC   Area um2  Cells
=== ============ ===== ========= ========= ========== ======= ======== ===== ========= ======
r01 aa53606      64    placement -191.0    -14,077    +33.0   not run  n/r   6,196 (1) 35,055
r02 1266b93      64    placement -11.8     -19.3      n/k     not run  n/r   7,490     46,273
r03 1266b93 (2)  68    placement -27.7     -160.4     +30.0   not run  n/r   8,087     52,877
r04 1266b93 (2)  66    placement -191.2    -10,963    n/k     not run  n/r   7,775     49,216
r05 (3)          66    placement -68.3     -1,155.5   n/k     not run  n/r   n/k       n/k
r06 b9c12ee      66    placement -66.1     -1,050.7   +28.8   not run  n/r   7,783     48,206
r07 b9c12ee (4)  66    placement -107.4    -2,764.6   +28.9   not run  n/r   7,842     48,201
r08 68cbbb4      66    placement -15.6     -283.6     +33.1   not run  n/r   8,140     50,068
r09 68cbbb4 (5)  66    placement +8.0      0.0        +30.3   not run  n/r   8,162     50,049
r10 68cbbb4 (5)  66    GDS       -402.9    -50,460    -148.2  0        8,891 n/k       n/k
r11 68cbbb4 (6)  66    gl. route -14.2 (7) -157.6 (7) +10.0   failed   n/r   8,211 (7) 50,628
r12 68cbbb4 (8)  66    GDS       +1.4      0.0        -31.7   0        0     8,845     57,122
r13 68cbbb4 (9)  66    GDS       -1.6      -4.2       -3.2    0        0     8,843     56,659
r13 after ECO    66    GDS       -2.0      -5.6       +9.8    0        0     8,924     57,942
r14 68cbbb4 (10) 66    GDS       +8.1      0.0        +3.3    0        0     8,843     56,663
r15 68cbbb4 (11) 66    GDS       +8.1      0.0        +3.3    0        0     8,843     56,663
r16 68cbbb4 (12) 66    GDS       +8.1      0.0        +3.3    0        0     8,843     56,663
r17 68cbbb4 (13) 66    GDS       +8.1      0.0        +3.3    0        0     8,843     56,663
r18 68cbbb4 (14) 66    GDS       +8.1      0.0        +3.3    0        0     8,843     56,663
r19 68cbbb4 (15) 66    GDS       +8.1      0.0        +3.3    0        0     8,843     56,663
r20 68cbbb4 (16) 66    GDS       +8.1      0.0        +3.3    0        0     8,843     56,663
r21 68cbbb4 (17) 66    GDS       +8.1      0.0        +3.3    0        0     8,843     56,663
r22 68cbbb4 (18) 66    GDS       +8.1      0.0        +3.3    0        0     8,843     56,663
=== ============ ===== ========= ========= ========== ======= ======== ===== ========= ======

n/r: not reached. n/k: not kept (the build folder was overwritten before the
figure was read). From r11 on, every run is built in a folder of its own and
every figure of its row is read from that folder.

1. r01 gives the planned cell area with scan flops from the synthesized
   netlist, and the synthesized cell count.
2. The committed RTL with the depth parameter changed for the run.
3. The search-index copies of b9c12ee, without its epoch and HWM changes.
4. With ``repair_timing -setup`` added to the placement stage.
5. Flow of 1ab4df9: the SRAM pairs 0.5 um apart.
6. Flow of 88cd2ea: port buffers at placement and slew and skew limits on
   the clock tree.
7. At placement; global routing then failed. Hold after the clock tree.
8. Flow of 41f15f3: the overlay unfenced.
9. Flow of d35fc80: port buffers kept through repair, scan-enable buffers
   named apart from their nets. Figures before the ECO round; area and cells
   of its routed database.
10. Flow of 518c411: the ECO stage repairs on the flow's own extraction.
    Setup, hold and clocks from a sign-off run of the timing checks only.
11. Flow of 3e1e375, from a clean checkout by ``make signoff``; a whole
    sign-off run of each outline, which wrote ``runs/signoff.csv``.
12. Release 1.0, commit 9241b18: ``make signoff SIGNOFF_FLAGS=--release``
    from a clean checkout.
13. Release 1.0.1, commit 5dc9697: the same, with the corrected views.
14. Release 1.1, commit 179b574: the same, with the peak outline after
    lht_shrink (``runs/peak.rst``, p04).
15. Release 1.2, commit c08e70b: the same, with the metal revision after the
    peak outline (``runs/metal.rst``, m02), each judged beside the next
    builds.
16. Release 1.2, commit ba401a4: the same, with the timing models timed in
    OpenSTA and the views made in a lane of their own.
17. Release 1.2, commit f6a0d7e: the same, with the finishing stages'
    reports and the patch loops shared, rebuilt from a clean checkout.
18. Release 1.3, commit f2ad6ac: the same, with lht_fast in a lane of its
    own (``runs/fast.rst``, f05).

Rows for r11 give hold and area at the clock tree and placement, the last
databases of that run. The runs of the shrunk outline have a table of their
own below.

r01: first placement, drain reads into the far banks
----------------------------------------------------

The first placement of the full netlist (depth 64, 35,055 synthesized
cells) missed by 191 ps. Every one of the worst paths ran from an overlay
entry's index or row through the 64:1 drain read, the bank arbiter's bank
compare and grant, and the bank write-data multiplexer to the farthest SRAM
pins::

  Startpoint: u_overlay.g_entry[35].u_entry.index_q[1]
  Endpoint: u_banks.bank[1].sram.macro
    ... u_banks.bank[1].sram.macro/wd_in[30] (fakeram_256x64)   1217.0
                            -191.0   slack (VIOLATED)

The drain read alone took about 500 ps. The fix stages the two drain
candidates in registers, loaded every cycle from the slots at head+0 to
head+3, with a bypass for an entry that a mispredict rewrites at the same
edge, and a last select by the number of drains granted. Behaviour at the
ports is unchanged (the testbench gives identical transcripts before and
after at depths 48, 64, 77 and 80). The fix cost about 6,000 cells. r02
placed the same depth at -11.8 ps.

.. image:: r01_place.png

r02 to r04: choice of the overlay depth
---------------------------------------

The plan sets OVERLAY_DEPTH from the first synthesis so that the placed
design comes nearest 50,000 cells. Synthesis gave 41,114 cells at depth 64,
43,247 at 66, 47,088 at 68, 48,206 at 72 and 51,844 at 80. Placement added
about 5,000 cells of repair and scan-enable buffers.

===== ============ ============
Depth Synthesized  Placed
===== ============ ============
64    41,114       46,273
66    43,247       49,216
68    47,088       52,877
===== ============ ============

Depth 66 comes nearest and was chosen. The jump from 66 to 68 is larger
than the step from 64 to 66, since the tag grows from 7 to 8 bits past 64
entries and every pointer, compare and mask widens with it.

r04 placed depth 66 at -191 ps, with every failing path in the overlay
search::

  Startpoint: u_lookup1.head_index[2]
  Endpoint: u_overlay.s1_row_q[62]
    u_lookup1.head_index[2]/QN   fanout 21        67.5
    rebuffer850/Y (INVx2)        fanout 22       217.1
    ...
    _47016_/A2 (AO33x2)                          461.8
                            -191.2   slack (VIOLATED)

The head index register in the lookup pipe fed all 66 entries' compares,
and the broadcast took about 400 ps before the first compare gate.

.. image:: r03_place.png

r05 to r07: search-index copies
-------------------------------

Each search now reads one of six registered copies of the head index, kept
in the overlay beside its group of eleven entries and loaded from the head
register's next value. r05 placed the search at -8.7 ps. The worst paths
moved to the update ports' epoch check into the allocation counts, at
-68.3 ps. r06 adds the wider epoch and the HWM limit from model checking
and misses by 66.1 ps, now from ``lk1_req_addr`` through the index hash
into the copies, behind a NOR2x1 that drives 28 fF at 353 ps of slew.

r07 added ``repair_timing -setup`` to the placement stage, so that placed
timing judges the netlist rather than unsized drivers. The result was
-107.4 ps, on a path from ``up1_valid`` through the squash count, which
synthesis had built as a ripple of full adders::

  Startpoint: up1_valid (input port clocked by clk)
  Endpoint: u_regs.squash_pending[7]
    _52128_/SN (FAx1_ASAP7_75t_SL)  ...  _52193_/SN   1056.3
                            -107.4   slack (VIOLATED)

Three families of paths (update-port inputs into the counts, mispredict
inputs into the pointers, and lookup addresses into the index copies) lie
within a few percent of the period, and placement noise decides which one
fails. They are being restructured in the RTL behind their late signals
rather than sized in the layout.

.. image:: r06_place.png

r08: restructured late paths
----------------------------

The overlay now holds every mask that a mispredict changes both with and
without it, picked by a registered accept flag, forms its counts from
registers for each number of allocations, drains and retirements, and sends
the squash count out in two parts that the registers add a cycle later. The
late port inputs only select. Placed at depth 66, the worst slack is
-15.6 ps, the search registers have +38.4 ps, and no family of paths leads
by more than a few picoseconds::

  worst slack -15.6 ps
  total negative slack -283.6 ps
  worst slack on hclk 925.1 ps
  worst slack into the overlay search registers 38.4 ps

The early sign-off of this placement passed its constraint, exception, sdc
and tap checks in both modes. A synthesis margin of 60 ps on the core clock
was tried on the same RTL and placed at -83.1 ps with 3,700 more cells, so
it was not kept. The layout holds 50,068 placed cells with 2,108 SLVT cells
(4.2%).

.. image:: r08_place.png

r09: placed timing met
----------------------

A first routing of r08's predecessor in a scratch build left M4 spacing
violations along the whole height where banks 1 and 2, and 5 and 6, stood
back to back::

  violation type: Metal Spacing
    srcs: inst:u_banks.bank\[1\].sram.macro inst:u_banks.bank\[2\].sram.macro
    bbox = (40.5340, 0.0000) - (40.5540, 42.0000) on Layer M4

The SRAMs' M4 shapes reach their outer edges, so the pairs now stand 0.5 um
apart. The same RTL then placed with positive slack everywhere::

  worst slack 8.0 ps
  total negative slack 0.0 ps
  worst slack on hclk 936.9 ps
  worst slack into the overlay search registers 25.2 ps

Hold with ideal clocks is +30.3 ps, the SLVT share 4.3%, and no path runs
from an input to ``up0_tag`` or ``up1_tag`` ("No paths found."), which the
review asked of the update tags. The floorplan check passes, and fails with
ten misses on its damaged copy.

.. image:: r09_place.png

r10: first full pass, congested
-------------------------------

r09's floorplan, with the overlay fenced at 75% local density, went through
the clock tree, routing, ECO and finishing stages to GDS. Global routing
warned that a third of the die asked for more than detailed routing could
fill, and detailed routing stopped with 5,551 violations because the count
fell too slowly::

  [WARNING GRT-9012] 34% of the die asks for more than detailed routing can fill,
    up to 143% near (68.4, 69.5) um.
  [WARNING DRT-9910] 5551 violations are left after 7 rounds; this call does
    not close the route.

A whole sign-off run was started on this layout to see every class of
violation once, and stopped after its timing, clock, routing and deck checks
to free the machine for r12. It failed drc (M4 to M7 spacing and V4 to V6
cut spacing in the congested centre), lvs (712 shorts), routing, parasitics
(296 scan-enable nets partly routed), electrical (163 ports with no buffer,
slew on 24 clock and scan-enable pins), clocks (clock-pin slew up to 115 ps
at TT against 60, and 713 port registers more than 55.6 ps from the mean
arrival), and slack::

  fail setup/func/SS: -0.40289 ns, u_overlay.g_entry[6].u_entry.index_q[0] to
    u_overlay.s0_row_q[24]; 699 of 14135 endpoints miss
  fail hold/func/FF: -0.14821 ns, u_overlay.g_entry[19].u_entry.row_q[29] to
    u_overlay.g_entry[6].u_entry.row_q[29]/SI; 358 of 14131 endpoints miss

The ECO stage, rerouting around the router's violations, ended with 8,891.
It passed lock, size, placement, design, grid, macros, bench, coverage,
mutants, corners, constrained, exceptions, sdc, goals and faults. The flow
fixes that followed were port buffers at placement (r11) and the limits on
the tree's slew and skew. The worst hold paths are scan shifts between
entries, which the routing mess had stretched.

r11: port buffers, global routing fails
---------------------------------------

With buffers on the ports and the tree limits, placement reached -14.2 ps,
but global routing then failed::

  [WARNING GRT-9012] 40% of the die asks for more than detailed routing can
    fill, up to 144% near (214.3, 67.3) um.
  [ERROR GRT-0116] Global routing finished with congestion.

The hot spot lay where the overlay fence's east wing meets the north band.
Fences of 60% and 50% local density were tried at global routing and gave
the same 28% of the die over capacity, because the fence then reached the
die edges and covered the same area. Without the fence, global routing used
36.8% of the tracks with 15.8% of the die above 100%, and no overflow.

r12: overlay unfenced, routed clean
-----------------------------------

The overlay is left to the placer. The whole flow from floorplan to GDS took
4.5 minutes, and detailed routing ended with no violation::

  route: 0 violations after detailed routing
  eco: 0 routing violations left

============== ========= ========= =========
Stage          WNS (ps)  TNS (ps)  Hold (ps)
============== ========= ========= =========
placement      +29.4     0.0       n/k
clock tree     +5.0      0.0       +10.1
global route   -20.6     -922.0    +10.3
finish (est.)  -22.3     -459.2    +6.3
============== ========= ========= =========

The clock tree reaches the registers between 116 and 312 ps at SS.

The whole sign-off run of r12 took 31 minutes. Setup met at SS with
extracted parasitics (+1.4 ps), and lvs, drc, routing, clocks, grid, macros,
placement, bench, coverage, mutants, faults and goals passed. The hold
column holds the worst removal miss, in shift mode at SS::

  fail removal/shift/SS: -0.031721 ns, rst_n to u_reset_sync.first_stage/RESETN
  fail port_buffers: 1 ports meet logic with no buffer or pad between: mp_row[37]
  fail SS: 156 of 58065 loaded nets have no or partial parasitics: scan_en_l0_0 ...
  error run: yosys exited with 1: final.v: ERROR: Cannot add cell `\scan_en_l0_0'
    because a signal with the same name was already created

The scan-enable buffers that the stitch creates had the names of the nets
they drive, which stopped every check that reads the final netlist (equiv,
rtl, structure, crossings, gatesim, power and ir) and the parasitics check.
Repair had also removed one port buffer. The fixes: the buffers are now
named apart from their nets, port buffers are kept through repair, and the
shift constraints cut the removal check at the synchronizer's own flops,
which scan_mode bypasses.

.. image:: r12_place.png

r13: names fixed, ECO round
---------------------------

r13 runs the same netlist through the fixed flow, again with no routing
violation. Its first sign-off run, stopped after the timing checks, passed
equiv, rtl, lvs, electrical and parasitics, and found the last classes::

  fail setup/func/SS: -0.00163 ns, mp_tag[2] to u_overlay.retire_q[3]/D;
    4 of 14135 endpoints miss
  fail hold/func/FF: -0.003242 ns, u_overlay.s1_index_copy[3][8]/QN to
    u_overlay.g_entry[45].u_entry.index_q[3]/SI; 1 of 14131 endpoints miss
  fail unread_input: 10 unread inputs: ahb_haddr[0], ahb_haddr[1],
    ahb_hburst[0] ...
  fail unlisted/func: 1953 crossings with no [[crossing]] entry

The unread inputs are those that the specification ignores and are listed
with that reason. The crossings fall into the bridge's three synchronizers,
its held fields and read data, and the core reset, and are listed by scheme.
The ECO stage then read sign-off's parasitics and repaired the layout on the
routed database, and the final sign-off run judged the result (see the
README and ``runs/signoff.csv``).

The final sign-off run of r13, after the ECO round, took 43 minutes and ends
SIGNOFF OPEN, with the one miss listed in ``signoff/pending``::

  OPEN  slack        41 of 42 items passed
    fail setup/func/SS: -0.001955 ns, mp_tag[2] to u_overlay.retire_q[3]/D;
      4 of 14135 endpoints miss, by 0.00557 ns in all
  PASS  power        4 of 4 items passed
  PASS  ir           2 of 2 items passed
  SIGNOFF OPEN lht (not signed off): 28 passed; open: slack

============================ ==========
Figure                       Value
============================ ==========
power                        32.2 mW (SRAMs 20.8)
static IR drop               1.10%, 7.7 mV
clock latency, skew at SS    257 ps, 38.6 ps
port register skew           22.3 ps
clock pin slew               35.0 ps
hold slack, worst corner     +9.8 ps
placed cells, utilization    57,942, 69.5% with taps and macros
============================ ==========

The scan shift simulation passes through all nine chains of the final
netlist, and the four-state simulation finds no control output unknown after
either reset. The remaining setup miss lies on the mispredict legality path
behind the south ports' 550 ps input budget, and is the next work.

.. image:: r12_final.png

r14: setup at SS closed by the ECO on the flow's own extraction
-----------------------------------------------------------------

r13 missed setup at SS by 2.0 ps on four endpoints, all on one path from the
mispredict port into the retire pointer. Read whole on r13's final layout
(``report_failing_paths`` of the router, flow extraction, slow corner), the
path to ``u_overlay.retire_q[3]`` spends its 1,111 ps as follows:

=================================== =========
Part                                ps
=================================== =========
input budget of the south ports     550.0
setup uncertainty                   35.0
library setup                       22.0
capture clock before the mean       46.6
port buffer and repair buffers      61.0
legality and select gates (14)      350.8
wire, 90 um for 81 um of distance   30.4
other (pin slews)                   21.3
slack                               -6.2
=================================== =========

The wire is close to the 26 ps that the best wires would take for that
distance, so a region that pulls the pointers beside the south pins would
save little: the legality check ORs one bit of each of the 66 entries, which
lie all over the die, so the path crosses it wherever the pointer sits. The
capture register is clocked 46.6 ps ahead of the mean arrival, inside the
55.6 ps that the specification allows port registers, and delaying it would
cost the same time on the retire pointer's own paths and its output
``bu_oldest_tag``. The miss is in the gates. The ECO of r13 could not mend
it, because it repaired with a fixed list of moves (size, pin swap, buffer)
that held the LVT repair buffers on the path.

The ECO stage now repairs with the router's routed repair, which may also
change a cell's threshold, on the flow's own extraction, with a setup margin
of 2 ps. It no longer reads a sign-off run's parasitics, so a clean build
makes the same layout. The margin comes from a comparison of both
extractions endpoint by endpoint (``scripts/slack_correlation.py``), on r13
and again on r14:

============== ========== ========= ========= ===========
Flow slack     Endpoints  Least gap Mean gap  Largest gap
============== ========== ========= ========= ===========
r13, -50 to 10 38         1.6       5.0       10.3
r13, 10 to 30  161        1.7       7.3       (528.2)
r14, -50 to 10 13         3.6       4.8       10.1
r14, 10 to 30  94         1.3       11.9      (520.2)
============== ========== ========= ========= ===========

The gap is sign-off's slack less the flow's, in ps. Sign-off never read an
endpoint within 100 ps of failing worse than the flow did. The few gaps of
500 ps and more are endpoints where sign-off's worst path comes from
another launch. r14 runs the whole flow again with this ECO. The repair
swapped 22 cells to SLVT, resized 14 and added 4 hold buffers::

  eco: worst setup slack -7.5 ps, worst hold slack 0.5 ps, 0 slew and load violations
  [INFO RSZ-0051] Resized 36 instances: 8 up, 0 up match, 6 down, 22 VT
  [INFO RCX-0911] Round 1 kept: setup slack 3.914, total 0.000, hold slack 6.410, pins at or over limits 0.
  eco: 0 routing violations left

A sign-off run of the timing checks alone (slack, clocks, electrical) then
passed every item::

  PASS  clocks       16 of 16 items passed
  PASS  electrical   13 of 13 items passed
  slack: 42 of 43 items passed; the one failure is the pending row of r13,
    under which nothing fails any more

=========================== ==================== ====================
Figure                      r13 after ECO        r14
=========================== ==================== ====================
setup at SS                 -2.0 ps, 4 endpoints +8.1 ps
mp_tag[2] to retire_q[3]    -2.0 ps              +8.1 ps
hold, worst corner          +9.8 ps              +3.3 ps (FF)
clock skew, port skew       38.6 ps, 22.3 ps     38.5 ps, 22.3 ps
cells, area                 57,942, 8,924 um2    56,663, 8,843 um2
=========================== ==================== ====================

r13's final layout came from an ECO that read the parasitics of a previous
sign-off run, and held 1,279 more cells. Paths through the banks are
estimates, since the SRAM has a typical view only. Not run on r14: the
function, logic, layout and deck checks; the final runs r15 and s02 run
them all.

r14's layout is the same as r15's, whose pictures follow that record.

Runs of the shrunk outline
--------------------------

Each run of ``lht_shrink`` starts from a closing layout of lht, named in the
table. Slack is as above; hold is at FF.

======= ========== ========= ========= ======= ======== ===== ========= ======
Run     Start      Stage     WNS (ps)  Hold    Overflow DRC   Area um2  Cells
======= ========== ========= ========= ======= ======== ===== ========= ======
s00 (1) r13        route     -4.5      +10.4   0        121   8,808     56,442
s01     r14        GDS       +9.4      +6.4    0        0     8,782     56,505
s02     r15        GDS       +9.4      +6.4    0        0     8,782     56,505
s03     r16        GDS       +9.4      +6.4    0        0     8,782     56,505
s04     r17        GDS       +9.4      +6.4    0        0     8,782     56,505
s05     r18        GDS       +9.4      +6.4    0        0     8,782     56,505
s06     r19        GDS       +9.4      +6.4    0        0     8,782     56,505
s07     r20        GDS       +9.4      +6.4    0        0     8,782     56,505
s08     r21        GDS       +9.4      +6.4    0        0     8,782     56,505
s09     r22        GDS       +9.4      +6.4    0        0     8,782     56,505
======= ========== ========= ========= ======= ======== ===== ========= ======

1. Slack of the flow on the global routes, before detailed routing.

s00 and s01: the strip off the south edge, and pins off the M4 tracks
---------------------------------------------------------------------

s00 built the shrink with the kit's tracks. It placed and routed globally
with no overflow, but detailed routing left 121 violations, all at the east
and west pins (115 RightWayOnGridOnly, 4 end-of-line keep-outs, 2 corner
spacings). The strip of 4.86 um is no multiple of the 0.048 um M4 pitch, so
pins that keep their place on the chip sit 0.012 um off the shrunk block's
M4 tracks, and ASAP7 allows M4 wires on tracks only. Routing the nets again
could not mend it, since the pin shape itself breaks the rule.

s01 lays the M4 tracks on the chip's grid and raises the banks by 0.036 um,
so that the banks' M4 pins stay on track too. It routed with no violation,
and the ECO found nothing to repair (flow setup +16.4 ps, hold +5.1 ps). The
floorplan check now holds every port and bank pin to its tracks; it fails
s00's placement on 115 pins and passes s01. A sign-off run of some checks on
s01 passed placement, frozen (ports, logic, pin order against r14), slack
(setup +9.4 ps at SS, hold +6.4 ps), electrical, routing and clocks; its
goals could not be judged without the bench, which that run left out. The pin comparison passes: 656 signal pins, 565 in
place on the chip, 91 south pins moved up 4.86 um with the edge.

.. image:: s01_final.png

r15 and s02: both outlines signed off
-------------------------------------

r15 and s02 are the first whole sign-off runs of both outlines, on layouts
that ``make signoff`` built from a clean checkout of commit 3e1e375 with an
empty build folder. Its sign-off step stopped at once, because the sign-off
command records figures only in a run of their own and the step had asked
for ``--record`` and ``--release`` together::

  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``make signoff-outline`` with ``SIGNOFF_FLAGS=--record`` then ran the sign-off
command and the own checks on each outline in the same checkout, without
building anything again. Both end SIGNOFF PASS::

  SIGNOFF PASS lht: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS lht_shrink: 30 passed; not applicable: antenna, rebuilt, levels, record

The final DEF of r15 equals r14's byte for byte, and that of s02 equals
s01's, so the ECO stage now builds the same layout from committed files.

=========================== ==================== ====================
Figure                      r15 (lht)            s02 (lht_shrink)
=========================== ==================== ====================
setup at SS, func           +8.1 ps              +9.4 ps
hold, worst corner          +3.3 ps (FF)         +6.4 ps (FF)
setup at SS, shift          +5,155 ps            +5,070 ps
clock latency, skew at SS   257 ps, 38.5 ps      252 ps, 39.3 ps
port register skew          22.3 ps              21.7 ps
clock pin slew at TT        35.0 ps              32.6 ps
power (estimate)            32.1 mW (SRAMs 20.8) 31.9 mW (SRAMs 20.8)
static IR drop (estimate)   1.10%, 7.7 mV        0.75%, 5.3 mV
die                         288.52 x 72.90 um    288.52 x 68.04 um
cells, cell area            56,663, 8,843 um2    56,505, 8,782 um2
utilization, plan; placed   50.0%; 57.4%         55.0%; 62.7%
SLVT share                  4.8%                 6.1%
mutants, coverage           30/30, 20/20; 100%   30/30, 20/20; 100%
DRC, LVS, routing           clean                clean
=========================== ==================== ====================

Against lht's layout, the shrink added 6,937 cells, removed 7,095 (clock
tree and hold buffers rebuilt), resized 5,388 and moved 49,569, and the
frozen check passed on ports, logic and pin order. The own checks passed on
both: the scan shift through all nine chains (830 or 831 flops on clk, 97 on
hclk), the four-state simulation of both resets, the floorplan and scan
check, the SLVT count, the pin comparison (656 pins, 91 south pins raised
with the edge, none moved otherwise) and the views' read-back, where every
timing model is within 0.4 ps of the block at the compared ports::

  lk0_rsp_row[58]        clock_to_output      366.9     366.5        0.4        384.8
  mp_tag[4]              setup                258.5     258.3        0.1        258.3
  0 of 18 ports differ by more than 2 ps

The power, IR drop and paths through the banks rest on the SRAM's typical
views and are estimates. The shrink's M8 straps lie 4.86 um higher on the
chip than lht's (see the integration guide).

.. image:: r15_final.png

.. image:: r15_density.png

.. image:: s02_final.png

.. image:: s02_density.png

r16 and s03: release 1.0
------------------------

The release runs are one ``make signoff SIGNOFF_FLAGS=--release`` on a clean
checkout of commit 9241b18, which holds the record of r15 and s02, with an
empty build folder. It synthesized the RTL, took both outlines through the
flow to GDS and views, ran the sign-off command with the release bars on
each, and then the own checks. It took 92 minutes on 15 cores::

  PASS  record       17 of 17 items passed
  SIGNOFF PASS lht: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  PASS  record       17 of 17 items passed
  SIGNOFF PASS lht_shrink: 31 passed; not applicable: antenna, rebuilt, levels

Both final DEFs equal those of r15 and s02 byte for byte, and every figure
of the table of r15 and s02 holds for them. The own checks passed as
there: scan shift through nine chains, the four-state simulation, the
floorplan and scan check, the SLVT count (4.8% and 6.1%), the pin
comparison, and the views' read-back with every timing model within 2 ps
of the block (0 of 18 ports over at each corner).

r17 and s04: release 1.0.1
--------------------------

Release 1.0.1 corrects the hand-off views and changes no layout. Its runs
are one ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of
commit 5dc9697 with an empty build folder, which took 134 minutes on 15
cores while other work shared the machine (release 1.0 took 92)::

  PASS  record       17 of 17 items passed
  SIGNOFF PASS lht: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  PASS  record       17 of 17 items passed
  SIGNOFF PASS lht_shrink: 31 passed; not applicable: antenna, rebuilt, levels

Both final DEF files equal those of release 1.0 (r16 and s03) byte for
byte::

  ad6ed3a98d1baaa70c70c87a95aac98f4527a4351289a21162e6971c427078f1  build/lht/6_final.def
  e59130858ce6ea9d4de0ef9d1ae5672d6e4bd16c38006412ecdc8522739522f4  build/lht_shrink/6_final.def

The views of both outlines were built and read back as ``make views`` now
does it, and every figure of r16 and s03 held. The read-back of each outline
found no timing model arc off the block's derated timing (0 of 2,574 arcs at
each of SS, TT and FF, pessimism from 0 to 2 ps allowed), and each constraint
view within 2 ps of the block's own timing at the ten worst endpoints of each
clock (setup at SS, hold at FF, both modes). Each comparison failed, as it
must, on its damaged inputs::

  lht: 0 of 2574 arcs fail (SS, TT and FF each)
  lht: 0 of 40 slacks differ by more than 2 ps (func and shift, SS and FF each)
  lht: compare: FAIL: 1285 arcs of the model of ff are off the block at ss
  lht: compare: FAIL: 1013 arcs of the model of ss are off the block at ss
  lht: views: 498 late clock-to-output arcs of release 1.0's model found optimistic
  lht: read_back: FAIL: lht_func_damaged.sdc times the block differently from its own timing at SS
  lht_shrink: compare: FAIL: 1287 and 1017 arcs, 498 late clock-to-output arcs optimistic

Before the correction, release 1.0's model of lht at SS was 11 to 31 ps
optimistic on its late clock-to-output arcs and up to 10.4 ps on hold at
five ``lk0_req_addr`` inputs, because the router's model writer leaves the
derates out of those arcs. Read alone in OpenSTA, release 1.0's shift view
gave a worst setup of 5,356 ps against 5,163 ps in the router, because
OpenSTA passes no rising edge through a clock gate that ``scan_en`` holds
open. The design review (DR-24 and DR-27 to DR-31) gives each cause and its
fix.

Not compared: slews and loads between the tables' points, the minimum period
and pulse width, port-to-port arcs (there are none), and the block's own
timing in the sign-off tool, which the views' read-back takes from the
router's timer.

r18 and s05: release 1.1
------------------------

Release 1.1 adds the peak outline and changes neither layout of lht and
lht_shrink. Its runs are one ``make signoff SIGNOFF_FLAGS=--release`` on a
clean checkout of commit 179b574 with an empty build folder, which built
and judged lht, lht_shrink and lht_shrink_peak in turn (p04 in
``runs/peak.rst``), in 205 minutes on 15 cores that other work shared.
The ECO stage's repair now sits in one procedure that both the lht and the
peak ECO scripts call. In lht it repaired (setup -7.5 ps on the flow's own
extraction before it), and in lht_shrink it found nothing to repair (+16.4
ps)::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS lht: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS lht_shrink: 31 passed; not applicable: antenna, rebuilt, levels

Both final DEF files equal those of release 1.0.1 (r17 and s04) byte for
byte::

  ad6ed3a98d1baaa70c70c87a95aac98f4527a4351289a21162e6971c427078f1  build/lht/6_final.def
  e59130858ce6ea9d4de0ef9d1ae5672d6e4bd16c38006412ecdc8522739522f4  build/lht_shrink/6_final.def

Every figure of r17 and s04 held, and so did the own checks: scan shift
through nine chains, the four-state simulation, the floorplan and scan
check, the SLVT count (4.8% and 6.1%), the pin comparison of the shrink,
and the views' read-back (0 of 2,574 arcs off at each of SS, TT and FF, 0
of 40 slacks more than 2 ps off in each mode and corner, and each
comparison failing on its damaged input).

r19 and s06: release 1.2
------------------------

Release 1.2 adds the metal revision of the peak outline (m02 in
``runs/metal.rst``) and changes no layout of the other three. Its runs are
one ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of commit
c08e70b with an empty build folder. Make built the four layouts one after the
other, each at six threads and by a make call of one job, and judged each
outline beside the builds that followed, with two sign-off runs at most side
by side at four cores each. The whole run took 216 minutes on 15 cores,
against 205 minutes for the three outlines of release 1.1 in a row. The
final DEF files of lht, lht_shrink and lht_shrink_peak equal release 1.1's
byte for byte::

  ad6ed3a98d1baaa70c70c87a95aac98f4527a4351289a21162e6971c427078f1  build/lht/6_final.def
  e59130858ce6ea9d4de0ef9d1ae5672d6e4bd16c38006412ecdc8522739522f4  build/lht_shrink/6_final.def
  aadd59ed89ac1edb4637a6d0e0580ec183df19f99f5e56132800d975407afa03  build/lht_shrink_peak/6_final.def

Every figure of r18, s05 and p04 held in r19, s06 and p05, and so did the own
checks.

r20 and s07: release 1.2, with the models timed in OpenSTA
----------------------------------------------------------

The first release 1.2 run (r19, s06, p05, m02) still made the timing models
from the router's timer. Commit ba401a4 times every arc of the models, and
the block's side of their comparison, in OpenSTA from the handed-off
netlist, SPEF and constraints (review item DR-51), and makes each
outline's views in a lane of their own beside the judgements, since no
judgement reads them. One ``make signoff SIGNOFF_FLAGS=--release`` on a
clean checkout of ba401a4 with an empty build folder (HOME empty) ended
SIGNOFF PASS for the four outlines (r20, s07, p06 and m03), with nothing
pending, every own check passing and every view set read back. It took 174
minutes on 15 cores, against 216 for r19's run: the layouts were done at
36 minutes, the views (34 to 42 minutes an outline, the three corners side
by side, on a loaded machine) at 160, and the last judgement at 174. The
four final DEF files equal those of r19, s06, p05 and m02 byte for byte::

  ad6ed3a98d1baaa70c70c87a95aac98f4527a4351289a21162e6971c427078f1  build/lht/6_final.def
  e59130858ce6ea9d4de0ef9d1ae5672d6e4bd16c38006412ecdc8522739522f4  build/lht_shrink/6_final.def
  aadd59ed89ac1edb4637a6d0e0580ec183df19f99f5e56132800d975407afa03  build/lht_shrink_peak/6_final.def
  dce9667d39d33765f71a4e32df2a6a83efeb846ee95bf589498a1da8cf669679  build/lht_shrink_peak_metal/6_final.def

Every sign-off figure of r19, s06, p05 and m02 held. Each outline's models
were read back with 0 of 2,574 arcs off at SS, TT and FF, and each
comparison failed on its three damaged inputs (the damaged SS model at
exactly its two arcs, at ``ahb_hready``). Set against the rows that the
router's timer gave in r19's run, OpenSTA's rows of the same layouts
differ, over the three corners, by:

======================= ============================= ============================
Outline                 Router's rows optimistic      Router's rows pessimistic
                        by up to (ps)                 by up to (ps)
======================= ============================= ============================
lht                     2.88 early clock-to-output    31.36 hold, 19.14 setup,
                        (``up1_tag[6]``, SS), 0.18    3.13 late clock-to-output
                        hold, 0.11 setup
lht_shrink              9.06 early clock-to-output    30.16 hold, 21.15 setup,
                        (``lk1_rsp_row[44]``, SS),    10.01 late clock-to-output
                        0.20 hold, 0.14 setup
lht_shrink_peak         9.06 early clock-to-output,   as lht_shrink
                        0.21 hold, 0.14 setup
lht_shrink_peak_metal   9.06 early clock-to-output,   as lht_shrink
                        0.21 hold, 0.70 setup
                        (``ahb_haddr[3]`` fall, FF)
======================= ============================= ============================

The models of r19's run were made from those rows, so they were that much
optimistic at those arcs against the timing that the chip can reproduce
from the views. Their read-back passed because it compared them with the
same router rows. The figures come from ``work/block_<corner>.txt`` of each
outline's views in the two runs' build folders, compared arc by arc by a
scratch script that is not committed.

Excerpt of the run's log (``make signoff`` and ``signoff run --release``)::

  signoff: views of lht made at 07:32: pass
  signoff: views of lht_shrink made at 08:12: pass
  signoff: views of lht_shrink_peak made at 08:54: pass
  signoff: views of lht_shrink_peak_metal made at 09:28: pass
  SIGNOFF PASS lht: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS lht_shrink: 31 passed; not applicable: antenna, rebuilt, levels
  SIGNOFF PASS lht_shrink_peak: 31 passed; not applicable: antenna, rebuilt, levels
  SIGNOFF PASS lht_shrink_peak_metal: 31 passed; not applicable: antenna, rebuilt, levels
  signoff: 174 minutes
  views: the damaged hold and the missing setup at ahb_hready were found, and no other arc

The layouts, and so their pictures, are those of r19's run (``runs/r15_final.png``
for lht; ``runs/peak.rst`` and ``runs/metal.rst`` for the others).

r21 and s08: release 1.2 rebuilt from f6a0d7e
---------------------------------------------

After ba401a4, commits 8e32e53 and e09badc moved the finishing stages'
views and reports into ``flow/lib/final_reports.tcl`` and the patch loops of
the peak and metal copies and the views' failing comparisons into make
functions, and a444da5 changed the order of CI. r20's run did not cover
them, so one ``make signoff SIGNOFF_FLAGS=--release`` ran again on a clean
checkout of f6a0d7e with an empty build folder (HOME empty). It ended
SIGNOFF PASS for the four outlines (r21, s08, p07 and m04), with nothing
pending, every own check passing and every view set read back (0 of 2,574
arcs off at each of SS, TT and FF for each outline, and the damaged SS
model failing at its two arcs at ``ahb_hready``). It took 198 minutes on
15 cores, against 174 for r20's run, while three CI runs shared the machine
for the first 97 minutes: the layouts were done at 40 minutes, the views at
176 (34 to 49 minutes an outline), and the last judgement at 198. The four
final DEF files equal those of r20's run byte for byte::

  ad6ed3a98d1baaa70c70c87a95aac98f4527a4351289a21162e6971c427078f1  build/lht/6_final.def
  e59130858ce6ea9d4de0ef9d1ae5672d6e4bd16c38006412ecdc8522739522f4  build/lht_shrink/6_final.def
  aadd59ed89ac1edb4637a6d0e0580ec183df19f99f5e56132800d975407afa03  build/lht_shrink_peak/6_final.def
  dce9667d39d33765f71a4e32df2a6a83efeb846ee95bf589498a1da8cf669679  build/lht_shrink_peak_metal/6_final.def

Each of the 60 figures of ``runs/signoff.csv`` equals the run's
``report.json`` to the CSV's rounding (read by a scratch script that is not
committed). Excerpt of the run's log::

  signoff: views of lht made at 10:56: pass
  signoff: views of lht_shrink made at 11:43: pass
  signoff: views of lht_shrink_peak made at 12:17: pass
  signoff: views of lht_shrink_peak_metal made at 12:52: pass
  SIGNOFF PASS lht: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS lht_shrink: 31 passed; not applicable: antenna, rebuilt, levels
  SIGNOFF PASS lht_shrink_peak: 31 passed; not applicable: antenna, rebuilt, levels
  SIGNOFF PASS lht_shrink_peak_metal: 31 passed; not applicable: antenna, rebuilt, levels
  signoff: 198 minutes

The layouts, and so their pictures, are those of r19's run.

r22 and s09: release 1.3
------------------------

Release 1.3 adds lht_fast. One ``make signoff SIGNOFF_FLAGS=--release`` ran
on a clean checkout of f2ad6ac with an empty build folder (HOME empty),
from 15:41, with lht_fast laid out in a lane of its own beside lht from the
start. The four 900 MHz layouts were done by 16:52 and equal release 1.2's
byte for byte::

  ad6ed3a9...  build/lht/6_final.def
  e5913085...  build/lht_shrink/6_final.def
  aadd59ed...  build/lht_shrink_peak/6_final.def
  dce9667d...  build/lht_shrink_peak_metal/6_final.def

The four ended SIGNOFF PASS under the release bars, with every own check
and view passing, and each figure equal to release 1.2's::

  signoff: lht judged at 17:33: pass
  signoff: lht_shrink judged at 17:37: pass
  signoff: lht_shrink_peak judged at 18:55: pass
  signoff: lht_shrink_peak_metal judged at 19:01: pass
  signoff: views of lht_shrink_peak_metal made at 18:45: pass

A CI run shared the machine from 15:47 to 16:24, and lht_fast's lane took
one of the four jobs from the start, so the peak outline's layout waited
for a free job until 16:26. The views lane would have reached lht_fast
after about 18:45 and its judgement after the peak outline's, so both were
started by hand in the same checkout and build folder beside the run, with
the same commands: its views from 17:57, which the lane then found up to
date (``views of lht_fast made at 18:45: pass``), and its sign-off from 18:28
(``--out build/signoff/lht_fast-early``). The lane's own judgement of
lht_fast started at 18:55 and its sign-off was stopped at 19:26, after
which the target ran lht_fast's own checks, which passed. The run ended at
19:27 after 225 minutes::

  signoff: lht pass, views pass
  signoff: lht_shrink pass, views pass
  signoff: lht_shrink_peak pass, views pass
  signoff: lht_shrink_peak_metal pass, views pass
  signoff: lht_fast fail, views pass

lht_fast's results are recorded in ``runs/fast.rst`` (f05).
