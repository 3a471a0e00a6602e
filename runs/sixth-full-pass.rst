Sixth full pass
===============

The fifth pass's build folder was lost with its machine, so the sixth pass runs the RTL of
7c704c5 with the flow of 4dfba9a (the fifth pass's flow, the global-route stage of 1b5c4fd with
its repair in a session of its own, and the tree stage's ``repair_design`` with the tree's nets
kept out) from synthesis, with ``make -f flow/flow.mk final`` in a build folder under
/var/cache, 8 threads to global routing and 14 for the router.

Synthesis to the tree
---------------------

Synthesis, floorplan, placement and the tree gave the fifth pass's figures to the digit
(runs/fourth-full-pass.rst, section Fifth pass): 86,318 cells synthesized, 96,768 placed with
SLVT at 25.2%, placed WNS -46.8 ps at SS (TNS -8.4 ns), 113,033 cells after the tree, setup
-106.3 ps at SS and hold -67.6 ps at FF after the tree's repair, which stopped at its 5% bound
(6,137 hold buffers). The tree stage's change of 4dfba9a left its figures as they were.

Stage times on 8 threads: synthesis 2 min 51 s, floorplan 36 s, global placement 1 min 30 s,
resize 6 min 33 s, legalisation with setup repair 11 min 40 s, tree 34 min 42 s.

The tree after its stage, estimated with the clock wires on M5 (``flow/clock_report.tcl``)::

    clock     corner group     count      min     mean      max     skew
    core_clk  slow   flops     16542    508.4    543.0    584.3     75.9
    core_clk  slow   macros       32    477.1    485.2    490.6     13.5
    core_clk  slow   lead         32     52.4     57.8     65.9   macro lead over the flops' mean
    core_clk  fast   flops     16542    312.9    322.1    369.8     56.9
    core_clk  fast   lead         32     26.3     36.6     45.7   macro lead over the flops' mean
    ring_clk  slow   flops       271    114.0    117.1    122.5      8.5

Timing-driven global placement, to its end
------------------------------------------

Design review C-2 asks for timing-driven global placement measured to its end before it is
judged. It ran beside the pass in a build folder of its own, from the pass's floorplan, with
``GPL_TIMING_DRIVEN=1`` on make's command line and 6 threads, and everything else as the
flow sets it::

                                      flow (not timing-driven)   timing-driven
    global placement                  1 min 30 s                 27 min 3 s
    resize after it                   6 min 33 s                 1 min 42 s
      slew repairs                    2,663 nets, 7,375 buffers  53 nets, 62 buffers
    legalisation and setup repair     11 min 40 s                7 min 0 s
      endpoints failing at its start  2,959                      689
    legalised wire length             1,432,777 um               1,288,995 um
    placed cells                      96,768                     93,474
    SLVT share                        25.2%                      18.7%
    placed setup WNS at SS            -46.8 ps (TNS -8.4 ns)     +1.5 ps (TNS 0)
    placed hold WNS at FF             -8.6 ps                    -9.3 ps

Placed slack is taken with estimated parasitics and ideal clocks, after the setup repair to the
50 ps margin. The timing-driven passes run ``repair_design`` inside global placement and keep
its buffers (the placer's area rose 9.4%), so that the resize step after it has little left to
do, and the nets come out a tenth shorter. The worst placed path is now
``u_pipe/t0_data[5]`` to ``u_repl/victim_way[0]`` (+1.5 ps, 29 levels), then ``u_pipe/t3[27]``
into the data macros' write data (+14.3 ps).

The study went on through the tree and global routing in its own folder (the flow of
4dfba9a, 6 threads, beside the pass), to see whether the placed gain survives them::

                                      flow (sixth pass)          timing-driven
    after the tree, setup at SS       -106.3 ps, TNS -91.3 ns    -194.6 ps, TNS -19.8 ns
    after the tree, hold at FF        -67.6 ps                   -50.9 ps
    cells after the tree              113,033 (SLVT 22.8%)       109,503 (SLVT 17.2%)
    global route M2 / M3 / M6         30.6 / 35.0 / 43.3%        27.6 / 31.8 / 40.8%
    leaf means before the balance     481.9-597.6 ps at SS       500.6-603.7 ps at SS
    leaf means after the balance      550.5-597.4 ps at SS       561.5-616.4 ps at SS
    setup endpoints failing at the
      start of the repair             600 (-122.0 ps)            170 (-165.3 ps)
    after the repair, setup at SS     -58.7 ps, TNS -2.2 ns      -188.9 ps, TNS -1.5 ns,
                                                                 13 endpoints
    after the repair, hold at FF      -25.4 ps, TNS -24.5 ns     -22.1 ps, TNS -23.7 ns

On the timing-driven placement every setup miss left after the repair at global route ends on
the enable of a copy of the memory controller's write-data gate: the gate's 13 copies spread
from x = 58 to 260 um along the south band, and ``mc_wdata_ready``, 610 ps after the mean by
its budget, reaches the farthest through 105 ps and 105 ps of buffered wire. The RTL now takes
the ready out of that enable (commit 21b20f0), and the flow places timing-driven (commit 4a8a167); neither has run in a full pass yet.

Global route
------------

.. image:: sixth-full-pass-grt.png

The placed cells after global routing (``grt_routed.png`` of ``make -f flow/flow.mk
grt-report``), with the eight tag macros in the north band and the sixteen data macros in
eight columns of two.

The stage ran as committed: pin access (542 s), global routing (453 s, seven extra iterations,
no overflow, M2 30.6%, M3 35.0%, M6 43.3% as in the fifth pass), the leaf balance on the
routes in the stage's hook (725 s), then ``flow/grt_repair.tcl`` in a session of its own (26
minutes). The stage took 57 minutes, against more than 2 hours and no end in the fifth pass's
first attempt.

