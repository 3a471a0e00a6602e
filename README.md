# dirslice

`dirslice` is one slice of the directory cache in the coherence controller of
a multi-socket server processor. It caches 64-byte lines of the in-memory full
directory for one memory channel (64 sets, 16 ways, 32 entries of 15 bits a
line), answers the home agent's request in a fixed slot seven cycles later,
fetches misses from the memory controller and finishes them with fill notices.
It is built on ASAP7 with M8 and M9 removed (signals and supply on M1 to M7)
at 900 MHz, with 16 `fakeram_256x128` data macros and 8 `fakeregfile_64x64`
tag macros, and it carries two 576-bit mesh links of the neighbouring LLC
slice across the block. The block is **not signed off**: it is placed, not yet
routed, and placed setup timing at SS misses its goal (figures below).

![placement](runs/final-placement.png)

## Targets and results

Figures are from commit 5cd0dfa (`MB_ENTRIES` 24; CI passed on a9874d4,
which changed only the flow's own check) unless the row names another; placed figures are estimated parasitics with ideal clocks, before
any clock tree. "met" means the figure meets the target as measured by the
run named; nothing here is a sign-off.

| target (specification) | measured | run | status |
|---|---|---|---|
| 900 MHz at SS, setup with 5% OCV and 33 ps uncertainty | placed setup WNS -122.5 ps, TNS -0.284 ns at SS (9 failing endpoints) after setup repair and detailed placement; goal for this stage -56 ps | `make -f flow/flow.mk place`, runs/final-placement.rst | open |
| hold at SS and FF, 8 ps uncertainty | not judged: no clock tree yet | - | open |
| port budgets: home agent 450 ps, memory controller 610 ps, mesh 555 ps, ring 50% | in `constraints/func.sdc` and `shift.sdc`; `signoff --early` passes sdc, constrained and exceptions | `make ci` (early) | constraints met, timing open |
| SLVT at most 35% of cells | 26.5% synthesized, 24.3% placed | synthesis and placement unit tables | met |
| rectangular outline 1.2:1 at 46% starting utilisation | core 303.696 x 253.260 um (1.199:1), 45.84% (10,915 um2 of cells and 24,344 um2 of macros in 76,914 um2) | `make -f flow/flow.mk fp-check` | met (not yet frozen) |
| pin edges: mesh west and east, home agent and ring north, memory controller south; pins on M4 to M6 | 3,599 ports on edge, layer and track (north M5 218, south M5 1,077, west and east M4 277 and M6 875 each) | `fp-check` | met |
| no shape above M7; M8, M9, V7, V8 removed from the kit's set-up | reduced platform copy by `flow/platform.py`; no routing layer or supply shape above M7 in the placed database | `fp-check` | met to placement; GDS not yet made |
| static IR drop at most 2.5% per rail | not measured: no routed database | - | open |
| about 48,000 cells as placed | 82,878 synthesized; 91,563 placed without 15,714 taps (area 11,000 um2 against the plan's 10,000) | synthesis and placement unit tables | estimate corrected: see below |
| one request a cycle, no lost slot on the sustained run at 90% hits | `lost_slots` 0, `hit_pct` 90.00, `sustained_requests` 10,000, `mb_peak` 20 | `+test=workload` (signoff bench and goals) | met |
| hit answered at most 7 cycles after the request | `hit_latency` 7 | `+test=workload` | met |
| mesh links exactly two register stages | every output equals its input two cycles earlier, in all twelve runs | mesh checker in every run | met |
| testbench with mutants | 12 of 12 runs pass; mutants 28 of 30 and 19 of 20 in control logic caught | `signoff run --only lock,design,bench,mutants,goals` | met |
| protocol models | protocol 2,257,460 states, pipeline 2,999,656 states, no error | `make model` | met |

## Build and test

The test command is `make ci` (what `.ci/run` calls after installing what it
uses). It runs:

- `make test-models`: the unit bench of the project's macro simulation models;
- `signoff run signoff/dirslice.toml --only lock,design,bench,mutants`: the
  design description, the twelve testbench runs on the RTL, and the mutants;
- `make -f flow/flow.mk flow-check`: synthesis, floorplan and global placement,
  then both modes' constraints on the placed design (no unconstrained
  endpoint, no constraint that matches nothing, legal macros, every supply pin
  connected);
- `make -f flow/flow.mk fp-check`: the placed design against the floorplan
  and scan targets (starting utilisation and outline, keep-outs, pin edges
  and layers, macro orientation, routing layers);
- `signoff run signoff/dirslice.toml --early` on the globally placed database.

Other targets:

| command | what it does |
|---|---|
| `make -f tb/bench.mk bench` | the twelve testbench runs (Verilator), about 5 s after a 1-minute build |
| `make model` | the Murphi protocol and pipeline models (rumur, `apt-get install rumur`), about 3 minutes |
| `make -f flow/flow.mk synth`, `floorplan`, `gp`, `place` | flow stages (ORFS), results in `build/flow`, redone when their inputs' content changes |
| `python3 model/test_dirslice.py`, `python3 model/vectors.py` | the reference model's self-test, and the generator of `tests/cases/model_vectors.hex` |

`build/` may be a link to a cache folder; every result is rebuilt from
committed files. The flow's stages run on 8 threads.

Tools the project needs, all installed on the build machine: the `signoff`
command (the project's sign-off), OpenROAD-flow-scripts with its ASAP7
platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator 5,
Icarus Verilog, Python 3, and rumur for `make model`. `flow/platform.py`
makes the run-time copy of the ASAP7 platform with M8, M9, V7 and V8 removed.

## Documents

- `doc/interface.rst`: what is seen at every port and register
- `doc/specification.rst`: the specification, with pipeline, sizing, floorplan and clocking
- `doc/design_review.rst`: the review findings DR-1 to DR-13 and the runs that cover them
- `doc/models.rst`, `doc/verification.rst`, `doc/floorplan.rst`, `doc/integration.rst`
- `runs/`: the table of flow runs and a record of each run that decided something

## Closed

- Full-size RTL of every unit of the plan, with `MB_ENTRIES` 24, passing
  all twelve testbench runs (commit 5cd0dfa): the sustained workload, each
  design-review finding DR-1 to DR-11, full buffers and RETRY, ECC errors
  through fill data, each reset alone with an access in the first cycle after
  it, the model's 758 vectors and the three model counterexamples.
- Mutants: 28 of 30 and 19 of 20 caught (commit 1d3f02f's bench); the
  survivors are listed in `doc/verification.rst`.
- Protocol and pipeline models (`make model`, under two minutes each) and the
  deadlock they found, closed in the RTL by reading memory only after a
  victim has retired (commit 038527c).
- Constraints by mode and clock; CI's flow through global placement with its
  checks, and `signoff --early` on the placed database.
- Floorplan as designed: bank columns, bands, strips, pins by edge and layer,
  outline from the synthesized area, with assertions (`fp-check`).
- `MB_ENTRIES` is 24, the only value whose miss buffer never filled on the
  sustained run over 20 seeds (sizing table in the specification, section
  Miss-buffer sizing). Every value places far above 48,000 cells.

## Open

- Placed setup timing at SS misses the goal of -56 ps after placement
  (-122.5 ps, 9 failing endpoints, runs/final-placement.rst). The two worst
  paths run from the fill's tag-write way and the flush's clear into the tag
  macros' mask registers in the north band; the next fix is a register stage
  near the tag row. Setup repair after legalisation took 39 minutes.
- Cell count: 82,878 synthesized and 91,563 placed, against the plan's
  estimate of about 48,000 placed. The area is close to the plan's (about
  11,000 um2 of cells against 10,000), but ASAP7 flops have only an inverted
  output (one inverter a flop) and its cells are small, so the count
  estimate is corrected rather than the design.
- Not yet run: scan stitching and the scan shift simulation, clock tree,
  routing, GDS, `make signoff`, coverage, IR drop, the four-state reset
  simulation, and the hand-off views. The design is not signed off.
- Two of 20 seeds of the sustained run lost one slot each at 24 entries with
  the miss buffer below full (before commit 5cd0dfa; seeds 1 to 10 lose none
  after it); the cause is not yet found.
- Three mutants survive: the T5 single-error correction and the updater's
  pass-through for illegal opcodes, which no port can reach, and one victim
  tag compare in the miss buffer's read hold that may be redundant.
- Verilator misreads part-selects with a negative base, which Yosys writes for
  a part-select written at a variable offset; the RTL avoids such writes
  (coding rule in the specification).
