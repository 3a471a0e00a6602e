# dirslice

`dirslice` is one slice of the directory cache in the coherence controller of
a multi-socket server processor. It caches 64-byte lines of the in-memory full
directory for one memory channel (64 sets, 16 ways, 32 entries of 15 bits a
line), answers the home agent's request in a fixed slot seven cycles later,
fetches misses from the memory controller and finishes them with fill notices.
It is built on ASAP7 with M8 and M9 removed (signals and supply on M1 to M7)
at 900 MHz, with 16 `fakeram_256x128` data macros and 8 `fakeregfile_64x64`
tag macros, and it carries two 576-bit mesh links of the neighbouring LLC
slice across the block.

The current RTL (commit 8d27cfa, with the victim wait bound) is laid out with
the flow at the head of main, and **signed off**: the eleventh full pass
(runs/eleventh-full-pass.rst), built with the flow of commit 02c0130, gave
**SIGNOFF PASS** in `make signoff SIGNOFF_ARGS=--record` from a clean checkout
of 02c0130 (28 checks passed; frozen, antenna, rebuilt, levels, faults
and record not applicable), and in the same run
`make scan-sim`, `make reset-sim`, `make views-check` and the floorplan and
SLVT checks passed. The own clock check (`make -f flow/flow.mk clock-check`)
passes on skew (flops within 24.0 ps at SS) and on the macros' lead (54.1 to
66.0 ps) and fails on insertion: the flops' mean is 441.7 ps at SS against
255 to 345 ps (Open), so `make signoff` exits non-zero. The figures below are
that build's, and `runs/signoff.csv` is that run's. The pass is not a
release: no release run (`--release`) has been made on it.

The last release is 1.0, built from commit cc2f945 (RTL 21b20f0, flow ecfe883)
by `make signoff SIGNOFF_ARGS=--record` from a clean checkout with an empty
build folder, then `signoff run signoff/dirslice.toml --release`
(runs/release-1.0.rst): both gave **SIGNOFF PASS** (the release run with the
release bars, the record's 68 figures among them). Its RTL lacks the victim
wait bound: hits to one data macro in every cycle could hold a dirty victim's
read, and with it every later miss's memory read, without limit. Since commit
8d27cfa a victim that has waited 64 cycles for a bank claims it
(specification, section Victim wait bound), and the bench's
`fill_bound+victim_bound` run shows the bound (doc/verification.rst, section
Victim wait bound).

Since release 1.0 the flow has gained:

- the core clock's tree built by the flow's own script
  (`flow/hooks/clock_tree.tcl`; specification, section Clock tree) in place
  of the tree builder's, which builds `ring_clk` alone;
- two clock balances on the routed block's extraction, the ECO stage's and
  the `eco-clock` stage's (`flow/eco_clock.tcl`), which predict each leaf's
  delay cells by an inner step and a last cell's share measured for each
  master of leaf, and move leaves by measured fractions of a cell as well;
- V1 routing blockages beside the cells' own V1s before each detailed route
  (`flow/hooks/via_corners.tcl`), so that the router keeps the deck's V1
  corner spacing;
- a slew repair on the routed block's own extraction at the start of
  `eco-vt`, which routes only the nets that it changed (`flow/eco_slew.tcl`);
- a step in `eco-vt` that times hold at FF with that corner alone, as
  sign-off does, and swaps LVT cells on paths within 3 ps to RVT
  (`flow/eco_hold.tcl`), and setup swaps in `flow/eco_vt.tcl` that find cells
  through the timer.

The tenth full pass (runs/tenth-full-pass.rst), with the tree builder's
tree, was signed off with the flow of commit 6fce452; its macro clock script,
which the flow no longer uses, is kept in `flow/retired/macro_clocks.tcl` and
runs in the flow of that commit.

![eleventh full pass, routed](runs/eleventh-full-pass-routed.png)

The routed block of the eleventh pass (the final stage's routing picture, at
half size).

## Exit criteria

| exit criterion | eleventh pass (RTL 8d27cfa, flow 02c0130) | shown by | status |
|---|---|---|---|
| every target met in both modes at both corners | setup +12.0 ps at SS; hold +15.0 ps at SS, +9.9 ps at TT and +5.5 ps at FF; in `func` and `shift` at SS, TT and FF; slew, capacitance and port budgets met; flops within 24.0 ps at SS and the macros 54.1 to 66.0 ps ahead; the clock tree's insertion open against the specification (below) | sign-off's slack, electrical, clocks, sdc and constrained checks; `make -f flow/flow.mk clock-check` | open (clock tree insertion) |
| no shape above M7, IR limit met on the M1 to M7 grid | the GDS holds 41 layers, none above M7; static drop 2.21% on VDD and 2.14% on VSS (limit 2.5%) | `flow/gds_layers.py`; sign-off's routing and ir checks | met |
| testbench: hit bound, mesh-link latency, one request a cycle | hit latency 7 cycles; every mesh output equals its input two cycles earlier in all twelve runs; the sustained run loses no slot at its two seeds in the bench (10,000 requests, 90% hits), but 16 of seeds 1 to 1,000 lose 27 slots to a full miss buffer | sign-off's bench check; the `workload` sweep over 1,000 seeds (doc/verification.rst) | open (sweep) |
| hand-off views at the frozen outline | GDS, LEF in the team's pin order, late and early Liberty at SS, TT and FF, netlist, SPEF, SDC; LEF and Liberty checks pass; `flow/platform.py`'s output holds nothing above M7; die 314.496 x 262.980 um | `make views-check`, `make platform-check`, sign-off's outline goal | met |

## Targets and results

Every figure is the eleventh pass's (runs/eleventh-full-pass.rst; flow
02c0130, RTL 8d27cfa) unless it names release 1.0 (runs/release-1.0.rst).
Earlier passes are in `runs/` and `runs/runs.csv`.

