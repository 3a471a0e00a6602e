ECO router trial
================

The ECO stage's router call in a fresh session had counted about two million violations at 20%
of its first iteration on the second pass's routed block, while the same call on the unchanged
block counted 5,491 (runs/fourth-full-pass.rst). Two trials on the same database (second pass,
``6_final.odb``, RTL 6b08b3d) separate the edits from the extraction. Both remove the fill,
insert hold buffers at FF up to a bound of 0.05% of the instances, legalise with every unchanged
cell locked, route the changed nets globally (``-start_incremental`` / ``-end_incremental``) and
run ``detailed_route`` with one iteration after the first, on 4 threads. They differ only in the
parasitics that the hold repair timed::

    trial                           hold buffers  nets without wires  violations at 10% / 20% of iteration 0
    placement estimate              101           200                 0 / 5,515
    extracted in the same session   102           204                 0 / 2,048,221
    SPEF of that extraction, read   101           202                 0 / 5,547

The first trial ended its first iteration with 16,509 violations, near the block's own 14,657
that the second pass's router had left. The second was stopped at 20%, and the third, which read
the second's SPEF file in place of extracting, at 40% with 5,819. So the edits are not the
cause: running ``extract_parasitics`` in the session that then calls the router is, while
reading its SPEF there is harmless. The repair's
own edits had already removed the wires of every net whose pins changed, so the script's own
wire removal found no further net, and the router's track assignment covered every net's guides
in both trials.

The ECO stage now extracts in a session of its own (``flow/eco_extract.tcl``), before the repair
and again after the router, and the repair session reads the SPEF. ``check_placement`` after the
locked legalisation failed on the second pass's block on padding alone (6,775 cells placed under
that pass's older padding rule); the check stays in the stage, where the padding is the flow's
own.

ECO stage on the seventh pass's block
-------------------------------------

The stage's three steps (``flow/eco_extract.tcl``, ``flow/eco.tcl``, ``flow/eco_extract.tcl``)
were run by hand, as ``flow/flow.mk`` runs them, on a copy of the seventh pass's ``5_route.odb``
(RTL 21b20f0, flow 46f5720) in a build folder of its own under /var/cache, the router on 6
threads beside the eighth pass. The repair's figures are the same in each run below.

Extraction of the routed block (flow's RC rules, one set for both corners)::

    eco: routed  slow setup WNS    -38.8 TNS    -2662.2, hold WNS    -31.1 TNS   -12056.7 (ps)
    eco: routed  fast setup WNS    159.2 TNS        0.0, hold WNS    -38.6 TNS   -33071.0 (ps)

Sign-off's slack check on the same block read -38.8 ps of setup at SS and -34.6 ps of hold at FF
(runs/seventh-full-pass.rst): the stage's extraction agrees with sign-off on setup, and is 4 ps
more pessimistic on hold at FF.

The repair, on that extraction: 209,667 fill cells removed; ``repair_design`` mended 1 slew
miss with 1 buffer; setup repair on all 284 failing endpoints took WNS from -38.8 to +5.2 ps
(the 5 ps margin met) with 111 resized cells, 98 of them a threshold swap, 4 pin swaps and 1
clone; hold repair found 12,695 endpoints within the 10 ps margin at FF and stopped at its 2%
bound after 2,609 buffers, with WNS -20.2 ps (a data macro's write data) and TNS -12.1 ns, from
-38.6 and -33.1 ns. 2,718 cells were new or resized, and 2,803 nets lost their wires.

Runs of the router after it:

- first run: legalisation without padding; the router stopped 20 minutes in, in its first
  iteration at 40% with 2,909 violations, with DRT-1231: the scan enable pin of
  ``u_wq/gen_bank[0].gen_slot[3].word[23]`` had no access point;
- second run: the new and resized cells legalised with one free site on each side; the
  placement check then failed on 41,845 unchanged cells, which abut, since it held every cell
  to the global padding (fixed: the check runs with the global padding back at zero);
- third run: the same DRT-1231 on the same pin at 40% of the first iteration (3,139
  violations), with a site free beside each new cell. The stage now moves the new and resized
  cells within 3 um of such a pin's cell, with four free sites on each side, and routes again
  (8b6d2db);
- fourth run, with that step: the router stopped again with DRT-1231 on the same pin; the step
  found 5 new or resized cells within 3 um of the flop and moved 2 of them, and the incremental
  global route after it then stopped with ODB-0269, since this trial's build folder had no
  reports folder for its markers (the flow's own build folder has one);
- fifth run, with the reports folder made: the router stopped again with DRT-1231 on the same
  pin, the step moved the cells near it, and the incremental global route after it stopped
  again with ODB-0269 (markers that could not be written to their file) at that call, which,
  unlike the stage's first incremental route, named no congestion report file. The retry's call
  now names one of its own. The trial's folder was lost with the machine before a sixth run; the
  stage is tried next on the eighth pass's routed block.
