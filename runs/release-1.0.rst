Release 1.0
===========

Release 1.0 is the block built by one ``make signoff SIGNOFF_ARGS=--record`` from a clean
checkout of commit cc2f945 (RTL 21b20f0, flow ecfe883) with an empty build folder, followed by
``signoff run signoff/dirslice.toml --release``. The checkout was a fresh clone on the build
machine (15 cores, 47 GB), with ``build/`` a link to an empty cache folder, and nothing else ran
on the machine but editing.

Flow
----

Every stage gave the ninth pass's figures (runs/ninth-full-pass.rst), at the committed thread
counts (8, and 14 for the two router calls):

=========================  ============================================  ==========
stage                      figure                                        wall time
=========================  ============================================  ==========
synthesis                  87,446 cells                                  2 min
floorplan                  die 314.496 x 262.980 um                      1 min
placement and stitching    setup -4.7 ps at SS, TNS -8.1 ps              21 min
clock tree                 flops within 55.2 ps at SS, 32.7 ps at FF     24 min
global route and repair    setup -3.8 ps, hold -29.8 ps at FF            21 min
router                     9 iterations, 0 violations                    54 min
ECO stage                  1,515 hold buffers, router 9 iterations to 0  69 min
                           violations, setup -21.7 ps, hold +4.6 ps
threshold swaps            129 cells to SLVT, setup +10.0 ps             6 min
final (fill, GDS)          41 GDS layers, none above M7                  7 min
=========================  ============================================  ==========

Synthesis to GDS took 3 h 25 min (20:24 to 23:48 on the build machine's clock). The router took
51 minutes, against 46 on the ninth pass, and the ECO stage's router took about the same as
before. The final tree report, with the block's extraction, has the flops within 60.2 ps at SS
(mean 523.9 ps) and 30.5 ps at FF, and the macros 46.3 to 69.3 ps ahead of the flops' mean at
SS.

Own checks
----------

``make signoff`` then ran the project's own checks on the final database and its netlist:

=========================  ==========================================================  =====
check                      result                                                      time
=========================  ==========================================================  =====
``make scan-sim``          SCAN PASS, 17,328 scan flops in 16 chains                   280 s
``make reset-sim``         RESET PASS, power-on, core reset and ring reset alone       2 s
``check_floorplan.py``     0 failed: outline, keep-outs, pins, layers, chains (13 of
                           1,137, two of 1,138, chain 15 of 271 on ``ring_clk``)
``check_vt.py``            SLVT 16.2% of 115,569 cells (limit 35%)
``clock_report.tcl``       flops within 60.2 ps at SS and 30.5 ps at FF
``make views``             GDS, LEF, late and early Liberty at SS, TT and FF,
                           netlist, SPEF, SDC
``make views-check``       PASS: LEF check (3,601 pins in the team's order, 3,657
                           pin shapes equal to the GDS's, nothing above M7), GDS
                           41 layers none above M7, Liberty check at SS, TT and FF
                           (setup and hold within 0.003 ps, clock-to-output +1.2
                           to +15.6 ps, tolerance 22.2)
=========================  ==========================================================  =====

Recording run
-------------

``make signoff`` then ran ``signoff run signoff/dirslice.toml --record --out build/signoff/full``
on all 15 cores, from 00:10 to 01:16 (66 minutes). Its verdict::

    SIGNOFF PASS dirslice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

============  =======  ======  ====================================================================
check         items    time    figure
============  =======  ======  ====================================================================
lock          2 of 2   0 s     the locked limits unchanged
design        14/14    1 s
bench         16/16    24 s    twelve runs; hit latency 7, no lost slot, 10,000 sustained requests
coverage      3/3      175 s   99.59% of lines (1,203 of 1,208), 99.61% of branches (508 of 510)
mutants       2/2      158 s   28 of 30 and 19 of 20 caught; survivors 6, 9 and 90 as listed
gatesim       24/24    368 s   synthesised and final netlists, three random starts and all ones
size          2/2      58 s    79,122 cells without buffers and ties (at most 144,000)
equiv         6/6      166 s   17,328 registers and 1,797 outputs proved, with ``scan_en`` at 0
rtl           7/7      771 s   275 of 57,667 compare points by 20,000 random cycles, the rest proved
structure     7/7      69 s    the 11 constant outputs listed
crossings     6/6      141 s
placement     4/4      62 s    legal; every cell within 12.42 um of a tap
macros        11/11    603 s
grid          7/7      391 s
routing       7/7      1296 s  M1 to M7, no open or short
power         4/4      660 s   183.9 mW at TT on ``workload``, 100% of 392,583 pins annotated
ir            2/2      986 s   2.21% on VDD, 2.14% on VSS (limit 2.5%)
drc           3/3      913 s   173 of the die's 864 windows; 15 rules that stock blocks break not
                               judged
lvs           7/7      478 s   metal and vias traced to the cells' pins (ASAP7 has no LVS deck)
corners       11/11    700 s
parasitics    3/3      697 s
slack         36/36    700 s   setup +10.1 ps at SS (``u_wq`` key to a data macro's ``wd_in``),
                               hold +4.6 ps at SS, +4.7 at TT, +4.8 at FF; output setup +11.6 ps
electrical    13/13    692 s   worst slew 306 ps of 320 at FF (a write-queue gate copy's SE)
clocks        16/16    3818 s  port registers within 32.2 ps of their mean at SS (limit 55.6),
                               clock slew 42.9 ps at TT (limit 60)
sdc           21/21    3820 s
constrained   19/19    3818 s  81,570 endpoints timed
exceptions    3/3      3817 s  18 exceptions over 308 endpoints
goals         6/6      0 s     die 82,706 um2; the bench's lost slots, hits, requests, latency
============  =======  ======  ====================================================================

Not applicable: frozen (nothing frozen), antenna (the kit has no antenna rules), rebuilt (no
view is committed), levels (no hardened block), faults (none listed) and record (66 figures
written to ``runs/signoff.csv``, committed with this record). The timing audit behind clocks,
sdc, constrained and exceptions took 64 minutes of the run; everything else was done after 22.

Release run
-----------

``signoff run signoff/dirslice.toml --release`` ran from 01:16 to 02:15 (59 minutes), at once
after the recording run, on the same build and checkout, with ``runs/signoff.csv`` as that run
wrote it (the file committed with this record). Its verdict::

    SIGNOFF PASS dirslice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check gave the recording run's items and figures. The record check passed 68 of 68
figures against ``runs/signoff.csv`` (setup slack 0.010103 ns, hold slack 0.004613 ns, 183.9 mW,
16,750 um2 of cells, 1.564e6 um of signal wire among them). No pending row exists, so the
release bars found nothing open. The timing audit took 58 minutes of the run.

``.ci/run`` passed on a clean clone of 235cf37 with an empty HOME while the release run went
on.

Not checked
-----------

- The clock tree against the specification: the flops lie within 60.2 ps at SS against 30 to
  40, and the mean insertion is 523.9 ps against about 300. Sign-off judges the port registers'
  spread and the clock slew, and both pass.
- The sustained run over 1,000 seeds (16 of them lose slots to a full miss buffer) was not run
  again for the release; the bench's two seeds lose none.
- ``make model`` was not run again; the RTL has not changed since it last passed.
- A top that reads the views was not built.
- The macros' timing, power and IR figures rest on their abstract, typical-only models.

.. image:: release-1.0-routed.png

The routed block (the final stage's routing picture, at half size).

