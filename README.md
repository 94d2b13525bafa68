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

![Placed layout, run r09](runs/r09_place.png)

The picture is the placed layout of run r09: the eight banks in mirrored
pairs along the south edge, the overlay fenced in the centre, the lookup
logic along the north edge.

## Status

The figures below come from the runs named in the table; the RTL is that of
commit 68cbbb4 and the flow that of 1ab4df9. The design is **not signed off**: no whole sign-off run has been
made yet, and the layout has not been taken past placement in the committed
flow.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained operations a cycle | at least 6.0 | 6 | bench, workload run, daf9cc7 |
| Lookup latency without conflict | at most 4 cycles | 3 | bench, workload run, daf9cc7 |
| Core clock at SS, 5% OCV, 35 ps uncertainty | 1,111 ps | WNS +8.0 ps placed, ideal clocks | run r09, 1ab4df9 |
| Fabric clock | 2,500 ps | WNS +937 ps placed | run r09, 1ab4df9 |
| Hold at FF | met | not measured (no clock tree yet) | open |
| Planned size | about 50,000 cells | 43,859 synthesized, 50,049 placed | run r09, 1ab4df9 |
| Size ceiling | 150,000 synthesized (1.5 x 100,000) | 43,859 | run r09 |
| Utilization, plan's definition | 50% | 50.0% | floorplan check, r09 |
| SLVT share | at most 25% of cells | 4.3% | own count, r09 |
| Outline | about 4:1 | 288.5 x 72.9 um | floorplan, r09 |
| Signals on M1 to M7, supply on M8, M9 | | grid built, not routed | open |
| Static IR drop | 3% per rail | not run | open |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | signoff mutants, daf9cc7 |
| Coverage, lines and branches | 90% | 100%, 100% | signoff coverage, daf9cc7 |
| Second outline (shrink) | closes without relaxing a figure | not started | open |

What is closed: the specification, the review table, the Murphi models of
the overlay, the reference model and testbench, the RTL at full size, the
constraints for func and shift, synthesis, the floorplan with its grid, scan
insertion and placement, and the CI flow through placement.

What is open: clock trees, routing, GDS and the whole sign-off run, power and
IR drop, RTL freeze, and the shrunk outline. Open items with their figures
stand in `signoff/pending`.

## Using the repository

| Command | What it does |
|---|---|
| `bash .ci/run` | CI: testbench, mutants, synthesis through placement, checks |
| `make ci` | the test command that CI runs |
| `make bench` | the sign-off testbench runs, Verilator |
| `make synth`, `make floorplan`, `make place` | the flow, one stage at a time |
| `make equiv`, `make equiv-place` | equivalence of the netlists with the RTL |
| `make checks` | scan shift and four-state simulations of the latest netlist |
| `make model` | the Murphi models (outside CI) |
| `bash tests/depth_sweep.sh` | directed runs at depths 48, 64 and 80 |

The project needs the machine's `signoff` command, which is the sign-off of
record, and the four team tools (synthesis, place and route, simulation and
equivalence); `tools/README.rst` names them, their versions and which runs
each step. Build results go to `build/`, which can be a link to a cache
folder.

## Documents

- `doc/plan.rst`: the plan, with sizes, timing budget, floorplan and clocking
- `doc/interface.rst`: the specification of every port and register
- `doc/design_review.rst`: review findings and the tests that cover them
- `model/README.rst`: the overlay models and their findings
- `runs/runs.rst`: the table of runs and a record of each that decided something
