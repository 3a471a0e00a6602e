First full pass
===============

The frozen RTL (6b08b3d) went through the whole flow for the first time: synthesis, the new
floorplan, placement with setup repair, scan stitching, the clock tree with its repair,
global and detailed routing, fill and GDS. The flow is that of commit 7cd75a1, run on 8
threads from an empty build folder, with two differences noted below. The aim was to judge
every check, however dirty, so that closure starts from facts.

Stage times: synthesis 5.2 min, floorplan 4 min, global placement 2.7 min, resize 5.6 min,
detailed placement with setup repair 39 min, scan stitching 10 s, clock tree with repair
49 min, global route 26 min.

Placement
---------

With the scan enable buffered and the new floorplan, placed setup at SS is within the stage's
goal (-56 ps)::

    corner  setup_wns    setup_tns   hold_wns     hold_tns
    slow        -27.5       -518.2       11.1          0.0
    fast        162.4          0.0       -6.9       -174.5
    u_fill/entry_index[1] -> u_fill/update_fetched[12]     -27.5
    u_pipe/t0_data[5] -> u_repl/victim_way[0]              -14.3

Placed cells without taps: 92,922 (SLVT 24.9%); starting utilisation 45.86% in a core of
310.176 x 258.660 um.

Scan chains
-----------

``flow/scan_stitch.tcl`` put 15,923 flops into 16 chains in 10 s: chains 0 to 14 hold 1,043 or
1,044 ``core_clk`` flops each and chain 15 the 271 ``ring_clk`` flops, with 29.3 mm of wire
between flops. The 77 synchroniser pairs stay together, so no chain ends on a first stage.

Clock tree
----------

``flow/clock_report.tcl`` on ``4_cts.odb`` (estimated parasitics, clock wires on M5)::

    clock     corner group     count      min     mean      max     skew
    core_clk  slow   flops     15652    458.6    530.1    615.1    156.5
    core_clk  slow   gated      9784    458.6    514.4    569.1    110.5
    core_clk  slow   macros       32    460.5    495.1    551.0     90.5
    core_clk  slow   lead         32    -20.9     35.0     69.5   macro lead over the flops' mean
    core_clk  fast   flops     15652    287.8    337.1    409.7    122.0
    ring_clk  slow   flops       271    107.1    109.1    111.9      4.8

The 16 data macros lead the flops' mean by 47.5 to 69.5 ps, as planned. The 8 tag macros lead
by -20.9 to 48.1 ps, because their lead buffers hang on tree nets that arrive late in the north
band. Insertion (530 ps) and skew at the flops (157 ps) are far from the plan's 300 and 30 to
40 ps. The mesh flops at the west and east edges are among the latest.

Repair after the tree::

    setup (capped at 300 iterations, worst 10%)   -163.8 -> -116.9 ps, 2,012 -> 1,662 endpoints
    hold (margin 10 ps)                           9,745 endpoints, 10,926 buffers in 28 min,
                                                  WNS stuck at -112.5 ps, TNS -81.8 ns
    slack: slow setup WNS -116.9 TNS -71018.3, hold WNS -112.2 TNS -70998.9 (ps)
    slack: fast setup WNS  110.8 TNS      0.0, hold WNS -109.5 TNS -80824.8 (ps)

The hook ran hold repair with ``-max_iterations 3000``, which ``repair_timing`` does not apply
to hold, so it ran for 9,740 iterations. The committed hook now bounds it by buffers (8%).
The remaining hold misses lie on scan inputs (SI) and mesh inputs of flops whose clocks arrive
late. Mending them needs more delay at FF than the setup side of the same paths allows at SS,
which points at the tree, not at repair.

Global route
------------

No repair after global routing in this pass (``SKIP_INCREMENTAL_REPAIR``), because repair
could not mend the hold misses. Global routing ended with no overflow after 10 extra
iterations (13 minutes)::

    Layer    Resource    Demand   Usage (%)   Max H / Max V / Total Overflow
    M2        1548165    436501     28.19%        0 /  0 /  0
    M3        2014450    705862     35.04%        0 /  0 /  0
    M4        1555151    398355     25.62%        0 /  0 /  0
    M5        1917520    426649     22.25%        0 /  0 /  0
    M6        2170077    956983     44.10%        0 /  0 /  0
    M7        2131050    115630      5.43%        0 /  0 /  0