The balance on the global routes, as in the fifth pass::

    balance_leaves: before       core_clk  2317 leaves, mean arrival  481.9 to  597.6 ps at SS (global_routing)
    balance_leaves: before       core_clk  2317 leaves, mean arrival  275.6 to  379.4 ps at FF (global_routing)
    balance_leaves: after        core_clk  2317 leaves, mean arrival  550.5 to  597.4 ps at SS (global_routing)
    balance_leaves: after        core_clk  2317 leaves, mean arrival  331.5 to  379.0 ps at FF (global_routing)

The repair session: ``repair_design`` mended 58 slew misses with 100 buffers (80 s), with the
tree's nets kept out. Setup repair started at -122.0 ps at SS over 600 endpoints (those left
after the balance) and ended its 600 iterations at -58.4 ps (876 s). Hold repair started on
10,869 endpoints below the 10 ps margin (-63.0 ps, the mesh inputs first) and stopped at its
2% bound after 2,643 buffers, at -25.5 ps. At the end of the stage, with global-route
parasitics::

    slack: slow setup WNS    -58.7 TNS    -2249.0, hold WNS    -25.5 TNS   -11737.5 (ps)
    slack: fast setup WNS    132.7 TNS        0.0, hold WNS    -25.4 TNS   -24478.0 (ps)

Setup endpoints below zero at SS on ``5_1_grt.odb``, by start and end unit (a script run on the
database; 174 endpoints)::

    mc_wdata_ready -> u_mcif gate enable     10   worst  -58.7
    u_fill -> u_fill gate enable             24   worst  -56.6
    u_tag -> u_pipe                          14   worst  -52.5
    u_wq -> u_pipe                           14   worst  -37.3
    u_mb -> u_mb gate enable                 20   worst  -30.3
    u_mb -> u_mb                              9   worst  -29.4
    u_tag -> u_mb                             3   worst  -28.8
    u_wq -> u_data                            9   worst  -27.3
    u_fill -> u_fill                         24   worst  -21.3
    u_pipe -> u_data                         13   worst  -18.8
    u_fill -> u_data                         29   worst  -14.1
    (four more classes of one to three endpoints, worst -28.3)

The worst path is the memory controller's ``mc_wdata_ready``, which arrives 610 ps after the
registers' mean clock by its budget, through an OA21 and two buffers to the enable of a copy of
the write-data clock gate (``u_mcif/u_wdata_gate/u_icg_copy_11/ENA``). The copy's clock pin is
at 347 ps at SS, 228 ps ahead of the registers' mean, because the gated branch below it carries
the tree's levels and the balance's delay cells; with the gate's setup time of 44.9 ps the
enable has 195 ps from the port, and takes 254. The three classes of gate enables (54
endpoints, down to -58.7 ps) share that cause: the balance's delay cells sit below the gates,
where they make the gates' clocks early against their own registers.

Hold endpoints below zero (no margin) on the same database::

    FF: 2,959 endpoints   scan inputs 1,622 (4 from ports); mesh first stage from ports 558;
                          fill buffer from mc_rdata 322; pipeline from ha_req 33; macro pins
                          412 (u_data 242, u_tag 170); other 12
    SS:   900 endpoints   mesh first stage from ports 461; scan inputs 332; fill 84;
                          pipeline 21; macro pins 2

The inputs' budgets put their earliest arrival at the registers' mean clock arrival (minimum
input delay 0), so an input register clocked later than the mean fails hold by its lateness,
and the mesh's first-stage registers lie in the late leaves. The scan hops that fail join
flops of leaves that lie up to 47 ps apart at FF, through a direct Q to SI connection.

Delay ahead of the gates (study)
--------------------------------

The balance (``flow/hooks/balance_leaves.tcl``) puts its delay cells ahead of each leaf's
driver, which under a clock gate lies below the gate, so the gate's own clock stays early while
its registers are made late, and the enable loses the difference. The balance now moves the
cells that all the leaves below a gate share (through plain buffers only) ahead of the gate's
clock input, as a chain of the gate's own (commit fc19259). The registers keep their arrival to
within a cell's step, and the gate's clock comes later by the cells moved.

