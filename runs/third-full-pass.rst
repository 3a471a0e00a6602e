Third full pass
===============

The frozen RTL (6b08b3d) went through the flow again from the floorplan, with the changes that
the second pass's sign-off run called for (commits a79cd90 to a24801f):

- cell padding for routability: 2 sites on each side in global placement and 1 in every
  legalisation (``flow/settings/place.mk``);
- ``repair_design`` on the built tree, after the clock gate copies (``flow/hooks/cts_post.tcl``);
- the M7 straps at 10.8 um instead of 21.6, and the tag macros' M5 stripes at 1.08 um
  instead of 2.16 (``flow/pdn.tcl``);
- detailed routing in two calls of one session: four iterations, the result kept, then up to
  five more when at most 6,000 violations are left (``flow/hooks/route_more.tcl``).

Synthesis was not run again: its inputs had not changed, and the build folder of the second
pass was still there. The floorplan to global route ran with the flow of a79cd90, detailed
routing with that of a24801f. The stages ran on 8 threads, detailed routing on 14, beside the sign-off
runs of the second pass's database (runs/second-full-pass.rst) and one CI run.

Why these changes
-----------------

Routing. The router's 14,657 violations after the second pass's three iterations were binned
by 10 um square and by floorplan region (a script of this session, not committed). 5,386 lay in
the west strip, almost all in a 30 x 50 um part of it (x 10 to 40 um, y 160 to 215 um), and
4,252 in the south band. Their nets were the miss buffer's own (``u_mb``) in the west and the
fill unit's (``u_fill``) in the south. The west part held 4,572 cells of ``u_mb``: 682 scan
flops, 675 XOR2, 612 OA33, 285 AND4 and the like, cells of many pins, at 40 to 55% cell
utilisation in each 10 um square. The violations were end-of-line keep-outs, spacing and
shorts on M2 and M3, which is pin access in crowded rows rather than a lack of tracks: global
routing had used 28% of M2 and 34% of M3. Padding spreads the pins.

Power. The second pass's drop of 4.59% (VDD) was worst at the tag macros' own pins, while the
rows beside tag macro 1 read about 1.4%. Tag macros 0, 1, 4 and 5, which no M7 strap crossed,
were the worst. To choose the change, the grid was taken off the second pass's routed database
and built again with a changed ``flow/pdn.tcl``, and sign-off's own drop analysis script (the
``ir`` check's, from its run folder, with the same workload power and M7 pins as sources) was
run on it. This is a trial, not a sign-off figure::

    grid                                            VDD drop   worst at
    as built (M7 at 21.6 um)                         4.59 %     tag macro 1 (as sign-off)
    M7 at 10.8 um                                    2.58 %     tag macros 5 and 6
    M7 at 10.8 um, tag M5 stripes at 1.08 um         2.20 %     tag macro 5; rows at 2.16%
    the same with M5-to-M7 vias over the tags        not connected (PSM-0069), dropped

Electrical. The gate copies' enable and test-enable nets were never buffered after the copies
were made (runs/second-full-pass.rst).

ECO trial on the second pass's routed database
----------------------------------------------

A script for an ECO stage (extraction, repair, legalisation of the changed cells, incremental
global route, detailed route) was tried on the second pass's final database with its fill
removed, on 4 threads. It was not committed, because its detailed route failed:

- Parasitics extracted with the platform's OpenRCX rules and read for each corner gave the
  same timing as sign-off, to the digit: setup -442.7 ps and TNS -227.9 ns at SS, hold -89.6
  ps at FF.
- ``repair_design`` mended 444 slew and 37 capacitance misses with 641 buffers. Setup repair
  then took the worst slack to -154 ps (1,604 endpoints, TNS -63 ns, estimated), mostly by
  1,353 swaps to a faster threshold voltage.
- Hold repair at a 2% bound added 2,404 buffers and stopped with the worst hold slack
  unchanged (-75.9 ps at SS, on a scan input).
