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

![Placed layout, run r12](runs/r12_place.png)

The picture is the placed layout of run r12: the eight banks in mirrored
pairs along the south edge, the overlay spread over the centre and above the
banks, the lookup logic in a band along the north edge.

## Status

The design is **not signed off**. The last whole sign-off run (run r13, RTL
of commit 68cbbb4, flow and constraints of commit d0ada2b) ends SIGNOFF OPEN: every check
passes but setup at the slow corner, which misses by 2.0 ps on four
endpoints of the mispredict port. That miss stands in `signoff/pending`.
The RTL is frozen at 68cbbb4. The shrunk outline has not been started.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained operations a cycle | at least 6.0 | 6 | bench, workload run, r13 |
| Lookup latency without conflict | at most 4 cycles | 3 | bench, workload run, r13 |
| Core clock setup at SS, 5% OCV, 35 ps uncertainty | 1,111 ps | WNS -2.0 ps, 4 endpoints | sign-off, r13 |
| Hold at SS, TT and FF, both modes | met | +9.8 ps worst | sign-off, r13 |
| Fabric clock | 2,500 ps | met | sign-off, r13 |
| Planned size | about 50,000 cells | 43,859 synthesized, 51,111 placed, 57,942 routed | r13 |
| Size ceiling | 150,000 synthesized | 43,859 | sign-off size, r13 |
| Utilization, plan's definition | 50% | 50.0% | floorplan check, r13 |
| SLVT share | at most 25% of cells | 4.7% | own count, r13 |
| Outline | about 4:1 | 288.5 x 72.9 um | floorplan, r13 |
| Signals on M1 to M7, supply on M8, M9 | | met, no routing violation | sign-off routing, r13 |
| DRC and LVS | clean | clean | sign-off, r13 |
| Static IR drop, at 32.2 mW | 3% per rail | 1.10% (7.7 mV) | sign-off ir and power, r13 |
| Clock pin slew, port register skew | 60 ps at TT, 55.6 ps | 35.0 ps, 22.3 ps | sign-off clocks, r13 |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | sign-off mutants, r13 |
| Coverage, lines and branches | 90% | 100%, 100% | sign-off coverage, r13 |
| Scan shift through nine chains | all pass | pass | `make checks`, r13 |
| No control output unknown after reset | none | none | `make checks`, r13 |
| Second outline (shrink) | closes without relaxing a figure | not started | open |

What is closed: the specification, the review table, the Murphi models of
the overlay, the reference model and testbench, the RTL at full size and its
freeze, the constraints for func and shift, synthesis, the floorplan and
grid, scan, placement, clock trees, routing, the GDS and a whole sign-off
run, and CI through placement.

What is open: the last 2.0 ps of setup at SS, the shrunk outline
(lht_shrink), and the hand-off views beyond the GDS, netlist and DEF that
the flow writes (LEF abstract, Liberty, SPEF and SDC per outline).

## Using the repository

| Command | What it does |
|---|---|
| `bash .ci/run` | CI: testbench, coverage, mutants, synthesis through placement, checks |
| `make ci` | the test command that CI runs |
| `make bench` | the sign-off testbench, coverage and mutants |
| `make synth`, `make floorplan`, `make place` | the flow, one stage at a time |
| `make cts route eco finish` | clock trees, routing, ECO round and GDS |
| `make signoff` | the whole flow to GDS, the sign-off command, then the own checks |
| `make equiv`, `make equiv-place` | equivalence of the netlists with the RTL |
| `make checks` | scan shift and four-state simulations of the latest netlist |
| `make model` | the Murphi models (outside CI) |
| `bash tests/depth_sweep.sh` | directed runs at depths 48, 64 and 80 |

The project needs the machine's `signoff` command, which is the sign-off of
record, and the four team tools (synthesis, place and route, simulation and
equivalence); `tools/README.rst` names them, their versions and which runs
each step. The clock-pin and port-register skew targets are measured by the
sign-off command's clocks check, so the project has no script of its own for
them. Build results go to `build/`, which can be a link to a cache folder.

## Documents

- `doc/plan.rst`: the plan, with sizes, timing budget, floorplan, clocking and the RTL freeze
- `doc/interface.rst`: the specification of every port and register
- `doc/design_review.rst`: review findings and the tests that cover them
- `model/README.rst`: the overlay models and their findings
- `runs/runs.rst`: the table of runs and a record of each that decided something
