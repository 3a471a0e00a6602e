Placement with the scan enable buffered
=======================================

The final placement of the first session (5cd0dfa) ended at -122.5 ps with two paths into the
tag macros' mask registers. Reading the path showed that neither was a long path. The mask
copies take ``scan_en`` through an OR gate (the copies differ only in test mode), and the
gate's output slew was 7,514 ps, which made the flop's library setup time 801 ps::

    Fanout     Cap    Slew   Delay    Time   Description
         8   22.29  123.47   85.48  312.54 ^ u_tag/_11344_/Y (BUFx2_ASAP7_75t_SL)
         2    2.12   39.52   68.69  381.24 ^ u_tag/_13153_/Y (AO21x1_ASAP7_75t_R)
         1    0.63 7513.68   18.49  399.73 ^ u_tag/_13164_/Y (OR3x1_ASAP7_75t_SL)
                       -800.73  277.27   library setup time

The OR gate's other input is the ``scan_en`` net itself, which had 16,007 loads and no buffer.
The flow read ``constraints/func.sdc``, where ``scan_en`` is held at 0 by case analysis, and
the resizer leaves a constant net alone, while the timer still carries its slew into the gates
it feeds. Sign-off would see the same net.

Fix
---

The flow now reads a run-time copy of ``func.sdc`` without the case analysis, with the
enable's own paths declared false (it is static in both modes, and sign-off's modes still hold
it or time it at 10 ns). The resizer then builds a buffer tree for the enable (no net of it
above 200 loads after the resize step), and the same copy lets the scan shift paths get hold
repair after the tree. The SDC files that sign-off reads are unchanged.

A first try without the false path timed the enable from its ``ring_clk`` input delay of 5 ns
into every ``core_clk`` flop, and setup repair started at -5.3 ns on the SE pins. It was stopped
and the false path added.

Result
------

The flow from synthesis through placement and setup repair, on the RTL of 5cd0dfa with the
fixed flow (branch commit recorded in ``runs.csv``), 8 threads, from an empty build folder.
Resize took 5 min 37 s and setup repair after legalisation 24 minutes (39 before)::

    corner  setup_wns    setup_tns   hold_wns     hold_tns
    slow        -19.0        -32.8       11.0          0.0
    fast        193.3          0.0       -8.8       -898.3
    u_pipe -> u_repl   1  -19.0  u_pipe/t0_data[*] -> u_repl/victim_way[*]
    u_tag -> u_init    2   -7.7  u_tag/held_same_set -> u_init/flush_tag[*]
    u_mb -> u_mb       1   -0.1  u_mb/issue_line[*] -> u_mb/issue_line[*]

==============================  ==============  ==============
figure                          5cd0dfa         scan enable
==============================  ==============  ==============
setup WNS at SS after repair    -122.5 ps       -19.0 ps
setup TNS at SS                 -0.284 ns       -0.033 ns
failing endpoints               9               3
WNS after the resize step       -561.5 ps       -539.6 ps
setup repair time               39 min          24 min
placed cells (without taps)     91,563          92,021
SLVT share of placed cells      24.3%           24.4%
global-route overflow H / V     2,206 / 120     1,886 / 130
==============================  ==============  ==============

Placed setup at SS is within the goal of this stage (-56 ps, 5% of the period). The worst path
left is the T1 victim walk of the replacement tree, which the clock tree's skew and the
routed parasitics can move either way. Hold at FF (-8.8 ps) waits for the tree.

The region table and the picture (``scan-enable-placement.png``) come from the same global
route of the placed cells as before. The overflow still lies over the centre tag macros of
the north band. The floorplan and routing layers are being changed for that in the flow that
follows, and nothing here was routed.
