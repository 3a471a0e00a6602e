Ninth full pass
===============

The build machine was replaced between sessions, and the eighth pass's databases went with it.
The ninth pass builds the same RTL (21b20f0) with the same flow from an empty build folder
(commit fcb41f6, whose flow up to the router is that of 4e30e79), and then runs the ECO stage
(flow 9b615e7) on its routed block, which the eighth pass never reached.

Rebuild
-------

Every stage up to the router gave the eighth pass's figures exactly, on a quiet machine with the
same thread counts (8, and 14 for the router):

========================  ==================================  ===========
stage                     figure, both passes                 wall time
========================  ==================================  ===========
synthesis                 87,446 cells                        1 min 36 s
placement                 setup -4.7 ps at SS, TNS -8.1 ps    19 min
clock tree                skew at the flops 55.2 ps at SS     19 min
global route and repair   setup -3.8 ps, hold -29.8 ps at FF  19 min
router, iteration 0       54,177 violations                   12 min
router, iteration 1       12,154 violations                   13 min
========================  ==================================  ===========

The eighth pass took 37 minutes for global placement alone and 2 h 23 min for the router, beside
other runs.

The router again ended with no violation after its ninth iteration (54,177, 12,154, 10,663, 782,
67, 10, 3, 3, 0), in 46 minutes, and the routed tree report equals the eighth pass's (flops
within 59.7 ps at SS and 31.9 ps at FF, macro lead 45.1 to 68.8 ps at SS).

ECO stage, first run
--------------------

``make -f flow/flow.mk eco`` (flow 9b615e7). The extraction of the routed block read setup
exactly as the eighth pass's sign-off did, and hold 4 to 6 ps worse::

    eco: routed  slow setup WNS    -31.0 TNS     -449.4, hold WNS    -38.5 TNS    -8072.2 (ps)
    eco: routed  fast setup WNS    158.2 TNS        0.0, hold WNS    -33.9 TNS   -13658.8 (ps)

The repair, with slew and capacitance 10% inside their limits, setup to 5 ps and hold to 3 ps
with the kit's delay cells: 26 slew misses mended with 30 buffers and 2 resized cells; 82 setup
endpoints repaired with 23 resized cells (18 of them threshold swaps) and 14 pin swaps; 1,271
hold endpoints repaired with 1,122 buffers, inside the 3% bound. On the parasitics of the routed
block, with the changed nets estimated::

    eco: repaired slow setup WNS      5.0 TNS        0.0, hold WNS      3.7 TNS        0.0 (ps)
    eco: repaired fast setup WNS    158.7 TNS        0.0, hold WNS      3.0 TNS        0.0 (ps)

1,175 cells were new or resized and 1,254 nets lost their wires. The router stopped one minute
into its first iteration with DRT-1231 on two pins, ``u_wbb/gen_slot[2].gen_word[0].word[94]``
(scan enable) and ``u_wq/gen_bank[2].gen_slot[3].word[101]`` (data input), neither with a new
or resized cell within 3 um. The stage's retry moved nothing, and its incremental global route
stopped with ODB-0269, naming the reports folder itself as the file for its markers, although
the call named a file.

ECO stage, second run
---------------------

The retry was changed to leave the global routes alone: the wires of every net on a cell within
2 um of each pin named are removed and the router runs again on the same global routes. The
repair was the same. The router stopped on the same two pins, then 179 nets lost their wires,
and the second call went through its first iteration (7,668 violations), but stopped in its
second (3,937 violations at that point) with DRT-1231 on a third pin,
``u_wq/gen_bank[3].gen_slot[3].word[26]`` (scan input), on a net that the first iteration had
not touched. With the other nets' wires kept, the router's pin access found no way into some
pins, and which pins only shows when a later iteration rips up their nets. The run was stopped.

ECO stage, third run
--------------------

The stage now removes the wires of every signal net after the repair and routes the whole block
again on the global routes, as the route stage does, with the changed nets' global routes made
again first. Since every wire changes, the setup margin is 10 ps and the hold margin 6 ps.

The repair (setup to 10 ps, hold to 6 ps): 26 slew misses with 30 buffers and 2 resized cells,
126 setup endpoints with 56 resized cells (42 threshold swaps) and 20 pin swaps, 1,875 hold
endpoints with 1,515 delay-cell buffers; 1,600 cells new or resized, 3,295 nets changed::

    eco: repaired slow setup WNS     10.1 TNS        0.0, hold WNS      7.0 TNS        0.0 (ps)
    eco: repaired fast setup WNS    165.2 TNS        0.0, hold WNS      6.0 TNS        0.0 (ps)

The router, on the wires of all 115,434 signal nets, ended with no violation after nine
iterations (54,307, 11,893, 10,377, 819, 103, 8, 1, 1, 0) in 47 minutes; 1,330,794 vias. The
extraction of the result::

    eco: after   slow setup WNS    -21.7 TNS      -57.9, hold WNS      4.6 TNS        0.0 (ps)
    eco: after   fast setup WNS    158.4 TNS        0.0, hold WNS      4.0 TNS        0.0 (ps)

