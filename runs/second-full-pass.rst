Second full pass
================

The frozen RTL (6b08b3d) went through the whole flow again, from an empty build folder on a
new machine, with the clock tree changes of the first pass's study: clock gates copied per
flop group before the tree, and wide tree nets split after it. The flow is that of commit
3a3dc95, on 8 threads, with detailed routing on 14.

Stage times: synthesis to placement 58 min (as before), scan stitching 10 s, clock tree with
its repair 20 min, global route 22 min.

Placement
---------

Synthesis, floorplan and placement gave the same result as in the first pass, to the figure:
92,906 cells without taps (SLVT 24.9%), SS setup WNS -27.5 ps and TNS -0.518 ns, and 15,923
flops in 16 chains.

Clock tree
----------

``flow/hooks/clone_gates.tcl`` added 548 copies of 57 gates, and
``flow/hooks/split_clock_nets.tcl`` 58 buffers on 29 tree nets. ``flow/clock_report.tcl`` on
``4_cts.odb`` (estimated parasitics, clock wires on M5)::

    clock     corner group     count      min     mean      max     skew
    core_clk  slow   flops     15652    444.7    505.8    576.0    131.4
    core_clk  slow   macros       32    443.4    460.7    487.5     44.0
    core_clk  slow   lead         32     18.3     45.1     62.3   macro lead over the flops' mean
    core_clk  fast   flops     15652    270.0    303.3    341.6     71.6
    ring_clk  slow   flops       271    107.1    109.0    111.6      4.5

Against the first pass the mean insertion at SS fell from 530 to 506 ps and the skew at FF
from 122 to 72 ps. The data macros lead by 46.5 to 62.3 ps at SS. The tag macros lead by 18.3
to 52.3 ps: the delay cells of ``flow/hooks/macro_clocks.tcl`` can only add delay, and the
taps within its 50 um reach of the north band already arrive within 20 to 40 ps of the
flops' mean.

Repair after the tree::

    setup (300 iterations, worst 10%)   1,894 endpoints at the start, WNS -75.1 ps at the end
    hold (margin 10 ps, bound 5%)       8,723 endpoints, 5,691 buffers, stopped at the bound
    slack: slow setup WNS  -73.1 TNS -30551.7, hold WNS -65.3 TNS -24260.0 (ps)
    slack: fast setup WNS  109.0 TNS      0.0, hold WNS -54.8 TNS -30864.1 (ps)

The first try of this pass used the 8% bound of the first pass. Its hold repair stopped the
stage with RSZ-0060 at 9,101 buffers, with the TNS flat at -45 ns from 5,000 buffers on and
the worst endpoint the mesh input ``u_mesh/ew_stage1[20]`` at -91 ps. That path led to the
split of wide tree nets (runs/clock-tree-study.rst). The hook now stops at 5% and reports the
bound instead of ending the stage. In the first pass 10,926 buffers left -109.5 ps and
-80.8 ns at FF.

Cells after the tree: 103,668 without taps (SLVT 23.7%), against 92,906 placed. The tree,
the gate copies and the hold buffers make up the difference (``cts_cells_by_unit.txt``; that
table lists the buffers of each gated tree as a unit of its own, by their names).

Global route
------------

No repair after global routing (``SKIP_INCREMENTAL_REPAIR``), as in the first pass. Global
routing ended with no overflow::

    Layer    Resource    Demand   Usage (%)   Max H / Max V / Total Overflow
    M2        1547347    428083     27.67%        0 /  0 /  0
    M3        2014450    694208     34.46%        0 /  0 /  0
    M4        1555151    388056     24.95%        0 /  0 /  0
    M5        1917520    412777     21.53%        0 /  0 /  0
    M6        2170077    957535     44.12%        0 /  0 /  0
    M7        2131050    102291      4.80%        0 /  0 /  0