Utilisation by region on the routed database (``flow/region_util.py``)::

    region         rows um2   cells   cell um2  util %
    north band         9659   18203       2148    22.2
    south band        14070   33601       4820    34.3
    west strip         5862   10873       1379    23.5
    east strip         5862   12030       1691    28.8
    channels 0 to 3    1624 each               40.4 / 59.8 / 61.1 / 33.9
    gaps 0/1, 1/2, 2/3 1960 each               57.1 / 51.5 / 49.7
    all               47828  122065      16310    34.1

Timing with global-route parasitics::

    slack: slow setup WNS -405.0 TNS -269649.3, hold WNS -147.6 TNS -73687.2 (ps)
    slack: fast setup WNS  100.3 TNS       0.0, hold WNS -154.3 TNS -93820.4 (ps)
    u_pipe -> u_repl/victim_way[1]     -405.0  (T1 victim walk)
    u_init -> u_init/flush_tag[1]      -391.8
    u_mb/gen_entry[8].victim_tag_value[26]/SI   hold -154.3 at FF

The picture (``first-full-pass.png``) shows the cell density after global routing.

Detailed route
--------------

The route step of ``flow/flow.mk`` called ORFS's ``do-route``, which starts with a second
global route; the step now calls the detailed route, fill and route database steps alone.
While that was changed the build's tree results were removed by an input hash that had
changed with a comment, so global routing ran again on a copy of the same tree database
(``4_cts.odb`` of 09:30), with the same result: no overflow after 10 extra iterations in 13
minutes. Detailed routing started on it at 10:53.

Its first pass took 42 minutes on 8 threads (17 GB) and left 54,835 violations, most of them
end-of-line keep-outs, spacing and shorts on M2 and M3::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Corner Spacing     215    943      0   5029      0   2827      0    524      0     59      0     22
    EOL                  0   2873      0    647      0    222      0     86      0    102      0     12
    Metal Spacing        0   1170      0   1960      0    737      0    528      0    333      0     21
    Short                0   3954    164    959     21    556     86    542     25    854      2     10
    eolKeepOut           0  14529      0   2104      0   1074      0    396      0    459      0     36

The session ended during the later passes, so this pass has no routed database, no GDS, and
no full sign-off run. What was judged on the globally routed database with
``signoff run --only`` (a copy of the configuration pointing at ``5_1_grt.odb``)::

    PASS  placement    4 of 4 items
    PASS  size         2 of 2 items
    PASS  macros       11 of 11 items
    FAIL  grid         pins: 21932 supply pins are on no net of their kind
    ERROR structure, crossings: the netlist reader refused a net and a cell of one name
          (macro_clock_buffer_10_delay_0)
    ERROR sdc, constrained, exceptions: extraction found no routed net (expected before routing)

The grid and name faults are mended for the next pass: the finish stage applies the stored
supply connections again and renames the 36 nets before the final database is written
(``flow/hooks/final_pre.tcl``), and the macro clock hook now names its nets apart from its
cells. The hook was applied to a copy of the globally routed database and judged again::

    PASS  structure    7 of 7 items (scan ports stitched: no constant output or unread input
                       but the 11 listed address bits)
    PASS  crossings    6 of 6 items
    PASS  grid         7 of 7 items

What the next pass needs
------------------------

- The tree: copy the clock gates per flop group and fix the south-east branch
  (runs/clock-tree-study.rst), then repair setup and hold again. The hold misses on scan and
  mesh inputs should go with the late branch.
- Detailed routing: the first pass's M2 and M3 violations point at pin access and local
  density in the channels and gaps (40 to 61% used after the hold buffers). The 10,926 hold
  buffers of this pass are mostly on paths that the tree change should mend.
- Then fill, GDS, and ``make signoff`` in full, with the misses listed by class.
