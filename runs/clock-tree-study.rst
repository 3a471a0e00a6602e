Clock tree study
================

The tree of the first full pass has 157 ps of skew at the flops and 530 ps of insertion at SS,
against the plan's 30 to 40 and about 300. The tree was rebuilt alone (no repair, no macro
lead hook) on a copy of that pass's stitched, placed database, with the flow's settings, and
read from the database. Nothing here was routed or timed, and no committed file changed.

Cause
-----

- The 269 clock gates go on a tree of their own, four to a leaf with leaves up to 168 um wide,
  and each gate drives a subtree of 2 to 4 levels because its flops sit in groups up to
  110 um apart (each miss-buffer allocation gate at x = 151 um has flop groups at 120 and 186;
  each write-queue slot gate drives 138 flops over 111 x 87 um).
- To match those deep gated branches the builder puts nine delay buffers ahead of the
  ungated tree's root, and 111 in all. A flop sees 14 to 22 cells from the pin, and the gates
  come out 90 ps ahead of the flops' mean on average (222 ps for the earliest), which is the
  clock gate enable path that is 110 ps short.
- ``-balance_levels`` does nothing in this OpenROAD (CTS-0132, obsolete); the balancing is the
  builder's own. The comment in ``flow/settings/cts.mk`` is corrected.
- The south-east mesh strip hangs off one leaf: a 75 to 110 um wire from a branch point near
  (256, 110) to a long-wire buffer that drives 18 cluster buffers. The latest flops
  (``u_mesh/ew_stage1[*]``, ``we_out[*]``, up to 611 ps) are all there, and they are the
  port registers whose hold from the mesh inputs repair could not mend.

Tries
-----

Insertion at the late rising edge in ps, min / mean / max (skew). "Beyond" counts port
registers more than 55.5 ps (5% of the period) from the flops' mean.

====================================  ================  ================  ================  ===========
try                                   SS flops          SS gates          FF flops          beyond SS/FF
====================================  ================  ================  ================  ===========
flow settings                         459/524/611 (152) 302/435/495 (193) 288/333/407 (119) 421 / 291
gates copied per group of 40 um       449/499/563 (114) 377/433/527 (150) 269/301/361 (91)  32 / 0
the same, gate tree clustered 20/40   427/480/550 (123) 344/413/521 (177) 261/289/353 (92)  148 / 32
the same, flop clusters 10/25 um      443/497/566 (123) 377/433/527 (150) 260/299/370 (111) 110 / 90
====================================  ================  ================  ================  ===========

Copying each gate whose flops spread over more than 40 um (half-perimeter), one copy at the
centre of each flop group, split 57 gates into 906 copies and cut the flops' depth to about 13
cells. It brings the port registers near the mean at FF and leaves 32 beyond at SS, all on the
south-east branch, and costs 906 ICGx1 and about 2,400 more tree cells. It is the next change
for the tree, together with a fix for the south-east branch (unbalance ratio, branch buffer
distance, or a placed trunk to the east strip). The 300 ps of the plan is met only at FF, and
the specification now judges the tree at SS.

Second round: the copies in the flow
------------------------------------

``flow/hooks/clone_gates.tcl`` now copies the gates before the tree (commit d0e0aa3). It cuts
each gate's flops at the widest gap along the longer side of their box until every group fits
40 um, so it made fewer copies than the study's clustering: 548 copies of 57 gates on the
stitched placement of RTL 6b08b3d, against 906. Three trees were built alone on that database
(no repair, no macro lead), with two tries at the south-east branch::

    try                                     SS flops            FF flops
    gates copied, flow settings             445/502/576 (131)   270/303/377 (107)
    the same, -distance_between_buffers 50  411/487/557 (146)   247/294/366 (119)
    the same, and branch buffers at 25 um   514/578/650 (137)   310/349/417 (107)

