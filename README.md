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
alone, so `ahb_hresetn` may assert asynchronously. The latest sign-off is of
commit 346e81f, by one `make signoff SIGNOFF_FLAGS=--record` on a clean
checkout with an empty build folder (runs r25, s12, p09 and f06), with the
peak outline's and lht_fast's judgements and views started in the same
checkout after the metal lane stopped (`runs/runs.rst`, record of r25).
The latest release is still release 1.3 (commit f2ad6ac), whose layouts
lack the mends.

- **lht and lht_shrink are signed off** at 900 MHz: SIGNOFF PASS with
  every own check and view passing. Their figures are
  recorded in `runs/signoff.csv`. No run under the release bars
  (`--release`) has been made of these layouts: the sign-off command compares
  a release with the record, which it writes only in a run of its own.
- **lht_shrink_peak is not signed off**, though only a stale list kept it
  from passing. Run p10 (commit 2d0843c) gives the far loads of the
  `scan_mode` net a buffer of their own, and its judgement failed only
  because the six slew rows of `signoff/pending` had nothing left under
  them. The rows are removed, and no run since has given SIGNOFF PASS
  (`runs/peak.rst`, p10).
- **lht_shrink_peak_metal carries the reset mends but is not signed off.**
  Run m06 (commit 8131c05) builds them from spare cells of release 1.1's
  peak layout in metal alone. Sign-off's frozen, routing, slack (+11.3 ps at
  SS, +6.5 ps hold) and electrical checks pass on it, run with `--only`. The
  rest of the judgement, its views and its own checks were not run
  (`runs/metal.rst`, m06).
- **lht_fast is not signed off.** Run f08 (commit 2d0843c), synthesized with
  the entries' clock gates clocked early as the tree clocks them, routed
  clean and passed routing, DRC, LVS and the clock targets. It misses setup
  at SS by 15.5 ps (36 endpoints, from `mp_tag`) and slew at 84 pins, up to
  327.9 ps behind a scan-enable buffer (`runs/fast.rst`, f08). Its figures
  are not yet in the table below, which keeps f06's.

Figures marked (e) rest on the SRAM's typical-only timing and power views:
paths through the banks, the power and the IR drop.

| Target | Limit | lht (r25) | lht_shrink (s12) | lht_shrink_peak (p09) | lht_shrink_peak_metal (m05, release 1.3) | lht_fast (f06) |
|---|---|---|---|---|---|---|
| Reset mends | every outline | carried | carried | carried | carried (m06) | carried |
| Sustained operations a cycle | at least 6.0 | 6 | 6 | 6 | 6 | 6 |
| Lookup latency without conflict | at most 4 cycles | 3 | 3 | 3 | 3 | 3 |
| Core clock, setup at SS, 5% OCV, 35 ps uncertainty | 1,111 ps met; lht_fast 1,000 ps | +3.7 ps (e) | +2.7 ps (e) | +2.5 ps (e) | +11.1 ps (e) | **-72.4 ps (e)** |
| Hold at SS, TT and FF, both modes | met | +6.2 ps at FF | +6.8 ps at FF | +6.8 ps at FF | +6.5 ps at FF | +3.8 ps at FF |
| Fabric clock and scan shift | 2,500 ps, 10 ns | met | met | met | met | met |
| Outline (die area) | at most 21,100 um2; shrink and lht_fast 19,632 um2 | 288.52 x 72.90 um, 21,033 um2 | 288.52 x 68.04 um, 19,631 um2 | 288.52 x 68.04 um, 19,631 um2 | 288.52 x 68.04 um, 19,631 um2 | 288.52 x 68.04 um, 19,631 um2 |
| Utilization, the plan's definition | 50%; shrink 55%; lht_fast as its netlist gives | 50.1% | 55.1% | 55.1% | 55.1% | 56.2% |
| Planned size | about 50,000 cells | 44,292 synthesized, 58,196 routed | 58,072 routed | 44,396 in the ECO netlist, 59,086 routed | 57,383 routed | 47,499 synthesized, 63,132 routed |
| Size ceiling | 150,000 synthesized; lht_fast 100,000 | 44,292 | 44,292 | 44,396 | 57,383 | 47,499 |
| SLVT share | at most 25% of cells | 10.5% | 10.8% | 10.6% | 6.0% | 16.8% |
| Signals on M1 to M7, supply on M8 and M9, DRC and LVS | clean | clean | clean | clean | clean | **not clean**: 5,565 routing faults, 196 shorts |
| Slew at every pin | at most 320 ps | met | met | met (p10) | met (m06) | **414 ps at SS, 58 pins** |
| Static IR drop per rail, at the workload's power | at most 3% | 0.80%, 5.6 mV, at 32.2 mW (e) | 0.68%, 4.8 mV, at 32.2 mW (e) | 0.73%, 5.1 mV, at 32.3 mW (e) | 0.78%, 5.4 mV, at 32.0 mW (e) | 0.66%, 4.6 mV, at 36.8 mW (e) |
| Clock pin slew at TT | at most 60 ps | 34.8 ps | 43.2 ps | 43.2 ps | 34.2 ps | **82.8 ps**, 89 pins over |
| Port register skew from the mean arrival | 5% of the period (55.6 ps; lht_fast 50 ps) | 24.0 ps | 26.0 ps | 25.8 ps | 21.7 ps | **63.9 ps**, 124 registers over |
| Mutants caught | 26 of 30, 14 of 20 | 100%, 100% | 100%, 100% | 100%, 100% | 30 of 30, 20 of 20 | not judged at 1 GHz (1) |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 100% | 100%, 100% | 99.8%, 99.6% (2) | not judged at 1 GHz (1) |
| Frozen against the start layout | kept | | logic, scan order, pin order | ports, pin order, outline, placement, clock tree | ports, pins, base layers, clock tree, V4 to Pad | a new implementation |
| Pins in place on the chip | own check | release 1.0's, from the record | pass, 656 pins | pass, equal to lht_shrink's | equal to release 1.1's peak outline | equal to the record (668 lines) |
| No path from `ahb_hresetn` into the held fields | own check | pass | pass | pass | not run on m06 | pass |
| Scan shift through the nine chains | own check | pass | pass | pass | pass | pass |
| No control output unknown after reset | own check | pass | pass | pass | pass | pass |
| Floorplan, pins on track, scan targets | own check | pass | pass | pass | pass | pass |
| Timing models timed in OpenSTA, 0 to 2 ps pessimistic | own check | pass, 0 of 2,594 arcs off | pass, 0 of 2,594 arcs off | pass, 0 of 2,594 arcs off | pass, 0 of 2,574 arcs off | not made: the layout's shorts stop the extraction |