Utilisation by region on the routed database (``flow/region_util.py``)::

    region         rows um2   cells   cell um2  util %
    north band         9659   18157       2157    22.3
    south band        14070   31707       4739    33.7
    west strip         5862   11009       1453    24.8
    east strip         5862   11233       1640    28.0
    channels 0 to 3    1624 each               41.3 / 60.8 / 61.8 / 34.3
    gaps 0/1, 1/2, 2/3 1960 each               59.3 / 49.5 / 50.5
    all               47828  118457      16330    34.1

The picture of the cell density after global routing is ``second-full-pass.png``.

Timing with global-route parasitics::

    slack: slow setup WNS -329.0 TNS -124918.6, hold WNS -62.8 TNS -12370.5 (ps)
    slack: fast setup WNS  115.6 TNS       0.0, hold WNS -81.9 TNS -24552.4 (ps)
    u_tag/last_fill_word -> u_init/flush_tag[21]                 -329.0 at SS
    u_mb/gen_entry[11].victim_tag_value[11]/SI                   hold -81.9 at FF

The worst setup path runs from the tag array's fill register to the flush unit. With
estimated parasitics after the tree it is -83.5 ps, of which 114 ps is skew: its launch flop
is clocked at 593 ps and its capture flop at 478 ps. Global routing adds about 250 ps, on a
path with two cells that drive 12 and 23 fF.

Detailed route
--------------

The first iteration took 28 minutes on 14 threads (18 GB), while CI ran beside it, and left
55,442 violations, as many as in the first pass and of the same kinds::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Corner Spacing     209    921      0   5087      0   3030      0    489      0     17      0      8
    CutSpcTbl            0      0      0      0    482      0    558      0    238      0     38      0
    EOL                  0   2816      0    728      0    223      0     66      0     43      0      7
    Metal Spacing        0   1319      0   2673      0    811      0    514      0    124      0      9
    Recheck             43   4622      0   3172      0    931      0    402      0    146      0     34
    Short                0   4109    169   1178     31    654     54    508     12    577      0      4
    eolKeepOut           0  14547      0   2211      0   1112      0    312      0    183      0     21

The second iteration took 31 minutes and left 16,263. The third had about 14,300 left at 80%
after 22 minutes. At that rate the 30 iterations allowed would not end in the session, and an
interrupted router leaves no database, so the run was stopped and the route step started
again from the same global route with ``DETAILED_ROUTE_END_ITERATION`` at 2 and no antenna
round after it (commit 9d49d8a). The end iteration counts from 0, so the router ran three
iterations again. The GDS of this pass therefore carries the violations that three iterations
leave, and sign-off's routing, antenna and DRC checks judge them.

The restarted route step took 108 minutes (iterations of 22, 31 and 34 minutes, the first
without CI beside it) and left 14,657 violations, still mostly end-of-line keep-outs and
spacing on M2 and M3::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Corner Spacing      67    425      0   1408      0    760      0    111      0      8      0      1
    CutSpcTbl            0      0      0      0    282      0    142      0     57      0      7      0
    EOL                  0    919      0    319      0     92      0     32      0     13      0      0
    Metal Spacing        0    438      0   1126      0    186      0     50      0     14      0      1
    Recheck              9    368      0    277      0     30      0      0      0      0      0      0
    Short                0    767     37    373      6    226      6     39      1     33      0      1
    eolKeepOut           0   4281      0   1044      0    507      0    146      0     48      0      0

The clock report on the routed database, with extracted parasitics, gives a much shorter tree
than the estimate with clock wires on M5 (506 ps at SS)::

    clock     corner group     count      min     mean      max     skew
    core_clk  slow   flops     15652    231.2    282.2    348.6    117.5
    core_clk  slow   macros       32    234.1    252.7    273.6     39.5
    core_clk  slow   lead         32      8.6     29.5     48.1   macro lead over the flops' mean
    core_clk  fast   flops     15652    134.0    164.8    205.2     71.2
    core_clk  fast   lead         32      9.3     20.7     29.9   macro lead over the flops' mean
    ring_clk  slow   flops       271     79.2     80.0     80.6      1.5

