Fourth full pass
================

The fourth pass ran on the frozen RTL (6b08b3d) with the flow of d092dc7 to 7f80567, from
placement on (synthesis and floorplan were kept from the third pass). It carries the fixes
found by reading the second and third passes:

- padding by master in every legalisation (XOR2, XNOR2 and the wide AND, OR and AND-OR
  cells), none in global placement;
- a placement wire estimate raised by a tenth, and setup repaired after placement to a margin
  of 50 ps (runs/wire-model.rst);
- the split-net step replaced by a balance of the tree's leaf nets with delay cells
  (runs/clock-tree-study.rst), at the tree on the placement estimate and again after global
  routing on the routes (``flow/hooks/grt_post.tcl``);
- repair after global routing, on the worst tenth of the failing endpoints and every hold miss;
- one call of the router, without an iteration cap.

The RTL changes of this session (write queue, fill wait bound, structural paths) are not in
this pass; they landed on main after it started.

Placement
---------

Global placement without padding took 5 minutes, the resize step 5, and legalisation with its
setup repair to the 50 ps margin 50 minutes (2,977 s). After placement, with the raised wire
estimate and ideal clocks (``3_7_report.log``)::

    corner  setup_wns    setup_tns   hold_wns     hold_tns
    slow       -162.3     -78001.2       11.3          0.0
    fast        147.9          0.0       -6.4       -116.6

The worst paths are the structural ones that the RTL changes address: ``u_fill/entry_index``
to ``update_fetched`` (-162 ps, 27 levels) and ``u_pipe/t5`` to ``t6_entry_value`` (-134 ps).
94,233 cells, SLVT 24.6%.

Clock tree
----------

``clone_gates.tcl`` made 554 copies of 57 gates. The leaf balance took the leaf nets from 416.5
to 549.9 ps at SS down to 509.1 to 548.1 ps, with 5,474 delay cells in chains, and 270 leaf
drivers kept a new size. The macro lead came out at 50.2 to 70.8 ps at SS, within the plan's 50
to 70 but for one pin. After repair (setup bounded at 300 iterations, hold at 5% of the
instances)::

    slack: slow setup WNS   -171.3 TNS  -157523.9, hold WNS    -37.3 TNS   -16370.9 (ps)
    slack: fast setup WNS    105.9 TNS        0.0, hold WNS    -73.6 TNS   -36113.8 (ps)

``flow/clock_report.tcl`` on ``4_cts.odb`` (estimated, clock wires on M5)::

    clock     corner group     count      min     mean      max     skew
    core_clk  slow   flops     15652    509.0    525.8    551.3     42.3
    core_clk  slow   macros       32    455.0    467.5    475.5     20.5
    core_clk  slow   lead         32     50.2     58.2     70.8   macro lead over the flops' mean
    core_clk  fast   flops     15652    310.6    328.1    379.9     69.3
    core_clk  fast   lead         32     29.2     37.2     45.9   macro lead over the flops' mean

The skew at SS fell from 94 ps (third pass) to 42 ps. At FF it is 69 ps, and hold repair stopped
at its bound with the mesh inputs ``u_mesh/ew_stage1[*]`` 74 ps short at FF. Their leaf
``clkbuf_leaf_250_core_clk_regs`` hangs 97 ps of wire away from its driver
``clkbuf_5_22__f_core_clk_regs``, which drives 15 leaves over 73 fF: the input slew at the leaf is
291 ps. Wire delay is the same at both corners while cell delay is not, so a leaf that the
balance sets right at SS is 100 ps after the mean at FF. This is the cause of the two leaf
buffers with about 125 ps at FF in the second pass. The split-net step cut exactly these wires,
and its removal let them back in. The flow now runs the split ahead of the balance, and the
balance weighs both corners (see Changes after this pass).

The netlist after the tree holds 111,036 cells without taps, SLVT 22.8%; 3,224 s in the tree's
repair hook. Utilisation by region after the tree (``flow/region_util.py``, picture
``fourth-full-pass-cts.png``)::

    region               x0       y0       x1       y1   rows um2   cells   cell um2  util %
    north band         2.16   219.84   312.34   260.82       9659   18512       2188    22.6
    south band         2.16     2.16   312.34    47.52      14070   33893       4970    35.3
    west strip         2.16    47.52    38.34   219.84       5862   12054       1598    27.3
    east strip       276.14    47.52   312.34   219.84       5862   12338       1771    30.2
    channel 1        118.51    49.68   132.52   217.68       1624    7395       1037    63.9
    channel 2        181.96    49.68   195.97   217.68       1624    7838       1082    66.6
    gap 0/1           85.79    49.68   101.79   217.68       1960    8357       1203    61.4

