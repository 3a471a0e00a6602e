Integration notes
=================

``dirslice`` is one directory cache slice, placed once for each memory channel,
between its home agent on the north edge and its memory controller on the south
edge. The neighbouring LLC slice's two mesh links cross it from west to east.
It is one flat hard block on ASAP7 with M8 and M9 removed, 314.496 by 262.980
um. Port behaviour is given in the interface specification, and the reasons
behind the figures in the specification.

The views and figures below are those of the eleventh full pass, of the RTL of
8d27cfa with the flow of 02c0130 (runs/eleventh-full-pass.rst): ``make
signoff SIGNOFF_ARGS=--record`` from a clean checkout of 02c0130, which ran
the flow to GDS, the own checks, ``make views-check`` and ``signoff run
signoff/dirslice.toml --record``, which gave SIGNOFF PASS. It is not a
release; the last release is 1.0, of the RTL 21b20f0 (runs/release-1.0.rst).
The open items in the README are against the specification, outside what
sign-off judges.

Hand-off views
--------------

``make views`` builds the views from the flow's final database
(``build/flow/results/asap7/dirslice/base/6_final.odb``) into ``build/views``.
``VIEWS_ODB`` names another database, whose ``6_final.gds`` must lie beside
it. ``make views-check`` checks them, and ``make signoff`` runs both after the
flow.

=================  ===========================  =============================================
view               file in ``build/views``      content
=================  ===========================  =============================================
GDS                ``dirslice.gds``             the flow's GDS, M1 to M7 only
LEF abstract       ``dirslice.lef``             outline, pins in the pin order, supply pins
                                                as the M7 straps, obstructions on M1 to M7
Liberty            ``dirslice_SS.lib``,         ``func`` port timing at SS, TT and FF, with
                   ``_TT``, ``_FF``             VDD and VSS as supply pins, latest paths
early Liberty      ``dirslice_SS_early.lib``,   the same with each output's earliest
                   ``_TT_early``,               clock-to-output, for hold at the top
                   ``_FF_early``
netlist            ``dirslice.v``               the final netlist without taps, fill and decap
SPEF               ``dirslice_SS.spef``,        the extracted parasitics, one extraction
                   ``_TT``, ``_FF``             (the kit has one set of rules)
SDC                ``dirslice_func.sdc``,       each mode's constraints as read on the
                   ``dirslice_shift.sdc``       extracted block at SS, in ps and fF
stack reduction    ``flow/platform.py``         removes V7, M8, V8, M9, V9 and the pad layer
                                                from the kit
=================  ===========================  =============================================

The SDC views are the committed ``constraints/func.sdc`` and ``shift.sdc``
with propagated clocks, written out by ``write_sdc``. Their port budgets refer
to the register nearest the registers' mean clock arrival at SS, by name
(``-reference_pin``), so they serve a flat run of the block's own netlist, and
not a top that reads the Liberty model.

Each step's wall time lands in ``build/views/build_times.txt``. For the eleventh pass, in
its run of ``make signoff`` on the build machine:

=========================  ==========================
step                       time
=========================  ==========================
GDS (copy)                 0 s
LEF abstract               2 s
netlist and parasitics     36 s
Liberty SS, TT, FF         80 s, 83 s, 79 s
early Liberty copies       0 to 1 s each
SDC ``func``, ``shift``    51 s, 56 s
=========================  ==========================

Clocks
------

============  ========  =====  ============================================
clock         func      shift  relation
============  ========  =====  ============================================
``core_clk``  1.111 ns  10 ns  drives the home agent, memory controller and
                               mesh ports
``ring_clk``  10 ns     10 ns  asynchronous to ``core_clk``, drives the ring
                               ports
============  ========  =====  ============================================

- Each clock has 33 ps of setup and 8 ps of hold uncertainty. Setup is judged
  at SS with 5% OCV, and hold at SS and FF.
- The two clocks may have any phase and frequency relation. Their only crossing
  is inside the block, through synchronisers.
- Clock gating is inside the block. ``scan_en`` forces every gate open.

The insertion delay as built in the eleventh pass, from the clock pin to the
registers, with the extracted parasitics (the Liberty check's flat timing, late
rising edge):

==========  ======  ==================  ==================  ==================
clock       corner  flops min / mean /  macros min / mean   macro lead over
                    max ps              / max ps            the flops' mean ps