Correction (session of 2026-12-21): the figures above are wrong. ``flow/clock_report.tcl``
extracted the parasitics but never read them into the timer, so the wires had no delay. With the
extraction written to a SPEF and read back (as the report now does), the same database gives::

    clock     corner group     count      min     mean      max     skew
    core_clk  slow   flops     15652    405.8    474.5    585.9    180.1
    core_clk  slow   gated      9784    421.7    481.3    585.9    164.2
    core_clk  slow   lead         32    -33.2     42.2     76.8   macro lead over the flops' mean
    core_clk  fast   flops     15652    231.2    280.2    378.2    147.0
    core_clk  fast   lead         32    -38.7     27.2     53.0   macro lead over the flops' mean
    ring_clk  slow   flops       271     97.7    100.0    104.2      6.6

The routed tree has 475 ps of insertion and 180 ps of skew at SS, against the plan's 300 and 30
to 40 ps, and the macros lead the flops' mean by -33 to 77 ps. The flops of one leaf net still
lie within 2 ps of each other (95th percentile), so the spread is between leaf nets
(runs/clock-tree-study.rst).

Finish and GDS
--------------

The finish stage took about 12 minutes (final report with extraction, then the GDS merge).
The layout picture of the routed block (``second-full-pass-routed.png``) marks the router's
violations: most sit in the south band under the memory controller's 1,077 pins, in the
channels and gaps between the bank columns, and in the north-west corner.

The project's GDS layer check failed on this first GDS, on the cells' own front-end layers
(wells, fins, active, poly and markers), which the reduced platform's layer map does not name.
It now fails only on the kit's layers V7, M8, V8, M9 and V9, and passes with 41 layers, none
above M7 (commit 78ad0ca). It fails on a copy with one M8 box.

Own checks on the final database
--------------------------------

- Scan shift simulation on ``6_final.v`` (``make scan-sim``, Icarus, 418 s): every one of the
  16 chains shifts its pattern through, 15,923 flops, ``SCAN PASS``.
- Four-state reset simulation (``make reset-sim``): ``RESET PASS``.
- ``flow/check_floorplan.py``: outline, starting utilisation (45.86%), macros, halos, 3,599
  ports on edge, layer and track, and no supply shape above M7 pass. Placed utilisation,
  taps and fill left out, is 50.28%. Every scan chain failed at first, because a chain flop
  that also drives a functional output port was taken to end its chain there. With only
  ``scan_out`` ports as chain ends all 16 chains trace to their own port (commit 8b43f5b),
  and a copy with one SI pin cut fails.
- ``flow/check_vt.py``: SLVT 23.7% of 103,668 cells, LVT 28.5%, RVT 47.7%.
- ``flow/clock_report.tcl`` on ``5_route.odb``: the figures above.

Sign-off
--------

``signoff run signoff/dirslice.toml -j 12 --record`` ran on the final database, netlist and
GDS, beside the own checks above (the steps of ``make signoff``, started by hand in parallel
to save time)::

    PASS  lock, design, bench, coverage, mutants, size, placement, structure, crossings,
          equiv, gatesim (24 of 24), grid, power, macros, parasitics, corners, rtl
    FAIL  lvs          606 shorts traced in the GDS
    FAIL  electrical   slew over 0.32 ns on 2,470 pins at SS, capacitance on 43 drivers
    FAIL  slack        setup -0.443 ns at SS, hold -0.090 ns at FF
    FAIL  ir           4.59% on VDD, 4.36% on VSS, at tag macro 1
    FAIL  drc          15 rules in the 173 windows drawn
    FAIL  routing      37 of 42 rule and layer items, from the router's unconverged result