It was tried on a copy of the sixth pass's ``4_cts.odb`` in a session of its own (1 thread,
placement estimate, clock wires on M5 as in the tree stage, the flow's constraints read again),
by running the balance again with the new step; the balance's passes also corrected the chains
that the tree stage's repair had moved. Before and after, with no repair::

                                        before        after
    gate enables (905 clock gates)      worst -100.0  worst -67.5 ps at SS
      below zero                        123           74
    u_mcif/u_wdata_gate/u_icg_copy_11   -58.5         +4.2 ps (its clock 74 ps later)
    leaf means at SS                    477.1-583.9   530.9-583.9 ps
    leaf means at FF                    276.5-369.3   322.5-369.4 ps

874 of the 876 gates above leaves took 2,351 delay cells ahead of their clock input. Hold at
the gates' enables and test enables is not judged by this study; it falls to the repair after
the tree. The step runs in both the tree stage and the global-route stage from commit fc19259,
which has not yet run in a full pass.

Input leaves aimed at the mean (study, not kept)
------------------------------------------------

The inputs' hold misses at global route suggested that the balance raised the leaves of the
input registers above the registers' mean. A trial step (not kept in the flow)
aimed every leaf that drives a register taking an input through one cell of logic at most
(3,233 registers on 442 leaves) at the registers' mean less 5 ps, and was run on the study's
copy with the delay moved ahead of the gates, in the same way as above::

                                        before        after
    hold from inputs at FF              1,295 below zero, worst -64.5 ps   1,207, worst -55.1 ps
    hold from inputs at SS              1,212 below zero, worst -55.0 ps   1,168, worst -38.3 ps
    gate enables at SS                  worst -67.5 ps, 73 below zero       worst -82.7 ps, 82

Most input registers sit on leaves that are late by the tree's own reach (the mesh's first
stage at the west and east edges, the fill buffer and the memory controller in the south
band), which a chain cannot make earlier, so the step moved few of them; and by changing the
chains under the gates it left fewer cells to move ahead of them. It is not kept; the inputs'
hold stays with the repair after the tree, after global routing and in the ECO stage.

Detailed route
--------------

The router runs as committed, in one call without an iteration cap, on 14 threads (the first
iteration beside the timing-driven study's global route and the two studies above, the rest
alone but for CI's run under ``nice``). Violations after each iteration::

    iteration      0        1        2        3       4       5      6     7     8     9
    this pass      62,496   18,348   17,122   3,622   1,794   1,259  965   834   635   517
    third pass     47,503   12,081    9,567     766       -       -    -     -     -     -

The iterations took 55, 26, 34, 20, about 6 and about 6 minutes, then about 10 minutes each.
The router was in its eleventh iteration when the session's runs had to stop, and its result
is lost with them: this pass has no routed database. After the sixth iteration
began, ``flow/route_violations.py`` read the router's report of the fifth (on
``5_1_grt.odb``): 1,240 of the 1,259 violations lie in the north band, 1,136 of them in four
10 um squares at x 30 to 60 um and y 220 to 240 um (M2 end-of-line keep-outs 309, M2 shorts
131, M3 end-of-line keep-outs 123, then corner and metal spacing on M2 to M4). That spot holds
2,058 cells, 1,892 of them the miss buffer's, mostly its compare logic (447 XOR2, 360 OA33,
191 AND4, 94 AND5), with 14.1 signal pins a square micron against 8.6 in a busy square of the
tag array's logic nearby; its cell utilisation is only 43 to 50%. The masters are padded by a
site on each side in every legalisation, but global placement packs them by their
connectivity. The timing-driven placement of the study puts the same cluster in the same
place (1,816 miss-buffer cells, 14.0 pins a square micron), so the next fix is a lower local
density for the miss buffer's compare logic in global placement, not the placer's mode.

Signal pins a square micron over 10 um squares of the global placement (a script run on each
database, taps, fill and macros left out): the pass's ``3_3_place_gp.odb`` has 14 squares
above 12 and 81 above 10, the densest at (20, 210), (150, 30) and (50, 220) um. A global
placement of the same floorplan after ``set_placement_padding -masters`` of two sites on the
XOR2, XNOR2, AND4, AND5, OA33 and OA211 cells (4 threads, in a folder of its own) gave 14 and
86, the densest now at x 10 to 20 um: the global placer does not read that padding, so the
local density has to be lowered by other means (the placer's own padding for every cell cost
90 ps in the third pass).

The router's later iterations work on the one cluster and use few of their threads (a load of
about 2 on the machine during the sixth iteration), so each takes about as long as an early
one.

Partial placement blockages of 30% over the two densest regions of the pass's global placement
(x 10 to 70, y 200 to 250 um and x 140 to 170, y 20 to 40 um), given to the same global
placement, are read by the placer (its fixed area rose by 2,186 um2): squares above 12 pins a
square micron fell from 14 to 8, and the densest (13.2) moved to (240, 230) and (20, 160) um.
The cluster moves rather than spreads, so a blockage over where it was is not the fix either;
lowering the density of the miss buffer's own cells (for example as a placement group with a
lower target) is the next trial.
