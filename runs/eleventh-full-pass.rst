Eleventh full pass
==================

The eleventh pass lays out the RTL of 8d27cfa with the flow's own core clock tree and the
mends of commits 5fad3be and 02c0130, and is signed off with ``make signoff
SIGNOFF_ARGS=--record`` from a clean checkout of 02c0130. Synthesis to the stitched placement is the build of
runs/core-clock-tree.rst (``make -f flow/flow.mk stitch`` from an empty folder at 76a5f6c,
whose inputs to those stages are unchanged since); the flow ran from the tree stage on,
``make -f flow/flow.mk final``, at the committed thread counts (8, and 14 for the router
calls), and ``make signoff`` found every stage's inputs unchanged.

What the mends are for
----------------------

The first build with the own tree (runs/core-clock-tree.rst) failed sign-off's drc on two
V1.S.2 markers and left the flops spread over 66.4 ps at SS against 30 to 40 ps. The causes
are in that record's section Causes.

- **V1 corner blockages** (``flow/hooks/via_corners.tcl``): before each detailed route (the
  route stage's hook ``flow/hooks/route_pre.tcl``, and ``flow/eco.tcl`` in both ECO stages) each
  placed cell whose master holds a V1 gets a V1 routing blockage on each part of a signal pin's
  M1 that lies diagonally within 23 nm of one of those V1s. On this block that is 73,011
  blockages on 19,487 cells (17,104 of them ``SDFHx1``, 1,346 DC clock gates). The router then
  keeps its 18 nm from the blockage, so none of its V1s comes within the deck's corner spacing
  of a cell's own V1. ``flow/hooks/final_pre.tcl`` removes them before the final database is
  written.
- **The balance's step model** (``flow/eco_clock.tcl``): a leaf's chain is predicted as an
  inner step for each cell that drives another (19.6 ps at SS on this block) and a last cell's
  share measured for each master of leaf, from the chained leaves' arrival at the owner's
  output less that at the last cell's input, less the owner's own delay. Where a master has
  fewer than three leaves without a chain, as every DC gate has after the global-route
  balance, the owner's own delay is measured with each last cell made ``BUFx12f`` for a moment.
  On the router's block this gave 38.3, 38.8 and 39.2 ps at SS for the three DC gates and 17.2
  ps for ``BUFx12f``, against the one mean step of 24.7 ps before.
- **Fractions of a step**: a leaf may instead keep its chain's length with its last cell one
  size larger (``BUFx4f``, -1.0 to -11.0 ps at SS) or in RVT (``BUFx2_ASAP7_75t_R``, +6.0 to
  +10.9 ps), each measured for every leaf at once on the extraction; leaves still more than 6
  ps off the target try their driver one size either way (the DC gates among themselves), kept
  where the measured move shrinks the miss. A macro buffer's chain left as it is tries its last
  cell in the form that moves it the right way.
- **The lead in the choice of plan**: among the plans within 1 ps of the least predicted spread,
  the balance takes the one whose latest macro can still lead by 52 ps with its chain's
  removable cells taken out; the macro buffers' size ladder reaches ``BUFx16f`` and ``BUFx24``
  (``BUFx16f`` was off it, so a late macro tried ``BUFx4f``).

- **Slew on the routed block** (``flow/eco_slew.tcl``, 02c0130, in the ``eco-vt`` stage):
  slew and capacitance are repaired on the routed block's own extraction, 15% below the
  limits, before the threshold swaps, and only the nets that changed are routed again (every
  signal net but the clock nets where the router finds a pin without an access point). The
  ECO stages repair slew before their router lays every net again, and sign-off found 12 pins
  over the limit after it (section Clock, below).

A study before the run, on a copy of the first own-tree build's router database with the
blockages made and every signal net routed again (10 threads): the router ended with 0
violations after 7 iterations (48,540 in the first, as against 48,511 without the blockages),
and the deck's V1 corner rules alone on the whole GDS streamed from it found no V1.S.2 marker,
where the same rules found six on that build's GDS. The same database with its extraction gave
the new balance's plan: flops within 22.0 ps at SS predicted.

Flow
----

=========================  ===================================================  ==============
stage                      figure                                               wall time
=========================  ===================================================  ==============
clock tree                 as in runs/core-clock-tree.rst, same database:       14:36 to 14:50
                           flops within 59.5 ps at SS (mean 414.1 ps),
                           macros 60.6 to 72.5 ps ahead (placement estimate)
global route and repair    no overflow; setup -6.5 ps at SS, hold -2.6 ps at    14:50 to 15:16
                           SS and -9.0 ps at FF after the repair (stopped at
                           its bound)
router                     73,011 V1 blockages; 7 iterations (48,540, 11,309,   15:16 to 15:46
                           9,116, 695, 114, 13, 0), 0 violations,
                           1,278,506 vias; on the extraction setup -51.6 ps
                           at SS, hold -29.9 ps at FF; flops within 62.4 ps
                           at SS (mean 434.5 ps), macros 32.3 to 79.3 ps
                           ahead
ECO stage                  balance: 496 leaves moved (352 delay cells added,    15:46 to 16:26
                           147 removed), 235 last cells made ``BUFx4f`` and
                           644 RVT, 66 leaf drivers resized; predicted flops
                           within 22.0 ps at SS; repair: 2,141 cells new or
                           resized; router on every net: 9 iterations
                           (49,074, 11,138, 9,283, 784, 94, 28, 24, 24, 0),
                           0 violations, 1,285,957 vias; setup +1.0 ps at
                           SS, hold +15.2 ps at SS and +3.9 ps at FF; flops
                           within 27.9 ps at SS (mean 440.3 ps) and 33.7 ps
                           at FF, macros 53.9 to 65.7 ps ahead at SS
second clock balance       6 leaves moved (6 delay cells added), 82 last cells  16:26 to 17:02
(``eco-clock``)            made ``BUFx4f`` and 289 RVT, 50 leaf drivers
                           resized; predicted flops within 23.5 ps at SS;
                           626 cells new or resized, 7,364 clock nets kept
                           their wires; router 9 iterations (52,000, 8,305,
                           5,667, 651, 95, 12, 10, 10, 0), 0 violations,
                           1,241,031 vias; setup +9.1 ps at SS, hold +15.0 ps
                           at SS and +4.8 ps at FF; flops within 24.0 ps at
                           SS (mean 441.7 ps) and 32.4 ps at FF, macros 54.1
                           to 66.0 ps ahead at SS
slew repair and threshold  (02c0130) slew repair on the block's own           18:06 to 18:29
swaps (``eco-vt``)         extraction to 15% below the limits: 27 buffers in
                           25 nets, 50 nets changed and routed again, the
                           rest kept (7 iterations: 830, 58, 28, 5, 1, 1, 0),
                           0 violations, 1,241,826 vias; setup +9.0 ps at
                           SS, hold +4.8 ps at FF; 10 cells to SLVT on the
                           one endpoint within 10 ps: setup +12.0 ps at SS;
                           at FF alone hold +5.5 ps, no cell swapped to RVT;
                           the clock report as after ``eco-clock``
final report and GDS       73,009 V1 blockages removed; GDS of 41 layers,       18:29 to 18:34
                           none above M7
=========================  ===================================================  ==============

Clock
-----

The ECO stage's balance predicted the flops within 22.0 ps at SS; its routed block had them
within 27.9 ps. The second balance predicted 23.5 ps; its routed block, and the threshold
swaps' after it (``5_eco_vt_clock_report.txt``, the flow's extraction), give:

.. code-block:: text

   clock     corner group     count      min     mean      max     skew
   core_clk  slow   flops     17091    430.0    441.7    454.0     24.0
   core_clk  slow   gated     10848    430.0    441.8    454.0     24.0
   core_clk  slow   macros       32    375.7    381.7    387.6     11.9
   core_clk  slow   lead         32     54.1     60.0     66.0   macro lead over the flops' mean
   core_clk  fast   flops     17091    268.4    280.4    300.8     32.4
   core_clk  fast   lead         32     19.2     31.7     43.3   macro lead over the flops' mean
   ring_clk  slow   flops       271     94.5     99.2    103.7      9.1
   ring_clk  fast   flops       271     52.1     55.2     57.9      5.9

The same stage of 5fad3be, without the slew repair (17:02 to 17:13 with the GDS), gave setup
+11.4 ps at SS and the same clock figures; its ``make signoff`` from a clean checkout of 5fad3be
(17:32) passed SCAN, reset, floorplan, SLVT and views checks and, in ``signoff run``, every
check that had finished, drc among them, but electrical::

   fail slew/func/FF: 12 pins over; worst u_wq/gen_bank[3].gen_slot[1].u_gate/u_icg_copy_1/SE
   0.3313 ns (at most 0.32), u_wq/gen_bank[1].gen_slot[0].u_gate/u_icg_copy_2/SE 0.3312 ns