Setup at SS with extracted parasitics::

    -0.4427 u_mb/pending_alloc -> u_mb/gen_entry[20].u_gate/u_icg_copy_11/ENA
    -0.3912 u_tag/last_clear -> u_init/flush_tag[1]
    -0.3839 u_mb/pending_alloc -> u_mb/count[60]
    2,507 of 36,007 endpoints miss, TNS -227.9 ns
    fill updater (DR-10): u_fill/entry_index[0] -> u_fill/update_fetched[8]   -0.0355

Hold at FF::

    -0.0896 u_mb/gen_entry[15].victim_tag_value[6] -> u_mb/gen_entry[11].victim_tag_value[11]/SI
    -0.0866 u_pipe/t3_way_tag[5] -> u_mb/gen_entry[1].victim_tag_value[16]/SI
    2,141 of 35,930 endpoints miss, TNS -31.5 ns

The worst setup paths and every slew and capacitance miss share one cause. The gate copies
take the gate's enable and test-enable nets as they are, so those nets gained up to 16 loads
each after placement's ``repair_design``, and the tree stage repairs timing but not design
rules. The worst slew is 2.37 ns on a copy's test enable, and the worst driver loads 150 fF
into copies' enables. The next pass runs ``repair_design`` after the copies. The flush path
is the one found at global route, and the fill updater of DR-10 misses by 35 ps.

The run had not ended when the session closed, 72 minutes after it started: the timing audit
behind the sdc, constrained and exceptions checks was still running, and antenna, clocks,
frozen, rebuilt, levels, goals, faults and record had not reported.

Full sign-off run, again
------------------------

In the next session the build folder was still there, so the final database, GDS and
synthesised netlist of this pass were copied aside (``build/snap3``) before the flow was run
again, and ``signoff run`` ran on them in full with ``-j 5 --record``, through a copy of
``signoff/dirslice.toml`` whose ``[files]`` name the copies. It took 101 minutes::

    PASS  lock, design, size, structure, bench, placement, crossings, coverage, equiv, grid,
          parasitics, corners, macros, power, rtl, gatesim, mutants, goals (18 checks)
    N/A   frozen (nothing frozen), rebuilt (no view listed), antenna (the kit has no antenna
          rules), levels (no hardened block), faults (none listed), record (written)
    OPEN  lvs, electrical, slack, ir, routing, drc: the figures above, to the digit
    ERROR sdc, exceptions, clocks, constrained: the timing audit had not finished after 60
          minutes, the default time-out

The verdict was SIGNOFF FAIL, on the four checks that timed out. The audit traces paths from
and to each port before and after the exceptions; at the time-out the functional mode's SS
audit had written 3,585 ports before the exceptions and 2,361 after them. The configuration
now sets ``patience = 3``, which triples every time-out (commit e1e0f67), and the four checks
were run again alone on the same copies (below). ``runs/signoff.csv`` holds this run's 57
figures, among them setup slack -0.442661 ns, hold slack -0.089638 ns, 182.6 mW, 15,993.6
um2 of cells and 1.716e6 um of signal wire.

The four timing checks with ``patience = 3``, alone (``--only sdc,constrained,exceptions,clocks
-j 4``, 94 minutes, the functional and shift audits side by side)::

    PASS  sdc          21 of 21 items
    PASS  constrained  19 of 19 items; core_rst_n and ring_rst_n are timed by set_max_delay
                       alone, with no port budget
    PASS  exceptions   3 of 3 items; 18 exceptions cover 308 endpoints
    FAIL  clocks       15 of 16 items: port skew at SS, 188 of 5,049 port registers clocked
                       more than 55.6 ps (5% of the period) from the registers' mean;
                       worst u_mesh/ew_out[254] at 377.7 ps against a mean of 440.8 ps

With these, every check of the block has been judged on this pass's database: 21 pass, six are
not applicable, and seven fail (slack, electrical, clocks, ir, routing, drc, lvs), each with a
row in ``signoff/pending``. The run also noted that the flow's own ``constraints/flow.sdc``
names ``constraints/shift.sdc``, which the functional mode does not list.
