Core clock tree
===============

The own clock check (``make -f flow/flow.mk clock-check``) fails on the tenth pass's final
database (flow 6fce452): the flops' mean insertion is 506.9 ps at SS against the
specification's about 300 ps (255 to 345 ps as the check reads it), and tag macro 4 leads the
flops' mean by 36.7 ps against at least 50 ps (runs/tenth-full-pass.rst). This record covers
the reading of the tree builder's tree, the trees tried in its place, and the flow's own tree
for the core clock (``flow/hooks/clock_tree.tcl`` and ``flow/hooks/macro_chains.tcl``, commit
8291027) as far as the flow was run with it.

Every run here is on one build: a clean checkout of 76a5f6c with ``build/`` a link to an empty
cache folder, ``make -f flow/flow.mk stitch`` (synthesis to the stitched placement, 08:03 to
08:25 on the build machine's clock), so synthesis, floorplan and placement are the tenth
pass's flow and RTL (8d27cfa). Trees tried alone were built on a copy of that stitched
placement in sessions of their own: the tree stage's own steps up to the tree (cell padding,
macro clock pins off, gate copies), then the tree, with no repair. Unless a row says
otherwise, figures are the late rising arrival at the 17,091 ``core_clk`` flops at SS, min /
mean / max in ps, on the placement estimate with clock wires on M5, as the tree stage
estimates them.

The tree builder's tree
-----------------------

The clock path of a gated flop on the builder's tree, with the flow's arguments, read at SS::

   core_clk (in)                    62 to 99 ps   BUFx2 driving cell, 27 fF of wire to the root
   delay buffers (7)               about 140 ps   ahead of the register tree's root
   gate tree: root and 5 levels    about 150 ps
   delay buffers inside the        about 137 ps   balancing gates whose subtrees differ
     gate tree (5)
   clock gate (ICGx1)                  28 ps
   two levels below the gate           48 ps      clkbuf_0 and clkbuf_1 even for two flops

The builder puts the clock gates' inputs on one tree and the ungated flops on another, then
delays the second to match the first and the gates' own subtrees; the clock pin's driver
drives 27 fF of wire to the middle of the block. Changing the builder's arguments (each on the
same placement, tree alone):

=============================================================  =====================  ======
builder arguments                                              SS flops               spread
=============================================================  =====================  ======
the flow's (sink clustering, BUFx12f, long-wire repair)        466.6 / 507.7 / 565.8  99.2
the same, and ``-no_insertion_delay``                          358.1 / 439.8 / 506.3  148.2
the same, and ``-delay_buffer_derate 0`` alone                 as the flow's (198 delay buffers)
the same, with BUFx12f, BUFx16f and BUFx24 and a BUFx24 root   518.8 / 563.1 / 620.3  101.5
the same, buffers every 100 um and at branches 100 um apart    471.6 / 538.7 / 602.0  130.4
``-no_insertion_delay`` with clusters of 30 within 60 um       365.3 / 454.6 / 539.5  174.2
=============================================================  =====================  ======

With ``-no_insertion_delay`` the gated flops come 77 ps after the ungated ones on average (two
levels below each gate), which the leaf balance would then add to the mean. With the flow's
arguments and the flow's own steps after the tree, the leaf balance took the mean to 542.5 ps
at SS, and the macro hook-up gave leads of 51.5 to 68.1 ps.

Trees of the flow's own
-----------------------

``flow/hooks/clock_tree.tcl`` builds the core clock's tree before the tree builder runs, and
the builder builds ``ring_clk`` alone (``-clk_nets ring_clk``). The gate copies
(``flow/hooks/clone_gates.tcl``) are bounded by count as well as span, and each gate drives its
flops directly; the ungated flops are grouped, each group with a leaf buffer. The gates and
leaf buffers are the leaves; each level above groups the level below by place and count with
one buffer per group, until one root is left, and a BUFx24 at the ``core_clk`` pin drives the
root. Every flop is the same number of cells from the pin. Tries on the same placement, tree
alone (levels as {count, span um} from the leaves up):

