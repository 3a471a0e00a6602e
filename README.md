# dirslice

`dirslice` is one slice of the directory cache in the coherence controller of
a multi-socket server processor. It caches 64-byte lines of the in-memory full
directory for one memory channel (64 sets, 16 ways, 32 entries of 15 bits a
line), answers the home agent's request in a fixed slot seven cycles later,
fetches misses from the memory controller and finishes them with fill notices.
It is built on ASAP7 with M8 and M9 removed (signals and supply on M1 to M7)
at 900 MHz, with 16 `fakeram_256x128` data macros and 8 `fakeregfile_64x64`
tag macros, and it carries two 576-bit mesh links of the neighbouring LLC
slice across the block. The block is **not signed off**. The RTL was frozen
at 6b08b3d; the changes since are listed with their reasons under RTL freeze.

The latest block is the ninth pass's (RTL 21b20f0, flow ecfe883;
runs/ninth-full-pass.rst): the eighth pass's flow rebuilt from an empty build
folder to the router, then the ECO stage (repair on the routed block's
extraction, every net routed again) and the threshold-swap stage `eco-vt`. On
its final database, `signoff run --only slack,electrical` passes both: setup
+10.1 ps at SS and hold +4.6 ps in the worst corner, in both modes and at SS,
TT and FF, and every slew and capacitance limit met. On the ECO stage's final
database, 129 threshold swaps earlier (same cells, wires and footprints),
routing, LVS, the DRC deck, IR (2 of 2), placement, macros, grid, structure,
equivalence, crossings, corners, parasitics, clocks (port registers within
32.2 ps of the mean at SS, limit 55.6), sdc, constrained and exceptions pass.
`signoff/pending` is empty.

On the same blocks the project's own checks pass: outline, pins, layers and
chains (`flow/check_floorplan.py`), SLVT 16.2% of 115,569 cells, the scan
shift simulation through all 16 chains of the final netlist and the
four-state reset simulation; the GDS holds nothing above M7, and `make
views-check` passes, with an early Liberty model for each corner.

The block is **not yet signed off**: the full `make signoff
SIGNOFF_ARGS=--record` from a clean checkout has not run on this flow, so the
function checks, gatesim, power, size, rtl, frozen, rebuilt, levels, goals,
faults and the record have not judged this block. Open against the specification, outside sign-off: skew
at the flops 60.2 ps at SS (30.5 at FF) against 30 to 40 ps, and a mean
insertion of 524 ps at SS against about 300; the sustained run's lost slots
at a full miss buffer (below).

The routed block after the ECO stage (the final stage's routing picture, at
half size):

![ninth pass, routed](runs/ninth-full-pass-routed.png)

## RTL freeze

The RTL is frozen at commit 6b08b3d (`MB_ENTRIES` 24). Later RTL changes need
a reason from a report, a review or a failing test. Changes since the freeze:

| change | reason |
|---|---|
| five write-queue slots a bank instead of four, and a fill word waits while its bank's queue holds four or five words | failing test: `+test=workload +seed=3` and `+seed=10` each lost one slot, a hit refused at T6 for a full queue after a fill word took the drain's bus cycle (hit to row 0x3D1 of bank 0 in seed 3, row 0x3B9 of bank 1 in seed 10); 16 such refusals in seeds 1 to 200, none with five slots (specification, Write queue, Slot count) |
| a fill data word that has waited 16 cycles claims its bank: the fill goes ahead of drains, and one hit at T2 to the bank is answered RETRY | review finding: nothing bounded a fill's wait for its banks (doc/design_review.rst, after R2-6); a copy counting the wait saw at most 9 cycles in about two million fills of seeds 1 to 1,000 of `workload` (specification, Fill wait bound) |
| the tag compare takes each bypassed word's match, made once, and four copies of the lookup tag; the T2 outcomes are formed without the compare, which only selects; the write queue compares each bank's slots with its own copies of the T4, T6 and T7 rows and that bank's T3 read flops; the flush registers its pick, then the tag behind it in the first cycle of each writeback; the miss buffer reads the fill's next update a cycle ahead | report: placed setup at SS of the third full pass (runs/third-full-pass.rst, Placement): `u_pipe/mb_t2_line[*] -> u_pipe/touch_valid` -118.1 ps, `u_fill/entry_index[*] -> u_fill/update_fetched[*]` -117.6 ps, `u_tag/write_pipe_word[*] -> u_init/flush_tag[*]` -99.6 ps, `u_pipe/mb_t2_line[*] -> u_tag/held_way[*]` -98.8 ps, `u_pipe/t6_location[*]` to the data macros -91.8 ps (specification, Decisions as built) |
| the memory controller's write data in two beat registers filled and drained in turn, the writeback buffer's beat taken whenever the register it would fill is empty (512 flops and 512 multiplexers more) | report: setup at the sixth pass's global route (runs/sixth-full-pass.rst): `mc_wdata_ready -> u_mcif/u_wdata_gate/u_icg_copy_11/ENA` -58.7 ps at SS, the worst path, through an OA21 and two buffers to copies of the gate across the south band; -188.9 ps on the timing-driven placement's global route (specification, Decisions as built) |

