# Talakmau-LHT

Talakmau-LHT is the speculative local branch-history table of a server core's
front end, built in ASAP7. It holds 2,048 rows of four 16-bit local histories
in eight 256x64 SRAM banks, and a 66-entry overlay queue of in-flight
speculative updates that two lookup pipes search in one cycle. Two update
ports, a mispredict port and a retire port keep the overlay in age order,
retired entries drain to the banks, and an AHB-Lite slave on its own clock
holds the enables and the conflict and squash counters. The block sustains
two lookups, two updates and two retirements a cycle, and returns a lookup in
3 cycles.

![Routed layout of lht](runs/r15_final.png)

The picture is the routed layout of lht: the eight banks (blue) in mirrored
pairs along the south edge, the overlay entries (yellow) over the centre and
above the banks, the overlay's pointers and pick and read logic (magenta),
the lookup pipes (green) in a band under the north edge, the AHB-Lite slave
and bridge (cyan) at the west end, and the clock tree down to the entries'
clock gates (red).

There are five outlines of the one design. The integration guide
(`doc/integration.rst`) says which goes to which stepping.

| Outline | Core clock | What it is |
|---|---|---|
| lht | 900 MHz | the first outline, 288.52 x 72.90 um |
| lht_shrink | 900 MHz | lht with 18 rows taken off the south edge, laid out from lht's closing layout |
| lht_shrink_peak | 900 MHz | lht_shrink with the register PEAK, an ECO with spare cells (`runs/peak.rst`) |
| lht_shrink_peak_metal | 900 MHz | lht_shrink_peak with the ERROR response at offsets without a register, in metal alone (`runs/metal.rst`) |
| lht_fast | 1 GHz | the function of lht_shrink_peak_metal laid out anew on its outline and pins (`runs/fast.rst`) |

## Status

The latest release is **release 1.3**, built from commit f2ad6ac by one `make
signoff SIGNOFF_FLAGS=--release` on a clean checkout with an empty build
folder (runs r22, s09, p08, m05 and f05).

- **lht, lht_shrink, lht_shrink_peak and lht_shrink_peak_metal are signed
  off** at 900 MHz: SIGNOFF PASS under the release bars, every own check and
  view passing. Their final layouts are those of release 1.2 byte for
  byte (DEF ad6ed3a9, e5913085, aadd59ed and dce9667d), and their figures
  equal its.
- **lht_fast, the 1 GHz grade, is not signed off.** Its layout (f05, DEF
  8ff52672) misses setup at SS by 5.0 ps on 16 of 14,151 endpoints, and
  the skew buffers that bring it that close leave 22 port registers up to
  59.0 ps from the mean arrival (limit 50 ps) and 18 clock pins at up to
  67.5 ps of slew at TT (limit 60 ps). The locked testbench's peak run
  cannot run at 1 GHz, which fails its bench, coverage, mutant and netlist
  simulation checks on that run. Each miss stands in `signoff/pending`.
  Every other check of the sign-off command, every own check and the views
  pass.

Figures marked (e) rest on the SRAM's typical-only timing and power views:
paths through the banks, the power and the IR drop.

