Seventh full pass
=================

The seventh pass runs the RTL of 21b20f0 (the write data in two beat registers) with the flow
of 46f5720: timing-driven global placement (4a8a167), the delay cells shared by a gate's leaves
moved ahead of the gate (fc19259), and the spreading of the squares of most wire before global
routing (46f5720, below). It ran from synthesis with ``make -f flow/flow.mk grt`` and then
``route``, in a build folder under /var/cache, 8 threads to global routing and 14 for the
router. The sixth pass's floorplan, tree and global-route databases were kept apart for the
studies below.

Synthesis to the tree
---------------------

::

                                      sixth pass (7c704c5)     seventh pass (21b20f0)
    synthesized cells                 86,318                   87,446
    global placement                  1 min 30 s               27 min 45 s (timing-driven)
    resize after it                   6 min 33 s               1 min 22 s
    legalisation and setup repair     11 min 40 s              6 min 25 s
    placed cells                      96,768                   94,975
    SLVT share, placed                25.2%                    17.4%
    placed setup WNS at SS            -46.8 ps (TNS -8.4 ns)   -26.4 ps (TNS -0.5 ns)
    placed hold WNS at FF             -8.6 ps                  -9.4 ps
    tree stage                        34 min 42 s              36 min 1 s
    cells after the tree              113,033                  110,378 (SLVT 16.0%)
    after the tree, setup at SS       -106.3 ps (TNS -91.3 ns) -120.3 ps (TNS -70.7 ns)
    after the tree, hold at FF        -67.6 ps                 -51.5 ps
    hold buffers of the tree stage    6,137 (5% bound)         6,011 (5% bound)

Placed slack is taken with estimated parasitics and ideal clocks. The worst placed paths are
``u_pipe/t6_hit`` into the data macros' write data (-26.4 ps, 19 levels) and
``u_pipe/t0_data[5]`` to ``u_repl/victim_way[0]`` (-16.4 ps, 28 levels). The tree stage's
setup repair started from 2,388 failing endpoints at SS, the worst into the data macros'
``wd_in``; its hold repair found 12,148 endpoints below the 10 ps margin and stopped at its
buffer bound.

The tree after its stage, estimated with the clock wires on M5 (``flow/clock_report.tcl``)::

    clock     corner group     count      min     mean      max     skew
    core_clk  slow   flops     17057    531.2    554.9    591.4     60.2
    core_clk  slow   gated     10848    531.2    551.9    575.5     44.3
    core_clk  slow   macros       32    483.6    495.5    503.1     19.5
    core_clk  slow   lead         32     51.7     59.4     71.3   macro lead over the flops' mean
    core_clk  fast   flops     17057    317.6    328.9    357.2     39.6
    core_clk  fast   gated     10848    317.6    328.3    340.5     22.9
    core_clk  fast   macros       32    281.7    289.0    298.3     16.6
    core_clk  fast   lead         32     30.6     39.8     47.1   macro lead over the flops' mean
    ring_clk  slow   flops       271    109.4    112.1    116.0      6.6
    ring_clk  fast   flops       271     61.7     64.4     67.4      5.7

Skew at the flops fell from 75.9 to 60.2 ps at SS and from 56.9 to 39.6 ps at FF against the
sixth pass, and the gated flops lie within 44.3 ps at SS. The balance moved 1,576 delay cells
ahead of 903 of the 1,021 gates above leaves.

Spreading before global routing
-------------------------------

