# Talakmau-LHT

Talakmau-LHT is the speculative local branch-history table of a server core's
front end, built in ASAP7 for a 900 MHz core clock. It holds 2,048 rows of
four 16-bit local histories in eight 256x64 SRAM banks, and a 66-entry
overlay queue of in-flight speculative updates that two lookup pipes search
in one cycle. Two update ports, a mispredict port and a retire port keep the
overlay in age order, retired entries drain to the banks, and an AHB-Lite
slave on its own clock holds the enables and the conflict and squash
counters. The block sustains two lookups, two updates and two retirements a
cycle, and returns a lookup in 3 cycles.

![Routed layout of lht, runs r15 to r17](runs/r15_final.png)

The picture is the routed layout of lht in runs r15 to r17: the eight banks (blue) in
mirrored pairs along the south edge, the overlay entries (yellow) over the
centre and above the banks, the overlay's pointers and pick and read logic
(magenta), the lookup pipes (green) in a band under the north edge, the
AHB-Lite slave and bridge (cyan) at the west end, and the clock tree down to
the entries' clock gates (red). Labels mark the pin groups of each edge.

## Status

All four outlines, lht, lht_shrink, lht_shrink_peak and
lht_shrink_peak_metal, are **signed off**, and the latest release is
**release 1.2**, built from commit f6a0d7e. One `make signoff
SIGNOFF_FLAGS=--release` on a clean checkout of that commit, with an empty
build folder, took the four outlines to GDS and views in 198 minutes, with
CI runs sharing the machine for the first 97, and ended SIGNOFF PASS for
each in `signoff run --release` (runs r21 for lht, s08 for lht_shrink, p07
for lht_shrink_peak and m04 for lht_shrink_peak_metal), with nothing
pending, every own check passing and every view set read back. The final layouts of lht, lht_shrink and
lht_shrink_peak are those of release 1.1 byte for byte (ad6ed3a9,
e5913085, aadd59ed), and lht_shrink_peak_metal's is that of run m01
(dce9667d). Each outline's figures agree with its row of
`runs/signoff.csv`. The RTL of lht and lht_shrink is frozen at 68cbbb4.

This run repeats, on the commit that shares the finishing stages' reports
and the patch loops, the release 1.2 run of commit ba401a4 (r20, s07, p06,
m03, 174 minutes), whose layouts and figures it gives again byte for byte
and figure for figure (`runs/runs.rst`, record of r21 and s08). That run
replaced the first release 1.2 run, of commit c08e70b (r19, s06, p05,
m02), whose layouts and figures it repeated: that run's timing models
still took their arcs from the router's timer, and were up to 2.9 ps (lht)
and 9.1 ps (the other three) optimistic at early clock-to-output arcs
against OpenSTA on the handed-off views. The models of release 1.2 are now
timed in OpenSTA from those views (`runs/runs.rst`, record of r20 and s07;
integration guide, section Hand-off views).

Release 1.2 adds lht_shrink_peak_metal, a metal-only revision of
lht_shrink_peak in which an access to an offset without a register (0x01C
to 0xFFC) gets the two-cycle ERROR response instead of OKAY (the patched
copy of `doc/interface.rst`, sections AHB-Lite slave, Control registers and
Resets). The change stands as patches in `eco/metal/`, applied after
release 1.1's, and as 11 spare cells of group `spare_c01_r3` connected on
lht_shrink_peak's final layout of release 1.1, with only the 23 changed
nets routed, on M1 to M4 (`doc/plan.rst`, section Metal revision of the
peak outline). The frozen check holds every cell, filler and pin, the clock
tree and the masks of V4 and above to that layout. Its runs are recorded in
`runs/metal.rst`. Release 1.1 added lht_shrink_peak, with the register PEAK,
as patches in `eco/` and an ECO on lht_shrink's closing layout with 50 groups
of spare cells (`runs/peak.rst`).

There are four outlines of the one design. lht is the first outline, and
lht_shrink is lht with 18 rows (4.86 um) taken off the south edge for a
grown branch unit, built as a late change on lht's closing layout with the
logic, scan order and pin order kept. lht_shrink_peak is lht_shrink with
PEAK, and lht_shrink_peak_metal is lht_shrink_peak with the unmapped-offset
ERROR, made in metal alone. The integration guide (`doc/integration.rst`) says which goes to which
stepping.

Figures marked (e) rest on the SRAM's typical-only timing and power views,
so they are estimates: paths through the banks, the power and the IR drop.

