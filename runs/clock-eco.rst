Clock balance on the routed block
=================================

Release 1.0's routed block (runs/release-1.0.rst) had the flops within 60.2 ps at SS and 30.5 ps
at FF, a mean insertion of 523.9 ps at SS and the macros 46.3 to 69.3 ps ahead of the flops'
mean, against the specification's 30 to 40 ps of skew, about 300 ps of insertion and a lead of
50 to 70 ps (section Clock tree). This record covers the reading of that tree, the clock balance
that the ECO stage now makes on the extracted parasitics (``flow/eco_clock.tcl``), the two
rounds that the flow runs, and a trial on the insertion delay.

Every run here started from release 1.0's build (a clean checkout of cc2f945, flow ecfe883),
copied, so that synthesis to detailed routing are release 1.0's own; the ECO stage and the
stages after it ran again with the new scripts. Figures named "flow extraction" come from the
flow's clock report (``flow/clock_report.tcl``, OpenROAD's extraction with the platform's
rules); figures named "sign-off extraction" come from sign-off's own parasitics of the run
named.

Reading the tree
----------------

Every register's clock arrival on release 1.0's final database was read at SS and at FF in a
session of its own for each corner, with sign-off's parasitics, together with the arrival at
each cell of the tree. Grouped by the cell that drives their clock pins (2,567 leaves of
``core_clk``):

- The flops of one leaf lie within about a picosecond of each other; the spread lies between
  leaves, as in the earlier studies (runs/clock-tree-study.rst).
- The leaves early at SS are those with the fewest cells from the root and the most wire: the
  earliest, 33 ps before the mean at SS and only 3.5 ps before it at FF, pass 14 cells and
  about 69 ps of wire below the root (two hops of 19 and 24 ps through a long-wire buffer on
  the tree's north-east branch); the latest, 19 to 23 ps after the mean at SS and 6 to 10 ps
  at FF, pass 17 to 20 cells with 36 to 46 ps of wire below the root. Wire delay is nearly the same at both corners and cell delay is not, so a leaf's
  offset at FF is about a quarter of its offset at SS (fit 0.24, correlation 0.57).
- The leaf balance of the tree and global-route stages gives a leaf the mean of the cells that
  SS and FF ask for, in cell units, which weighs FF's error about three times SS's in
  picoseconds; it aims at the 97th percentile of the leaf arrivals and never gives a gate's
  chain back. Of the 200 latest leaves at SS, every one has delay cells in its own chain (77)
  or its gate's (158), which that balance built on estimated parasitics.

A model of whole-cell moves on those figures (a delay cell adds 20.4 ps at SS and 11.3 ps at
FF, the mean over the 3,974 cells in chains) showed the flops within 23 to 30 ps at SS with the
spread at FF unchanged near 30 ps, for about 500 delay cells added or removed.

The balance on the routes
-------------------------

``flow/eco_clock.tcl`` runs in the ECO stage's session after the extracted parasitics are read
and before any repair, so that setup and hold are repaired on the tree as it will be routed:

- the flops' arrivals at SS and FF, grouped by leaf, and the step of one delay cell measured
  over the chains as built;
- for each leaf, the whole number of cells to add to its own chain or give back from it or
  from its gate's chain (a gate's chain gives back only where every cell below the gate is a
  measured leaf, and never more than its lowest leaf asks for), minimising the squared
  distance from a target at SS plus a weight times the squared distance from the mean at FF;
- the target (15 ps either side of the mean at SS) and the weight (0 to 2) chosen from a grid
  by the predicted spread of the flops: the least at SS whose spread at FF grows by at most
  2 ps (``DS_ECO_CLOCK_FAST_GROWTH``);
- the macro clock buffers' chains set by whole cells so that the macro pins lead the predicted
  flop mean by 60 ps at SS, and a buffer more than 6 ps off tried one size up or down, kept
  only where the measured change brings it nearer.

