Second placement
================

The flow from synthesis through detailed placement with setup repair, on the RTL of commit
2ba11a9 (all four fill words checked in one cycle, tag write and victim fields registered), on
8 threads. The run started from an empty build folder and reached the end of global placement
in 10 minutes and the end of the resize step in 13 (the first placement took 22 minutes for
global placement alone). Its setup repair after legalisation was stopped after 20 minutes, at
-538 ps and still moving by a few ps a minute. A second placement with ``-max_iterations 400``
on the repair (synthesis and floorplan reused by their input hashes) followed the same course
and did not stop at 400, so it was stopped too at iteration 486 (-609 ps). No ``3_place.odb``
was written on this RTL, and the figures below are those of the resize step (``3_4``) and the
repair's own log.

Settings
--------

Compared with the first placement:

* ``scan_en`` is held at 0 in ``func.sdc`` by case analysis and at 1 in ``shift.sdc``.
* Global placement at a density of 0.45, without routability or timing-driven passes.
* Layer adjustment 0.10 on M6 and M7 (0.25 on M2 to M5), stored at the floorplan step.
* The floorplan step's setup repair is held off by a margin that every path meets.
* Setup repair after legalisation works on the worst tenth of the failing endpoints.

A first attempt at these settings with ``GPL_TIMING_DRIVEN = 1`` was stopped: the first
timing-driven pass ran ``repair_design`` inside global placement on one thread and had not
ended after 7 minutes::

    [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
    [INFO GPL-0101]    Iter: 243, overflow: 0.635, keep resizer changes at: 1, HPWL: 1002556694
    Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
            0 |     +0.0% |       0 |       0 |             0 |     74692

What the tools said
-------------------

::

    [INFO RSZ-0098] No setup violations found             (floorplan step, held off)
    [INFO GPL-1001] Global placement finished at iteration 388
    [INFO GPL-1004] Minimum Feasible Density        0.2800 (cell_area / free_area)
    Took 68 seconds: global_placement -density 0.45 ...
    [INFO RSZ-0038] Inserted 5381 buffers in 2350 nets.  (resize step, 3 minutes)
    [INFO RSZ-0034] Found 2348 slew violations.
       0* | ... | -1410.797 |  -433887.9 | -2203421.2 |   6908 | u_mb/live\[7\]$_SDFFE_PP0P_/D
     400* | ... |  -619.140 |  -286037.8 | -1001081.9 |   6908 | u_pipe/rsp_data\[4\]$_SDFF_PN0_/D
     960* | ... |  -538.285 |  -257754.1 |  -832659.9 |   6908 | u_mb/live\[7\]$_SDFFE_PP0P_/D
                                                       (setup repair, stopped after 20 minutes)

Run time by step
----------------

==========================================  ========
step                                        min:s
==========================================  ========
synthesis (canonicalize, Yosys, database)   4:03
floorplan, macros, taps, grid               2:23
I/O placement and global placement          2:47
resize (repair_design)                      3:03
detailed placement and setup repair         stopped at 20:30
whole run, with cell counts and scan swap   13:09 to ``3_4``
==========================================  ========

CI path
-------

``make -f flow/flow.mk flow-check`` from an empty build folder (synthesis, floorplan, global
placement, both modes' checks and ``check_floorplan.py``) took 12 min 40 s while the main run
shared the machine. Its shift check failed once, since OpenSTA passes no clock through a clock
gate whose test enable is held at 1, so 8,112 scan inputs behind the gates showed as
unconstrained. The check now counts those apart and fails on any other, and the second call
passed both modes in 3 min 43 s. ``signoff run --early`` on ``3_3_place_gp.odb`` passed lock,
placement (taps), exceptions, constrained and sdc in 263 s with 4 cores.

Congestion and utilisation
--------------------------

A global route of the globally placed cells (same layer adjustments, 2 overflow iterations)
left 2,411 gcells' worth of horizontal overflow and 54 vertical, against 10,488 and 94 on the
first placement. Note that the M6 and M7 adjustment changed as well. 97% of it lies over the
two centre tag macros and the centre bank columns, where M6 is the only horizontal layer.

==============  ========  ========  ======  ==========
region          rows um2  cell um2  util %  overflow H
==============  ========  ========  ======  ==========
north band          6974      1215    17.4          71
south band         14711      3809    25.9           1
west strip          5304      1216    22.9           0
east strip          5304      1029    19.4           0
channel 0           1624       407    25.1           0
channel 1           1624       639    39.4           0
channel 2           1624       652    40.1           0
channel 3           1624       272    16.8           0
gap 0/1             1960       649    33.1           0
gap 1/2             1960       842    43.0           0
gap 2/3             1960       741    37.8           0
macros, halos                                     2339
==============  ========  ========  ======  ==========

.. image:: second-placement.png

The centre channels and gaps now hold 33 to 43% and the strips about 20%. The remaining
overflow sits over the tag macros on both sides of the centre gap, where the request pipeline
fans out east and west to all eight tags over M6 alone. The rows under the tag row (2.16 um)
give no lower-metal way round. This is left to the floorplan: a wider row band under the tags,
or the tag pairs set further apart, would let those wires use M2 and M4.

Timing
------

The RTL of 2ba11a9 already misses by 703 ps at the floorplan with ideal wires
(``u_fill/install_pointer`` to a tag macro's ``wmask_in``). After the resize step the worst
path runs from ``u_fill/install_pointer`` through ``u_data``, ``u_fill``, ``u_tag`` and
``u_fill`` again to ``u_mb/live`` in 47 cells, of which about 500 ps are repeaters on long
wires between the units. The repair after legalisation starts at -1,411 ps where the first
placement, with timing-driven global placement, started at -730 ps on its own RTL. Part of
that difference is the missing timing-driven passes and the lower density, and part is the
new path. The two were not separated.

Estimated parasitics, ideal clocks, after the resize step (``place_timing.txt``):

======  ==========  ============  ==========
corner  setup WNS   setup TNS     hold WNS
======  ==========  ============  ==========
slow    -1,390.5    -2,210.7 ns   +11.4 ps
fast    -384.6      -18.9 ns      -0.0 ps
======  ==========  ============  ==========

Failing endpoints at SS by unit pair (worst first):

===================  =========  ========
start -> end         endpoints  worst ps
===================  =========  ========
u_fill -> u_mb              16   -1390.5
u_fill -> u_fill           213   -1295.3
u_fill -> u_pipe            18   -1084.4
u_fill -> u_tag           1073   -1013.5
u_mb -> u_mb               211    -998.7
u_mb -> u_tag                6    -828.5
u_mb -> u_pipe              15    -805.3
u_fill -> u_data          2208    -635.8
u_wbb -> (top)             513    -449.7
u_fill -> u_wq              16    -440.2
===================  =========  ========

Figures
-------

==============================  ===============================
synthesized cells               75,955 (SLVT 25.3%)
placed cells (no taps), 3_4     84,211 (SLVT 21.6%), 15,466 taps
core                            303.696 x 253.26 um (76,914 um2)
starting utilisation            45.84% (``2_1_floorplan.odb``)
utilisation after global place  46.18%
setup WNS at SS                 -1,390.5 ps after resize, -538 ps in repair
global-route overflow           2,411 H, 54 V (gcell sums)
==============================  ===============================

Cells by unit after synthesis and after the resize step:

==========  =========  ======
unit        synthesis  placed
==========  =========  ======
u_fill         15,567  15,579
u_mb           13,069  13,195
u_wq           10,759  10,774
u_tag           7,952   8,276
u_data          6,406   8,003
u_pipe          6,170   6,193
u_wbb           5,284   5,323
u_mesh          4,608   4,608
top level          61   6,484
others          6,079   5,776
==========  =========  ======

Not checked: global and detailed routing, the clock tree, hold after the tree and the shift
mode's hold, since the flow times the functional mode only.