| Target | Limit | lht (r21) | lht_shrink (s08) | lht_shrink_peak (p07) | lht_shrink_peak_metal (m04) |
|---|---|---|---|---|---|
| Sustained operations a cycle | at least 6.0 | 6 | 6 | 6 | 6 |
| Lookup latency without conflict | at most 4 cycles | 3 | 3 | 3 | 3 |
| Core clock, setup at SS, 5% OCV, 35 ps uncertainty | 1,111 ps met | +8.1 ps (e) | +9.4 ps (e) | +11.1 ps (e) | +11.1 ps (e) |
| Hold at SS, TT and FF, both modes | met | +3.3 ps at FF | +6.4 ps at FF | +6.5 ps at FF | +6.5 ps at FF |
| Fabric clock and scan shift | 2,500 ps, 10 ns | met | met | met | met |
| Outline (die area) | at most 21,100 um2; shrink 19,632 um2 | 288.52 x 72.90 um, 21,033 um2 | 288.52 x 68.04 um, 19,631 um2 | 288.52 x 68.04 um, 19,631 um2 | 288.52 x 68.04 um, 19,631 um2 |
| Utilization, the plan's definition | 50%; shrink 55% | 50.0% | 55.0% | 55.1%, 7,716 um2 of ECO netlist cells over 14,013 um2 | 55.1%, as p04 (no cell changed) |
| Planned size | about 50,000 cells | 43,859 synthesized, 56,663 routed | 56,505 routed | 43,955 in the ECO netlist, 57,383 routed | 57,383 in the ECO netlist (the peak layout's, with the patch), 57,383 routed |
| Size ceiling | 150,000 synthesized | 43,859 | 43,859 | 43,955 | 57,383 |
| SLVT share | at most 25% of cells | 4.8% | 6.1% | 6.0% | not measured; no cell changed from p04 |
| Signals on M1 to M7, supply on M8 and M9, DRC and LVS | clean | clean, 0 violations | clean, 0 violations | clean, 0 violations | clean, 0 violations |
| Static IR drop per rail, at the workload's power | at most 3% | 1.10%, 7.7 mV, at 32.1 mW (e) | 0.75%, 5.3 mV, at 31.9 mW (e) | 0.78%, 5.4 mV, at 32.0 mW (e) | 0.78%, 5.4 mV, at 32.0 mW (e) |
| Clock pin slew at TT | at most 60 ps | 35.0 ps | 32.6 ps | 34.2 ps | 34.2 ps |
| Port register skew from the mean arrival | at most 55.6 ps | 22.3 ps | 21.7 ps | 21.7 ps | 21.7 ps |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20  | 30 of 30, 20 of 20 |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 100% | 100%, 100%  | 99.8%, 99.6%; the read mux's default branch is unreachable |
| Frozen against the start layout | kept | | logic, scan order, pin order | ports, pin order, outline, placement, clock tree; 878 cells added, 0 moved | ports, pins, pin order, outline, base layers, clock tree, V4 to Pad; 0 cells added, removed, resized or moved, 23 nets rerouted |
| Pins in place on the chip, south pins in x and order | own check | | pass, 656 pins | pass, and equal to lht_shrink's | pass, and equal to lht_shrink_peak's |
| Scan shift through the nine chains | own check | pass | pass | pass, chain 3 at 838 flops | pass, chain 3 at 838 flops |
| No control output unknown after reset | own check | pass | pass | pass, PEAK read included | pass |
| Floorplan, pins on track, scan targets | own check | pass | pass | pass, with the 8 PEAK flops of chain 3 counted apart | not run; every cell is held to p04 by the frozen check |
| Timing models timed in OpenSTA, every arc at SS, TT and FF, 0 to 2 ps pessimistic | own check | pass, 0 of 2,574 arcs off | pass, 0 of 2,574 arcs off | pass, 0 of 2,574 arcs off | pass, 0 of 2,574 arcs off |
| Constraint views, ten worst endpoints a clock, within 2 ps | own check | pass | pass | pass | pass |

Every figure comes from the sign-off command's reports of the release 1.2
runs r21, s08, p07 and m04 (commit f6a0d7e), or from the own checks and
views that `make signoff` made in the same run on the same layouts, and the
bench, mutant and coverage figures of the last column from the metal copy.
Each figure equals that of the release 1.2 run of ba401a4 (r20, s07, p06,
m03) and of the first release 1.2 run (r19, s06, p05, m02, commit
c08e70b). Each figure of r19, s06 and p05 equals that of r18, s05
and p04 (release 1.1, commit 179b574), and each of m02 that of m01, the
metal revision's first whole run (commit 4c21b57), which wrote its rows of
`runs/signoff.csv`. The layouts of lht and
lht_shrink are also those of release 1.0.1 (runs r17 and s04), of release
1.0 and of runs r15 and s02 (commit 3e1e375), and lht's is that of run
r14, whose record in `runs/runs.rst` shows how setup at SS was closed.
lht_shrink_peak's layout is that of runs p01 to p03 (`runs/peak.rst`).

What is closed: the specification and its review, the Murphi models, the
reference model and testbench, the RTL and its freeze, constraints for func
and shift, synthesis, floorplan, grid, scan, placement, clock trees, routing,
the ECO stage, the three outlines to GDS and sign-off, the hand-off views of
each with derated timing models and constraint views that time the block as
its sign-off does, the integration guide, and CI from synthesis through
placement of lht and lht_shrink. For the next stepping: PEAK's
specification, plan and review, the patches, the ECO netlist and its proofs,
the ECO layout with its spare cells, and CI of the patched bench and of the
ECO's netlist and placement. For the metal revision: its specification
patch, plan and plan review, the patches and bench, the ECO netlist on spare
cells with its proofs, the metal-only layout and its first whole sign-off
(m01), the start-layout and tie checks, the peak outline's utilization, and
`make signoff` building and judging the four outlines side by side. From
the review of release 1.1: the timing models and their comparison timed in
OpenSTA from the handed-off views, with a damaged model on which the
comparison must fail (DR-51), the views made in a lane of their own, and
CI with the outlines' flows, early sign-offs and proofs side by side (DR-55).

What is open or weak, with its reason:

- One crossing is taken on its reason: `rst_n` reaches the core registers
  through the consensus term of the reset bypass multiplexer, which the
  crossings check cannot follow. The plan (section Clocks, resets and modes)
  says why it is safe; the sign-off configuration lists it as scheme other.
- The mutant of the bridge's `request_before` register is caught only by a
  test that stops `hclk` during a waiting access, which AHB-Lite does not
  allow; under the protocol it is not visible (`tb/README.rst`).
- `make signoff` was not run again on the commits after the release commit
  f6a0d7e. They change how CI orders its work, name `synth.sdc` as the
  synthesis rule's second output (which a parallel make needs; the recipe
  is unchanged), and the records. CI passed on them and on f6a0d7e (see the
  closing paragraph of Using the repository).