==============================================================  =====================  ======
tree                                                            SS flops               spread
==============================================================  =====================  ======
{12 24} {6 40} {6 80} {4 160} {4 320}, gates of at most 24      362.2 / 392.8 / 436.2  74.0
  flops, ICGx2 to ICGx4
the same, global-route estimate on M4 to M7                     372.0 / 404.1 / 445.0  73.0
the same, BUFx24 from the third level up                        371.8 / 403.2 / 446.1  74.3
the same, inverters on six levels                               386.4 / 424.0 / 477.8  91.4
{12 24} {6 40} {6 80} {3 150} {3 300}, gates of at most 16:     420.9 / 453.8 / 485.8  64.9
  two loads a buffer at the top, eight levels
{16 24} {8 45} {8 120} {8 300}: four levels                     353.4 / 407.5 / 459.1  105.7
{16 24} {6 40} {6 80} {6 200} {6 400}, gates of at most 16      325.5 / 393.9 / 433.5  108.0
  flops, ICGx5p33DC to ICGx8DC
the same, each buffer at the middle of its group's box,         355.0 / 394.3 / 420.5  65.5
  not at the loads' mean
==============================================================  =====================  ======

The last row is the flow's tree (``flow/settings/cts.mk``). The clock pin's buffer removes the
port's 60 to 90 ps; a gate driving its flops removes the two levels below it; the DC clock
gates drive 16 flops nearly as fast as a BUFx12f (at 30 fF, 38 ps for ICGx6p67DC and 35 ps for
ICGx8DC against 56 ps for ICGx4 and 31 ps for BUFx12f, from the SS Liberty with a BUFx12f
driving the input). Stronger buffers, inverters, two loads
a buffer at the top and fewer, wider levels were all slower. On the first row's tree the
mean output arrival of each level at SS was 42 ps at the pin's buffer, 119 at the root, 169,
252, 298, 330 and 357 at the levels below, and 385 at the leaf buffers and 391 at the gates:
the root (76 ps, with the 131 um of wire from the pin) and the next two levels (50 and 83 ps;
the second of them takes 36 ps of wire and 47 ps of cell, each of its drivers reaching four
loads over a quarter of the block) take 210 ps of the 391.

What bounds the insertion: the ``core_clk`` pin sits in the middle of the north edge, and the
south corners are about 420 um of wire from it. A buffered M5 wire at SS costs about 0.45 ps
a micron at its best repeater spacing (BUFx12f: 23 ps at 10 fF, 31 ps at 30 fF; M5 19.3 ohm
and 0.17 fF a micron), so the farthest flops need about 170 ps to be reached before their last
two levels (about 60 ps) and the pin (10 ps); a balanced tree makes every flop wait that long.
The own tree's 394 ps mean (420 ps latest) is about 1.6 times that bound of about 240 ps.

Macro clock buffers
-------------------

The hook-up used with the builder's tree (a buffer per macro hung on a near tree net chosen by
a predicted arrival, with a BUFx12f per macro) gave leads of -22.1 to 81.6 ps on the own tree: its nets near the macros are
the upper levels', whose arrival moves when a macro buffer's wire is added. Restricting it to
the third level's nets gave 29.7 to 69.5 ps, and to the second to fourth levels' 45.4 to 63.9
ps. The flow now builds the macro buffers (BUFx16f, one per macro) inside the tree, as loads of
the third level's buffers, and ``flow/hooks/macro_chains.tcl`` sets each buffer's chain of
delay cells after the leaf balance. On the same placement the leads were 80.9 to 110.3 ps with
no chain and 55.7 to 67.2 ps after three passes.

The flow with the own tree
--------------------------

``make -f flow/flow.mk final`` on the same build folder with the flow of 2f1c519 (the tree
stage onward; synthesis to the stitched placement as above).

