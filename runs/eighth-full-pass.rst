Eighth full pass
================

The eighth pass runs the RTL of 21b20f0 (as the seventh) with the flow of e941e78 and 4e30e79:

- 12 M4 pitches (0.576 um) between the two data macros of each column, for the seventh pass's
  8 router violations at their abutment (design review C-15);
- the macro clock pins kept out of the leaf balance, their lead set again on the global routes
  by each macro buffer's own delay cells (``flow/hooks/macro_lead.tcl``), and a macro buffer
  hung inside a leaf's chain moved to the chain's source net before the balance rebuilds the
  chains (C-16);
- the chains stitched again by leaf in the tree stage (38570e7), and a buffer at each scan_out
  port that has none (C-17).

It ran with ``make -f flow/flow.mk route`` in the build folder under /var/cache that held the
seventh pass, from the floorplan (synthesis kept, its inputs unchanged), 8 threads to global
routing and 14 for the router. Beside it ran the seventh pass's sign-off, its views and trials
of the ECO stage (runs/seventh-full-pass.rst, runs/eco-trial.rst), so the stage times below are
longer than on a quiet machine. The global-route stage's first try stopped in the new lead step
on ``macro_clock_buffer_6``, which the tree stage had hung on a net inside a gate's chain of
delay cells and which the balance had left without a clock; the stage ran again from the tree
database after 4e30e79.

Floorplan to the tree
---------------------

::

                                      seventh pass             eighth pass
    upper and lower data macro        abut at y 133.68 um      133.68 and 49.104 um (0.576 apart)
    south band                        45.36 um                 44.78 um
    global placement                  27 min 45 s              37 min 8 s (timing-driven)
    resize after it                   1 min 22 s               2 min 21 s
    legalisation and setup repair     6 min 25 s               7 min 48 s
    placed cells                      94,975                   94,980
    SLVT share, placed                17.4%                    17.7%
    placed setup WNS at SS            -26.4 ps (TNS -0.5 ns)   -4.7 ps (TNS -8.1 ps)
    placed hold WNS at FF             -9.4 ps                  -9.4 ps
    tree stage                        36 min 1 s               47 min 20 s
    cells after the tree              110,378 (SLVT 16.0%)     109,876 (SLVT 16.7%)
    after the tree, setup at SS       -120.3 ps (TNS -70.7 ns) -50.8 ps (TNS -3.3 ns)
    after the tree, hold at FF        -51.5 ps                 -40.6 ps (-34.8 ps at SS)
    hold buffers of the tree stage    6,011 (5% bound)         5,988 (5% bound)

``flow/check_floorplan.py`` passes on the placed database with the gap (outline, macros in their
columns and orientations, halos blocked and free of rows, 3,599 ports on edge, layer and track,
nothing above M7); the starting utilisation reads 46.89%. The worst placed paths are
``u_pipe/t0_data[5]`` to ``u_repl/victim_way[0]`` (-4.7 ps, 30 levels) and ``u_fill/error_mode``
to the data macros' write data (-2.3 ps).