On the release's router output, with the ECO stage's extraction, the balance measured the
flops within 59.7 ps at SS and 31.9 ps at FF. A check of the edits alone, on a copy, with the
placement estimate before and after (no routing), found each flop's move within 2.3 ps of the
prediction at SS (standard deviation; -12.1 to +7.1 ps at the extremes) and 1.2 ps at FF.

The first try of the stage failed on a fault of the script: it kept its figures in a global
variable named ``before``, which ``flow/eco.tcl`` uses for its list of cells before the repair,
so every cell was legalised and every net counted as changed (131,348 cells, 118,642 nets).
It was stopped in the router; the script now runs in a scope of its own.

Round 1 (the ECO stage)
-----------------------

The target came out 3 ps before the mean at SS with no weight on FF: 657 leaves moved, 253
delay cells added and 299 removed, 6 macro chains changed and 5 macro buffers resized.
Predicted: flops within 24.7 ps at SS and 31.1 ps at FF, macros 50.7 to 69.9 ps ahead. The
stage then repaired as before (30 slew buffers, 23 cells resized for setup, 1,480 hold buffers
against 1,515 in the release) and the router, in one call, came down from 54,567 violations
to 0 in nine iterations (54 minutes; the stage took 71).

Measured on the routed block (flow extraction): flops within 45.5 ps at SS (494.4 to 539.9,
mean 521.4) and 34.8 ps at FF (mean 302.5); macros 50.9 to 76.7 ps ahead at SS.

Each flop's arrival before and after, both on the flow's extraction of the routed blocks, shows
why the routed spread is twice the prediction:

====================================  ======  =========================================
leaves (flops)                        count   move less the predicted move at SS (ps)
====================================  ======  =========================================
one cell given back                   451     mean +2.9, sd 2.5, -13.4 to +6.7
unchanged                             1,910   mean +0.8, sd 1.4, -9.6 to +8.4
one cell added                        206     mean -0.5, sd 2.2, -4.5 to +4.7
====================================  ======  =========================================

The stage removes every wire and routes every net again (DRT-1231 otherwise, runs/ninth-full-
pass.rst), so leaves that the balance left alone moved by up to 9.6 ps, and three leaves of
``u_mcif/beat`` that gave a cell back came out 13.4 ps earlier than predicted, 24.8 ps before
the mean. Those tails, not the mean error, set the spread.

Round 2 (stage eco-clock)
-------------------------