The mean arrival by 40 um square at SS shows the cause that is left. Most squares lie between
478 and 515 ps, the west edge near 466, and the east strip's south end at 530 to 566 ps, where
524 of the 772 flops later than 540 ps are mesh registers (``u_mesh``). Buffers on long wires
pull the whole tree in by 15 ps but leave that corner late.

The late corner hangs off one net of the tree's fifth level. Its buffer at (256, 56) drives 22
leaf buffers spread from y = 6 to y = 97 um along x = 295 to 310 um, so the far leaves see the
whole net's wire and pins through one long wire. On the copies' tree the hold path from
``mesh_ew_in[20]`` shows it: 239 ps of wire into ``clkbuf_leaf_342`` at FF with the platform's
clock wire value, and a 718 ps slew. ``flow/hooks/split_clock_nets.tcl`` gives every tree net
whose loads spread over 60 um one buffer for each group of loads farther than 30 um from the
driver. On the same tree it added 58 buffers on 29 nets::

    try                                     SS flops            FF flops            beyond +5% / -5% at SS
    gates copied, flow settings             445/502/576 (131)   270/303/377 (107)   298 / 10
    the same, wide nets split at 60 um      445/501/570 (126)   269/300/339 (70)    2 / 10
    the same, wide nets split at 80 um      445/500/570 (126)   270/300/339 (69)    not counted

With the split, the east strip's south end comes to 527 to 531 ps, and the latest flops are a
group of miss-buffer registers at (40 to 80, 200 to 240) um, about 40 ps after the mean. The
flow runs the split at 60 um after the tree, ahead of the macro lead and the repair.

Leaf balance (fourth pass)
--------------------------

The third pass's tree still spread the flops over 94 ps at SS after its repair, three to four
times what the stock tree gives on smaller ASAP7 blocks. Trees were built alone again on the
third pass's stitched placement (flow a79cd90, SS alone, clock wires on M5, no repair and no
macro lead), and each flop's arrival was grouped by the cell that drives its clock pin.

The flops of one leaf net arrive within 0.3 ps of each other (1.0 ps at the 95th percentile,
11 ps at most). The whole spread lies between leaf nets, whose mean arrivals run from 436 to
507 ps. Two causes were read from the clock paths:

- The tree builder puts the 934 clock gates and copies on a tree of their own and the 5,868
  ungated flops on another, and balances the two with 210 delay buffers. Below the fifth level
  of the register tree one buffer drives between 2 and 18 leaf buffers (59 fF and 46 ps at the
  largest), so leaves on the crowded nets arrive 20 to 25 ps late.
- ``split_clock_nets.tcl`` adds a level wherever it splits a wide net, which makes those leaves
  later still.

::

    try (same placement)                                  flops at SS        skew
    flow settings: gate copies, split nets                 427 / 475 / 514    86.5
    stock arguments, no gate copies, no split              496 / 562 / 653   157.0
    gate copies, no split                                  436 / 475 / 508    72.2
    the same, clusters of 10 within 30 um                  411 / 474 / 507    95.7
    the same, BUFx12f, BUFx16f and BUFx24 in the tree      511 / 548 / 590    79.5
    gate copies, no split, leaf balance                    484 / 501 / 516    31.6
    the same, and the leaf drivers trimmed                 487 / 501 / 515    28.0 (leaf means)