=========================  ==================================================  ===============
stage                      figure                                              wall time
=========================  ==================================================  ===============
clock tree                 1,346 clock gates (1,072 copies) and 580 leaf       10:09 to 10:21
                           buffers as leaves, 372, 67, 16 and 3 buffers on
                           four levels, the root at (141.2, 153.8) um; 24
                           macro buffers on the third level; setup -66.3 ps
                           at SS (TNS -19.7 ns), hold -22.4 ps at FF after
                           the stage's repair (stopped at its buffer bound)
global route and repair    no overflow; setup -6.5 ps at SS (TNS -6.5 ps),     10:21 to 10:43
                           hold -2.6 ps at SS and -9.0 ps at FF (TNS -719 ps)
                           after the repair (stopped at its bound)
router                     9 iterations (48,511, 11,322, 9,090, 718, 65, 9,    10:43 to 11:10
                           6, 6, 0), 0 violations; 1,278,820 vias; on the
                           extraction, setup -51.4 ps at SS (TNS -860 ps),
                           hold -29.8 ps at FF (TNS -1,994 ps)
ECO stage                  balance (499 leaves moved, 169 delay cells added,   11:16 to 11:50
                           345 removed), repair (926 cells new or resized),
                           router on every net: 9 iterations (48,600,
                           10,910, 9,503, 747, 75, 6, 5, 5, 0), 0
                           violations, 1,281,621 vias; setup -37.9 ps at SS
                           (TNS -414.5 ps), hold +15.2 ps at SS and +4.1 ps
                           at FF (the stage's extraction)
second clock balance       55 leaves moved (13 delay cells added, 42           11:50 to 12:20
(``eco-clock``)            removed), 83 cells new or resized; 7,710 clock
                           nets kept their wires; router 9 iterations
                           (51,616, 8,179, 5,538, 582, 93, 20, 6, 6, 0), 0
                           violations, 1,234,572 vias; setup +7.2 ps at
                           SS, hold +10.2 ps at SS and +4.7 ps at FF
threshold swaps            5 cells to SLVT on the 2 endpoints within 10 ps:    12:20 to 12:27
(``eco-vt``)               setup +12.6 ps at SS; at FF alone hold +3.4 ps,
                           no cell swapped to RVT
=========================  ==================================================  ===============

The tree stage's clock report (``4_clock_report.txt``, placement estimate, clock wires on M5):

.. code-block:: text

   clock     corner group     count      min     mean      max     skew
   core_clk  slow   flops     17091    379.4    414.1    439.0     59.5
   core_clk  slow   gated     10848    379.4    414.3    439.0     59.5
   core_clk  slow   macros       32    341.6    347.3    353.5     11.9
   core_clk  slow   lead         32     60.6     66.8     72.5   macro lead over the flops' mean
   core_clk  fast   flops     17091    255.1    272.0    290.5     35.4
   core_clk  fast   lead         32     33.8     39.7     48.5   macro lead over the flops' mean
   ring_clk  slow   flops       271    108.5    111.0    114.1      5.6

In the tenth pass the same stage gave the flops a mean of 545.3 ps at SS within 47.8 ps, and
the macros 49.7 to 66.4 ps ahead. The leaf balance of the global-route stage then took the
leaves' mean arrivals from 384.8 to 448.8 ps to 423.0 to 457.2 ps at SS (278.1 to 296.7 ps
at FF), and its macro pass set the chains to within 9.6 ps of the 60 ps lead. Read on the
stage's database with a global route and its estimate (clock wires on M4 to M7 as routed),
the 10,848 gated flops lie at 417.5 / 440.4 / 468.3 ps at SS (the ungated flops and the
macro pins together average 440.7 ps), and the tree holds 5,545 delay cells of the balances. The balance aims at the 97th percentile of the leaf arrivals, so the leaves' spread
after the tree, 64 ps at SS, is what it adds to the mean.

The router stage's clock report, on the routed block with the flow's extraction
(``5_clock_report.txt``):