- The views take 34 to 49 minutes an outline in `make signoff` on a loaded
  machine (about 12 minutes a corner's model in OpenSTA on an idle one, the
  three side by side), against about 20 before; they run beside the
  judgements, and the whole run took 174 minutes for ba401a4 and 198 for
  f6a0d7e, the latter with CI beside it. The comparison reads back each model at
  the closing point only; the tables' other points are timed the same way
  but not compared (integration guide, section Hand-off views).
- The metal revision's bench cannot look inside the slave, so it shows that
  nothing crosses the bridge only by the two-cycle length of each refused
  access; the proof of the ECO netlist against the patched RTL covers the
  rest. The first `hclk` cycle after the core-ready bit rises is reached by
  polling every four cycles, not hit exactly.
- CI builds the metal revision's ECO netlist on the peak outline's CI
  placement, which has no hold delay cells, and proves it. The routing of
  the changed nets and the frozen masks are judged only by `make signoff`.
- No test patterns are made. Those of lht_shrink_peak do not fit the metal
  revision, whose capture logic of `ahb_hresp` and `waiting` changed.
- The spare group's mix is short of NOR gates for a seven-bit zero check, so
  the patch uses its OAI cells as NOR gates with a spare inverter on the tie
  for the high level. `nand2_2` of `spare_c00_r3` is listed by hand as
  unusable, from the routing attempts of the plan, because it lies under a
  held wire of this layout.
- The metal copy's coverage misses the register unit's default read branch
  (430 of 431 lines), which no input reaches once the slave refuses word
  offsets above 6. It is counted as a miss, with no exclusion.
- CI's placement of the ECO starts from lht_shrink's placed layout, which
  has no clock tree yet. A group gets its spare flop only near a clock
  leaf, so that placement holds 1 spare flop, where the routed layout holds
  40. The spare flops and their clocks are judged only on the routed
  layout, by `make signoff`.
- `scripts/eco_room.tcl` keeps its own copy of the spare grid and counts a
  group as 1.589 um2, where `flow/lht_shrink_peak/spares.tcl` takes 1.516
  um2 from the cells of a group. On lht_shrink's closing layout the script
  finds the same 50 sites at which the ECO places groups, but its total of
  79.5 um2 of spare groups is about 5% high. Reading the grid and area from
  the spare stage would change the script's output, and has not been done.
