Wire model before global routing
================================

Placement and the tree's repair time the design with ``estimate_parasitics
-placement``, which puts a Steiner tree of each net on the platform's signal wire
values (32.3 ohm and 0.173 fF a micron). Global routing builds other wires: detours,
layer changes with their vias, and routes round the macros. We compared the two on one
database, the third pass's ``5_1_grt.odb`` (flow a79cd90, tree built, global routes in
the database), with the SS Liberty alone and propagated clocks.

The worst path to each of 30,000 endpoints was taken with each estimate, and its data
path delay (arrival at the endpoint less the arrival at its start point) compared. The
paths are classed by the distance between their start and end cells, or by a macro at
either end.

::

    class                 paths   placement ps   global route ps   ratio   slack change ps
    local, under 20 um     9,346         38.0           39.6         1.042        -2.5
    20 to 60 um            2,186        351.3          359.8         1.024       -24.9
    60 to 120 um           5,524        410.5          422.0         1.028       -29.6
    over 120 um            6,198        475.0          484.9         1.021       -14.8
    into a macro           3,344        684.7          758.8         1.108       -83.9
    out of a macro            38        800.9         1059.1         1.322       -85.8
    from or to a port      3,836        132.1          190.8         1.444        -2.6

The slack change also holds the clock's own change between the two estimates.

Logic paths take 2 to 4% longer once routed globally. Wires carry about a third of their
delay, so the wires themselves are about a tenth slower than estimated. The flow now reads
``flow/parasitics.tcl`` in every stage: the platform's layer values, with the signal wire
estimate raised by a tenth (35.5 ohm and 0.191 fF a micron).

Paths at the macros differ by far more, and no single wire value covers them. The macros'
pins sit on M4 on one edge, and the estimate runs straight across the macro where the route
goes round it. Setup after placement is therefore repaired to a margin of 50 ps
(``DS_PLACE_SETUP_MARGIN``), about the mean loss of a macro path, which is also what the
balanced tree leaves as skew (runs/clock-tree-study.rst).

Not done: the comparison with the raised value on the same database (the database was
replaced by the fourth pass before it ran), and timing-driven global placement to its end.
The fourth pass's global route gives the check of the new value.