All 12 are clock gates' SE pins of the write queue, on test-enable nets of up to 52 gates
driven by one ``BUFx16f`` (RVT), which the ECO stages' repair had seen before their router laid
them again. The flow's extraction read the worst at 306 ps at FF; the driver as LVT or SLVT
took it only to 315 and 312 ps there, so the net needed buffers. That run was stopped at
18:05, and ``flow/eco_slew.tcl`` (02c0130) repairs slew on the routed block's own extraction.
An earlier start of the same command from a clone in another folder (17:15) was stopped at
17:32: sign-off's lock check there found no locked limits to compare.

The own clock check on the final database (``make -f flow/flow.mk clock-check``)::

   clock_report: skew of the flops                  24.0 ps            at most 40 ps      PASS
   clock_report: mean insertion of the flops        441.7 ps           255 to 345 ps      FAIL
   clock_report: macro lead over the flops' mean    54.1 to 66.0 ps    50 to 70 ps        PASS

The balances moved the mean from 434.5 ps on the router's block to 441.7 ps: the ECO stage's
plan aims 6 ps and the second 2 ps above the mean, the plans of least spread. The tree (the
final database; lines from each tree buffer to its loads, red from the pin and root, orange
and yellow the fourth and third levels, green the second, blue the first; purple dots the
leaves; grey the macros; ``openroad -python -exit flow/clock_picture.py 6_final.odb PNG``):

.. image:: eleventh-full-pass-clock.png

V1 corners
----------

The deck's V1 corner rules alone (V1.S.2, as the deck writes them) on the whole final GDS, a
study outside the flow: no marker, where the first own-tree build's GDS had six. Sign-off's
drc check reads a sample of the die's windows (below).

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of 02c0130 beside the shared
build folder, 18:34 to 19:36:

- ``make -f flow/flow.mk final``: every stage's inputs unchanged, nothing run again.
- ``make scan-sim``: SCAN PASS through all 16 chains, 17,362 scan flops, 218 s.
- ``make reset-sim``: RESET PASS.
- ``flow/check_floorplan.py``: 0 failed (starting utilisation 46.85% on this synthesis, not
  judged; placed 51.02%); ``flow/check_vt.py``: SLVT 15.4% of 111,893 cells.
- ``make -f flow/flow.mk clock-check``: fails on insertion, as above.
- ``make views-check``: the LEF check and the Liberty check at SS, TT and FF pass
  (doc/integration.rst, Checks run).
- ``signoff run signoff/dirslice.toml --record``: **SIGNOFF PASS**, 28 checks passed; frozen,
  antenna, rebuilt, levels, faults and record not applicable (record: 78 figures written to
  ``runs/signoff.csv``).
- ``make signoff`` exits 2, on the own clock check's insertion item alone.

Sign-off's figures (``runs/signoff.csv``):

=================================  ==========================================================
figure                             value
=================================  ==========================================================
setup, ``func``                    +12.0 ps at SS (``u_wq`` key to a data macro's ``wd_in``),
                                   +113.6 ps at TT, +173.8 ps at FF
hold, ``func`` and ``shift``       +15.0 ps at SS, +9.9 ps at TT, +5.5 ps at FF (a write-queue
                                   scan input)
port registers about their mean    12.7 ps at SS, 15.3 ps at TT, 19.1 ps at FF (at most 55.6)
clock slew                         39.3 ps at TT (at most 60)
electrical                         13 of 13 items
drc                                3 of 3 items, 0 markers judged; 173 of the die's 864
                                   windows, 59,086 markers in the 17 rules that stock
                                   blocks break
lvs, routing                       7 of 7 each; router 0 violations, 1,241,826 vias
ir                                 2.21% on VDD, 2.14% on VSS (at most 2.5%), at tag macro 5
power                              187.9 mW at TT on ``workload`` (macros 127.4 mW, estimate)
cells                              111,893 placed (taps and fill apart)
=================================  ==========================================================

The ports' worst slacks are in doc/integration.rst (tables generated by ``make port-tables``
from this run).

Open
----

- Insertion: 441.7 ps at SS against 255 to 345 ps; ``make signoff`` exits non-zero on it.
- The run is not a release, and not one build from an empty folder: synthesis to the stitched
  placement is the earlier session's build with the same inputs.