The chains stitched by leaf in the tree stage: 17,328 flops in 16 chains, 3,631 hops between
clock nets (10,168 in the placement's serpentine order), 66.5 mm between flops, 16 scan_out port
buffers added. The tree stage's setup repair started from 2,305 endpoints and ended at -47.7 ps
with 373; its hold repair found 5,353 endpoints within the 10 ps margin (worst -83.1 ps, the
mesh inputs ``u_mesh/we_stage1``) and stopped at its bound.

The tree after its stage, estimated with the clock wires on M5 (``flow/clock_report.tcl``)::

    clock     corner group     count      min     mean      max     skew
    core_clk  slow   flops     17057    520.9    546.7    576.0     55.2
    core_clk  slow   gated     10848    520.9    543.5    571.0     50.1
    core_clk  slow   macros       32    480.8    489.3    499.9     19.0
    core_clk  slow   lead         32     46.9     57.5     65.9   macro lead over the flops' mean
    core_clk  fast   flops     17057    315.0    324.8    347.8     32.7
    core_clk  fast   gated     10848    315.0    324.1    338.3     23.2
    core_clk  fast   macros       32    278.7    287.0    304.0     25.4
    core_clk  fast   lead         32     20.7     37.8     46.1   macro lead over the flops' mean
    ring_clk  slow   flops       271    110.0    111.9    114.9      4.9
    ring_clk  fast   flops       271     62.0     64.3     66.9      4.9

The balance moved 1,278 delay cells ahead of 914 of the 1,002 gates above leaves.

Global route
------------

.. image:: eighth-full-pass-grt.png

The stage's second try ran in 41 minutes to the end of the balance and the lead step, then the
repair session: the spreading with legalisation (88 s; one south-band square, (140, 20) um,
6,846 cells moved by 0.49 um on average), pin access (674 s), global routing (310 s, no
overflow: M2 28.7%, M3 32.6%, M4 24.8%, M5 15.6%, M6 41.3%, M7 1.6%), the balance and the lead
step (1,224 s). The congestion report written after the incremental route holds one gcell of the
south band one track over (x 118.6, y 16.0 um, the fill unit's nets), as in the seventh pass.

The balance on the routes::

    balance_leaves: before       core_clk  2567 leaves, mean arrival  529.4 to  594.9 ps at SS (global_routing)
    balance_leaves: before       core_clk  2567 leaves, mean arrival  320.5 to  358.2 ps at FF (global_routing)
    balance_leaves: after        core_clk  2567 leaves, mean arrival  557.5 to  602.4 ps at SS (global_routing)
    balance_leaves: after        core_clk  2567 leaves, mean arrival  337.8 to  366.6 ps at FF (global_routing)

The lead step, with the macro pins no longer among the leaves::

    grt_post: 1 macro clock taps moved off leaf chains to their source nets
    macro_lead: before 24 buffers, lead off by  -62.4 to  -10.2 ps at SS (late positive, target 60 ps)
    macro_lead: pass 0, 24 chains changed at 17.0 ps a cell
    macro_lead: pass 1, 11 chains changed at 20.2 ps a cell
    macro_lead: pass 2, 0 chains changed at 19.8 ps a cell
    macro_lead: after  24 buffers, lead off by   -9.1 to    9.1 ps at SS (late positive, target 60 ps)

After the balance the macros led the flops' mean by 70 to 122 ps; the step brought them to 51 to
69 ps on the global routes, inside the specification's 50 to 70 ps.

The repair session (``flow/grt_repair.tcl``): ``repair_design`` mended 11 slew misses with 11
buffers; setup repair started from 195 endpoints at -101.0 ps and ended with one at -0.2 ps
(``u_repl/victim_way[0]``); hold repair found 3,715 endpoints within the margin and stopped at
its 2% bound with 2,549 buffers. The stage's slack report::

    slack: slow setup WNS     -3.8 TNS       -4.3, hold WNS    -30.2 TNS   -13576.9 (ps)
    slack: fast setup WNS    129.0 TNS        0.0, hold WNS    -29.8 TNS   -15562.7 (ps)

Hold endpoints below zero on the global routes, by class (``find_timing_paths`` on a copy of
``5_1_grt.odb``; the seventh pass's in brackets)::

    class                          FF (seventh)    SS
    mesh inputs (we and ew)        532 (556)       532
    scan inputs                    236 (2,093)     50
    other inputs from ports        106 (139)       31
    data and tag macro pins        0 (371)         0
    miss buffer registers          8 (2)           0
    all                            882 (3,161)     613

The scan hops between leaves and the macro pins no longer fail hold at FF in numbers; the mesh
inputs behind late leaves are most of what is left for the ECO stage.

Detailed route
--------------

The router ran on 14 threads, one call without an iteration cap, beside the clean-checkout
CI run and an ECO trial on 6 threads, and ended with no violation after its ninth iteration, in
2 h 22 min 45 s. Violations after each iteration (the seventh pass's in brackets)::

    iteration 0    54,177 (52,303), 37 minutes
    iteration 1    12,154 (11,409)
    iteration 2    10,663 (9,746)
    iteration 3       782 (674)
    iteration 4        67 (82)
    iteration 5        10 (27)
    iteration 6         3 (21)
    iteration 7         3 (21)
    iteration 8         0 (8, then 8 to the 64th)

Wire 1,562,669 um and 1,322,815 vias (seventh pass: 1,529,623 um and 1,298,421). The gap between
each column's two data macros removed the seventh pass's last 8 violations, and nothing took
their place.

The routed tree with extraction (``flow/clock_report.tcl`` on ``5_route.odb``)::

    clock     corner group     count      min     mean      max     skew
    core_clk  slow   flops     17057    488.1    523.0    547.8     59.7
    core_clk  slow   gated     10848    488.1    522.5    545.3     57.2
    core_clk  slow   macros       32    454.3    466.8    477.9     23.7
    core_clk  slow   lead         32     45.1     56.2     68.8   macro lead over the flops' mean
    core_clk  fast   flops     17057    288.6    303.4    320.5     31.9
    core_clk  fast   gated     10848    292.7    303.3    315.8     23.1
    core_clk  fast   macros       32    259.6    269.3    284.2     24.6
    core_clk  fast   lead         32     19.2     34.1     43.8   macro lead over the flops' mean
    ring_clk  slow   flops       271     95.5     99.0    102.8      7.3
    ring_clk  fast   flops       271     52.1     55.1     58.1      6.0

The macros lead the flops' mean by 45.1 to 68.8 ps at SS on the routed block (the seventh pass:
-25.9 to 2.3 ps), most inside the specification's 50 to 70 ps, the earliest few 5 ps short of
it. Skew at the flops is 59.7 ps at SS and 31.9 ps at FF.

Final stage and own checks
--------------------------

``make -f flow/flow.mk final`` on the routed block: the GDS holds 41 layers, none above M7
(``flow/gds_layers.py``). The project's own checks on ``6_final.odb``:

- ``flow/check_floorplan.py``: 0 failed; 16 chains, 15 of 1,137 or 1,138 ``core_clk`` flops and
  chain 15 of 271 ``ring_clk`` flops;
- ``flow/check_vt.py``: SLVT 16.3% of 114,024 cells (limit 35%);
- ``make scan-sim``: passes, 17,328 flops shifted through every chain of the final netlist
  (418 s);
- ``make reset-sim``: passes.

Sign-off
--------

``signoff run signoff/dirslice.toml --only placement,macros,grid,routing,antenna,drc,lvs,ir,
corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,equiv,structure,crossings
-j 10`` on this pass's ``6_final.odb``, in its own output folder, 2 h 4 min. SIGNOFF FAIL, with
15 checks passed:

- pass: structure, placement, crossings, equiv, grid, macros, parasitics, corners, lvs (7 of 7
  items), ir (2 of 2: 2.21% on VDD, 2.14% on VSS), drc (3 of 3), exceptions, constrained,
  clocks (16 of 16) and sdc;
- routing: the check passed on the routed block and failed only on its pending row, which sign-off
  asks to remove; the row is removed;
- antenna: not applicable in this configuration;
- slack: setup WNS -31.0 ps at SS on 52 endpoints (TNS -0.449 ns), the worst from ``u_wq``'s
  ``write_location`` to a write-queue gate copy's enable; met at TT and FF, output setup met.
  Hold WNS -34.2 ps at SS (490 endpoints, scan inputs in the miss buffer), -28.1 ps at TT (651)
  and -28.1 ps at FF (804), the worst at FF on ``mesh_we_in[413]`` into ``u_mesh/we_stage1``;
- electrical: slew above 0.32 ns on 20 pins at SS (worst 0.379 ns, ``u_pipe/place33642/A``), 8
  at TT and 12 at FF (worst 0.330 ns, on the miss buffer's gate scan enables); capacitance met at
  every corner and every port buffered.

Not run on this block: lock, the function checks (bench, coverage, mutants), gatesim, size, rtl,
frozen, power, rebuilt, levels, goals, faults and record.

Against the seventh pass's sign-off: setup -31.0 ps (-38.8) on 52 endpoints (178); hold at FF
-28.1 ps (-34.6) on 804 endpoints (3,198); routing 0 (8); slew misses 20 pins at SS (1), and no
port without a buffer (7). The hold misses left are the ones the global-route repair's 2% bound
left (the mesh inputs) and scan inputs at SS, and the setup and slew misses lie on nets that
changed little from global route to the routes; all three are the ECO stage's work on the routed
block (runs/eco-trial.rst).