Hold kept its margin through the new routes, but setup lost 32 ps on a few paths: the worst,
from ``u_wq/write_location[11]`` to the enable of ``u_wq/gen_bank[0].gen_slot[1].u_gate``'s
copy 2, ends in five buffers (three BUFx12f) that carry the enable 171 ps across the bank to the
gate copies. The routed tree: flops within 60.2 ps at SS and 30.5 ps at FF, macros 46.3 to
69.3 ps ahead of the flops' mean at SS.

Sign-off of the ECO stage's block
---------------------------------

``signoff run signoff/dirslice.toml --only slack,electrical,routing -j 3`` on the final database
built from it (15 minutes)::

    PASS  routing      7 of 7 items passed
    FAIL  electrical   13 of 14 items passed; nothing fails under the pending row, which is
                       to be removed
    OPEN  slack        34 of 36 items passed
          setup/func/SS         -0.021666 ns, 6 of 39,028 endpoints (0.055 ns in all),
                                u_wq/write_location[11] to the gate copy's ENA
          output_setup/func/SS  -0.001315 ns, 1 of 1,802 (u_mcif/drain_pick to mc_wdata[22])

Every hold item passes, at SS, TT and FF in both modes (worst +4.6 ps), against -34.2 ps and
804 endpoints at FF on the eighth pass's block, and every slew and capacitance limit is met.

Threshold swaps
---------------

The last setup misses are fixed without routing: ``flow/eco_vt.tcl`` (stage ``eco-vt``) moves
each logic cell on a path within 10 ps to its SLVT twin, which keeps the footprint, on the ECO
stage's routed block with its last extraction. ``repair_timing`` limited to threshold swaps
crashed there (a segmentation fault at its first move, with or without placement estimates for
the changed nets), so the step walks the paths itself. On a copy of the block: 129 cells
swapped in six rounds (114 in the first, on 44 endpoints)::

    eco_vt: before  slow setup WNS    -21.7 TNS      -57.9, hold WNS      4.6 TNS        0.0 (ps)
    eco_vt: after   slow setup WNS     10.0 TNS        0.0, hold WNS      4.6 TNS        0.0 (ps)
    eco_vt: after   fast setup WNS    159.5 TNS        0.0, hold WNS      4.0 TNS        0.0 (ps)

The stage ``eco-vt`` then ran in the flow (make), on a copy of the build folder, so that the
sign-off runs on the ECO stage's block could go on, and the final stage after it. The same 129
cells were swapped. ``signoff run signoff/dirslice.toml --only slack,electrical -j 2`` with
``-D odb=`` that final database (11 minutes)::

    PASS  electrical   13 of 13 items passed
    FAIL  slack        36 of 37 items passed; nothing fails under the pending row dirslice:slack:
                       remove the row
    figures: period_ns=1.111 setup_slack_ns=0.010103 hold_slack_ns=0.004613

Every setup and hold item passes, in both modes at SS, TT and FF; the pending row was removed.

Other checks
------------

On the ECO stage's final database (before the swaps), sign-off's layout and logic checks
(``--only placement,macros,grid,antenna,drc,lvs,ir,corners,parasitics,clocks,sdc,constrained,
exceptions,equiv,structure,crossings -j 6``, 58 minutes): all 15 pass, antenna not applicable.
Structure, placement, crossings, equiv, grid, lvs (7 of 7), parasitics, corners, macros, ir (2 of
2, supplies ideal at the 29 M7 pin shapes of each rail) and drc (3 of 3, the deck's 173 windows)
pass, and the timing audits: clocks (16 of 16; port registers within 32.2 ps of the mean at SS,
16.8 ps at TT and 14.6 ps at FF, limit 55.6 ps; clock slew 42.9 ps at TT, limit 60), sdc (21 of
21), constrained (19 of 19) and exceptions (3 of 3).

The project's own checks on the same database: ``flow/check_floorplan.py`` 0 failed (16
chains), SLVT 16.1% of 115,569 cells, ``make scan-sim`` passes (17,328 flops, 308 s), ``make
reset-sim`` passes, and ``make views-check`` passes (LEF, and the late and early Liberty
models at SS, TT and FF, clock-to-output within +1.2 to +15.6 ps of the flat timing). On the
final database after the swaps: ``flow/check_floorplan.py`` 0 failed, SLVT 16.2%, and ``make
views-check`` passes on views built from it (10 minutes); the swaps change no connection, so
the scan and reset simulations were not run again.

.. image:: ninth-full-pass-routed.png

The routed block after the ECO stage (the final stage's routing picture, at half size).

Not run on this pass: the function checks (bench, coverage, mutants), gatesim, size, rtl,
frozen, power, rebuilt, levels, goals, faults and record, that is, the full ``make signoff
SIGNOFF_ARGS=--record`` from a clean checkout, which the next session starts with.

Against the eighth pass's sign-off:

====================  ===================  ===================
item                  eighth pass          ninth pass, final
====================  ===================  ===================
setup WNS at SS       -31.0 ps (52)        +10.1 ps
hold WNS              -34.2 ps (SS, 490)   +4.6 ps
hold endpoints, FF    804                  0
slew misses           20 pins at SS        0
router violations     0                    0
cells                 114,024              115,569
SLVT                  16.3%                16.2%
====================  ===================  ===================