1. The locked testbench's peak run stops at any clock but 1.111 ns, so the
   bench, coverage and mutant checks cannot pass at 1 GHz. lht_fast's RTL is
   the metal copy's, whose bench at 1.111 ns passes with every mutant caught
   (`make bench-metal`).
2. The register unit's default read branch, which no input reaches, is
   counted as a miss.

Every figure comes from the sign-off command's reports of the record run of
commit 346e81f, or from the own checks and views that `make signoff` made in
the same run on the same layouts, except the cells marked p10 or m06. Those
come from the peak outline's judgement of commit 2d0843c (run p10) and from
a run limited with `--only` on the metal revision of commit 8131c05 (run
m06); the other cells of those two columns are still p09's and m05's. The commits after it change how lht_fast's
pins are compared and when it is judged, the record, the documents, and
make functions and view scripts that now share code; the flow and the
sources are those of 346e81f. From the last of them lht's layout and views
were made again, and its final DEF, constraints, block timing and timing
models equal the run's byte for byte.

What is open or weak, with its reason:

- The peak outline and the metal revision have not had a whole sign-off
  run since their last changes (p10 and m06), as above.
- lht_fast is not signed off (`runs/fast.rst`, records of f05 to f07). In
  f05, of the release sources, setup at SS missed by 5.0 ps on the paths
  from the mispredict port (`mp_tag`) into the entries' clock-gate enables
  and the overlay's pointers and counts, each entry's gate clocked about
  140 ps ahead of the mean arrival that the port budgets count from. The plan
  (section Timing budget of the 1 GHz grade) names the RTL change that the
  pointers would need. The flow's skew step left port registers up to
  59.0 ps from the mean (limit 50 ps) and clock pins at up to 67.5 ps of slew
  (limit 60 ps) in f05, and 63.9 ps and 82.8 ps in f06. f08 met both (48.3
  ps and 58.3 ps at TT) and routed clean, and misses setup by 15.5 ps, where
  the flow's extraction reads the paths about 18 ps better than sign-off.
  Why f06's routing congested was not found. The rows stand in
  `signoff/pending`.
- The locked testbench cannot run the peak test at 1 GHz: it times a write
  of PEAK by a fixed phase of 1,111 `hclk` cycles to 2,500 `clk` cycles and
  stops at any other clock. The bench, coverage, mutant and netlist
  simulation checks of lht_fast fail on that run alone. The rows stand in
  `signoff/pending`.
- The held fields' fault needs a skew between flops, which a zero-delay
  simulation cannot show, so its test is the own check `make held-fields`
  on each netlist, not a run of the testbench. The reset_fall test runs
  inside the core_reset run, since sign-off takes at most twelve runs.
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
run beside them. On commit 346e81f it passed in 10 minutes with the record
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