The floorplan that goes with the frozen RTL, from `flow/floorplan.py` on that
RTL's synthesis at 46% starting utilisation and 1.2:1:

| outline | width um | height um | area um2 |
|---|---|---|---|
| die | 314.496 | 262.980 | 82,706 |
| core | 310.176 | 258.660 | 80,230 |

Starting utilisation is 45.86% (12,446 um2 of cells and 24,344 um2 of macros
in the core), from `flow/check_floorplan.py` on the build of 6b08b3d with the
flow of 7cd75a1.

## Targets and results

Each row names the commit and run of its figure. Placed figures are estimated
parasitics with ideal clocks. "met" means the figure meets the target as the
run named measured it; nothing here is a sign-off.

| target (specification) | measured | run | status |
|---|---|---|---|
| 900 MHz at SS, setup with 5% OCV and 33 ps uncertainty | sign-off's slack check on the ninth pass's final database (flow ecfe883): setup met, WNS +10.1 ps at SS, TT and FF met, output setup met; on the ECO stage's block before the threshold swaps -21.7 ps on 6 endpoints (runs/ninth-full-pass.rst). Sign-off on the eighth pass's routed block (RTL 21b20f0, flow 4e30e79): WNS -31.0 ps at SS, 52 of 39,028 endpoints, TNS -0.449 ns (`u_wq` write location to a write-queue gate copy's enable), TT and FF met, output setup met. Sign-off on the seventh pass's routed block (RTL 21b20f0, flow 46f5720): WNS -38.8 ps at SS, 178 of 39,038 endpoints, TNS -2.41 ns (u_fill `install_pointer` to the fill buffer's `check_value`), output setup -11.4 ps on 23 mc_wdata outputs; TT and FF met; the ECO stage's repair on a copy reached +5.2 ps (its router not finished). Eighth pass (flow e941e78, 4e30e79): placed -4.7 ps, after the tree -50.8 ps, at global route -101.0 ps before its repair and -3.8 ps after it (TNS -4.3 ps). Earlier: sign-off on the routed block: WNS -442.7 ps at SS, 2,507 of 36,007 endpoints, TNS -227.9 ns; worst into the gate copies' enables, then `u_tag` to `u_init/flush_tag` (-391 ps); placed WNS was -27.5 ps (RTL 6b08b3d, flow 9d49d8a). Third pass with padding: placed -116.7 ps, after the tree -181.5 ps, at global route -391.8 ps and TNS -578.6 ns (flow a79cd90). Fourth pass (frozen RTL, flow 7f80567): placed -162.3 ps with the raised wire estimate, after the tree -171.3 ps, at global route -391.9 ps before repair and -41.4 ps after its setup repair (TNS -8.9 ns, 564 endpoints; hold repair running at the stop). Sixth pass (RTL 7c704c5, flow 4dfba9a): placed -46.8 ps (TNS -8.4 ns), after the tree -106.3 ps, at global route -122.0 ps before its repair and -58.7 ps after it (TNS -2.2 ns), worst into the write-data gate copies' enable; timing-driven placement of the same RTL placed at +1.5 ps. Seventh pass (RTL 21b20f0, flow 46f5720): placed -26.4 ps (TNS -0.5 ns), after the tree -120.3 ps, at global route -107.1 ps before its repair and -6.2 ps after it (TNS -14.8 ps, 4 endpoints, none on a gate enable) | `signoff run --only slack,electrical` (runs/ninth-full-pass.rst); runs/second-full-pass.rst to runs/eighth-full-pass.rst | met (sign-off's slack check) |
| hold at SS and FF, 8 ps uncertainty | sign-off's slack check on the ninth pass's final database: every hold item met, worst +4.6 ps (1,515 delay-cell buffers from the ECO stage). Sign-off on the eighth pass's routed block: WNS -34.2 ps at SS (490 endpoints, scan inputs in the miss buffer), -28.1 ps at TT (651), -28.1 ps at FF (804, the mesh inputs first). Sign-off on the seventh pass's routed block: WNS -34.6 ps at FF (3,198 endpoints), -31.2 ps at TT (1,850), -29.5 ps at SS (968, scan inputs); eighth pass at global route after its repair (2,549 buffers, 2% bound): -29.8 ps at FF with 882 endpoints below zero (532 mesh inputs, 236 scan inputs, 106 other inputs, no macro pin), -30.2 ps at SS (613). Earlier: sign-off: WNS -89.6 ps at FF, 2,141 endpoints, TNS -31.5 ns, almost all on scan inputs; after the tree 5,691 hold buffers (bound 5%). Third pass at global route: -48.7 ps at FF (flow a79cd90). Fourth pass after the tree: -73.6 ps at FF on the mesh inputs behind a late leaf, repair stopped at its bound; sixth pass after the tree: -67.6 ps at FF, again on the mesh inputs (`u_mesh/ew_stage1[*]`); at global route after repair to its 2% bound (2,643 buffers) -25.4 ps at FF, 2,959 endpoints below zero (scan hops 1,622, inputs 913, macro pins 412); seventh pass: after the tree -51.5 ps at FF, at global route after repair to its 2% bound (2,559 buffers) -27.5 ps at FF, 3,161 endpoints below zero (scan hops 2,093, mesh inputs 556, macro pins 371, other inputs 139) | `signoff run --only slack,electrical` (runs/ninth-full-pass.rst); runs/third-full-pass.rst to runs/eighth-full-pass.rst | met (sign-off's slack check) |
| clock tree: about 300 ps insertion, 30 to 40 ps skew, macros 50 to 70 ps ahead | ninth pass's final database by `flow/clock_report.tcl` with extraction: 523.9 ps mean and 60.2 ps skew at the flops at SS (30.5 ps at FF), macros lead by 46.3 to 69.3 ps at SS. Sign-off's clocks check passes on the eighth pass's routed block (16 of 16 items); there, by `flow/clock_report.tcl` with extraction, 523.0 ps mean and 59.7 ps skew at the flops at SS (31.9 ps at FF), macros lead by 45.1 to 68.8 ps at SS. Sign-off's clocks check on the seventh pass's routed block: latency 490 ps at SS, skew at the flops 58.4 ps, port registers within 35.2 ps of the mean (limit 55.6), clock slew 32.9 ps; eighth pass after the tree, estimated: 546.7 ps mean and 55.2 ps skew at the flops at SS (32.7 at FF), macros lead by 46.9 to 65.9 ps, and on the global routes after the lead step by 51 to 69 ps. Earlier: routed and extracted (second pass): 475 ps mean insertion and 180 ps skew at the flops at SS (280 ps and 147 ps at FF); macros lead by -33 to 77 ps at SS (flow 9d49d8a, report of 319d3b9). Fourth pass after the tree, estimated: 526 ps mean and 42 ps skew at SS, 69 ps at FF, macros lead by 50.2 to 70.8 ps at SS (flow 7f80567); sixth pass after the tree, estimated: 543.0 ps mean and 75.9 ps skew at the flops at SS (56.9 at FF), macros lead by 52.4 to 65.9 ps at SS; on the global routes after the second balance the leaf means lie within 47 ps at SS (550.5 to 597.4 ps) and 48 ps at FF; seventh pass after the tree, estimated: 554.9 ps mean and 60.2 ps skew at the flops at SS (39.6 at FF), macros lead by 51.7 to 71.3 ps at SS, and on the global routes the leaf means lie within 52.3 ps at SS and 27.8 ps at FF; seventh pass routed and extracted: 527.0 ps mean and 62.8 ps skew at the flops at SS (30.9 at FF), macros lead by -25.9 to 2.3 ps at SS, the lead lost on the routes | `flow/clock_report.tcl` on the second pass's `6_final.odb` and on `4_cts.odb`; runs/second-full-pass.rst, runs/clock-tree-study.rst, runs/fourth-full-pass.rst, runs/sixth-full-pass.rst, runs/seventh-full-pass.rst | open |
| port budgets: home agent 450 ps, memory controller 610 ps, mesh 555 ps, ring 50% | sdc, constrained, exceptions and clocks pass on the eighth pass's routed block, and on the seventh pass's routed block (0 of 5,562 port registers beyond 55.6 ps from the mean at SS; worst 35.2 ps). Earlier: in `constraints/func.sdc` and `shift.sdc`; sdc, constrained and exceptions pass on the routed block of the second pass; clocks fails on port skew: 188 of 5,049 port registers more than 55.6 ps from the mean at SS (worst 63.1 ps, `u_mesh/ew_out[254]`) | `signoff run --only sdc,constrained,exceptions,clocks` with patience 3 (db28982; again on the seventh pass, runs/seventh-full-pass.rst); `make ci` (early) | met on the seventh pass's routed block; timing open |
| SLVT at most 35% of cells | 16.2% of 115,569 cells in the ninth pass's final database; 16.3% of 114,024 in the eighth pass's | `flow/check_vt.py` (runs/ninth-full-pass.rst) | met |
| rectangular outline 1.2:1 at 46% starting utilisation, fixed at RTL freeze | core 310.176 x 258.660 um (1.199:1), 45.86% at the freeze (6b08b3d); the frozen outline is kept by `flow/floorplan.py` and judged by `fp-check` and by sign-off's outline goal (82,706 um2); the RTL of 7c704c5 starts at 46.66% in it, printed and not judged | `make -f flow/flow.mk fp-check`; `signoff run --only placement,goals` on the legalised global placement in CI | met |
| pin edges: mesh west and east, home agent and ring north, memory controller south; pins on M4 to M6 | every port on its edge, layer and track | `fp-check` | met |
| no shape above M7 | the final GDS holds 41 layers, none of the kit's V7, M8, V8, M9 or V9 | `flow/gds_layers.py` (`make -f flow/flow.mk final-report`) | met |
| global route without overflow | no overflow after the tree and hold buffers; M6 44% used (flow 3a3dc95); third pass with padding: no overflow, M2 35%, M3 40%, M6 48% (flow a79cd90); fourth pass: no overflow after 12 extra iterations, M2 30%, M3 35%, M6 43% (flow 7f80567); sixth pass: no overflow after 7, M2 31%, M3 35%, M6 43%, and 28%, 32% and 41% with timing-driven placement (flow 4dfba9a); seventh pass: no overflow, M2 27%, M3 32%, M6 41% (flow 46f5720), then two gcells one track over after the balance's incremental route; eighth pass: no overflow, M2 28.7%, M3 32.6%, M6 41.3%, one gcell one track over after the incremental route, and the router ended with no violation, which sign-off's routing check confirmed (flow 4e30e79) | runs/second-full-pass.rst, runs/third-full-pass.rst, runs/fourth-full-pass.rst, runs/sixth-full-pass.rst, runs/seventh-full-pass.rst, runs/eighth-full-pass.rst | met in the sixth pass; one gcell over after the eighth pass's incremental route, routed clean |
| static IR drop at most 2.5% per rail | sign-off's `ir` check on the eighth pass's routed block: 2.21% on VDD and 2.14% on VSS; on the seventh pass's routed block (grid of a79cd90, M1 to M7): 2.21% (15.5 mV) on VDD and 2.14% (15 mV) on VSS, worst at tag macro 5 (197.2, 238.1 um), supplies ideal at the 29 M7 pin shapes of each net; the second pass's grid had 4.59% and 4.36% | `signoff run --only ir` on the seventh pass's `6_final.odb` (runs/seventh-full-pass.rst); in the eighth pass's sign-off run (runs/eighth-full-pass.rst) | met |
| about 48,000 cells as placed | 92,906 placed and 103,668 in the final database, without taps, fill and decap (6b08b3d, flow 9d49d8a); third pass 93,691 placed and 112,804 after the tree (flow a79cd90); fourth pass 94,233 placed and 111,036 after the tree; the RTL of 7c704c5 synthesizes to 86,318 cells (frozen RTL 83,856), places at 96,768 and has 113,033 after the tree (sixth pass), or 93,474 and 109,503 with timing-driven placement; the RTL of 21b20f0 synthesizes to 87,446, places at 94,975 and has 110,378 after the tree (seventh pass); the plan's estimate is corrected in the specification | unit tables after placement, after the tree and at the end | estimate corrected |
| one request a cycle, no lost slot on the sustained run at 90% hits | `lost_slots` 0, `hit_pct` 90.00, `sustained_requests` 10,000, `mb_peak` 20 at the default seed, and no slot lost at seed 3 (`mb_peak` 19), RTL ec77f7d; seeds 1 to 200 lose 5 slots in 3 runs and seeds 1 to 1,000 lose 27 in 16, each a miss refused with the miss buffer full, the same on RTL 045785b with bench c2f5d0a | `make -f tb/bench.mk bench` (7abb38f); `+test=workload +seed=N` for N from 1 to 1,000 (bench a05fce8 on RTL ec77f7d; bench c2f5d0a on RTL 045785b) | open |
| hit answered at most 7 cycles after the request | `hit_latency` 7 | `+test=workload` | met |
| mesh links exactly two register stages | every output equals its input two cycles earlier, in all twelve runs | mesh checker in every run | met |
| testbench, coverage and mutants | 12 of 12 runs pass on RTL 045785b in 8.3 s; coverage 99.58% of lines and 99.60% of branches, mutants 28 of 30 and 19 of 20 caught, `u_wq.t6_key_copy[13]` stuck at 0 among them (by `word_forward`); lock, design, bench, coverage and mutants pass. On RTL 21b20f0 (two write-data beat registers) the twelve runs pass in 7.4 s, coverage 99.59% and 99.61%, mutants 28 of 30 and 19 of 20 with the same three survivors | `make -f tb/bench.mk bench BENCH_JOBS=3`; `signoff run signoff/dirslice.toml --only lock,design,bench,coverage,mutants --out build/signoff/function -j 3` (c2f5d0a); `--only design,bench,coverage,mutants` on 21b20f0 | met |
| scan: 16 chains by location, 15 on `core_clk`, one on `ring_clk` | 15,923 flops: chains 0 to 14 of 1,043 or 1,044 `core_clk` flops and chain 15 of 271 `ring_clk` flops; the shift simulation passes on the final netlist in 418 s and fails on a cut or swapped chain | `flow/scan_stitch.tcl`, `make scan-sim`, `flow/check_floorplan.py` on `6_final.odb` | met |
| no control output unknown after reset | passes from all-X inputs, core and ring reset alone | `make reset-sim` (Icarus) | met |
| protocol models | protocol 2,257,460 states, pipeline 2,999,656 states, no error | `make model` | met |
| hand-off: GDS, abstract in the team's pin order, timing model, stack-reduction script | views of the ninth pass's final database (ecfe883) and of its ECO stage's: `make views-check` passes on both, the same figures to 0.03 ps. Views of the ninth pass's routed block before its ECO stage (9b615e7): the LEF check passes (3,601 pins in the team's order, nothing above M7); the late and early Liberty models match the flat timing's setup and hold to 0.003 ps and its latest and earliest clock-to-output to +1.2 to +15.6 ps at every corner (tolerance 22.2 ps); the reduced platform names nothing above M7 | `make views`, `make views-check`, `make platform-check` (doc/integration.rst) | open |

## Build and test

The test command is `make ci` (what `.ci/run` calls after installing what it
uses). It runs:

- `make test-models`: the unit bench of the project's macro simulation models;
- `signoff run signoff/dirslice.toml --only lock,design,bench,coverage,mutants,placement,goals`
  with `-D odb=` a legalised copy of the global placement (`make -f
  flow/flow.mk ci-legal`): the design description, the twelve testbench runs
  on the RTL, coverage, the mutants, the placement check and the goals, the
  locked outline among them;
- `make platform-check`: the output of `flow/platform.py` names no layer above
  M7 in its technology LEF, RC set-up, tracks or layer maps;
- `make -f flow/flow.mk flow-check`: synthesis, floorplan and global placement,
  then both modes' constraints on the placed design (no unconstrained
  endpoint, no constraint that matches nothing, legal macros, every supply pin
  connected);
- `make -f flow/flow.mk fp-check`: the placed design against the floorplan
  and scan targets (the frozen outline, keep-outs, pin edges and layers,
  macro orientation, routing layers; the starting utilisation is printed);
- `signoff run signoff/dirslice.toml --early` on the globally placed database.

`make signoff` rebuilds everything to GDS (`make -f flow/flow.mk final`), runs
the scan shift simulation on the final netlist, the four-state reset
simulation, the own checks that signoff does not make (outline, starting
utilisation, pins, layers and chains by `flow/check_floorplan.py`, the SLVT
share by `flow/check_vt.py`, insertion delay and skew by
`flow/clock_report.tcl`), the hand-off views and their checks (`make
views-check`), and then `signoff run signoff/dirslice.toml` in full.
Each step runs however the ones before it ended. `make signoff
SIGNOFF_ARGS=--record` also writes `runs/signoff.csv`.

Other targets:

| command | what it does |
|---|---|
| `make -f tb/bench.mk bench` | the twelve testbench runs (Verilator), about 11 s after a 1-minute build |
| `make model` | the Murphi protocol and pipeline models (rumur, `apt-get install rumur`), about 3 minutes |
| `make reset-sim` | four-state reset simulation of a Yosys translation of the RTL in Icarus, about 30 s |
| `make scan-sim SCAN_NETLIST=...` | scan shift simulation of a stitched netlist in Icarus, about 10 minutes |
| `make -f flow/flow.mk synth`, `floorplan`, `place`, `stitch`, `cts`, `grt`, `route`, `final` | flow stages (ORFS), results in `build/flow` (or `FLOW_BUILD=...`), each redone when its inputs' content changes |
| `make -f flow/flow.mk eco` | repair on the routed database with its extraction, then the whole block routed again on the global routes (`flow/eco.tcl`); `final` runs it first |
| `openroad -python -exit flow/route_violations.py ODB DRC_REPORT` | the router's violations by floorplan region and 10 um square, with each square's cell utilisation |
| `make views VIEWS_ODB=...` | the hand-off views (GDS, LEF, late and early Liberty at SS, TT and FF, netlist, SPEF, SDC) in `build/views`, from the final database or the one named, about 10 minutes (doc/integration.rst) |
| `make views-check` | the LEF against the database and GDS, and each Liberty model against the block's flat timing, about 9 minutes |
| `python3 model/test_dirslice.py`, `python3 model/vectors.py` | the reference model's self-test, and the generator of `tests/cases/model_vectors.hex` |

`build/` may be a link to a cache folder; every result is rebuilt from
committed files. The flow's stages run on 8 threads, detailed routing on 14.

Tools the project needs, all installed on the build machine: the `signoff`
command (the project's sign-off), OpenROAD-flow-scripts with its ASAP7
platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator 5,
Icarus Verilog, KLayout, Python 3, and rumur for `make model`.
`flow/platform.py` makes the run-time copy of the ASAP7 platform with M8, M9,
V7 and V8 removed.

## Documents

- `doc/interface.rst`: what is seen at every port and register
- `doc/specification.rst`: the specification, with pipeline, sizing, floorplan and clocking
- `doc/design_review.rst`: the review findings DR-1 to DR-13, the second review's six cases, and the runs that cover them
- `doc/models.rst`, `doc/verification.rst`, `doc/floorplan.rst`, `doc/integration.rst`
- `runs/`: the table of flow runs and a record of each run that decided something

## Closed

- Timing and electrical: sign-off's slack check (setup and hold in both
  modes at SS, TT and FF) and electrical check pass on the ninth pass's final
  database, after the ECO stage and the threshold swaps
  (runs/ninth-full-pass.rst).
- The ECO stage runs from make: repair on the routed block's extraction,
  every net routed again, then threshold swaps in place (`eco`, `eco-vt`).
- Early Liberty models: each corner's late model has an early copy, and the
  Liberty check compares each with the flat timing's latest and earliest
  clock-to-output.
- Routing, LVS, the DRC deck, IR and sign-off's clocks check (port skew,
  clock slew) pass on the eighth pass's routed block, as do placement,
  macros, grid, structure, equivalence, crossings, corners, parasitics, sdc,
  constrained and exceptions (runs/eighth-full-pass.rst); every scan_out port
  has a buffer there. The seventh pass's block passed the same but routing.
- First full pass through sign-off: a routed GDS of the frozen RTL, and
  every check of `signoff run` judged on it in both modes and at every
  corner (runs/second-full-pass.rst, `runs/signoff.csv`), with each miss in
  `signoff/pending` by class, figure and plan; the project's own scan shift,
  reset, floorplan, SLVT and clock-tree checks run on the same database.
- Full-size RTL of every unit of the plan, with `MB_ENTRIES` 24, frozen at
  6b08b3d. All twelve testbench runs pass on it, including the second
  review's six cases (five were already handled; the RETRY order rule was
  added for the sixth, case R2-2).
- Coverage 99.58% of lines and 99.60% of branches, and mutants 28 of 30 and
  19 of 20, by signoff on RTL 045785b (c2f5d0a); coverage is in CI.
- The mutant `u_wq.t6_key_copy` stuck at 0 (a drain of the row that a hit
  holds at T6) is caught: `word_forward` queues five rows of one macro, lets
  only the two rows not held at T4, T6 and T7 drain in one free cycle, and
  requires the hit to a sixth row six cycles later to be served. It fails on
  copies of the RTL with the T6, T7 or T4 row copy at 0 (Verification,
  section Drains next to held rows).
- The lost slot of `workload,seed=3`, a hit refused for a full write queue:
  with five slots a bank and a fill word waiting while its bank's queue holds
  four or five words, the run passes (RTL ec77f7d).
- Fill wait bound: `fill_bound` makes the directed run of the specification
  (Fill wait bound) in six trials and holds the fill's tag write to 22 cycles
  after its read return under hits every cycle. It passes on ec77f7d and
  fails on copies of that RTL that claim after 20 or 12 cycles or never
  refuse the hit (Verification, section Fill wait bound).
- `fill_updates` builds a full write queue again, with five rows of one macro
  queued and a hit to a sixth (Verification, section RETRY order).
- `ecc_fill` at seeds 3 and 4: the one RETRY was a hit refused for a full
  write queue, which the specification allows, because every line of that
  group sits in macro 0 of its bank. The run now judges the group by its
  misses (Verification, section Corrected fills back to back).
- Placed setup at SS within 5% of the period. The last miss was the unbuffered
  `scan_en` net, whose slew reached the tag array's mask registers
  (runs/scan-enable-placement.rst).
- Clock-domain crossings: every crossing has a listed scheme, and signoff's
  crossings check passes on the placed netlist.
- Protocol and pipeline models, the reference model and its vectors.
- Floorplan: outline, starting utilisation, pins, macros and layers by
  `fp-check`; global-route overflow of the placed cells down to 146.
- Clock tree: the gates' deep subtrees and the south-east corner's late
  branch, found in the first pass, are mended by gate copies and split tree
  nets (runs/clock-tree-study.rst).

## Open

Each check that the full sign-off run failed has a row in `signoff/pending`
with its figure and plan.

- Sign-off in full: slack and electrical pass on the ninth pass's final
  database, and every layout, logic and constraint check on the ECO stage's
  block 129 threshold swaps before it; `make signoff SIGNOFF_ARGS=--record` from a clean checkout
  has not run on this flow, so the block is not signed off
  (runs/ninth-full-pass.rst).
- Hold after the tree (fourth pass): -73.6 ps at FF on the mesh inputs, whose
  leaf hangs 97 ps of wire from its driver and is right at SS but 100 ps late
  at FF. The split of wide tree nets is back and the balance weighs both
  corners (runs/clock-tree-study.rst), but the fifth pass still has a few
  leaves 70 ps late at SS on crowded nets of the upper tree, which the
  balance can only trim.
- ECO stage, closed on the ninth pass: its repair met setup and hold on the
  routed block's extraction; with the other nets' wires kept the router found
  no access point for some pins (DRT-1231), so it now routes every net again
  on the global routes (runs/ninth-full-pass.rst). Earlier, on a copy of the
  seventh pass's routed block its repair met
  setup (+5.2 ps at SS) and took hold TNS at FF from -33.1 to -12.1 ns at its
  2% bound, but its router stopped twice with DRT-1231, a flop's scan enable
  pin left without an access point; the stage now moves the new cells near
  such a pin and routes again, and the two runs with that step stopped in
  the incremental global route after the move on a report file it did not
  name (ODB-0269), which it names now (runs/eco-trial.rst). The stage is not
  ahead of the final stage.
- Detailed routing: in the seventh pass the router ended with 8 violations,
  all M4 spacing at the abutment of each column's two data macros, which
  sign-off's routing check confirmed alone (runs/seventh-full-pass.rst); the
  eighth pass puts 0.576 um between the two (design review C-15), and its
  router ended with no violation after nine iterations, which sign-off's
  routing check confirmed (runs/eighth-full-pass.rst). The miss buffer's compare cluster,
  where the sixth pass's router left its last violations, is still the most
  crowded spot by the nets over each square (design review C-14), but the
  seventh pass's router left nothing there.
- Hold before the ECO stage: the inputs' budgets start at the registers' mean
  clock (minimum input delay 0), and the mesh's first stage sits on late
  leaves, so 532 mesh input registers still fail hold at FF at global route,
  when the repair there stops at its 2% bound. The ECO stage covers them
  (1,515 delay-cell buffers in the ninth pass), at the cost of a routing of
  the whole block a second time (runs/ninth-full-pass.rst).
- Clock tree: on the seventh pass's routed block the skew at the flops is
  58.4 ps by sign-off's figure (62.8 ps at SS and 30.9 ps at FF by
  `flow/clock_report.tcl`) against the specification's 30 to 40 ps, and the
  mean insertion about 490 to 527 ps at SS against the plan's 300 ps; the
  port registers meet sign-off's 5% bound. The macros' lead, lost on that
  block, is set again on the global routes in the eighth pass (design review
  C-16).
- The timing audit behind sign-off's sdc, constrained, exceptions and clocks
  checks takes about 94 minutes at this size, over the default time-out of
  60; the configuration sets `patience = 3`.
- The plan names no corner for the tree's 300 ps of insertion; the
  specification now judges it at SS, where the routed tree of the second pass
  does not meet it (475 ps extracted).
- `ecc_fill` allows a hit refused during its eight back-to-back corrected
  fills, for a full write queue behind five other rows of its bank or inside
  a fill's claim window, because every line of that group sits in macro 0
  of its bank (Verification, section Corrected fills back to back). The row
  count covers every hit since the group began, so the rule passed a copy of
  the RTL with four slots a bank; `word_forward` fails on that copy.
- The sustained run loses slots to a full miss buffer at 24 entries. Seeds
  1 to 20 lose none, seeds 1 to 200 lose 5 slots in 3 runs (124, 138, 188)
  and seeds 1 to 1,000 lose 27 in 16 (RTL ec77f7d, and again on RTL 045785b
  with bench c2f5d0a), each a miss answered RETRY with 22 or 23 lines open by
  the bench's count, when the entry at the allocation pointer is still live.
  That is within the blocking estimate for 24 entries (4 runs in 100) but
  not the requirement of no lost slot on every seed; `MB_ENTRIES` is at its
  largest legal value (specification, Miss-buffer sizing).
- Three mutants survive: the T5 single-error correction and the updater's
  constant for illegal opcodes, which no port can reach, and the victim tag
  compare in the miss buffer's read hold. The new `victim_read` case (in the
  `victim` run) builds a miss to a line whose dirty victim still waits, and
  fails with that compare inverted, but not with it stuck at no match: the
  reasoning in Verification, section Read of a line still waiting as a
  victim, finds no cycle in which the compare can match while a read is
  ready, and a counting copy of the RTL found none in any run.
- Each corner's Liberty model now has an early copy
  (`flow/views/early_model.py`), whose output arcs carry the block's earliest
  clock-to-output, for the top's hold checks; `make views-check` passes with it
  on views of the ninth pass's routed block before its ECO stage (the early
  copies move the outputs by up to 301 ps at SS, on `mc_wdata`), and fails
  with the late models standing in for the early ones (doc/integration.rst,
  section Timing model). The views of record must still be built from the
  final database of a signed-off pass. The flat timing of the final netlist
  with its SPEF gives a
  mean insertion of 395 ps at SS, from an SDC without the clock port's driving
  cell; `flow/clock_report.tcl`, with it and its extraction now read back,
  gives 475 ps on the same block.
- Verilator misreads part-selects with a negative base, which Yosys writes for
  a part-select written at a variable offset; the RTL avoids such writes
  (coding rule in the specification). Verilator's life optimisation
  miscompiled some bench loops; the bench avoids the pattern
  (doc/verification.rst).