==========  ======  ==================  ==================  ==================
core_clk    SS      395 / 406 / 418     344 / 349 / 355     52 to 63, mean 57
core_clk    TT      306 / 318 / 335     268 / 277 / 286     33 to 50, mean 41
core_clk    FF      256 / 268 / 288     224 / 235 / 247     21 to 44, mean 33
ring_clk    SS      72 / 77 / 81
ring_clk    TT      55 / 58 / 61
ring_clk    FF      45 / 48 / 50
==========  ======  ==================  ==================  ==================

The plan asked for about 300 ps of insertion, 30 to 40 ps of skew and a macro
lead of 50 to 70 ps. As built the mean insertion is 406 ps at SS in this flat
timing, whose SDC has no driving cell at the clock port (441.7 ps with it and
the late derate, by ``flow/clock_report.tcl``), the flops spread over 23 ps at
SS and 32 ps at FF here (24.0 and 32.4 ps by ``flow/clock_report.tcl``), and
the macros lead the flops' mean by 52 to 63 ps at SS (54.1 to 66.0 ps by
``flow/clock_report.tcl``). The insertion is above the plan's (README, Open).
Sign-off's clocks check holds every port register within 12.7 ps of the
mean at SS, 15.3 ps at TT and 19.1 ps at FF. The Liberty models
carry the earliest and latest arrival at any register or macro clock pin as
the clock pin's ``min_clock_tree_path`` and ``max_clock_tree_path`` (333 to
418 ps at SS, 260 to 335 at TT, 217 to 288 at FF), and every arc of the model
counts from the edge at the block's clock pin.

The chip's tree must therefore deliver ``core_clk`` to the block's pin about
the block's own insertion earlier than to the chip registers that talk to the
block (406 ps at SS, 318 at TT, 268 at FF, on the mean), or the Liberty's
figures fall on the chip's paths as they stand.

Port timing
-----------

The budgets are the specification's limits, as input and output delays measured
against the mean clock arrival at the block's port registers. Every minimum
delay is 0.

=========================================  ==========  ============  ============
ports                                      clock       input delay   output delay
=========================================  ==========  ============  ============
home agent (``ha_*``)                      core        450 ps        450 ps
memory controller (``mc_*``)               core        610 ps        610 ps
mesh links (``mesh_*``), both edges        core        555 ps        555 ps
ring (``ring_in_*``, ``ring_out_*``)       ring        5 ns (50%)    5 ns (50%)
``scan_en``                                none        not timed     not timed
scan chains 0 to 14 in ``func``            core        556 ps        556 ps
scan chain 15 in ``func``                  ring        5 ns          5 ns
every other port in ``shift``              own clock   3 ns (30%)    3 ns (30%)
=========================================  ==========  ============  ============

Each reset pin has an input delay of 0 on its own clock, and its path to the
first synchroniser stage is bounded to one period of that clock, 1,111 ps for
``core_rst_n`` in ``func``. Hold is not checked on it, because the
synchroniser takes any arrival time.

``scan_en`` has no checked budget and no timing arc: case analysis holds it at 0
in ``func`` and at 1 in ``shift``, and the flow declares its paths false.

Every input is driven by a ``BUFx2_ASAP7_75t_L`` and every output drives 5 fF.
The chip's drivers and loads at the pins must be no weaker and no heavier, or
the budgets above do not hold.

Against these budgets, sign-off's timing of the eleventh pass gives the worst slack of
the paths from each group's inputs and to its outputs, in ps, with the count of
endpoints below zero in parentheses where there are any. An output's figure is
its own endpoint's. An input's figure is the worst of the endpoints whose worst
path starts at one of the group's inputs, so a path from an input that ends
where a register's path is worse is not counted. ``flow/views/port_slack.py``
makes the tables from the run's per-endpoint slacks (``make port-tables``).

In ``func``:

.. include:: generated/port_slack_func.rst

In ``shift``:

.. include:: generated/port_slack_shift.rst

The input hold margins come from the ECO stage's delay cells: on the second
pass, without them, hold at the home agent, mesh and scan inputs was missed by
up to 42 ps at FF, because the first flop behind each of those pins is clocked
later than the mean register arrival that the budget counts from. In the
eleventh pass the inputs keep 5.8 ps (memory controller) to 8.9 ps (ring) of
hold at FF; sign-off times one corner a session and counts from the register
nearest the fast mean, while the flow's repair, with both corners loaded,
counts from another, and ``flow/eco_hold.tcl`` then times FF alone and swaps
LVT cells on hold paths within 3 ps to RVT (none were within it on this
block).

