Tenth full pass
===============

The tenth pass lays out the RTL with the victim wait bound (commit 8d27cfa; specification,
section Victim wait bound). It is ``make -f flow/flow.mk final`` on a clean clone of 8d27cfa
with ``build/`` a link to an empty cache folder, at the committed thread counts (8, and 14 for
the router calls). The flow is release 1.0's with the clock balance stages of fbe94f2 and the
clock helpers of aa5c95d, so this is also the first build of those from an empty folder. For
its first two hours the machine also ran the bench, coverage and mutants on the new RTL, a
1,000-seed sweep and a CI run, which slowed placement and the tree stage.

Flow
----

=========================  ===================================================  ==============
stage                      figure                                               wall time
=========================  ===================================================  ==============
synthesis                  87,155 cells (87,446 in release 1.0)                 5 min
floorplan                  die 314.496 x 262.980 um                             3 min
placement and stitching    setup -13.4 ps at SS, TNS -173.1 ps; hold -9.4 ps    39 min
                           at FF (estimate, ideal clocks)
clock tree                 flops within 47.8 ps at SS (mean 545.3 ps) and       51 min
                           48.3 ps at FF; macros 49.7 to 66.4 ps ahead at SS
global route and repair    no overflow; setup -21.8 ps at SS, TNS -301.1 ps;    65 min
                           hold -20.9 ps at SS and -20.8 ps at FF after 2,529
                           hold buffers (the 2% bound)