- A detailed route in that fresh session, after the wires of 6,327 changed nets were
  removed, counted 2,014,016 violations at 30% of its first iteration, after 23 minutes of pin
  access, and was stopped. The second call of the router therefore stays in the router's own
  session, as the flow's antenna loop does.

Two of the hold paths that sign-off reported at FF pass through leaf buffers of the tree
(``clkbuf_leaf_58_core_clk``, ``clkbuf_leaf_50_core_clk``) with about 125 ps of delay each,
where their siblings take 14 ps; their extracted nets carry 17 fF and 2.0 kohm. The cause is
not found.

Placement
---------

Global placement with 2 sites of padding on each side reached the density target of 0.45
(minimum feasible 0.41) in 88 s. Placement ended with 93,691 cells without taps (the second
pass: 92,906), SLVT 25.1%, and a setup WNS of -116.7 ps at SS (the second pass: -27.5 ps).
The setup repair after legalisation took 54 minutes, from -957 ps over 3,255 endpoints, with
4,876 cells resized (3,211 of them to a faster threshold voltage) and 239 buffers. The worst
groups after it::

    u_pipe -> u_pipe     74   -118.1  u_pipe/mb_t2_line[*] -> u_pipe/touch_valid
    u_fill -> u_fill    190   -117.6  u_fill/entry_index[*] -> u_fill/update_fetched[*]
    u_tag -> u_init      53    -99.6  u_tag/write_pipe_word[*] -> u_init/flush_tag[*]
    u_pipe -> u_tag      20    -98.8  u_pipe/mb_t2_line[*] -> u_tag/held_way[*]
    u_pipe -> u_data    923    -91.8  u_pipe/t6_location[*] -> data macros

Padding lengthened the wires between the units and cost about 90 ps of placed slack.

Clock tree
----------

``clone_gates.tcl`` copied 76 of 269 gates (665 copies; 548 in the second pass), and
``split_clock_nets.tcl`` added 66 buffers on 33 nets. ``repair_design`` on the built tree then
mended 86 slew and 16 capacitance misses with 285 buffers. Setup repair ended at -181.5 ps;
hold repair added 5,509 buffers within its bound. The stage took 68 minutes. With estimated
parasitics::

    slack: slow setup WNS   -181.5 TNS  -211629.6, hold WNS     -4.5 TNS       -4.5 (ps)
    slack: fast setup WNS     97.6 TNS        0.0, hold WNS    -23.7 TNS     -715.1 (ps)

``flow/clock_report.tcl`` on ``4_cts.odb`` (estimated, clock wires on M5)::

    clock     corner group     count      min     mean      max     skew
    core_clk  slow   flops     15652    422.0    477.5    516.1     94.1
    core_clk  slow   gated      9784    422.0    480.0    514.0     92.0
    core_clk  slow   macros       32    408.7    435.7    496.9     88.3
    core_clk  slow   lead         32    -19.4     41.8     68.8   macro lead over the flops' mean
    core_clk  fast   flops     15652    249.0    285.2    311.0     62.0
    ring_clk  slow   flops       271    106.1    109.2    112.2      6.1

The netlist after the tree holds 112,804 cells without taps (103,668 in the second pass),
SLVT 22.1%.

The worst hold endpoint stayed on one scan input through the whole repair:
``u_mb/issue_line[13]`` drives ``u_mb/gen_entry[22].line_value[3]/SI``. Read again on
``4_cts.odb`` with the platform's clock wire resistance, the capture flop, behind the entry's
gate copy, is clocked 108 ps after the launch flop at FF and 157 ps after it at SS; three hold
buffers of 12 ps each stand on the path and repair added no more. Scan hops from an ungated
flop of the miss buffer to a gated entry flop need about five.

Global route
------------

No overflow after 6 of the router's extra iterations (18 minutes)::

    Layer    Resource    Demand   Usage (%)
    M2        1547604    538358     34.79%
    M3        2014450    810910     40.25%
    M4        1555131    422425     27.16%
    M5        1910623    407670     21.34%
    M6        2170077   1033717     47.64%
    M7        2011648     95624      4.75%

