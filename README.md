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

![Routed layout of lht](runs/r25_final.png)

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

The outlines carry two reset mends (`eco/base`, applied to a copy of the
release sources that every other copy starts from): the five readies fall
with `rst_n`, and the AHB-Lite slave's held fields load on a rising request
alone, so `ahb_hresetn` may assert asynchronously. The latest release is
still release 1.3 (commit f2ad6ac), whose layouts lack the mends.

**All five outlines are signed off**: each has a sign-off run that ended
SIGNOFF PASS, with its own checks and its views passing, and its figures in
`runs/signoff.csv`.

- lht and lht_shrink (runs r25 and s12): the record run of commit 346e81f,
  `make signoff SIGNOFF_FLAGS=--record` on a clean checkout
  (`runs/runs.rst`, record of r25).
- lht_shrink_peak (run p10) and lht_shrink_peak_metal (run m06): rebuilt
  from an empty build folder at commit 56cb0ee and judged one outline at a
  time with `--record`, views beside (`runs/peak.rst`, p10 judged whole;
  `runs/metal.rst`, m06 judged whole).
- lht_fast (run f11, commit 753a34e): laid out with setup margins of 20 ps
  after the tree and slew repair with the scan ports switching, and judged
  with `--record`, views beside (`runs/fast.rst`, f09 to f11). That run was
  made in a second checkout, where the lock check had nothing to compare;
  the judgement (`make CONFIG=lht_fast signoff-fast-judge`) was made again
  from the main checkout at commit eee0d6d on the same layout: SIGNOFF
  PASS, 30 checks passed, the lock and the record among them, and every own
  check passing.

No run under the release bars (`--release`) has been made of these
layouts, and `signoff/pending` is empty.

Figures marked (e) rest on the SRAM's typical-only timing and power views:
paths through the banks, the power and the IR drop.

| Target | Limit | lht (r25) | lht_shrink (s12) | lht_shrink_peak (p10) | lht_shrink_peak_metal (m06) | lht_fast (f11) |
|---|---|---|---|---|---|---|
| Reset mends | every outline | carried | carried | carried | carried | carried |
| Sustained operations a cycle | at least 6.0 | 6 | 6 | 6 | 6 | 6 |
| Lookup latency without conflict | at most 4 cycles | 3 | 3 | 3 | 3 | 3 |
| Core clock, setup at SS, 5% OCV, 35 ps uncertainty | 1,111 ps met; lht_fast 1,000 ps | +3.7 ps (e) | +2.7 ps (e) | +3.5 ps (e) | +11.3 ps (e) | +5.7 ps (e) |
| Hold at SS, TT and FF, both modes | met | +6.2 ps at FF | +6.8 ps at FF | +6.8 ps at FF | +6.5 ps at FF | +3.9 ps at FF |
| Fabric clock and scan shift | 2,500 ps, 10 ns | met | met | met | met | met |
| Outline (die area) | at most 21,100 um2; shrink and lht_fast 19,632 um2 | 288.52 x 72.90 um, 21,033 um2 | 288.52 x 68.04 um, 19,631 um2 | 288.52 x 68.04 um, 19,631 um2 | 288.52 x 68.04 um, 19,631 um2 | 288.52 x 68.04 um, 19,631 um2 |
| Utilization, the plan's definition | 50%; shrink 55%; lht_fast as its netlist gives | 50.1% | 55.1% | 55.1% | 55.0% | 56.1% |
| Planned size | about 50,000 cells | 44,292 synthesized, 58,196 routed | 58,072 routed | 44,396 in the ECO netlist, 59,087 routed | 57,383 routed | 46,545 synthesized, 62,160 routed |
| Size ceiling | 150,000 synthesized; lht_fast 100,000 | 44,292 | 44,292 | 44,396 | 57,383 | 46,545 |
| SLVT share | at most 25% of cells | 10.5% | 10.8% | 10.6% | 6.0% | 19.6% |
| Signals on M1 to M7, supply on M8 and M9, DRC and LVS | clean | clean | clean | clean | clean | clean |
| Slew at every pin | at most 320 ps | met | met | met | met | met |
| Static IR drop per rail, at the workload's power | at most 3% | 0.80%, 5.6 mV, at 32.2 mW (e) | 0.68%, 4.8 mV, at 32.2 mW (e) | 0.73%, 5.1 mV, at 32.3 mW (e) | 0.78%, 5.4 mV, at 32.0 mW (e) | 1.01%, 7.1 mV, at 36.5 mW (e) |
| Clock pin slew at TT | at most 60 ps | 34.8 ps | 43.2 ps | 43.8 ps | 34.2 ps | 58.0 ps |
| Port register skew from the mean arrival | 5% of the period (55.6 ps; lht_fast 50 ps) | 24.0 ps | 26.0 ps | 25.8 ps | 21.7 ps | 48.9 ps |
| Mutants caught | 26 of 30, 14 of 20 | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 100% | 100%, 100% | 99.8%, 99.6% (1) | 99.8%, 99.6% (1) |
| Frozen against the start layout | kept | | logic, scan order, pin order | ports, pin order, outline, placement, clock tree | ports, pins, base layers, clock tree, V4 to Pad | a new implementation |
| Pins in place on the chip | own check | release 1.0's, from the record | pass, 656 pins | pass, equal to lht_shrink's | equal to release 1.1's peak outline | equal to the record (668 lines) |
| No path from `ahb_hresetn` into the held fields | own check | pass | pass | pass | pass | pass |
| Scan shift through the nine chains | own check | pass | pass | pass | pass | pass |
| No control output unknown after reset | own check | pass | pass | pass | pass | pass |
| Floorplan, pins on track, scan targets | own check | pass | pass | pass | pass | pass |
| Timing models timed in OpenSTA, 0 to 2 ps pessimistic | own check | pass, 0 of 2,594 arcs off | pass, 0 of 2,594 arcs off | pass, 0 of 2,594 arcs off | pass, 0 of 2,594 arcs off | pass, 0 of 2,594 arcs off |