The sixth pass's router left its last violations in one cluster of the miss buffer's compare
logic (x 30 to 60, y 220 to 240 um). Counting the nets whose global-route guides cross each
10 um square (``flow/guide_density.py`` on the sixth pass's ``route.guide``) shows why: those
six squares carried the most nets of the block on M1 to M4, 820 to 964 on M2 against a median
of 233 and a 90th percentile of 620, with 14 signal pins a square micron, while the global
router's own capacity model found no overflow there. The same squares have the highest RUDY
of the placement (62.6 to 66.4 um of wire a square micron against a 98th percentile of 49.7).

``flow/hooks/pin_spread.tcl`` (commit 46f5720) lowers the signal-pin density of such squares by
diffusion, before pin access, and the moved cells are legalised; only combinational cells move,
none on a clock net. Trials on a copy of the sixth pass's ``4_cts.odb``, each followed by a
global route of its own (6 threads; nets over a square on M2)::

    squares spread                      cells moved   (30..50, 220)   (30..50, 230)   worst elsewhere
    none (the pass)                     -             820-934         948-964         (150, 220) 911
    RUDY above 50, 17 squares           22,006        539-713         877-969         (120, 40) 1,063
    RUDY above 45 or 42                 29,490-39,865 (the south band flagged too; the 98th
                                                       percentile of RUDY rose; not routed)
    above 1.2 x 98th percentile (kept)  5,772         556-714         936-990         (150, 220) 913

The kept setting flags only the three squares at y 220 um on that database, where the nets on
M2 fell by a quarter to a third; the row above rose by 2 to 4%, and a limit that reached it
also moved cells along a channel to its end. Total demand rose by 0.6%.

On the seventh pass's own tree database the timing-driven placement has no square above the
limit in the north band: RUDY's 98th percentile is 45.0, and only one square of the south band
(150, 20 um; 56.5) was spread, with 6,556 cells moved by 0.57 um on average (77 s). The nets
over the miss buffer's squares at this pass's global route, from its ``route.guide``::

    square (um)      M1    M2    M3    M4
    (30, 220)       650   686   556   262
    (40, 220)       615   637   512   240
    (50, 220)       624   646   500   212
    (30, 230)       835   848   693   315
    (40, 230)       787   809   701   332
    (50, 230)       763   788   643   287
    block           median 247, 90th percentile 572, most 848 on M2

The cluster is still the most crowded spot of the block, at 88% of the sixth pass's count.

Global route
------------

.. image:: seventh-full-pass-grt.png

The stage ran as committed in 52 minutes: the spreading with legalisation (77 s), pin access
(558 s), global routing (205 s, no overflow: M2 27.5%, M3 31.8%, M4 24.2%, M5 14.9%, M6 41.3%,
M7 1.7%), the leaf balance on the routes (625 s), then ``flow/grt_repair.tcl`` in a session of
its own (26 minutes). The congestion report written after the balance's incremental route
holds two gcells of the south band one track over (x 174 to 176, y 16.5 um).

The balance on the routes::

    balance_leaves: before       core_clk  2641 leaves, mean arrival  491.1 to  620.5 ps at SS (global_routing)
    balance_leaves: before       core_clk  2641 leaves, mean arrival  285.6 to  368.7 ps at FF (global_routing)
    balance_leaves: after        core_clk  2641 leaves, mean arrival  557.2 to  609.5 ps at SS (global_routing)
    balance_leaves: after        core_clk  2641 leaves, mean arrival  337.8 to  365.6 ps at FF (global_routing)

The leaf means lie within 52.3 ps at SS and 27.8 ps at FF (the sixth pass: 47 and 48).

The repair session: ``repair_design`` mended 5 nets with 6 buffers. Setup repair started at
-107.1 ps at SS over 332 endpoints, the worst on a fill-buffer check gate's enable, and ended
at -6.2 ps with 4 endpoints below zero (TNS -14.8 ps) after 442 iterations (691 s). Hold
repair started on 12,072 endpoints below the 10 ps margin and stopped at its 2% bound after
2,559 buffers. At the end of the stage, with global-route parasitics::

    slack: slow setup WNS     -6.2 TNS      -14.8, hold WNS    -28.4 TNS   -15607.6 (ps)
    slack: fast setup WNS    173.1 TNS        0.0, hold WNS    -27.5 TNS   -28735.3 (ps)

Setup endpoints below zero at SS on ``5_1_grt.odb``, by start and end unit (a script run on the
database, as in the sixth pass)::

    u_pipe -> u_repl     1   worst -6.2   (u_repl/victim_way[0])
    u_wq -> u_data       2   worst -3.7
    u_fill -> u_fill     1   worst -0.9

The sixth pass's worst classes at this point, the gate enables (54 endpoints to -58.7 ps) and
``mc_wdata_ready`` into the write-data gate copies, are gone.

Hold endpoints below zero (no margin) on the same database::

    FF: 3,161 endpoints   scan inputs 2,093 (7 from ports); mesh first stage from ports 556;
                          macro pins 371 (u_data 205, u_tag 166); fill from mc_rdata 95;
                          pipeline from ha_req 44; miss buffer 2
    SS: 1,114 endpoints   mesh first stage from ports 535; scan inputs 489; pipeline 36;
                          macro pins 31; fill 23

Hold is left for the ECO stage on the routed block (``make -f flow/flow.mk eco``), which repairs
it with extracted parasitics to the flow's margin.

Scan hops across leaves (study)
-------------------------------

Scan hops are the largest class of hold misses at global route. Each hop is a direct QN to SI
connection, so a hop between flops of two different leaves fails hold at FF by the skew between
the leaves plus the derate on the clock paths that the two do not share. Counted on
``5_1_grt.odb`` (a script run on the database), 11,837 of the 17,312 hops join flops of
different leaf nets (2,628 leaves): ``flow/scan_stitch.tcl`` orders each band's flops by a
serpentine through their placed positions before the tree exists, and the tree's leaves do not
follow that serpentine.

The same bands reordered on the same positions (a script, not in the flow), with the hops
across leaves and the SI wire each order gives::

    order within each band                       hops across leaves   SI wire
    serpentine through the flops (the flow)      11,858               29.6 mm
    by original clock gate, then serpentine      5,740                155.7 mm
    by gate copy, then serpentine                5,469                70.4 mm
    by leaf net, then serpentine                 3,665                66.1 mm

An order by leaf, which only exists once the tree is built, would cut the hops across leaves to
less than a third, at about 36 mm more SI wire (the block's signal wire is about 1,300 mm);
ordering by the gates that placement knows spreads each gate's flops over its band and costs
five times the wire.

``flow/scan_stitch.tcl`` now takes an order, and the tree stage stitches the chains again by
leaf after the balance and before any repair (``flow/hooks/cts_post.tcl``), writing
``4_cts_scan_chains.txt``. Tried on two copies of this pass's ``4_cts.odb``, each stitched again
by the script (which takes out the 1,711 buffers that the tree stage's hold repair had put on
scan paths) and then timed with the flow's constraints and placement parasitics in a session of
its own::

                                        serpentine (placement)   by leaf
    hops between clock nets             11,838                   3,706
    SI wire between flops               29.9 mm                  66.3 mm
    scan inputs below zero hold, FF     3,119                    815
    scan inputs below zero hold, SS     1,506                    457
    all hold endpoints below zero, FF   5,224                    2,942
    worst scan input, FF                -98.3 ps                 -106.1 ps

The call as the tree stage makes it, in a session with the design loaded, was run once on a
further copy and walked all 16 chains. The change has not yet run in a full pass.

Hold repaired further at global route (study)
---------------------------------------------

The repair at global route stops at its 2% bound. To see what a full repair there would take,
a copy of this pass's ``5_1_grt.odb`` was given a further hold repair with a 6% bound, in a
session of its own on one thread (the flow's constraints, global-route parasitics, the flow's
10 ps margin), followed by an incremental global route::

    endpoints below the margin at its start     11,294 (worst -28.4 ps at FF, TNS -28.7 ns)
    hold buffers                                7,823 (area +2.1%), stopped at the 6% bound
    time                                        2 h 3 min
    after it, FF                                hold WNS -5.2 ps, TNS -23.1 ps
    after it, SS                                hold WNS +6.8 ps; setup WNS -6.2 ps as before

The worst left are a few scan inputs of the miss buffer (-4.7 ps) that the repair would not
buffer further. The repair's log shows the worst and total slack below zero unchanged from its
3,449th buffer on (-4.7 ps, -26.6 ps), so more than half of the buffers went to endpoints
between zero and the margin. A repair of
that size ahead of the router is not taken into the flow; the chains stitched by leaf in the
tree stage (above) remove most scan-hop misses at their cause, and the ECO stage repairs what is
left on the routed block.

Detailed route
--------------

The router ran as committed, in one call without a cap on 14 threads, beside the studies above
(one thread each) and, from its third iteration on, CI's run under ``nice``. Violations after
each iteration::

    iteration      0        1        2       3     4    5    6    7    8 to 63
    this pass      52,303   11,409   9,746   674   82   27   21   21   8
    sixth pass     62,496   18,348   17,122  3,622 1,794 1,259 965 834 635, 517 (stopped)

Iterations 0 to 3 took about 33, 40, 20 and 17 minutes, the rest a minute or less each; the
router ended its 64 iterations after 2 h 31 min (9,446 s) with 8 violations, total wire
1,529,623 um and 1,298,421 vias, and the fill and ``5_route.odb`` followed. The miss buffer's
cluster, which held the sixth pass's last violations, holds none.

``flow/route_violations.py`` on ``5_route.odb`` and the router's report: all 8 are M4 metal
spacing, one on each outer edge of the four columns of data macros, at y 133.68 to 133.73 um,
the line where a column's upper and lower macros abut; each is between the lower macro and the
route of its bank's ``macro_word[0]`` to the macro pin at that corner. The router held them
from its eighth iteration to its last, so they come from the floorplan's abutment of the two
macros, not from congestion. A few tracks between the two macros of a column, or an M4
blockage at those corners, is the fix to try; the pass keeps them as they are.

The tree on the routed block
----------------------------

``flow/clock_report.tcl`` on ``5_route.odb`` with its extraction (the route stage's own
report)::

    clock     corner group     count      min     mean      max     skew
    core_clk  slow   flops     17057    488.7    527.0    551.5     62.8
    core_clk  slow   gated     10848    496.3    526.2    551.5     55.2
    core_clk  slow   macros       32    524.7    540.6    552.9     28.2
    core_clk  slow   lead         32    -25.9    -13.6      2.3   macro lead over the flops' mean
    core_clk  fast   flops     17057    292.5    304.9    323.4     30.9
    core_clk  fast   gated     10848    293.7    304.8    321.4     27.7
    core_clk  fast   macros       32    296.7    307.7    314.3     17.6
    core_clk  fast   lead         32     -9.4     -2.8      8.2   macro lead over the flops' mean
    ring_clk  slow   flops       271     96.0     99.2    101.7      5.7
    ring_clk  fast   flops       271     52.7     55.5     57.7      5.0

Skew at the flops is 62.8 ps at SS and 30.9 ps at FF (the second pass's routed block: 180 and
147 ps), against the specification's 30 to 40 ps. The macros' lead is lost: they are clocked
13.6 ps after the flops' mean at SS on average (from 25.9 ps after to 2.3 ps before), where the
tree stage's estimate put them 51.7 to 71.3 ps ahead. The flops' mean fell by 28 ps from the
tree stage's estimate and the macros' rose by 45 ps, so the macro clock nets take far more on
the routes than either estimate gave them, and the balance on the global routes moves only the
leaves. The macros' lead has to be set again on the global routes, or the macro clock nets
estimated as they are routed; neither is done yet. Timing of the routed block with its
extraction has not been run.

Final stage
-----------

``make`` with the flow of 38570e7 would stitch the chains again and rebuild the tree, global
route and route of this pass, so the final stage's two steps were run on ``5_route.odb``
directly (ORFS ``do-finish`` and ``do-gds``, in 11 minutes). ``flow/gds_layers.py`` on its
``6_final.gds``: 41 layers, none above M7.

.. image:: seventh-full-pass-routed.png

The routed block (the final stage's routing picture at half size); the eight crosses on the
columns' middle line are the router's 8 violations.

Sign-off's ``ir`` check alone on ``6_final.odb`` (``signoff run --only ir``, 1,006 s; static,
supplies ideal at the 29 M7 pin shapes of each net)::

    drop/VDD    pass   2.2109 % (at most 2.5), 15.5 mV at u_tag/gen_macro[5].u_ram (197.21, 238.08)
    drop/VSS    pass   2.1363 % (at most 2.5), 15 mV at u_tag/gen_macro[5].u_ram (197.21, 238.08)
    pending/*   fail   nothing fails under the pending row dirslice:ir: remove the row

The grid of a79cd90 meets the IR limit on a routed block; the pending row was removed, and the
check run again on the same database then passed (``PASS ir 2 of 2 items passed``, 1,126 s).

Sign-off on the routed block
----------------------------

The next session ran sign-off's layout, timing and logic checks on a copy of this block's
``6_final.odb``, ``6_final.gds`` and ``1_2_yosys.v``, in a checkout of b710813 of its own
(``signoff run signoff/dirslice.toml --only placement,macros,grid,routing,antenna,drc,lvs,
corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,equiv,structure,crossings
-j 6``, 2 h 18 min, the timing audits the longest, the routing check 67 minutes). Verdict
SIGNOFF FAIL, not signed off::

    PASS  placement, macros, grid, structure, equiv, crossings, corners, parasitics,
          sdc, constrained, exceptions
    N/A   antenna      the kit has no antenna rules
    FAIL  lvs          every item passes (0 shorts, 0 of 117,731 nets open, 3,601 ports
                       labelled); fails only because the pending row dirslice:lvs is left
    FAIL  drc          the deck finds nothing in its 173 of 864 windows, and the GDS holds
                       every wire and cell of the database; fails only on the pending row
    FAIL  clocks       every item passes; fails only on the pending row dirslice:clocks
    OPEN  routing      rules/Metal_Spacing/M4: the router's 8, at the columns' abutment
    OPEN  slack        below
    OPEN  electrical   slew 0.327 ns on 1 pin at SS and up to 0.321 ns on 5 at FF (limit
                       0.32), all in the miss buffer; capacitance met at every corner;
                       7 scan_out ports driven with no buffer

Slack by mode and corner (ns; the shift mode's setup and the output hold pass everywhere)::

    func SS   setup -0.0388 (178 of 39,038 endpoints, 2.409 ns in all; u_fill install_pointer[0]
              to gen_buffer[1].gen_word[0].check_value[7]), output setup -0.0114 (23 of 1,802,
              u_mcif drain_pick to mc_wdata[492]), hold -0.0295 (968, scan inputs)
    func TT   setup +0.0890, hold -0.0312 (1,850; u_wq write words to the data macros' wd_in)
    func FF   setup +0.1468, hold -0.0346 (3,198; u_tag mask to the tag macros' wmask_in)
    shift     hold as func at each corner; setup +0.94 ns at SS

The clock check's figures: latency 0.490 ns at SS, skew at the flops 58.4 ps, port registers
within 35.2 ps of the mean at SS (limit 55.6 ps; 0 of 5,562 over), 17.6 ps at TT and 14.9 ps at
FF, clock slew 32.9 ps (limit 60). The pending rows dirslice:lvs, dirslice:drc and
dirslice:clocks were removed at sign-off's request; the rows for routing, slack and electrical
were written again with these figures. The hold misses sit where the macros' lead was lost
(their pins clocked after the flops) and on scan inputs between leaves (the chains of this
pass were stitched in the placement's serpentine order).

The same copy's hand-off views (``make views views-check`` in that checkout, 14 minutes to
build): the LEF check passes; each Liberty model equals the flat timing's setup and hold at the
inputs within 0.003 ps and its insertion delay exactly, but its earliest clock-to-output is later
than the flat timing's at every corner (by up to 350 ps at SS, 290 at TT and 257 at FF, on the
mc_wdata outputs; 3,602, 3,517 and 1,034 ports beyond the 22.2 ps tolerance), and at SS the
latest clock-to-output of 6 scan_out ports is up to 31.3 ps later; ``views-check`` fails.