.. code-block:: text

   clock     corner group     count      min     mean      max     skew
   core_clk  slow   flops     17091    409.9    434.6    472.3     62.4
   core_clk  slow   macros       32    355.2    381.4    402.2     47.0
   core_clk  slow   lead         32     32.3     53.1     79.3   macro lead over the flops' mean
   core_clk  fast   flops     17091    255.7    277.6    309.4     53.7
   core_clk  fast   lead         32      7.7     28.9     52.0   macro lead over the flops' mean
   ring_clk  slow   flops       271     94.1     98.1    101.6      7.5

In the tenth pass the same report gave a mean of 520.7 ps at SS with the flops within 56.8 ps
and the macros 38.7 to 70.0 ps ahead. The ECO stage's balance then predicts, on this block's
extraction, the flops within 29.1 ps at SS and 34.9 ps at FF with the mean at 433.8 ps, and
the macros 48.0 to 70.7 ps ahead (24.7 ps a delay cell at SS).

The ECO stage's clock report on its routed block (``5_eco_clock_report.txt``):

.. code-block:: text

   clock     corner group     count      min     mean      max     skew
   core_clk  slow   flops     17091    412.6    435.2    472.7     60.1
   core_clk  slow   macros       32    370.5    376.7    387.5     17.0
   core_clk  slow   lead         32     47.6     58.4     64.7   macro lead over the flops' mean
   core_clk  fast   flops     17091    261.4    278.1    306.6     45.3
   core_clk  fast   lead         32     16.7     31.7     40.8   macro lead over the flops' mean

The balance predicted 29.1 ps of spread; after the router ran every net again the flops
spread over 60.1 ps, against 38.4 ps at the same stage of the tenth pass (mean 508.5 ps). The
worst setup path after the stage runs from ``u_fill/update_target[3]`` (clock 440.1 ps, a
leaf with three delay cells) through a BUFx16f with 73 loads and an OR3x1 (204.5 ps with its
wire) into ``u_fill/gen_buffer[2].gen_word[0].check_value[4]`` (-37.9 ps); the twelve worst
endpoints are all fill check flops of word 0.

The second clock balance (target 1 ps below the mean at SS, no weight on FF) predicted the
flops within 29.9 ps at SS; its routed block, and the threshold swaps' after it
(``5_eco_vt_clock_report.txt``), give:

.. code-block:: text

   clock     corner group     count      min     mean      max     skew
   core_clk  slow   flops     17091    407.7    433.6    474.1     66.4
   core_clk  slow   macros       32    367.3    375.1    384.4     17.1
   core_clk  slow   lead         32     49.2     58.4     66.3   macro lead over the flops' mean

Read on the second balance's routed block with its extraction, at SS, grouped by the cell that
drives each flop's clock pin: the flops of one leaf lie within 10.3 ps of each other (two of
1,926 leaves beyond 10 ps, both fill gates of 15 flops), so the spread is between leaves. The
latest flops are write-queue slot words behind ``u_wq/gen_bank[0].gen_slot[2].u_gate/u_icg_copy_18``
(472.5 to 474.1 ps) and ``gen_bank[2].gen_slot[4]`` copy 13 (471.7 ps); the earliest are behind
``u_wq/gen_bank[3].gen_slot[3]`` copy 13 (407.7 ps). The cause of the 36 ps between the
balance's prediction and the routed block is in the section Causes, below.

State: the flow with the own tree has run through ``eco-vt`` on this build, with setup +12.6 ps
at SS and hold +3.4 ps at FF on the flow's extraction. The own clock check, on these figures,
fails on insertion (433.6 ps), skew (66.4 ps) and lead (49.2 ps). ``make signoff`` on the same
build folder (started 12:33, after the GDS) gave, by 13:17 when this record was written:
SCAN PASS, the reset simulation passed, ``check_floorplan`` 0 failed, the LEF, GDS-layer and
Liberty checks passed, and in ``signoff run`` lock, design, bench, size, placement, structure,
coverage, crossings, equiv, mutants, gatesim, grid, lvs, macros, electrical, parasitics,
corners, slack, power, rtl, ir and routing passed, and drc failed (3 of 4 items)::

   fail rule/V1.S.2: 2 of 'Min. corner-to-corner spacing between two V1 instances—both with a
   5 nm M2 end-cap : 23nm' at (113.18, 43.37) in dirslice, (218.16, 21.43) in dirslice; stock
   blocks have none