In the Liberty models each figure counts from the clock edge at the block's
clock pin, with no uncertainty and no derate, because ``write_timing_model``
takes neither from the constraints. A negative setup means the data may arrive
after that edge. The ranges below are those that the Liberty check's top reads
from the late model (setup, latest clock-to-output) and the early model (hold,
earliest clock-to-output), over both edges, made by ``flow/views/port_ranges.py``.

.. include:: generated/port_ranges.rst

``scan_en`` has no arc, because ``func`` holds it at 0, and the eleven constant
bits of ``mc_req_addr`` have none either.

Timing model
------------

The models are written by ``flow/views/liberty.tcl``, one corner to an
openroad session, because with several corners loaded the model takes the
slow clock-to-output at every corner. The constraints are ``func.sdc`` without
its ``set_driving_cell``, which ``write_timing_model`` would count into every
arc. There is no ``shift`` model: with ``scan_en`` held at 1, OpenSTA passes no
edge through the clock gates, so the registers behind them would be left out.

``write_timing_model`` gives each output one clock-to-output for each edge,
built on the latest path. Each corner therefore has two models: the late one,
``dirslice_SS.lib`` (and ``_TT``, ``_FF``), and its early copy,
``dirslice_SS_early.lib``, written by ``flow/views/early_model.py``. The same
session that writes the late model reads the earliest and latest arrival of
each edge at each output from the flat netlist with its SPEF, without derate,
and the early copy moves each output arc's delay tables by their difference.
Everything else in the copy is the late model's, and its library is named
``dirslice_SS_early``. A top reads both, the late model for setup and the
early one for hold::

    read_liberty -max dirslice_SS.lib
    read_liberty -min dirslice_SS_early.lib

``make views-liberty-check`` times a top around each model
(``tests/views/dirslice_top.v``) in sta, and the block's netlist with its SPEF
alone, both with ``tests/views/ports.sdc``, in which every port delay is 0 and
there is no uncertainty, derate or driving cell. For each port and data edge it
compares setup and hold at the inputs, the latest and earliest clock-to-output
at the outputs, and the clock tree paths. The tolerance is:

- 1 ps for setup, hold and the clock tree paths. The model's check arcs come
  from the same search as the flat timing, so they can differ by rounding
  alone, and 1 ps is an eighth of the hold uncertainty.
- 22.2 ps for the clock-to-output, 2% of the ``core_clk`` period, the bound
  that sign-off's record check allows a slack. The model's output arcs take the
  port's wire as a load lumped at the driver (the pin's ``capacitance``), where
  the flat timing sees the wire's resistance shield part of it, so the model's
  clock-to-output is later. The top in the check reads the late model with
  ``-max`` and the early copy with ``-min``, so the flat timing's latest
  clock-to-output is compared with the late model and its earliest with the
  early copy; a corner without its early copy fails.

On the eleventh pass's views, in its run of ``make views-check``:

======================  ===================  ===================  ===================
model less flat, ps     SS                   TT                   FF
======================  ===================  ===================  ===================
setup at 3,566          -0.002 to +0.002     -0.003 to +0.002     -0.002 to +0.002
hold at 3,562           -0.001 to +0.001     -0.001 to +0.001     -0.001 to +0.001
latest clock-to-output  +2.4 to +15.5        +1.6 to +10.1        +1.2 to +7.2
earliest (early model)  +2.4 to +15.5        +1.6 to +10.1        +1.2 to +7.2
clock tree paths        0.000                0.000                0.000
======================  ===================  ===================  ===================

On the views of the ninth pass's routed block, whose figures were the same, the early copies
moved the output arcs by up to 301 ps at SS, 273 ps at TT and 263 ps at FF (the ``mc_wdata``
outputs behind the write-data beat registers), and the same check with the late models standing
in for the early ones failed at every corner (3,602 of 3,604 earliest figures beyond the
tolerance at SS, up to 314 ps, 3,530 at TT and 1,053 at FF).

Pins and edges
--------------

The interface specification, section Pin order, gives the order of the pins
once, by edge and interface, then bit. ``flow/floorplan.py`` places them in
that order, and the LEF lists them in it.

- North edge, M5: scan inputs and ``scan_en`` west of the tag macros, the home
  agent, ``core_clk`` and ``core_rst_n`` over the tags' central gap, the ring,
  ``ring_clk``, ``ring_rst_n`` and the scan outputs east of them.
