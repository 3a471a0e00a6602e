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

Not yet run: the ECO stage itself on a routed block of the current flow.
