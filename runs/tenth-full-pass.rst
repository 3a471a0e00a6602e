Tenth full pass
===============

The tenth pass lays out the RTL with the victim wait bound (commit 8d27cfa; specification,
section Victim wait bound). It is ``make -f flow/flow.mk final`` on a clean clone of 8d27cfa
with ``build/`` a link to an empty cache folder, at the committed thread counts (8, and 14 for
the router calls). The flow is release 1.0's with the clock balance stages of fbe94f2 and the
clock helpers of aa5c95d, so this is also the first build of those from an empty folder. For
its first two hours the machine also ran the bench, coverage and mutants on the new RTL, a
1,000-seed sweep and a CI run, which slowed placement and the tree stage.

Flow
----

=========================  ===================================================  ==============
stage                      figure                                               wall time
=========================  ===================================================  ==============
synthesis                  87,155 cells (87,446 in release 1.0)                 5 min
floorplan                  die 314.496 x 262.980 um                             3 min
placement and stitching    setup -13.4 ps at SS, TNS -173.1 ps; hold -9.4 ps    39 min
                           at FF (estimate, ideal clocks)
clock tree                 flops within 47.8 ps at SS (mean 545.3 ps) and       51 min
                           48.3 ps at FF; macros 49.7 to 66.4 ps ahead at SS
global route and repair    no overflow; setup -21.8 ps at SS, TNS -301.1 ps;    65 min
                           hold -20.9 ps at SS and -20.8 ps at FF after 2,529
                           hold buffers (the 2% bound)