1. The register unit's default read branch, which no input reaches, is
   counted as a miss.

Every figure comes from the sign-off command's reports, or from the own
checks and views made with them, of the runs named in the column heads:
lht and lht_shrink from the record run of commit 346e81f; lht_shrink_peak
and lht_shrink_peak_metal from their runs of commit 56cb0ee; lht_fast from
f11 (commit 753a34e, bench of 8e75ba4). The commits after 346e81f leave the
layouts of lht and lht_shrink as they were: lht's final DEF, rebuilt at
753a34e, equals that run's byte for byte.

What is open or weak, with its reason:

- lht_fast meets setup by 5.7 ps at sign-off, and the flow's own extraction
  does not foretell sign-off's slack on its worst paths: sign-off read them
  18 ps worse than the flow in f08 and 1.3 to 1.8 ps better in f09 and f11.
  Any later change to the grade's netlist or layout needs a sign-off run.
- The held fields' fault needs a skew between flops, which a zero-delay
  simulation cannot show, so its test is the own check `make held-fields`
  on each netlist, not a run of the testbench. The reset_fall test runs
  inside the core_reset run, since sign-off takes at most twelve runs.
- The layout scripts of the metal revision hold three weaknesses found by
  reading them and not mended, so that its layout would not change:
  `flow/lht_shrink_peak_metal/route.tcl` has its own copy of `move_pin`,
  which, unlike the one in `netlist.tcl`, leaves the nets' dont_touch
  cleared; `netlist.tcl` stores each patch's entry twice, the first store
  dead; and `route.tcl` judges each anchor candidate by a call that scans
  every net of the block.
- `flow/lht_fast/eco.tcl` lets `scan_en` and `scan_mode` switch, repairs
  the limits and holds both ports again in its own lines, beside the same
  steps in `repair_limits` (`flow/lib/limits.tcl`), which it could call
  with a list of ports. It stays as it is, since a change to it reruns the
  grade's ECO stage, and f11 was judged on its layout.
- lht's outline and pins are frozen at release 1.0's (`flow/lht/floorplan.tcl`,
  pins from `flow/lht_fast/outline.tsv`), so the mended netlist, 433 cells
  larger, sits at 50.1% of the plan's utilization.
- One crossing is taken on its reason: `rst_n` reaches the core registers
  through the consensus term of the reset bypass multiplexer (plan, section
  Clocks, resets and modes). It now also reaches the five readies, bounded
  by its one-period limit less the output budget.
- The mutant of the bridge's `request_before` register is caught only by a
  test that stops `hclk` during a waiting access, which AHB-Lite does not
  allow (`tb/README.rst`).
- The model comparison of the views reads back each model at its closing
  point only.
- No test patterns are made for the metal revision or lht_fast.
- CI's placement of the peak ECO holds 1 spare flop, where the routed
  layout holds 38 (p09), since a group gets its flop only near a clock leaf.
- `scripts/eco_room.tcl` keeps its own copy of the spare grid and counts a
  group about 5% large.
- lht_shrink's M8 straps lie 4.86 um higher on the chip than lht's, because
  its grid is built from its own south edge.
- The four-state reset check leaves out `scan_out`, which in functional mode
  carries each chain's last flop.
- The planted stall fault fails the workload run rather than the goal on
  operations a cycle, since the sign-off command plants no faults against
  goals.
- The port clock skew target has no script of the project's own; the
  sign-off command's clocks check measures it.

## Using the repository

| Command | What it does |
|---|---|
| `bash .ci/run` | CI: the benches of the release, the PEAK copy and the metal copy; synthesis through placement of every outline, with the proofs, the pin comparisons and the early sign-offs of the placed layouts |
| `make ci` | the test command that CI runs |
| `make base-src` | the sources of every outline: the release sources with the patches of `eco/base`, in `build/lht/src` |
| `make bench`, `make bench-peak`, `make bench-metal`, `make bench-fast` | the sign-off testbench, coverage and mutants of the mended sources and of each patched copy |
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
| `make checks` | scan shift and four-state simulations of the latest netlist, and the trace of the held fields' fan-in |
| `make held-fields-bad` | the held-field trace on a netlist of the release sources, where it must fail |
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
run beside them. On commit 21539f4 it passed in 7.5 minutes on a fresh
clone with HOME empty and an empty cache folder.

## Documents

- `doc/plan.rst`: the plan, with sizes, timing budgets of both grades, floorplan, clocking and the RTL freeze
- `doc/interface.rst`: the specification of every port and register
- `doc/integration.rst`: the guide for chip integration
- `doc/design_review.rst`: review findings and the tests that cover them
- `flow/README.rst`: the layout flow
- `tb/README.rst`: the testbench and its notes
- `model/README.rst`: the overlay models and their findings
- `runs/runs.rst`, `runs/peak.rst`, `runs/metal.rst`, `runs/fast.rst`: the runs of each outline, with a record of each that decided something
