Sixth full pass
===============

The fifth pass's build folder was lost with its machine, so the sixth pass runs the RTL of
7c704c5 with the flow of 4dfba9a (the fifth pass's flow, the global-route stage of 1b5c4fd with
its repair in a session of its own, and the tree stage's ``repair_design`` with the tree's nets
kept out) from synthesis, with ``make -f flow/flow.mk final`` in a build folder under
/var/cache, 8 threads to global routing and 14 for the router.

Synthesis to the tree
---------------------

Synthesis, floorplan, placement and the tree gave the fifth pass's figures to the digit
(runs/fourth-full-pass.rst, section Fifth pass): 86,318 cells synthesized, 96,768 placed with
SLVT at 25.2%, placed WNS -46.8 ps at SS (TNS -8.4 ns), 113,033 cells after the tree, setup
-106.3 ps at SS and hold -67.6 ps at FF after the tree's repair, which stopped at its 5% bound
(6,137 hold buffers). The tree stage's change of 4dfba9a left its figures as they were.

Stage times on 8 threads: synthesis 2 min 51 s, floorplan 36 s, global placement 1 min 30 s,
resize 6 min 33 s, legalisation with setup repair 11 min 40 s, tree 34 min 42 s.

The tree after its stage, estimated with the clock wires on M5 (``flow/clock_report.tcl``)::

    clock     corner group     count      min     mean      max     skew
    core_clk  slow   flops     16542    508.4    543.0    584.3     75.9
    core_clk  slow   macros       32    477.1    485.2    490.6     13.5
    core_clk  slow   lead         32     52.4     57.8     65.9   macro lead over the flops' mean
    core_clk  fast   flops     16542    312.9    322.1    369.8     56.9
    core_clk  fast   lead         32     26.3     36.6     45.7   macro lead over the flops' mean
    ring_clk  slow   flops       271    114.0    117.1    122.5      8.5

Timing-driven global placement, to its end
------------------------------------------

Design review C-2 asks for timing-driven global placement measured to its end before it is
judged. It ran beside the pass in a build folder of its own, from the pass's floorplan, with
``GPL_TIMING_DRIVEN=1`` on make's command line and 6 threads, and everything else as the
flow sets it::

                                      flow (not timing-driven)   timing-driven
    global placement                  1 min 30 s                 27 min 3 s
    resize after it                   6 min 33 s                 1 min 42 s
      slew repairs                    2,663 nets, 7,375 buffers  53 nets, 62 buffers
    legalisation and setup repair     11 min 40 s                7 min 0 s
      endpoints failing at its start  2,959                      689
    legalised wire length             1,432,777 um               1,288,995 um
    placed cells                      96,768                     93,474
    SLVT share                        25.2%                      18.7%
    placed setup WNS at SS            -46.8 ps (TNS -8.4 ns)     +1.5 ps (TNS 0)
    placed hold WNS at FF             -8.6 ps                    -9.3 ps

Placed slack is taken with estimated parasitics and ideal clocks, after the setup repair to the
50 ps margin. The timing-driven passes run ``repair_design`` inside global placement and keep
its buffers (the placer's area rose 9.4%), so that the resize step after it has little left to
do, and the nets come out a tenth shorter. The worst placed path is now
``u_pipe/t0_data[5]`` to ``u_repl/victim_way[0]`` (+1.5 ps, 29 levels), then ``u_pipe/t3[27]``
into the data macros' write data (+14.3 ps).

The study goes on through the tree and global routing in its own folder, to see whether the
placed gain survives them.