- South edge, M5: the 128-bit slices of ``mc_rdata`` and ``mc_wdata`` under
  their bank columns, bit by bit, and the memory controller's control pins in
  the gap between banks 1 and 2.
- West and east edges, M4 under the south band and M6 beside the columns: each
  mesh bit enters and leaves at the same height and layer, so the links cross
  the block in straight lines (299 pins on M4 and 853 on M6 on each edge).

The LEF blocks every layer from M1 to M7 over the whole outline, except each
pin's shape and its spacing on the pin's layer. Nothing above M7 is blocked,
and the chip may route over the block on no layer of the reduced stack.

Supply pins and IR drop
-----------------------

- The supply pins are the M7 straps, 0.544 um wide, VDD and VSS side by side,
  from 2.151 to 260.829 um in y, 29 of each net at 10.8 um (the LEF's 58 M7
  pin shapes).
- The static IR limit of 2.5% a rail is the block's own, from its M7 pins to
  its cells and macros. Sign-off's ``ir`` check reads 2.21% (15.5 mV) on VDD
  and 2.14% (15.0 mV) on VSS in the eleventh pass, at tag macro 5, with the
  supplies ideal at the M7 pins. The
  chip's drop from its supply to these pins adds to the block's, so the chip's
  budget for a rail must leave the block its 2.5%.
- Sign-off's power check gives 187.9 mW at TT for the sustained workload
  (``workload``: one request a cycle, 90% hits) in ``func`` in the eleventh pass,
  with every pin's activity annotated. The macros' part of it is an estimate
  from their abstract models (183.9 mW in release 1.0, of which the macros'
  estimate was 46.4 mW).
- ``flow/platform.py`` is handed off with the views, so the chip's set-up can
  drop the same layers from the kit. ``make platform-check``, in CI, reads its
  output's technology LEF, RC set-up, tracks, layer map and layer properties,
  which must name no layer above M7 and no GDS number of one.

Resets
------

Both resets are active low and asynchronous at the pin. Each feeds a two-flop
synchroniser on its own clock, and either can be asserted alone at any time.
The interface specification, section Reset, gives the cycle-exact behaviour.

==============  ============  ===================  ===========================
pin             domain        minimum pulse        lost
==============  ============  ===================  ===========================
``core_rst_n``  ``core_clk``  4 ``core_clk``       requests in flight, held
                              cycles, clock        lines, misses, dirty data
                              running
``ring_rst_n``  ``ring_clk``  4 ``ring_clk``       ring writes queued and not
                              cycles, clock        yet applied
                              running
==============  ============  ===================  ===========================

- While a domain is in reset, no port of that domain presents or accepts a
  transfer. In core reset ``mc_rdata_ready`` and the core domain's valid
  outputs are low.
- Every port output of the core domain comes from a flop. ``mc_rdata_ready``
  is one too, cleared by the synchronised reset (the interface specification,
  section Reset, gives the edges at which it drops and rises). ``mc_wdata``
  and ``mc_wdata_valid`` come from their own register.
- After a core reset the slice runs tag init for 64 cycles and stays disabled
  (it answers ERROR) until the ring writes ``CTRL.ENABLE``. The configuration
  returns to its reset values, so it must be written again.
- After a ring reset the core keeps its configuration and traffic and sends its
  state to the ring side again. Ring writes are refused (done clear) for a few
  ``ring_clk`` cycles after the reset ends, and the ring master sends them
  again.
- The mesh links have no reset and pass data through a core reset.
- The memory controller's side of the slice's channels must share the core
  reset, as listed below.