| target (specification) | eleventh pass | shown by | status |
|---|---|---|---|
| 900 MHz at SS, setup with 5% OCV and 33 ps uncertainty | WNS +12.0 ps at SS, met at TT and FF, in both modes; output budgets met | sign-off's slack check | met |
| hold at SS and FF, 8 ps uncertainty | WNS +5.5 ps at FF (a write-queue scan input), +15.0 ps at SS, +9.9 ps at TT, in both modes | sign-off's slack check | met |
| slew, capacitance, fanout | every limit met | sign-off's electrical check | met |
| port budgets: home agent 450 ps, memory controller 610 ps, mesh 555 ps, ring 50%; port registers within 5% of the period of the mean | every budget met at SS, TT and FF (port slack tables in doc/integration.rst); port registers within 12.7 ps of their mean at SS, 15.3 ps at TT and 19.1 ps at FF (limit 55.6 ps); 18 exceptions over 308 endpoints, each with its reason | sign-off's sdc, constrained, exceptions and clocks checks | met |
| clock tree: about 300 ps insertion at SS, 30 to 40 ps skew, macros 50 to 70 ps ahead | mean insertion 441.7 ps at SS (limit 255 to 345 ps); flops within 24.0 ps at SS and 32.4 ps at FF; macros 54.1 to 66.0 ps ahead of the flops' mean at SS | `make -f flow/flow.mk clock-check` (`flow/clock_report.tcl` with the flow's extraction) | skew met; lead met; insertion open |
| SLVT at most 35% of cells | 15.4% of 111,893 cells | `flow/check_vt.py` | met |
| outline 1.2:1 at 46% starting utilisation, frozen at RTL freeze | core 310.176 x 258.660 um (1.199:1), die 82,706 um2, 45.86% at the freeze (46.85% on this pass's synthesis, not judged) | `flow/check_floorplan.py`, sign-off's outline goal | met |
| pin edges: mesh west and east, home agent and ring north, memory controller south; pins on M4 to M6 | 3,599 ports on edge, layer and track | `flow/check_floorplan.py`, LEF check | met |
| no shape above M7 | 41 GDS layers, none above M7; routing on M1 to M7 | `flow/gds_layers.py`, sign-off's routing check | met |
| static IR drop at most 2.5% per rail | 2.21% on VDD, 2.14% on VSS, supplies at the M7 pins, worst at tag macro 5 | sign-off's ir check | met |
| routing clean, DRC and LVS | router 0 violations (1,241,826 vias); routing 7 of 7, DRC 3 of 3, LVS 7 of 7 | sign-off's routing, drc and lvs checks | met |
| about 48,000 cells (estimate) | 87,155 synthesised, 111,893 in the final database without taps and fill; the specification corrects the estimate (sections Cells as placed and Cells as synthesized) | sign-off's size check (at most 1.5 times 96,000) | estimate |
| one request a cycle, no lost slot on the sustained run at 90% hits | no slot lost at the bench's two seeds; 27 slots lost in 16 of seeds 1 to 1,000, each a miss refused with the miss buffer full at 24 entries, the largest legal `MB_ENTRIES` | bench; `workload` sweep (doc/verification.rst) | open |
| hit answered 7 cycles after the request | 7 | bench | met |
| mesh links exactly two register stages | every output equals its input two cycles earlier | mesh checker in every run | met |
| testbench, coverage, mutants | the twelve runs pass on the RTL, and on the synthesised and final netlists from three random starts and all ones (gatesim 24 of 24); coverage 99.59% of lines and 99.61% of branches; mutants 28 of 30 and 19 of 20 caught | sign-off's bench, coverage, mutants and gatesim checks | met |
| scan: 16 chains by location, 15 on `core_clk`, one on `ring_clk` | 17,362 flops: nine chains of 1,139, six of 1,140, chain 15 of 271 on `ring_clk`; the shift simulation passes through all 16 (218 s) | `make scan-sim`, `flow/check_floorplan.py` | met |
| each reset alone, no control output unknown after reset | passes from all-X inputs, core and ring reset alone | `make reset-sim` (Icarus) | met |
| protocol models | protocol 2,257,460 states, pipeline 2,999,656 states, no error (release 1.0's run; not run again since) | `make model` | met |
| power on the sustained workload (no target) | 187.9 mW at TT on `workload` in `func`, every pin's activity annotated; the macros' part is an estimate from their abstract models (release 1.0: 183.9 mW) | sign-off's power check | figure |

## RTL freeze

The RTL is frozen at commit 6b08b3d (`MB_ENTRIES` 24). Later RTL changes need
a reason from a report, a review or a failing test. Changes since the freeze:

| change | reason |
|---|---|
| five write-queue slots a bank instead of four, and a fill word waits while its bank's queue holds four or five words | failing test: `+test=workload +seed=3` and `+seed=10` each lost one slot, a hit refused at T6 for a full queue after a fill word took the drain's bus cycle (hit to row 0x3D1 of bank 0 in seed 3, row 0x3B9 of bank 1 in seed 10); 16 such refusals in seeds 1 to 200, none with five slots (specification, Write queue, Slot count) |
| a fill data word that has waited 16 cycles claims its bank: the fill goes ahead of drains, and one hit at T2 to the bank is answered RETRY | review finding: nothing bounded a fill's wait for its banks (doc/design_review.rst, after R2-6); a copy counting the wait saw at most 9 cycles in about two million fills of seeds 1 to 1,000 of `workload` (specification, Fill wait bound) |
| the tag compare takes each bypassed word's match, made once, and four copies of the lookup tag; the T2 outcomes are formed without the compare, which only selects; the write queue compares each bank's slots with its own copies of the T4, T6 and T7 rows and that bank's T3 read flops; the flush registers its pick, then the tag behind it in the first cycle of each writeback; the miss buffer reads the fill's next update a cycle ahead | report: placed setup at SS of the third full pass (runs/third-full-pass.rst, Placement): `u_pipe/mb_t2_line[*] -> u_pipe/touch_valid` -118.1 ps, `u_fill/entry_index[*] -> u_fill/update_fetched[*]` -117.6 ps, `u_tag/write_pipe_word[*] -> u_init/flush_tag[*]` -99.6 ps, `u_pipe/mb_t2_line[*] -> u_tag/held_way[*]` -98.8 ps, `u_pipe/t6_location[*]` to the data macros -91.8 ps (specification, Decisions as built) |
| the memory controller's write data in two beat registers filled and drained in turn, the writeback buffer's beat taken whenever the register it would fill is empty (512 flops and 512 multiplexers more) | report: setup at the sixth pass's global route (runs/sixth-full-pass.rst): `mc_wdata_ready -> u_mcif/u_wdata_gate/u_icg_copy_11/ENA` -58.7 ps at SS, the worst path, through an OA21 and two buffers to copies of the gate across the south band; -188.9 ps on the timing-driven placement's global route (specification, Decisions as built) |
| a dirty victim that has waited 64 cycles for a bank claims it: one hit at T2 to the bank is answered RETRY, and in the next cycle the bank's write queue drains only the victim's rows | failing test: hits to one macro in every cycle held a victim's read, and with it every later miss's memory read, without limit (600 cycles of hits held two misses 584 and 600 cycles); the directed run of the specification's section Victim wait bound, which the RTL of ae4f352 fails; no change on seeds 1 to 1,000 of `workload` (the same 16 seeds and 27 slots) |

The floorplan that goes with the frozen RTL, from `flow/floorplan.py` on that
RTL's synthesis at 46% starting utilisation and 1.2:1:

| outline | width um | height um | area um2 |
|---|---|---|---|
| die | 314.496 | 262.980 | 82,706 |
| core | 310.176 | 258.660 | 80,230 |

Starting utilisation is 45.86% (12,446 um2 of cells and 24,344 um2 of macros
in the core), from `flow/check_floorplan.py` on the build of 6b08b3d with the
flow of 7cd75a1.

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

`make signoff` rebuilds everything to GDS (`make -f flow/flow.mk final`, the
ECO stages included), runs the scan shift simulation on the final netlist, the
four-state reset simulation, the own checks that signoff does not make
(outline, starting utilisation, pins, layers and chains by
`flow/check_floorplan.py`, the SLVT share by `flow/check_vt.py`, insertion
delay, skew and the macros' lead by `make -f flow/flow.mk clock-check`), the hand-off views and their
checks (`make views-check`), and then `signoff run signoff/dirslice.toml` in
full. Each step runs however the ones before it ended, and the target exits
non-zero if any failed: while the own clock check fails on the insertion
(Open), `make signoff` exits non-zero even where sign-off passes. `make signoff
SIGNOFF_ARGS=--record` also writes `runs/signoff.csv`. From an empty build
folder it took about 5 hours on 15 cores for release 1.0: 3 h 25 min to GDS,
20 minutes of own checks and views, and 66 minutes for the sign-off run. The
`eco-clock` stage since adds about 70 minutes (runs/clock-eco.rst).

Other targets:

| command | what it does |
|---|---|
| `make -f tb/bench.mk bench` | the twelve testbench runs (Verilator), about 11 s after a 1-minute build |
| `make model` | the Murphi protocol and pipeline models (rumur, `apt-get install rumur`), about 3 minutes |
| `make reset-sim` | four-state reset simulation of a Yosys translation of the RTL in Icarus, about 30 s |
| `make scan-sim SCAN_NETLIST=...` | scan shift simulation of a stitched netlist in Icarus, about 5 minutes |
| `make -f flow/flow.mk synth`, `floorplan`, `place`, `stitch`, `cts`, `grt`, `route`, `eco`, `eco-clock`, `eco-vt`, `final` | flow stages (ORFS), results in `build/flow` (or `FLOW_BUILD=...`), each redone when its inputs' content changes |
| `make -f flow/flow.mk clock-check` | the final database's clock arrivals judged against the specification's targets at SS (skew, insertion, macro lead) |
| `make views VIEWS_ODB=...` | the hand-off views (GDS, LEF, late and early Liberty at SS, TT and FF, netlist, SPEF, SDC) in `build/views`, from the final database or the one named, about 10 minutes (doc/integration.rst) |
| `make views-check` | the LEF against the database and GDS, and each Liberty model against the block's flat timing, about 9 minutes |
| `make port-tables` | the integration notes' port tables, from the full sign-off run's timing and the Liberty check |
| `openroad -python -exit flow/clock_picture.py ODB PNG` | a picture of the core clock's tree: each tree buffer's loads, by level |
| `openroad -python -exit flow/route_violations.py ODB DRC_REPORT` | the router's violations by floorplan region and 10 um square |
| `python3 model/test_dirslice.py`, `python3 model/vectors.py` | the reference model's self-test, and the generator of `tests/cases/model_vectors.hex` |

`build/` may be a link to a cache folder; every result is rebuilt from
committed files. The flow's stages run on 8 threads, detailed routing on 14.

Tools the project needs, all installed on the build machine: the `signoff`
command (the project's sign-off), OpenROAD-flow-scripts with its ASAP7
platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator 5,
Icarus Verilog, KLayout, Python 3, and rumur for `make model`.
`flow/platform.py` makes the run-time copy of the ASAP7 platform with M8, M9,
V7 and V8 removed.

## Open

These items are open against the specification, outside what sign-off judges.

- Clock tree insertion: the specification asks about 300 ps at SS, which the
  own check reads as 255 to 345 ps; the eleventh pass has a mean of 441.7 ps
  at SS (the tree stage's own tree 414.1 ps before the balances). The
  `core_clk` pin is at the middle of the north edge, about 420 um of wire
  from the south corners; the estimate in runs/core-clock-tree.rst puts the
  bound for a tree on M5 at SS near 240 ps. The balances aim the leaves at a
  common arrival, and the tree's own spread before them adds to the mean.
  `make signoff` exits non-zero while this check fails.
- The eleventh pass is not a release: no `--release` run has been made on
  it. Its synthesis to the stitched placement is the build of
  runs/core-clock-tree.rst, made from an empty folder in an earlier session
  with the same inputs to those stages.
- Sustained run: seeds 1 to 1,000 of `workload` lose 27 slots in 16 runs
  (the same on the bench and RTL of 2388366),
  each a miss answered RETRY with the miss buffer full, when the entry at the
  allocation pointer is still live. That is within the blocking estimate for
  24 entries but not the requirement of no lost slot on every seed, and
  `MB_ENTRIES` is at its largest legal value (specification, Miss-buffer
  sizing).
- Three mutants survive: the T5 single-error correction and the updater's
  constant for illegal opcodes, which no port can reach, and the victim tag
  compare in the miss buffer's read hold (doc/verification.rst, section Read
  of a line still waiting as a victim).
- There is no `shift` Liberty model (doc/integration.rst).
- Figures that rest on the macros' abstract or typical-only models are
  estimates: paths into the macros, their power and their share of the IR
  drop.
- Sign-off's own limits, from its notes: the rtl check settles 266 of 57,769
  compare points by 20,000 random cycles, not by proof; the DRC deck ran on
  173 of the die's 864 windows; ASAP7 has no LVS deck, so the metal and vias
  were traced to the cells' pins and no device was extracted.
- `ecc_fill` allows a hit refused during its eight back-to-back corrected
  fills, for a full write queue behind five other rows of its bank or inside
  a fill's claim window, because every line of that group sits in macro 0 of
  its bank (doc/verification.rst, section Corrected fills back to back).
- Verilator misreads part-selects with a negative base, which Yosys writes for
  a part-select written at a variable offset; the RTL avoids such writes
  (coding rule in the specification). Verilator's life optimisation
  miscompiled some bench loops; the bench avoids the pattern
  (doc/verification.rst).

## Documents

- `doc/interface.rst`: what is seen at every port and register
- `doc/specification.rst`: the specification, with pipeline, sizing, floorplan and clocking
- `doc/integration.rst`: the integration notes, with the hand-off views
- `doc/design_review.rst`: the review findings and the runs that cover them
- `doc/models.rst`, `doc/verification.rst`, `doc/floorplan.rst`
- `runs/`: the table of flow runs (`runs/runs.csv`), the sign-off figures
  (`runs/signoff.csv`) and a record of each run that decided something