The run ended at 13:30 with SIGNOFF FAIL: 27 checks passed, clocks and sdc among them (setup
+12.6 ps and hold +3.4 ps in sign-off's slack check); drc failed as above, and record failed
on ``power_mw`` alone, 187.03 mW against the tenth pass's 181.99 mW (tolerance 3.64 mW);
frozen, antenna, rebuilt, levels and faults were not applicable.

The routed tree (the router stage's database; lines from each tree buffer to its loads, red
from the pin and root, orange and yellow the fourth and third levels, green the second, blue
the first; purple dots the leaves; grey the macros; drawn by ``openroad -python -exit flow/clock_picture.py
5_route.odb PNG``):

.. image:: core-clock-tree-routed.png

Causes
------

Read in the session after, on the same build (its ECO stage's and second balance's
databases and extractions, its GDS), before the build folder was laid anew by the next run
(runs/eleventh-full-pass.rst).

**The V1.S.2 markers.** The deck's V1 corner rules, alone, on the whole GDS (sign-off checks a
fifth of the die's windows) found six markers, all of one arrangement: a router V1 (a
``VIA12``) on the short M1 stub at either end of a DC clock gate's ``CLK`` pin (``ICGx5p33DC``,
``ICGx6p67DC``, ``ICGx8DC``; the stub at 0.248 to 0.317 by 0.171 to 0.189 um in the cell and its
mirror at the other end), 4 nm beside and 18 nm above the pin's own V1 (0.248 to 0.266 by 0.144
to 0.162 um): 18.4 nm corner to corner, where the deck wants 23 nm between two V1s with an M2
end-cap. The technology LEF gives V1 one spacing, 18 nm, which the router kept. The cells'
own V1s sit off the router's grid, so the router's V1s on a pin's M1 can come diagonally
closer to them than two V1s on the grid ever do (25.5 nm). The markers were at (113.18, 43.37),
(30.88, 223.72), (218.16, 21.43), (221.61, 34.18), (125.38, 64.42) and (90.50, 68.41) um.

**The spread.** The leaves' mean arrivals before and after the second balance, on each
stage's extraction, by the change that the balance made to each leaf (SS, ps):

==============================================  ======  ==================================
leaf and change                                 leaves  move, mean (range)
==============================================  ======  ==================================
DC gate, first delay cell added                 3       +51.8 (+47.2 to +57.7)
DC gate, its one delay cell taken away          28      -29.8 (-41.2 to -23.8)
leaf buffer, its one delay cell taken away      1       -29.2
a cell added to or taken from a longer chain    23      +13.3 to +19.4 added,
                                                        -19.4 to -22.0 taken
leaves left alone                               1,871   -5.6 to +15.2 (group means -3.3
                                                        to +3.6)
==============================================  ======  ==================================

The balance predicted each move as whole cells of one step, 24.9 ps at SS, the mean over every
chain of the delay from its first cell's input to its owner's clock input. A delay cell
(``BUFx2``) that drives the next delay cell (0.5 fF) adds about 19.6 ps, but the last one
drives the owner's clock pin, 5.7 fF on a DC gate (2.3 fF on a ``BUFx12f``), and slows the
gate itself by the slew it gives it (the gate's clock input slew 41 ps with a delay cell ahead
against 23 ps without). On ``gen_bank[0].gen_slot[2]`` copy 18, which took a first cell, the
cell added 43.7 ps, the gate 2.5 ps more, and the upper net, routed again, 10.7 ps: 57.7 ps in
all against 24.9 predicted, which made it the latest leaf (414.8 ps before, 472.5 ps after).
``gen_bank[3].gen_slot[3]`` copy 13 gave its one cell back and moved by -38.4 ps, from 447.3 to
408.9 ps, the earliest. The ECO stage's balance, which moved 499 leaves, predicts by the same
step.