The same script runs again on the ECO stage's routed block and its extraction, and the clock
nets that it leaves alone keep their wires (``DS_ECO_KEEP_CLOCK_WIRES``); every other net is
routed again as in the ECO stage. It measured the flops within 45.5 ps at SS and 34.8 ps at FF,
as the stage's clock report had, chose the target at the mean with no weight on FF, moved 80
leaves (37 cells added, 41 removed), changed one macro chain and resized two macro buffers.
Predicted: flops within 24.4 ps at SS and 29.7 ps at FF, macros 50.9 to 67.0 ps ahead. Repair
added 6 slew buffers, resized 21 cells for setup and added 142 hold buffers; 209 cells were new
or resized and 468 nets changed, and 9,134 clock nets kept their wires. The router, in one
call, came down from 59,844 violations to 0 in eight iterations (52 minutes; no DRT-1231
with the clock wires kept). The threshold swaps after it took 69 cells to SLVT (setup at SS from -9.6 to
+10.6 ps on the stage's extraction).

Measured on the routed block (flow extraction): flops within **34.8 ps at SS** (506.9 to 541.8,
mean 521.8) and 30.3 ps at FF (mean 302.9); macros **51.1 to 68.0 ps** ahead at SS (27.0 to
41.9 at FF). With sign-off's extraction of the final database, read one corner a session
without the constraints' driving cell and derate, the flops lie within 33.2 ps at SS and 32.7
ps at FF (56.2 and 29.7 ps on release 1.0's block read the same way); sign-off's clocks check
puts the port registers' mean at 485.1 ps at SS.

Each flop before and after the round, on the flow's extraction:

====================================  ======  =========================================
leaves (flops)                        count   move less the predicted move at SS (ps)
====================================  ======  =========================================
one cell given back                   48      mean +0.1, sd 2.7, -3.9 to +4.7
unchanged                             2,487   mean +0.3, sd 1.1, -13.7 to +8.3
one cell added                        32      mean -0.7, sd 4.5, -8.8 to +4.6
====================================  ======  =========================================

With their wires kept, the unchanged leaves still moved by up to 13.7 ps (a few leaves; the
standard deviation fell from 1.4 to 1.1 ps). The cause was not traced: the signal nets around
them were routed again, and the nets of the tree above a changed leaf are changed nets. The latest flops after the round
(``u_fill/gen_buffer[2].gen_word[2].gen_entry[0].entry_value[*]``) are such a leaf, 11.8 ps
after the mean before the round and 19.8 ps after it.

The ECO stage's stored input hash was written by hand after ``DS_ECO_KEEP_CLOCK_WIRES`` was
added to ``flow/eco.tcl``, whose default keeps round 1's behaviour, so that round 1's results
were kept; a build from an empty folder runs both rounds anew.

Sign-off
--------

``signoff run signoff/dirslice.toml`` on the final database of this build (commit fbe94f2; 61
minutes on 15 cores): **SIGNOFF PASS**, 29 passed (the record check 68 of 68 against
runs/signoff.csv of release 1.0), frozen, antenna, rebuilt, levels and faults not applicable.

==========================================  =====================  =====================
figure                                      release 1.0            this build
==========================================  =====================  =====================
setup WNS at SS (func)                      +10.1 ps               +10.6 ps
output setup at SS                          +11.6 ps               +12.4 ps
hold WNS (FF)                               +4.6 ps                +4.5 ps
port registers from their mean, SS          32.2 ps                17.6 ps
port registers from their mean, TT / FF     16.8 / 14.6 ps         14.0 / 15.8 ps
clock slew at TT                            42.9 ps                42.0 ps
IR drop VDD / VSS                           2.21 / 2.14%           2.21 / 2.14%
power at TT                                 183.9 mW               183.6 mW
hold buffers (ECO stages)                   1,515                  1,480 + 142
cells swapped to SLVT after the ECO         129                    69
SLVT share                                  16.2% of 115,569       16.1% of 115,628
flops' spread at SS / FF (flow extraction)  60.2 / 30.5 ps         34.8 / 30.3 ps
mean insertion at SS / FF                   523.9 / 303.8 ps       521.8 / 302.9 ps
macro lead at SS                            46.3 to 69.3 ps        51.1 to 68.0 ps
==========================================  =====================  =====================

Worst paths of the sign-off run:

- setup, func, SS: +10.6 ps, ``u_wq/gen_bank[1].gen_slot[1].key[0]`` to the write data of
  ``u_data/gen_bank[1].gen_group[0].u_ram``;
- output setup, func, SS: +12.4 ps, ``u_mcif/drain_pick`` to ``mc_wdata[13]``;
- hold, func and shift, FF: +4.5 ps, ``u_wq/gen_bank[1].gen_slot[2].word[64]`` to the scan
  input of ``u_wq/gen_bank[3].gen_slot[0].word[63]``; at SS +11.3 ps, a scan hop into
  ``u_ring/u_core/u_from_ring/gen_bit[8].u_first``;
- setup, shift, SS: +962 ps.

The own checks on the same build: scan shift simulation PASS, reset simulation PASS,
``flow/check_floorplan.py`` 0 failed, SLVT 16.1%, views check PASS, and the clock check
(``make -f flow/flow.mk clock-check``):

::

    Targets of core_clk at the slow corner
    skew of the flops                  34.8 ps            at most 40 ps      PASS
    mean insertion of the flops        521.8 ps           255 to 345 ps      FAIL
    macro lead over the flops' mean    51.1 to 68.0 ps    50 to 70 ps        PASS

The same check on release 1.0's final database fails all three (60.2 ps; 523.9 ps; 46.3 to
69.3 ps).

.. image:: clock-eco-routed.png

The routed block of this build (the final stage's routing picture, at half size).

Insertion delay
---------------

The flops' clock paths on release 1.0's block pass 17.7 cells on average from the port: 9.6
tree buffers, 4.1 of the tree builder's delay buffers, 3.0 delay cells of the leaf balance,
0.6 clock gates and 0.3 split buffers, each adding 18 to 31 ps at SS, with 1 to 7 ps of wire
between them (20 ps from the port to the root). The tree builder puts the clock gates on one
tree and the ungated registers on another (``core_clk_regs``) and joins the second through a
string of four or five delay buffers from the north edge to the centre; below each gate it
builds a tree of two levels of its own even for eight flops (10,628 of 10,848 gated flops), so
the ungated tree is padded to match. A path of ten cells at these delays is about 300 ps at
SS.

A trial on release 1.0's stitched placement, in the tree stage's order (macro pins off, cell
padding, gate copies, clock inverters repaired, then the tree builder) with no split, balance
or repair, read with the placement estimate and clock wires on M5, SS and FF loaded:

=================================================  ========================  ========================  =====
try                                                flops at SS (ps)          flops at FF (ps)          cells
=================================================  ========================  ========================  =====
flow settings                                      463.2 / 507.1 / 564.8     275.2 / 305.3 / 371.8     14.4
gates of up to 24 flops drive them, ICGx2 to x5    374.4 / 444.0 / 787.9     225.1 / 269.2 / 436.1     9.5
the same, clusters of 40 within 80 um, BUFx16f     388.0 / 461.4 / 796.4     238.6 / 284.8 / 445.5     9.6
=================================================  ========================  ========================  =====

(least / mean / latest arrival of the 17,057 flops of ``core_clk``; cells from the port on
average.) Letting the 991 gates and copies with 24 flops or fewer drive them directly (sized
by fanout, the tree builder given only the clock roots and the 26 larger gates through
``-clk_nets``) takes five cells off the average path and 63 ps off the mean at SS, but leaves
some gated flops as late as 788 ps at SS, which was not traced (a gate's copies serve flops
spread over up to 40 um).
The ungated registers still pass ten cells. Read cell by cell (12,636 of the flops, those
whose names the reading matched): an ungated flop passes 9.0 tree buffers and one delay
buffer, a gated one 8.4 buffers and its gate; the clock reaches the first buffers 87 to 96 ps
after its edge at SS, on the wire from the port at the north edge (driven by the constraints'
BUFx2) to the root at the centre; and the latest flops read, mesh registers at the south-west
corner, hang on a leaf buffer 130 um from the buffer that drives it, 112 ps later. The next
change to the tree is therefore its
structure: gates that drive their flops, sized and copied by fanout and spread, on one tree
with the ungated leaves, so that neither the builder's delay buffers nor the leaf chains are
needed. No flow file carries this trial.

Later change
------------

Commit aa5c95d moved the clock arrival and the delay-cell chain, which ``balance_leaves.tcl``,
``macro_clocks.tcl``, ``macro_lead.tcl`` and ``flow/eco_clock.tcl`` each wrote out, into
``flow/hooks/clock_cells.tcl``. On a copy of release 1.0's placed database the tree stage
gave a clock report equal to release 1.0's, the global-route stage's leaf balance and macro
lead printed the same lines, and on release 1.0's router output the ECO balance printed the
same plan as round 1 above. Detailed routing and the later stages were not run with it.

Not run
-------

- The trial trees were not routed, repaired or balanced.
- The insertion delay is unchanged by the balance (it moves leaves about the mean).
- No build of fbe94f2 from an empty folder, and no recording or release run of it: the
  figures here come from release 1.0's build through the router with the ECO stages run
  again.
- The moves of unchanged leaves in round 2 (up to 13.7 ps) were not traced to their nets.
- The views (LEF, Liberty, SPEF) were rebuilt and checked on this build (views check PASS)
  but are not the release's; the integration notes still describe release 1.0's views.