| Target | Limit | lht (r22) | lht_shrink (s09) | lht_shrink_peak (p08) | lht_shrink_peak_metal (m05) | lht_fast (f05) |
|---|---|---|---|---|---|---|
| Sustained operations a cycle | at least 6.0 | 6 | 6 | 6 | 6 | 6 |
| Lookup latency without conflict | at most 4 cycles | 3 | 3 | 3 | 3 | 3 |
| Core clock, setup at SS, 5% OCV, 35 ps uncertainty | 1,111 ps met; lht_fast 1,000 ps | +8.1 ps (e) | +9.4 ps (e) | +11.1 ps (e) | +11.1 ps (e) | **-5.0 ps (e)**, meets 1,005 ps |
| Hold at SS, TT and FF, both modes | met | +3.3 ps at FF | +6.4 ps at FF | +6.5 ps at FF | +6.5 ps at FF | +4.4 ps at FF |
| Fabric clock and scan shift | 2,500 ps, 10 ns | met | met | met | met | met |
| Outline (die area) | at most 21,100 um2; shrink and lht_fast 19,632 um2 | 288.52 x 72.90 um, 21,033 um2 | 288.52 x 68.04 um, 19,631 um2 | 288.52 x 68.04 um, 19,631 um2 | 288.52 x 68.04 um, 19,631 um2 | 288.52 x 68.04 um, 19,631 um2 |
| Utilization, the plan's definition | 50%; shrink 55%; lht_fast as its netlist gives | 50.0% | 55.0% | 55.1% | 55.1% | 56.1% |
| Planned size | about 50,000 cells | 43,859 synthesized, 56,663 routed | 56,505 routed | 43,955 in the ECO netlist, 57,383 routed | 57,383 routed | 46,947 synthesized, 61,716 routed |
| Size ceiling | 150,000 synthesized; lht_fast 100,000 | 43,859 | 43,859 | 43,955 | 57,383 | 46,947 |
| SLVT share | at most 25% of cells | 4.8% | 6.1% | 6.0% | 6.0% | 15.3% |
| Signals on M1 to M7, supply on M8 and M9, DRC and LVS | clean | clean | clean | clean | clean | clean |
| Static IR drop per rail, at the workload's power | at most 3% | 1.10%, 7.7 mV, at 32.1 mW (e) | 0.75%, 5.3 mV, at 31.9 mW (e) | 0.78%, 5.4 mV, at 32.0 mW (e) | 0.78%, 5.4 mV, at 32.0 mW (e) | 1.14%, 8.0 mV, at 36.5 mW (e) |
| Clock pin slew at TT | at most 60 ps | 35.0 ps | 32.6 ps | 34.2 ps | 34.2 ps | **67.5 ps**, 18 pins over |
| Port register skew from the mean arrival | 5% of the period (55.6 ps; lht_fast 50 ps) | 22.3 ps | 21.7 ps | 21.7 ps | 21.7 ps | **59.0 ps**, 22 registers over |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | not judged at 1 GHz (1) |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 100% | 100%, 100% | 99.8%, 99.6% (2) | not judged at 1 GHz (1) |
| Frozen against the start layout | kept | | logic, scan order, pin order | ports, pin order, outline, placement, clock tree | ports, pins, base layers, clock tree, V4 to Pad; 0 cells changed, 23 nets rerouted | a new implementation |
| Pins in place on the chip | own check | | pass, 656 pins | equal to lht_shrink's | equal to lht_shrink_peak's | pass against lht, and equal to the metal revision's |
| Scan shift through the nine chains | own check | pass | pass | pass | pass | pass |
| No control output unknown after reset | own check | pass | pass | pass | pass | pass |
| Floorplan, pins on track, scan targets | own check | pass | pass | pass | pass | pass |
| Timing models timed in OpenSTA, 0 to 2 ps pessimistic | own check | pass, 0 of 2,574 arcs off | pass | pass | pass | pass, 0 of 2,574 arcs off |

Every figure comes from the sign-off command's reports of the release 1.3
runs of commit f2ad6ac, or from the own checks and views that `make signoff`
made in the same run on the same layouts. lht_fast's sign-off and views ran
by hand beside that run, with its commands, in its checkout and build folder
(`runs/runs.rst`, record of r22 and s09). The bench, mutant and coverage
figures of the metal column come from the metal copy. The four 900 MHz
columns equal release 1.2's, figure for figure.

1. The locked testbench's peak run stops at any clock but 1.111 ns, so the
   bench, coverage and mutant checks cannot pass at 1 GHz. lht_fast's RTL is
   the metal copy's, byte for byte, and its figures at 1.111 ns stand in the
   metal column. At 1.000 ns the other 15 runs of the bench pass, and so do the netlist simulations of those runs.
2. The register unit's default read branch, which no input reaches, is
   counted as a miss.

What is open or weak, with its reason:

- lht_fast is not signed off. Setup at SS misses by 5.0 ps in run f05, on the paths from the mispredict port (`mp_tag`) into the entries' clock-gate enables and the overlay's pointers and counts. Every path that misses starts at a south input, so the layout meets a period of 1,005 ps (995 MHz), but only with the skew below. Each entry's gate is clocked about 140 ps ahead of the mean arrival that the port budgets count from, and the decode of the tag for 66 entries across the die leaves it no time. The runs f01 to f05 and their records (`runs/fast.rst`) give the attempts: synthesis at the new clock with every repair move, SLVT gates and tree with skew buffers on the port registers, gates clocked late with their entries (lost), and strong entry branches. The plan (section Timing budget of the 1 GHz grade) names the RTL change that the pointers would need, and its review (design review, section Review of the 1 GHz plan) the conditions on it. The miss stands in `signoff/pending`.
- The flow's skew step for lht_fast breaks two clock targets in f05. It clocks late, behind BUFx2 buffers, the registers that miss setup from their inputs, to at most 40 ps after the mean arrival on placement estimates; after routing 22 port registers stand up to 59.0 ps after the mean (limit 50 ps), and 18 clock pins behind those buffers see up to 67.5 ps of slew at TT (limit 60 ps). A stronger skew buffer and a limit with room for routing would mend both, at a cost in setup that no run has measured. The rows stand in `signoff/pending`.
- The locked testbench cannot run the peak test at 1 GHz: it times a write of PEAK by a fixed phase of 1,111 `hclk` cycles to 2,500 `clk` cycles and stops at any other clock ("the timed write needs clk at 1.111 ns, not 1.000 ns"). At 1.000 ns the other 15 runs pass, and the bench, coverage, mutant and netlist simulation checks of lht_fast fail on that run alone. Its RTL is the metal copy's, byte for byte, whose bench at 1.111 ns passes with every mutant caught and the coverage of the table. The rows stand in `signoff/pending`.
- lht_fast has no row in `runs/signoff.csv`, which is written with `--record` once a layout is signed off.
- `make signoff` with lht_fast took 225 minutes for release 1.3 (a CI run shared the machine for its first 37). lht_fast's layout lane holds one of the four jobs from the start, its views come after the metal revision's, and its judgement after the peak outline's, so its views and its sign-off were started by hand beside the run, in the same checkout and build folder, and the run's own judgement of lht_fast was stopped (`runs/runs.rst`, record of r22 and s09). Three whole sign-offs side by side came within 3 GB of the machine's 48 GB.
- One crossing is taken on its reason: `rst_n` reaches the core registers through the consensus term of the reset bypass multiplexer (plan, section Clocks, resets and modes).
- The mutant of the bridge's `request_before` register is caught only by a test that stops `hclk` during a waiting access, which AHB-Lite does not allow (`tb/README.rst`).
- The model comparison of the views reads back each model at its closing point only.
- The metal revision's bench cannot look inside the slave; the ECO netlist proof covers what crosses the bridge. CI builds the metal ECO netlist on the peak outline's CI placement, which has no hold delay cells, and the routing of the changed nets is judged only by `make signoff`.
- No test patterns are made for the metal revision or lht_fast.
- The metal copy's coverage misses the register unit's default read branch, which no input reaches; it is counted as a miss.
- CI's placement of the peak ECO holds 1 spare flop, where the routed layout holds 40, since a group gets its flop only near a clock leaf.
- `scripts/eco_room.tcl` keeps its own copy of the spare grid and counts a group about 5% large.
- lht_shrink's M8 straps lie 4.86 um higher on the chip than lht's, because its grid is built from its own south edge.
- The four-state reset check leaves out `scan_out`, which in functional mode carries each chain's last flop.
- The planted stall fault fails the workload run rather than the goal on operations a cycle, since the sign-off command plants no faults against goals.
- The port clock skew target has no script of the project's own; the sign-off command's clocks check measures it.

## Using the repository

| Command | What it does |
|---|---|
| `bash .ci/run` | CI: the benches of the release, the PEAK copy and the metal copy; synthesis through placement of every outline, with the proofs, the pin comparisons and the early sign-offs of the placed layouts |
| `make ci` | the test command that CI runs |
| `make bench`, `make bench-peak`, `make bench-metal`, `make bench-fast` | the sign-off testbench, coverage and mutants of the release and of each patched copy |
| `make synth`, `make floorplan`, `make place` | the flow, one stage at a time |
| `make cts route eco finish` | clock trees, routing, ECO round, GDS and pictures |
| `make ... CONFIG=NAME` | the same for another outline (`lht_shrink`, `lht_shrink_peak`, `lht_shrink_peak_metal`, `lht_fast`) |
| `make utilization CONFIG=...` | utilization by the plan's definition |
| `make -j 3 views CONFIG=...` | hand-off views of one outline: GDS, LEF, Liberty, netlist, SPEF, SDC |
| `make signoff` | the five outlines to GDS, the sign-off command, the own checks and the views |
| `make signoff SIGNOFF_FLAGS=--release` | the same, judged by the release bars |
| `make signoff-fast` | lht_fast alone, with its views |
| `make compare-pins CONFIG=lht_shrink` | pins of the shrunk outline against lht's in the chip frame |
| `make equiv`, `make equiv-place` | equivalence of the netlists with the RTL |
| `make checks` | scan shift and four-state simulations of the latest netlist |
| `make model` | the Murphi models (outside CI) |

The project needs the machine's `signoff` command, which is the sign-off of
record, and the four team tools (synthesis, place and route, simulation and
equivalence); `tools/README.rst` names them, their versions and which runs
each step. The pictures, the GDS merge and the views' read-back use OpenROAD,
OpenSTA and KLayout. Build results go to `build/`, which can be a link to a
cache folder.

CI (`bash .ci/run`) runs the three benches beside the flows. Each outline
is placed as soon as the one it starts from is placed, lht_fast from its own
synthesis, and the early sign-offs of the placed layouts and the ECO proofs
run beside them. On commit f2ad6ac it passed in 37 minutes with the release
run beside it (HOME empty, a fresh clone).

## Documents

- `doc/plan.rst`: the plan, with sizes, timing budgets of both grades, floorplan, clocking and the RTL freeze
- `doc/interface.rst`: the specification of every port and register
- `doc/integration.rst`: the guide for chip integration
- `doc/design_review.rst`: review findings and the tests that cover them
- `flow/README.rst`: the layout flow
- `tb/README.rst`: the testbench and its notes
- `model/README.rst`: the overlay models and their findings
- `runs/runs.rst`, `runs/peak.rst`, `runs/metal.rst`, `runs/fast.rst`: the runs of each outline, with a record of each that decided something