router                     9 iterations (56,999, 13,003, 10,963, 1,061, 178,    2 h 32 min
                           40, 11, 11, 0), 0 violations; 1,324,694 vias;
                           flops within 56.8 ps at SS (mean 520.7 ps) and
                           38.0 ps at FF, macros 38.7 to 70.0 ps ahead at SS
                           (extracted, before the ECO stages' balance)
ECO stage                  balance, repair and the router on every net again:   2 h 51 min
                           9 iterations (46,215, 11,458, 10,193, 1,097, 123,
                           19, 4, 4, 0), 0 violations, 1,320,828 vias; setup
                           -7.4 ps at SS (TNS -62.3 ps), hold +8.0 ps at SS
                           and +0.5 ps at FF; flops within 38.4 ps at SS
                           (mean 508.5 ps) and 37.1 ps at FF, macros 37.4 to
                           62.7 ps ahead at SS (the stage's extraction)
second clock balance       181 leaves moved; router 9 iterations (52,701,        2 h 50 min
(``eco-clock``)            11,746, 9,092, 742, 106, 25, 4, 4, 0), 0
                           violations, 1,273,251 vias; setup +7.0 ps at SS,
                           hold +9.6 ps at SS and +4.8 ps at FF; flops within
                           34.0 ps at SS (mean 506.9 ps) and 36.2 ps at FF,
                           macros 36.7 to 61.1 ps ahead at SS (the stage's
                           extraction)
=========================  ===================================================  ==============

The worst setup endpoints after the global-route repair are the enables of the fill's check
gates (``u_fill/gen_buffer[2].gen_word[2].u_check_gate/u_icg/ENA`` -21.8 ps,
``gen_buffer[1].gen_word[2]`` -20.6 ps, ``gen_buffer[3].gen_word[2]`` -17.0 ps) and two check
flops (-11.0 and -10.7 ps). None of them is in the logic that the RTL change added
(``u_wbb``, ``u_wq``, the claim into ``u_pipe``). In release 1.0 the same stage ended at -3.8
ps. The hold misses are the mesh links' first stages (``u_mesh/ew_stage1[91]`` -20.8 ps), as
in the eighth pass, which the ECO stage repairs.

ECO stage
---------

The ECO stage read the routed block with its extraction at 02:00. Before its repair the routed
block had setup -35.3 ps at SS (TNS -1,137.7 ps) and hold -32.8 ps at SS and -23.3 ps at FF
(TNS -7,257.3 ps at FF), against a global-route estimate of -21.8 ps setup. Its clock balance
moved 1,820 leaves (56 delay cells added, 1,009 removed) for a predicted spread of 24.5 ps at SS
(mean 506.4 ps) and 36.4 ps at FF, and predicted the macros 36.2 to 62.0 ps ahead at SS, the
earliest short of the 50 ps that the specification asks, which the second balance
(``eco-clock``) is there to correct. The repair then gave, on the changed nets' estimate:

.. code-block:: text

   eco: repaired slow setup WNS     10.0 TNS        0.0, hold WNS      7.0 TNS        0.0 (ps)
   eco: repaired fast setup WNS    190.8 TNS        0.0, hold WNS      6.0 TNS        0.0 (ps)
   eco: 1367 cells new or resized

with 222 cells resized (174 of them to another threshold) and 1,064 hold buffers. The stage's
router was stopped by the end of one session; the next session ran ``make -f flow/flow.mk final``
again on the same build folder, and the stage, whose inputs had not changed, ran again from the
routed block (03:14 to 06:05 on the build machine's clock), with the same balance and repair
figures as above. Its router routed every net again (112,552 nets) in one call, from 46,215
violations to 0 in nine iterations (1 h 58 min). With the stage's extraction of the new routes:

.. code-block:: text

   eco: after   slow setup WNS     -7.4 TNS      -62.3, hold WNS      8.0 TNS        0.0 (ps)
   eco: after   fast setup WNS    183.8 TNS        0.0, hold WNS      0.5 TNS        0.0 (ps)

The stage's clock report on the routed block:

.. code-block:: text

   clock     corner group     count      min     mean      max     skew
   core_clk  slow   flops     17091    489.3    508.5    527.7     38.4
   core_clk  slow   macros       32    445.8    453.2    471.1     25.2
   core_clk  slow   lead         32     37.4     55.4     62.7   macro lead over the flops' mean
   core_clk  fast   flops     17091    282.3    294.9    319.3     37.1
   core_clk  fast   lead         32     18.4     33.1     39.6   macro lead over the flops' mean
   ring_clk  slow   flops       271     94.0     98.1    102.7      8.7

The two clocks of ``u_tag/gen_macro[4]`` lead by 37.4 and 38.1 ps at SS and one data macro
(``u_data/gen_bank[3].gen_group[2]``) by 49.8 ps; the other 29 clock pins lead by 51.7 to 62.7
ps. The second balance (``eco-clock``) started at 06:05.

Second clock balance
--------------------

``eco-clock`` ran from 06:05 to 08:55 on the ECO stage's routed block and extraction. Its
balance (target 1 ps below the mean at SS, weight 0.25 on FF) moved 181 leaves (48 delay cells
added, 95 removed) for a predicted spread of 25.5 ps at SS and 37.1 ps at FF; no macro chain
changed and no macro buffer was resized, with a predicted lead of 36.8 to 61.2 ps at SS. The
repair estimated setup +10.0 ps and hold +6.5 ps at SS on the changed nets (281 cells new or
resized, 676 nets changed); 7,777 clock nets kept their wires and 107,991 nets were routed
again in one call, from 52,701 violations to 0 in nine iterations (2 h 25 min). With the
stage's extraction of the new routes:

.. code-block:: text

   eco: after   slow setup WNS      7.0 TNS        0.0, hold WNS      9.6 TNS        0.0 (ps)
   eco: after   fast setup WNS    180.2 TNS        0.0, hold WNS      4.8 TNS        0.0 (ps)

   clock     corner group     count      min     mean      max     skew
   core_clk  slow   flops     17091    490.7    506.9    524.7     34.0
   core_clk  slow   macros       32    445.8    452.5    470.2     24.4
   core_clk  slow   lead         32     36.7     54.4     61.1   macro lead over the flops' mean
   core_clk  fast   flops     17091    282.4    294.1    318.7     36.2
   core_clk  fast   lead         32     18.9     32.4     38.6   macro lead over the flops' mean
   ring_clk  slow   flops       271     94.0     98.1    102.5      8.5

The flops lie within 34.0 ps at SS, inside the specification's 40 ps. Tag macro 4 still leads by
36.7 and 37.3 ps and ``u_data/gen_bank[3].gen_group[2]`` by 48.2 ps, short of 50 ps: tag macro
4's clock arrives about 18 ps after the other macros', and its buffer's chain had no delay cell
left to take out (the balance asked for one cell less and changed none).

State
-----

Every stage took two to three times its time in release 1.0 (router 2 h 32 min against 54 min).
At the commit that adds the second balance's result the threshold swaps (``eco-vt``) had begun,
with the GDS, the own checks and the sign-off run still to come. The stage extractions are no
sign-off figure: after the ninth pass's ECO stage, whose flow release 1.0 repeats, sign-off's
slack check read -21.7 ps of setup, which the threshold swaps then closed. The stages keep their
databases and input hashes, so the pass can go on from the last finished stage on this build
folder. Nothing of the new RTL's layout has been judged by sign-off yet.