Without global padding the placer fills the channels between the bank columns to 64 to 67%,
while the strips stay near 30%.

Global route
------------

Global routing took 14 minutes and 12 of the router's extra iterations, and left no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1547293        459205           29.68%             0 /  0 /  0
    M3             2014450        702275           34.86%             0 /  0 /  0
    M4             1555131        395115           25.41%             0 /  0 /  0
    M5             1910623        421813           22.08%             0 /  0 /  0
    M6             2170077        928512           42.79%             0 /  0 /  0
    M7             2011648        112186            5.58%             0 /  0 /  0

Without global padding M2 and M3 carry less than in the third pass (35% and 40%), since the
placement is tighter and the wires shorter. ``repair_design`` on the global routes mended 154
slew and 11 capacitance misses with 302 buffers. Setup at SS with global-route parasitics was
-391.9 ps before repair (the third pass: -391.8 ps, with no repair after it), worst again into
``u_init/flush_tag``. Repair on the worst tenth took it to -41.4 ps, with 564 endpoints and
an endpoint TNS of -8.9 ns left, after 3,030 resized and 295 inserted cells in about an hour.
Hold repair after it started on 8,732 endpoints (-49.7 ps, the mesh inputs again) and was still
running at the stop; the second leaf balance on the routes (``grt_post.tcl``) and detailed
routing had not run.

Changes after this pass
-----------------------

- The split of wide tree nets is back ahead of the balance, and the balance weighs SS and FF
  (runs/clock-tree-study.rst).
- The flow's constraints come from one file, ``constraints/flow.sdc``.
- The floorplan keeps the frozen outline, so RTL changes after the freeze keep it.

Fifth pass: the new RTL
-----------------------

The RTL changes of this session (README, RTL freeze) were run through the same flow with the
changes above, from synthesis, in a build folder of its own
(``FLOW_BUILD`` set on make's command line, 4 threads), beside the fourth pass.

- Synthesis: 86,318 cells (83,856 for the frozen RTL), SLVT 26.8%; starting utilisation 46.66%
  in the frozen outline.
- Placement: 18 minutes for legalisation and repair (50 for the frozen RTL). Placed, ideal
  clocks, raised wire estimate::

      corner  setup_wns    setup_tns   hold_wns     hold_tns
      slow        -46.8      -8413.3       11.3          0.0
      fast        202.0          0.0       -8.6       -794.3

  The five structural paths of the third pass are gone from the worst list. The worst are now
  ``u_mb/pending_merge`` to ``u_fill/issued[*]`` (-46.8 ps, 14 levels), ``u_pipe/t7_retry``
  to the data macros' ``wd_in`` (-42.7 ps, 23 levels) and ``u_pipe/t3_read_location`` to the
  same pins (-40.7 ps, 21 levels).
- Tree: 632 gate copies of 67 gates, 52 split buffers on 29 nets. The balance took the leaf
  nets from 449.0 to 594.0 ps at SS and 267.4 to 378.1 ps at FF down to 508.8 to 583.9 and
  312.1 to 369.4 ps, with 4,333 delay cells. The late end is a few leaves on crowded nets of
  the upper tree, which the balance can only trim.

- After the tree's repair: setup -106.3 ps at SS (the fourth pass: -171.3 ps), hold -67.6 ps
  at FF, again on the mesh inputs ``u_mesh/ew_stage1[*]``, whose leaves at the west and east
  edges arrive about 60 ps after the flops' mean at FF. Hold repair stopped at its 5% bound.
  The tree stage took 37 minutes (56 for the frozen RTL).

ECO stage
---------

``flow/eco.tcl`` was tried on the second pass's final database (fill removed, hold repair at a 2%
bound, setup repair skipped to save time): 3,201 cells new or resized, the wires of 2,930 nets
removed, then incremental global routing and the router with ``-droute_end_iter 0``. The router
reached 10% of its first iteration with no violation and 20% with 1,936,024. The same router
call in a fresh session on the same database with no change counted 0 at 10% and 5,491 at 20%
(the second pass's own unconverged violations), so the explosion comes from the ECO's edits, not
from the fresh session. Not yet checked: whether the legalisation with every unchanged cell
locked left overlaps (the script runs no ``check_placement``), and whether the rerouted nets got
guides. The stage stays out of ``final``. The cause was found later: the extraction in the
router's session, not the edits (runs/eco-trial.rst).

What failed or was not run: no detailed route of either pass, so no sign-off run, no IR figure
of the new grid (sign-off's ir check needs routed nets, and refused the tree's database), and no
own scan, reset or views checks on these databases.
