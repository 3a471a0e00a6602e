Fifth full pass
===============

The fifth pass runs the RTL of 7c704c5 (README, RTL freeze) through the flow of 7c704c5 up to
the tree, in the build folder that the checkout's ``build/flow`` now points to. Synthesis,
placement and the tree are described in runs/fourth-full-pass.rst (section Fifth pass). In
short: 86,318 cells synthesized, placed WNS -46.8 ps at SS, after the tree and its repair -106.3
ps at SS and a hold WNS of -67.6 ps at FF on the mesh inputs, with hold repair stopped at its 5%
bound (6,137 buffers) and 113,033 cells.

Global route, first attempt
---------------------------

The stage ran with the stock repair ahead of the hook (``SKIP_INCREMENTAL_REPAIR`` 0). Pin
access took 6 minutes, global routing 5 minutes and seven of the router's extra iterations, and
left no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1542598        472332           30.62%             0 /  0 /  0
    M3             2014450        704685           34.98%             0 /  0 /  0
    M4             1555131        403911           25.97%             0 /  0 /  0
    M5             1910623        372588           19.50%             0 /  0 /  0
    M6             2170077        938781           43.26%             0 /  0 /  0
    M7             2011648         88713            4.41%             0 /  0 /  0

``repair_design`` mended 57 slew misses with 98 buffers. Setup at SS with global-route
parasitics started at -129.9 ps over 1,303 endpoints (the frozen RTL's fourth pass: -391.9 ps),
and the repair on the worst tenth took it to -40.8 ps with 154 endpoints left (endpoint TNS -1.0
ns), worst into the enable of a memory-controller gate copy, in about 20 minutes. Hold repair
then started on 8,645 endpoints (-73.2 ps with the 10 ps margin, TNS -31.1 ns, the mesh inputs
first). It took the TNS to -2.14 ns with 5,005 buffers in about 75 minutes, and then held it
there for 300 iterations while adding 300 more buffers, with the worst endpoint, the scan input
of ``u_mesh/we_out[5]``, at -31.8 ps throughout. The run was stopped, since it was not
converging and its repair has no bound.

That endpoint is a shift hop from ``u_mcif/mc_wdata[505]``, clocked at 279 ps at FF through a gate
copy of the memory controller's write data, to a mesh register in the south-east corner clocked
at 370 ps (runs/clock-tree-study.rst).

Global route, second attempt
----------------------------

The stock repair was skipped (``SKIP_INCREMENTAL_REPAIR`` 1, flow 9038622), and the hook ran
``repair_design`` with the tree's nets kept out (the same 57 slew misses and 98 buffers), then the
leaf balance on the global routes, then the repair. On the routes the leaf nets spread far more
than on the placement estimate that the tree stage had balanced::

    balance_leaves: before       core_clk  2317 leaves, mean arrival  481.9 to  597.6 ps at SS (global_routing)
    balance_leaves: before       core_clk  2317 leaves, mean arrival  275.6 to  379.4 ps at FF (global_routing)
    balance_leaves: after        core_clk  2317 leaves, mean arrival  550.5 to  597.3 ps at SS (global_routing)
    balance_leaves: after        core_clk  2317 leaves, mean arrival  330.5 to  379.0 ps at FF (global_routing)

The chains grew from 4,333 to 7,435 delay cells, and 416 leaf drivers kept a new size. Setup
repair then found 598 failing endpoints and stopped at once::

    [ERROR EST-0104] inconsistent parasitics state
    Error: global_route.tcl, 121 EST-0104

The balance edits the database directly (chains removed and rebuilt, drivers swapped) inside
the router's incremental sessions, after ``repair_design`` had run in the same session. A fresh
session on a database with guides (the second pass's final database) estimated from the
guides and repaired setup without the error. The stage now ends the hook after the balance,
and the repair runs in a session of its own (``flow/grt_repair.tcl``), which also reads the
flow's constraints again, so that the port budgets count from the mean arrival after the
balance.