In the Liberty each reset pin has a setup arc to its own clock and no hold arc.
The four-state reset simulation (``make reset-sim``), with each domain reset
alone, passes on the RTL of 8d27cfa (the eleventh pass's run).

Scan
----

There are 16 chains, ``scan_in[i]`` to ``scan_out[i]``, stitched by location.
Chains 0 to 14 shift on ``core_clk`` and chain 15 on ``ring_clk``, both at
100 MHz in ``shift``, with ``scan_en`` at 1. ``scan_en`` must be 0 in
function. The macros are not on the chains, and no chain ends on a
synchroniser's first stage. The flops have only an inverted output, so a chain
of odd length returns its data inverted.

==============================  ==========  ==========  ==========
chains                          clock       flops each  out
==============================  ==========  ==========  ==========
0, 1, 3, 5, 6, 8, 10, 11, 13    core_clk    1,139       inverted
2, 4, 7, 9, 12, 14              core_clk    1,140       true
15                              ring_clk    271         inverted
==============================  ==========  ==========  ==========

The chain lengths are those of the eleventh pass's final database
(``flow/check_floorplan.py``), whose netlist passes the shift simulation
(``make scan-sim``, 17,362 flops, ``SCAN PASS`` in 218 s). Each ``scan_out`` port is
driven through a buffer. The ``shift`` mode's
constraints are ``constraints/shift.sdc`` and its view ``dirslice_shift.sdc``:
every port has 30% of its clock's period outside the block, and ``scan_en`` is
held at 1. In the eleventh pass sign-off's slack check meets setup and hold in
``shift`` at SS, TT and FF (table under Port timing).

Constant outputs
----------------

``mc_req_addr[45:41]`` is always all ones and ``mc_req_addr[5:0]`` is always
zero, because the directory lines live at ``{5'b11111, PA[45:11], 6'b0}``.
The chip can leave them unconnected or tie off the receiving logic.
``scan_out`` carries no function in ``func``. These are the only constant
outputs.

Memory controller
-----------------

The memory controller must:

- return reads in the order of their requests,
- keep same-address order between reads and writes,
- accept write data beats in the order of the write requests, before or after
  the request itself,
- hold a read return while ``mc_rdata_ready`` is low (all four fill buffers
  busy),
- after ``core_rst_n`` is asserted, return no data for reads requested before
  it, and drop a write request whose data beat has not transferred.

The slice meets its throughput target with memory reads of about 80 core cycles
and the request channel ready in 90% of cycles. With a slower memory or a less
ready channel the miss buffer fills, and the slice answers RETRY to the home
agent.

Mesh links
----------

``mesh_we_out`` in cycle n+2 equals ``mesh_we_in`` in cycle n, and
``mesh_ew_out`` likewise, exactly two ``core_clk`` cycles in both directions.
The LLC links must count these two cycles in their own latency. Stage 1 of each
link sits by its input edge and stage 2 by its output edge. The stages are on
the scan chains and have no reset.

Register ring
-------------

The slice is one ring node on ``ring_clk``. It forwards every packet one cycle
later with the hop count decremented, and serves the packet that arrives with
hop count 0. A write that finds the node's queue full leaves with done clear,
and the ring master must send it again.

Checks run
----------

In the eleventh pass (runs/eleventh-full-pass.rst):

- ``make views-check`` passed. The LEF, the database and the GDS's boundary
  give the same outline of 314.496 by 262.98 um. The 3,601 pins follow the
  team's order, and each pin's name, direction, layer and shape equal the
  database's and the GDS's 3,657 pin shapes and labels (592 on M4, 1,295 on
  M5, 1,712 on M6 and 58 on M7). The obstructions lie on M1 to M7 only and
  clear of the pins, and the GDS holds 41 layers, none above M7.
- The Liberty check passed at SS, TT and FF: setup at 3,566 and hold at 3,562
  input figures within 0.003 ps of the flat timing, the latest and earliest
  clock-to-output at 3,604 output figures from +1.2 to +15.5 ps (tolerance
  22.2 ps), and the clock tree paths within 0.001 ps.
- ``make platform-check`` passes in CI on every landing.

The checks were each seen to fail on a bad copy, in earlier runs with the same
scripts. The LEF check failed on a copy of the LEF with two pins swapped, one
pin moved by a track and an M8 obstruction (five items), and on a copy of the
pin order table with ``scan_en`` moved behind ``scan_in``. The Liberty check
failed on a copy of the models in which one setup value was 5 ps later (the
setup item at SS), in which the SS model stood in for FF (every item at FF),
and in which each early model was the late one (the earliest clock-to-output
item at every corner). ``make platform-check`` failed on a copy with
``make_tracks M8`` added to its tracks.

Not run:

- a top that places the LEF and routes to it, or merges the GDS,
- sign-off's ``rebuilt`` check, since no view is committed,
- a ``shift`` model,
- the SDC views read at TT or FF.

Open items
----------

- Insertion delay of 406 ps (SS mean, flat timing; 441.7 ps by the own clock
  check), against the plan's about 300 ps (README, Open).
- There is no ``shift`` Liberty model: with ``scan_en`` held at 1, OpenSTA
  passes no edge through the clock gates. A top times shift from the block's
  netlist with ``dirslice_shift.sdc``.
- Paths into the macros, the macros' power and their share of the IR drop rest
  on abstract, typical-only macro models, and are estimates.