(min / mean / max of the flops' late arrival, ps.) The tree builder's own settings did not
narrow the spread. ``flow/hooks/balance_leaves.tcl`` now replaces the split. Each leaf whose
flops arrive early against the 97th percentile of the leaf arrivals gets a chain of BUFx2 cells
ahead of its driver's clock input, then two passes correct the chains with the delay that a
cell was measured to add (19.8 ps at SS here, against 14 predicted), and a last pass takes the
drivers of leaves still more than 6 ps off one size up or down where that helps. On this
placement 2,127 of 2,304 leaves took 3,861 cells, the mean insertion rose by 26 ps, and 394
drivers kept a new size. The balance runs before the macros are hung on the tree, so their lead
counts from the balanced mean.

The fourth pass showed what the balance on SS alone leaves at FF: a leaf hung on 97 ps of wire is
set right at SS but arrives 100 ps after the mean at FF, because wire delay does not scale with
the corner (runs/fourth-full-pass.rst). The split of wide tree nets is therefore back ahead of the
balance, and the balance now measures each leaf at SS and FF and gives it the mean of the cells
that the two corners ask for, with the step measured at each corner. On the same placement as
above (SS and FF loaded, no repair)::

    try                                     leaf means at SS      leaf means at FF
    split, no balance                       427.5 to 513.3 (86)   248.8 to 307.4 (59)
    split, balance on both corners          486.2 to 529.8 (44)   291.4 to 309.1 (18)

It took 3,045 delay cells and 267 resized drivers, in 10 minutes on 3 threads.

A late leaf can only be trimmed by one driver size. Hanging each leaf that stays late with no
chain one level up the tree, on its driver's input net, was tried on the same placement: 6 leaves
were moved, and the SS range came out 486.2 to 537.2 ps against 529.8 without the move, so the
move was not kept. The late leaves that are left sit on crowded nets of the upper tree, where the
fourth and fifth passes show the widest spread before the balance (416.5 to 549.9 ps, and 449.0 to
594.0 ps at SS).

Fifth pass's placement: repair on tree nets, split by count, balance target
-------------------------------------------------------------------------------

The fifth pass's tree (RTL and flow of 7c704c5) put the latest flops in the south-east corner
again: the mesh registers ``u_mesh/we_out[*]`` and ``ew_stage1[*]`` at x 282 to 310 um, y 4 to 7
um. On its ``4_cts.odb`` (FF, clock wires on M5) the hold path from ``u_mcif/mc_wdata[505]`` to
``u_mesh/we_out[5]/SI`` shows why: the fifth-level buffer ``clkbuf_5_21__f_core_clk_regs`` at
(256, 118) reaches its split buffer at (307, 52) through 26 ps of wire (78 ps slew), and the
split net had been buffered by the tree stage's ``repair_design`` with a BUFx16f
(``load_slew11100``) that drives 18 leaf buffers over 67 fF and 46 um, with a further 37 ps of
wire and a 113 ps slew at the far leaf. Only two repair buffers sit on tree nets in that
database (``wire11099``, ``load_slew11100``), both on this net.

Three trees were built on the fifth pass's stitched placement with the flow's tree stage up to
the balance and no repair (SS and FF loaded, placement estimate, clock wires on M5, 2 threads),
and every register's clock arrival read at both corners (min / mean / max in ps, and the largest
distance of a register from the mean)::

    try                                         SS flops                 FF flops                 cells
    flow settings (split at 60 um, q 0.97)      508.4/541.5/584.3 (42.8)  312.0/321.3/369.8 (48.5)   4,385
    split groups also bounded to 8 loads        508.3/541.4/584.3         312.9/321.3/369.8          4,380
    balance target at the 99th percentile       523.6/551.6/584.3 (32.7)  317.0/326.9/369.8 (42.9)   5,619
    balance target at the latest leaf (q 1.0)   599.3/623.7/650.3 (26.6)  354.9/366.5/386.7 (20.2)  14,209

Without the repair on tree nets no register is more than 55.6 ps (5% of the period) from the
mean at either corner. The flow's ``4_cts.odb``, read with FF alone in the same way, had ten mesh
registers up to 56.2 ps late. Bounding the split groups by count changed nothing, because the late corner's leaves are
not on a split group of more than eight. Balancing to the latest leaf halves the spread, but
costs 9,800 more delay cells and 82 ps more insertion at SS, so it was not taken into the flow.
The 99th percentile narrows the spread at SS from 76 to 61 ps for 1,234 more cells and 10 ps of
insertion, but leaves the same late corner at FF.
The next tree change keeps ``repair_design`` off the tree's nets and gives the south-east corner
a shorter path from the root.