router                     9 iterations (56,999, 13,003, 10,963, 1,061, 178,    2 h 32 min
                           40, 11, 11, 0), 0 violations; 1,324,694 vias;
                           flops within 56.8 ps at SS (mean 520.7 ps) and
                           38.0 ps at FF, macros 38.7 to 70.0 ps ahead at SS
                           (extracted, before the ECO stages' balance)
ECO stage                  balance, repair and the router on every net again:   2 h 51 min
                           9 iterations (46,215, 11,458, 10,193, 1,097, 123,
                           19, 4, 4, 0), 0 violations, 1,320,828 vias; setup
                           -7.4 ps at SS (TNS -62.3 ps), hold +8.0 ps at SS
                           and +0.5 ps at FF; flops within 38.4 ps at SS
                           (mean 508.5 ps) and 37.1 ps at FF, macros 37.4 to
                           62.7 ps ahead at SS (the stage's extraction)
second clock balance       181 leaves moved; router 9 iterations (52,701,        2 h 50 min
(``eco-clock``)            11,746, 9,092, 742, 106, 25, 4, 4, 0), 0
                           violations, 1,273,251 vias; setup +7.0 ps at SS,
                           hold +9.6 ps at SS and +4.8 ps at FF; flops within
                           34.0 ps at SS (mean 506.9 ps) and 36.2 ps at FF,
                           macros 36.7 to 61.1 ps ahead at SS (the stage's
                           extraction)
=========================  ===================================================  ==============

The worst setup endpoints after the global-route repair are the enables of the fill's check
gates (``u_fill/gen_buffer[2].gen_word[2].u_check_gate/u_icg/ENA`` -21.8 ps,
``gen_buffer[1].gen_word[2]`` -20.6 ps, ``gen_buffer[3].gen_word[2]`` -17.0 ps) and two check
flops (-11.0 and -10.7 ps). None of them is in the logic that the RTL change added
(``u_wbb``, ``u_wq``, the claim into ``u_pipe``). In release 1.0 the same stage ended at -3.8
ps. The hold misses are the mesh links' first stages (``u_mesh/ew_stage1[91]`` -20.8 ps), as
in the eighth pass, which the ECO stage repairs.

ECO stage
---------

The ECO stage read the routed block with its extraction at 02:00. Before its repair the routed
block had setup -35.3 ps at SS (TNS -1,137.7 ps) and hold -32.8 ps at SS and -23.3 ps at FF
(TNS -7,257.3 ps at FF), against a global-route estimate of -21.8 ps setup. Its clock balance
moved 1,820 leaves (56 delay cells added, 1,009 removed) for a predicted spread of 24.5 ps at SS
(mean 506.4 ps) and 36.4 ps at FF, and predicted the macros 36.2 to 62.0 ps ahead at SS, the
earliest short of the 50 ps that the specification asks, which the second balance
(``eco-clock``) is there to correct. The repair then gave, on the changed nets' estimate:

.. code-block:: text

   eco: repaired slow setup WNS     10.0 TNS        0.0, hold WNS      7.0 TNS        0.0 (ps)
   eco: repaired fast setup WNS    190.8 TNS        0.0, hold WNS      6.0 TNS        0.0 (ps)
   eco: 1367 cells new or resized

with 222 cells resized (174 of them to another threshold) and 1,064 hold buffers. The stage's
router was stopped by the end of one session; the next session ran ``make -f flow/flow.mk final``
again on the same build folder, and the stage, whose inputs had not changed, ran again from the
routed block (03:14 to 06:05 on the build machine's clock), with the same balance and repair
figures as above. Its router routed every net again (112,552 nets) in one call, from 46,215
violations to 0 in nine iterations (1 h 58 min). With the stage's extraction of the new routes:

.. code-block:: text

   eco: after   slow setup WNS     -7.4 TNS      -62.3, hold WNS      8.0 TNS        0.0 (ps)
   eco: after   fast setup WNS    183.8 TNS        0.0, hold WNS      0.5 TNS        0.0 (ps)

The stage's clock report on the routed block:

.. code-block:: text

   clock     corner group     count      min     mean      max     skew
   core_clk  slow   flops     17091    489.3    508.5    527.7     38.4
   core_clk  slow   macros       32    445.8    453.2    471.1     25.2
   core_clk  slow   lead         32     37.4     55.4     62.7   macro lead over the flops' mean
   core_clk  fast   flops     17091    282.3    294.9    319.3     37.1
   core_clk  fast   lead         32     18.4     33.1     39.6   macro lead over the flops' mean
   ring_clk  slow   flops       271     94.0     98.1    102.7      8.7

The two clocks of ``u_tag/gen_macro[4]`` lead by 37.4 and 38.1 ps at SS and one data macro
(``u_data/gen_bank[3].gen_group[2]``) by 49.8 ps; the other 29 clock pins lead by 51.7 to 62.7
ps. The second balance (``eco-clock``) started at 06:05.

Second clock balance
--------------------

``eco-clock`` ran from 06:05 to 08:55 on the ECO stage's routed block and extraction. Its
balance (target 1 ps below the mean at SS, weight 0.25 on FF) moved 181 leaves (48 delay cells
added, 95 removed) for a predicted spread of 25.5 ps at SS and 37.1 ps at FF; no macro chain
changed and no macro buffer was resized, with a predicted lead of 36.8 to 61.2 ps at SS. The
repair estimated setup +10.0 ps and hold +6.5 ps at SS on the changed nets (281 cells new or
resized, 676 nets changed); 7,777 clock nets kept their wires and 107,991 nets were routed
again in one call, from 52,701 violations to 0 in nine iterations (2 h 25 min). With the
stage's extraction of the new routes:

.. code-block:: text

   eco: after   slow setup WNS      7.0 TNS        0.0, hold WNS      9.6 TNS        0.0 (ps)
   eco: after   fast setup WNS    180.2 TNS        0.0, hold WNS      4.8 TNS        0.0 (ps)

   clock     corner group     count      min     mean      max     skew
   core_clk  slow   flops     17091    490.7    506.9    524.7     34.0
   core_clk  slow   macros       32    445.8    452.5    470.2     24.4
   core_clk  slow   lead         32     36.7     54.4     61.1   macro lead over the flops' mean
   core_clk  fast   flops     17091    282.4    294.1    318.7     36.2
   core_clk  fast   lead         32     18.9     32.4     38.6   macro lead over the flops' mean
   ring_clk  slow   flops       271     94.0     98.1    102.5      8.5

The flops lie within 34.0 ps at SS, inside the specification's 40 ps. Tag macro 4 still leads by
36.7 and 37.3 ps and ``u_data/gen_bank[3].gen_group[2]`` by 48.2 ps, short of 50 ps: tag macro
4's clock arrives about 18 ps after the other macros', and its buffer's chain had no delay cell
left to take out (the balance asked for one cell less and changed none).

Threshold swaps and the GDS
---------------------------

The threshold swaps (``eco-vt``) had finished before the end of the session that ran the second
balance: 36 logic cells on the 4 endpoints within 10 ps went to SLVT, for setup +11.2 ps at SS
and hold +9.6 ps at SS and +4.8 ps at FF on the stage's extraction. The next session ran
``make -f flow/flow.mk final`` on the same build folder, which wrote the GDS (41 layers, none
above M7).

Hold at the mesh inputs
-----------------------

``signoff run signoff/dirslice.toml --record`` on that database (10:57 to 12:45, stopped once the
cause was known) passed every check up to routing but failed slack: hold at FF in ``func`` and
``shift``, -1.8 ps, 27 of 39,026 endpoints, TNS -27.4 ps, all of them first stages of the
west-to-east mesh link (``mesh_we_in[17]`` to ``u_mesh/we_stage1[17]`` the worst). The flow's
stages had read the worst hold at FF as +4.8 ps, and none of these paths among the worst.

The cause is the port budgets' reference. The constraints count port budgets from the register
nearest the mean clock arrival (``at_mean_arrival``). In the flow's sessions both corners are
loaded, and the register is the one nearest the mean at both
(``u_wq/gen_bank[0].gen_slot[3].word[10]``); sign-off times one corner a session and takes the one
nearest the fast mean alone (``u_fill/gen_buffer[0].gen_word[2].gen_entry[1].entry_value[12]``; the
fast mean is 284.7 ps, and the hold check launches the mesh inputs at that register's early
arrival with the 5% derate, 264.4 ps). Their capture flops hang on one of the latest leaves at FF
(``clkbuf_leaf_0_core_clk_regs``, 331.9 ps with the late derate), so the seven hold buffers on each
path leave about 1 ps. Timed with the fast corner alone, the flow's own extraction gives sign-off's
figures exactly (below): the difference is the session's corners, not the parasitics.

The new step of ``eco-vt`` (``flow/eco_hold.tcl``, commit 7a22c3e) loads the fast corner alone,
reads the stage's extraction before the constraints, as sign-off does, and reads the same
figures as sign-off: hold -1.8 ps, TNS -27.4 ps at FF. For each endpoint within 3 ps it swaps the
LVT logic cells on the path to their RVT twins, and where that is not enough, the capture flop,
which keeps footprints and wires:

.. code-block:: text

   eco_hold: before  fast hold WNS     -1.8 TNS      -27.4, setup WNS    181.8 (ps)
   eco_hold: round 0, 48 endpoints within 3 ps at FF, 48 cells swapped
   eco_hold: round 1, 42 endpoints within 3 ps at FF, 42 cells swapped
   eco_hold: round 2, 27 endpoints within 3 ps at FF, 0 cells swapped
   eco_hold: 48 logic cells and 42 flops swapped from LVT to RVT
   eco_hold: after   fast hold WNS      1.5 TNS        0.0, setup WNS    181.8 (ps)

The same swaps, tried first on sign-off's own parasitics of the failed run in a scratch session,
gave +0.07 ps with the buffers alone and +1.45 ps with the flops. RVT is the slowest flavour that
the platform has, so the 27 paths keep 1.5 to 3 ps: more margin needs a delay cell and routing.
``make -f flow/flow.mk final`` then redid ``eco-vt`` and the GDS from the second balance's
database (about 12:07 to 12:45); the final report reads setup +11.2 ps at SS and hold +11.6 ps at SS
and +4.8 ps at FF (two corners loaded).

A weakness found on the way: ``flow/eco_vt.tcl`` looked cells up with ``findInst`` on the
timer's names, which misses every instance whose name holds brackets (the database keeps them
escaped): 24,690 of 129,173 instances of the second balance's database. Its setup swaps
therefore never touched those cells. Commit 6fce452 mends it (section Threshold swaps through
the timer).

Own checks, views and sign-off
------------------------------

On the final database of 7a22c3e, from the main checkout with the same build folder (every
stage's input hash unchanged, so nothing ran again), side by side from 12:45:

- ``make scan-sim``: ``SCAN PASS``, 17,362 flops on the 16 chains, 3,880 shift cycles (658 s).
- ``make reset-sim`` (RTL, run at 10:57): ``RESET PASS``.
- ``make own-checks``: ``flow/check_floorplan.py`` 0 failed (frozen outline, starting utilisation
  46.85% not judged, 24 macros in their columns, 3,599 ports on edge, layer and track, chains of
  1,139 and 1,140 flops on ``core_clk`` and 271 on ``ring_clk``); ``flow/check_vt.py`` SLVT
  15.6% of 113,307 cells (LVT 39.0%, RVT 45.4%); the clock check **failed**, as on the stage
  extraction: skew 34.0 ps at SS passes, mean insertion 506.9 ps against 255 to 345 ps and the
  macros' lead 36.7 to 61.1 ps against 50 to 70 ps fail.
- ``make views-check``: PASS. LEF against database and GDS (3,601 pins in the team's order,
  3,657 GDS pin shapes, 41 layers, none above M7); Liberty against flat timing at SS, TT and FF
  (setup and hold within 0.003 ps, clock-to-output +1.3 to +15.3 ps against 22.2 ps).

``signoff run signoff/dirslice.toml --record -j 12 --out build/signoff/full`` (12:45 to 14:28,
most of it the SS timing audits):

.. code-block:: text

   SIGNOFF PASS dirslice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   slack setup/func/SS  0.011247 ns, u_fill/install_pointer[2] to u_fill/gen_buffer[1].gen_word[0].check_value[7]
   slack hold/func/SS   0.011583 ns, u_pipe/address_at[215] to u_mb/tail[0] (SI)
   slack hold/func/TT   0.008611 ns, u_mb/gen_entry[9].gen_slot[2].merged_update[16] to u_mb/update_first[18] (SI)
   slack hold/func/FF   0.001453 ns, mesh_we_in[17] to u_mesh/we_stage1[17]
   clocks port_skew/func/SS/core_clk  0.014311 ns (at most 0.05555); TT 0.019877; FF 0.02618
   clocks slew/func/TT  52.674 ps (at most 60)
   electrical slew/func/FF  worst u_wq/gen_bank[3].gen_slot[0].u_gate/u_icg_copy_11/SE 0.3097 ns (at most 0.32)
   ir drop/VDD 2.2117 % (15.5 mV), drop/VSS 2.1371 % (15 mV), both at u_tag/gen_macro[5].u_ram
   routing 0 opens, 0 shorts, 0 rule violations of 116,444 signal nets; drc 0 in 173 windows
   figures: synth_cells 87155, placed_cells 113307, cell_area_um2 16593, utilisation_pct 51.6,
            wire_length_um 1.568e+06, vias 1273251, power_mw 181.99 (TT, workload),
            clock_latency_ns 0.471 (SS, mean of the registers), clock_skew_ns 0.0376

The run wrote ``runs/signoff.csv``. Coverage is 99.59% of lines and 99.61% of branches, the
mutants 28 of 30 and 19 of 20 caught with the same three survivors, and the rtl check settles
266 of 57,769 compare points by 20,000 random cycles, not by proof.

Threshold swaps through the timer
---------------------------------

Commit 6fce452 makes ``flow/eco_vt.tcl`` look each cell up through the timer
(``sta::sta_to_db_inst``), as ``flow/eco_hold.tcl`` does. Tried first in a scratch session on the
second balance's database, writing to a scratch file, the mended step swapped 38 cells where
the old one swapped 36, with the same slack. ``make -f flow/flow.mk final`` in the flow clone at
6fce452 then found only the inputs of ``eco-vt`` changed, and redid ``eco-vt`` and the GDS on the
same build folder (17:05 to 17:44):

.. code-block:: text

   eco_vt: before  slow setup WNS      7.0 TNS        0.0, hold WNS      9.6 TNS        0.0 (ps)
   eco_vt: round 0, 4 endpoints within 10 ps, 38 cells swapped
   eco_vt: after   slow setup WNS     11.2 TNS        0.0, hold WNS      9.6 TNS        0.0 (ps)
   eco_vt: after   fast setup WNS    192.1 TNS        0.0, hold WNS      4.8 TNS        0.0 (ps)
   eco_hold: before  fast hold WNS     -1.8 TNS      -27.4, setup WNS    181.8 (ps)
   eco_hold: 48 logic cells and 42 flops swapped from LVT to RVT
   eco_hold: after   fast hold WNS      1.5 TNS        0.0, setup WNS    181.8 (ps)
   gds_layers: passed, 41 layers, none above M7

The two added swaps are both named with brackets, in the fill's first shared check
(``u_fill/gen_check[0].gen_shared.u_fill_ecc/_479_``, XNOR2x2, and ``.../place25987``, BUFx2, LVT
to SLVT); the two final netlists differ in these two masters alone, and no net was routed again (sign-off
counts the same vias and wire length as before).

On this final database, from the main checkout at 6fce452 with the same build folder:

- ``signoff run signoff/dirslice.toml --record -j 12 --out build/signoff/full`` (17:45 to 19:57):
  ``SIGNOFF PASS dirslice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
  record``. Every figure above came out the same: setup +11.247 ps at SS, hold +11.583 ps at SS,
  +8.611 ps at TT and +1.453 ps at FF (``mesh_we_in[17]``, in ``func`` and ``shift``), port
  registers within 14.3, 19.9 and 26.2 ps of the mean, clock slew 52.7 ps, IR drop 2.21% and
  2.14%, 181.99 mW, 1,273,251 vias. The run wrote ``runs/signoff.csv`` again, with no change.
- ``make scan-sim``: ``SCAN PASS``, 17,362 flops, 3,880 shift cycles (745 s).
- ``make reset-sim``: ``RESET PASS``.
- ``make own-checks``: ``flow/check_floorplan.py`` 0 failed; ``flow/check_vt.py`` SLVT 15.6% of
  113,307 cells (17,725 cells); the clock check **failed** as before (skew 34.0 ps passes, mean
  insertion 506.9 ps and macro lead 36.7 to 61.1 ps fail).
- ``make views-check``: PASS (LEF against database and GDS; Liberty against flat timing at SS,
  TT and FF: setup and hold within 0.003 ps, clock-to-output +1.3 to +15.3 ps against 22.2 ps).
- ``make port-tables``: the tables are unchanged but for the run named in their headers.

Routed block of the pass (final stage's routing picture of 7a22c3e, at half size; the build of
6fce452 routed no net again):

.. image:: tenth-full-pass-routed.png

State
-----

Every stage took two to three times its time in release 1.0 (router 2 h 32 min against 54 min).
The final database of the RTL of 8d27cfa, with the flow of 6fce452, is signed off by
``signoff run`` (SIGNOFF PASS above), as was the one of 7a22c3e before it. It is not a release:
the pass ran over five sessions on one build folder, and ``eco-vt`` and the GDS were made again
at 7a22c3e, after the first sign-off run had failed on hold, and at 6fce452. Open against the specification, outside what sign-off judges: the clock
check (mean insertion 506.9 ps against about 300 ps, and tag macro 4 leading by 36.7 ps and
one data macro by 48.2 ps against at least 50 ps), and the thin hold margin at the mesh inputs
(+1.5 ps at FF), which no further threshold flavour can widen.