Utilisation by region (``flow/region_util.py`` on ``5_1_grt.odb``)::

    region          util %   second pass
    north band        27.4   22.3
    south band        34.8   33.7
    west strip        33.7   24.8
    east strip        39.7   28.0
    channels 0 to 3   41.1 / 43.9 / 46.1 / 45.5   41.3 / 60.8 / 61.8 / 34.3
    gaps 0/1 to 2/3   44.0 / 40.0 / 43.5          59.3 / 49.5 / 50.5
    all               36.0   34.1

Timing with global-route parasitics::

    slack: slow setup WNS   -391.8 TNS  -578646.3, hold WNS    -43.9 TNS     -417.3 (ps)
    slack: fast setup WNS     55.3 TNS        0.0, hold WNS    -48.7 TNS    -3972.9 (ps)

Against the second pass (-329.0 ps, TNS -124.9 ns) setup is worse, hold better (-81.9 ps at FF).

Detailed route
--------------

The first call of the router, on 14 threads, against the second pass's three iterations::

    iteration   minutes   violations   second pass
    0             28        47,503       55,442
    1             36        12,081       16,263
    2             31         9,567       14,657
    3             14           766       not run

After iteration 2, by kind and layer::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
    Corner Spacing      30    297      0    978      0    486      0     72      0      6      0
    CutSpcTbl            0      0      0      0    145      0     98      0     47      0      3
    EOL                  0    720      0    164      0     56      0      9      0      3      0
    Metal Spacing        0    292      0    643      0    111      0     32      0      5      0
    Recheck             16    333      0    231      0     20      0      0      0      0      0
    Short                0    465      8    174      5     95      2     12      0      5      0
    eolKeepOut           0   3130      0    567      0    262      0     36      0      9      0

Padding cut the violations left after each of the first three iterations by a quarter to a
third, with the same kinds (end-of-line keep-outs on M2 a third of them). The fourth
iteration, which the second pass never ran, took 14 minutes and left 766, so the first call
ended after 111 minutes below the bound of 6,000 and ``route_more.tcl`` called the router
again. ``flow/route_violations.py`` on the kept result (``5_2_route_first.odb``)::

    region        violations   second pass, after three iterations
    north band          75         1,596
    south band         322         4,252
    west strip         264         5,386
    east strip           7           219
    channels 0-3    20 / 3 / 11 / 13   541 / 776 / 548 / 200
    gaps            10 / 13 / 15       550 / 245 / 157
    elsewhere           13           187

    kind and layer: 303 M2 end-of-line keep-outs, 74 M2 shorts, 61 M2 end-of-line spacing,
    55 M2 corner spacing, 43 M2 spacing, 37 M3 keep-outs, ...

The most are still in the west strip at x 20 um, y 150 to 200 um (87 in one 10 um square at
29% cell utilisation), and in the south band among the fill unit's cells.

State at the session's end
--------------------------

The router's second call (up to five iterations, on 14 threads) spent 34 s on pin access, as
the first call's state was still in memory. Its first iteration took 24 minutes and raised the
count from 766 to 1,490 (606 M2 end-of-line keep-outs, 148 M2 shorts): a new call starts the
router's schedule again with its first, widest rip-up, which undoes part of what the fourth
iteration had reached. Its second iteration was running when the session closed. The next
setting is one call with more iterations (the fourth took 14 minutes), and the kept first
result is then not needed. A stop ends every run, so
this pass has no ``5_2_route.odb``, no final database and GDS, and no sign-off run; the route
stage has to run again in the next session. What it has shown:

- padding and a fourth iteration take detailed routing from 14,657 violations to 766, with no
  global-route overflow;
- padding costs setup: the same repair steps end 90 ps worse after placement and 60 ps worse at
  global route, with 4.6 times the TNS;
- ``repair_design`` after the gate copies mends their nets at the tree;
- the denser grid is a trial figure only (2.20%) until a routed block of this flow is judged.

Next: repair with extracted parasitics in the router's own session after the second call,
repair after global routing, less padding where timing binds (the paths from ``u_pipe`` to the
data macros and ``u_tag``), and the gated entry branches of the miss buffer for hold.