- lht_shrink's M8 supply straps lie 4.86 um higher on the chip than lht's,
  because its grid is built from its own south edge.
- The four-state reset check leaves out `scan_out`, which in functional mode
  carries each chain's last flop, often a data register without reset.
- The planted stall fault fails the workload run rather than the goal on
  operations a cycle, since the sign-off command plants no faults against
  goals.
- The port clock skew target has no script of the project's own; the
  sign-off command's clocks check measures it.

## Using the repository

| Command | What it does |
|---|---|
| `bash .ci/run` | CI: testbench, coverage and mutants of the release, the PEAK copy and the metal copy, synthesis through placement of both outlines, the peak ECO netlist with its proofs and placement, the metal ECO netlist on that placement with its proofs, checks |
| `make ci` | the test command that CI runs |
| `make bench` | the sign-off testbench, coverage and mutants |
| `make bench-peak` | the same on the copy with the PEAK patches of `eco/` applied |
| `make bench-metal` | the same on the copy with the patches of `eco/metal/` applied after those |
| `make synth`, `make floorplan`, `make place` | the flow, one stage at a time |
| `make cts route eco finish` | clock trees, routing, ECO round, GDS and pictures |
| `make ... CONFIG=lht_shrink` | the same stages for the shrunk outline, from lht's closing layout |
| `make ... CONFIG=lht_shrink_peak` | the PEAK ECO on lht_shrink's closing layout; `make signoff-peak` signs it off |
| `make ... CONFIG=lht_shrink_peak_metal` | the metal revision on lht_shrink_peak's final layout (`finish`, `equiv`); `make signoff-metal` signs it off |
| `make utilization CONFIG=...` | utilization by the plan's definition, of the netlist that the outline implements |
| `make -j 3 views CONFIG=...` | hand-off views of one outline: GDS, LEF, Liberty, netlist, SPEF, SDC; `-j 3` times the three corners' models side by side |
| `make signoff` | the four outlines to GDS, the sign-off command, then the own checks, each judged beside the next builds, and their views in a lane of their own |
| `make signoff SIGNOFF_FLAGS=--release` | the same, judged by the release bars |
| `make compare-pins CONFIG=lht_shrink` | pins of the two outlines compared in the chip frame |
| `make equiv`, `make equiv-place` | equivalence of the netlists with the RTL |
| `make checks` | scan shift and four-state simulations of the latest netlist |
| `make model` | the Murphi models (outside CI) |
| `bash tests/depth_sweep.sh` | directed runs at depths 48, 64 and 80 |

The project needs the machine's `signoff` command, which is the sign-off of
record, and the four team tools (synthesis, place and route, simulation and
equivalence); `tools/README.rst` names them, their versions and which runs
each step. The pictures, the GDS merge and the views' read-back use OpenROAD,
OpenSTA and KLayout. Build results go to `build/`, which can be a link to a
cache folder. A whole `make signoff` took 92 minutes on 15 cores for lht
and lht_shrink in release 1.0, 205 minutes for the three outlines of
release 1.1 judged in a row, 216 minutes for the four outlines in the first
release 1.2 run, each judged beside the next builds, and 174 minutes in the
release 1.2 run of ba401a4, with the views in a lane of their own, on a
machine that other work shared, and 198 minutes in the release 1.2 run of
f6a0d7e, with three CI runs beside it for its first 97 minutes.

CI (`bash .ci/run`) runs the three benches beside the flows. In the flows,
each outline is placed as soon as the one it starts from is placed, and the
early sign-offs of the placed layouts and the ECO proofs run beside them.
On commit ac14564 CI passed in 12 minutes on an idle machine and in 27
minutes beside a release run. With the earlier order, in which the flows
lane ran each outline's early sign-off and proofs before the next outline
(commit f6a0d7e), it passed in 43 minutes beside the same release run.

## Documents

- `doc/plan.rst`: the plan, with sizes, timing budget, floorplan, clocking and the RTL freeze
- `doc/interface.rst`: the specification of every port and register
- `doc/integration.rst`: the guide for chip integration, outlines, pins, supplies, clocks, resets, scan, corners and views
- `doc/design_review.rst`: review findings and the tests that cover them
- `flow/README.rst`: the layout flow
- `tb/README.rst`: the testbench and its notes
- `model/README.rst`: the overlay models and their findings
- `runs/runs.rst`: the table of runs and a record of each that decided something
- `runs/peak.rst`: the runs of the peak outline
- `runs/metal.rst`: the runs of the metal revision
