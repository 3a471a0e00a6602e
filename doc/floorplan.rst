Floorplan and supply grid
=========================

The slice is one flat block of four bank columns of data macros between a north band and a
south band, with a strip for the mesh registers along the west and east edges. The tag macros
sit in the north band under the home-agent pins. Every size below follows from the synthesized
area, so ``flow/floorplan.py`` recomputes the outline, the macro places and the pins at each
synthesis, and ``flow/check_floorplan.py`` holds the placed database to them.

The figures in this note were computed by ``flow/floorplan.py`` from a trial netlist with the
design's ports and macros and 10,007 um2 of cells (53,419 cells), before the RTL was complete.
That trial was also taken through taps, the grid, global and detailed placement and a static
drop analysis in OpenROAD. It was not routed.

Outline
-------

The core area is the synthesized cell and macro area over the starting utilisation of 46%
(the requirements, Targets), at 1.2:1. Cell area is the LEF area of every standard cell in
the netlist except taps and fill, found by query.

* Cells 10,007 um2 and macros 24,344 um2 (16 x 1,404.5 plus 8 x 234.1) give 74,676 um2.
* Width sqrt(74,676 x 1.2) = 299.35 um, rounded up to the 0.054 um site: 299.376 um.
* Height 299.376 / 1.2, rounded up to the 0.27 um row: 249.48 um (924 rows).
* Utilisation 45.99%.

The die adds a margin of 2.16 um on each side (303.696 x 253.80 um). It holds the pin shapes
(0.192 um deep) and the ends of the straps. There is no core ring, because the M7 straps are
the block's supply pins. 2.16 um is the least common multiple of the row height (0.27 um) and
the M4 pitch (0.048 um), so the core edge lies on both grids. The halo uses the same unit.

Vertical stack
--------------

From north to south:

* 8.64 um of rows above the tag macros. Only M6 runs horizontally over a tag macro, and it
  cannot carry the tag read and write buses between the tag pairs and the centre logic, so
  those buses run in these rows. Global routing of the placed cells overflowed by 2,326
  without them and by 1,215 with them, before the layer adjustments took it to 146.
* Tag macros (28 um), snapped by at most one M4 pitch so that their pins sit on M4 tracks.
* Their halo (2.16 um) and 2.16 um of rows (8 rows), which carry the T1 and T2 wiring under
  the tags from one side of the band to the other.
* The columns: two data macros (2 x 84 um) 0.576 um apart in height (12 M4 pitches, both on
  M4 tracks), with a 2.16 um halo above and below, 172.896 um in all. Abutted, the lower
  macro's M4 obstruction reached its top edge 0.048 um from the upper macro's lowest pin, and
  the route to that pin broke M4 spacing at every column in the seventh pass
  (runs/seventh-full-pass.rst).
* The south band takes the rest.

The north band is kept as small as the tag macros allow, because the south band holds the
512-bit fill, write-back and memory-interface slices (the design review, DR-13). With the trial
area the bands are 32.33 um north and 44.83 um south; at the frozen outline, with the gap
between a column's macros, the south band is 44.78 um (the eighth pass's floorplan). The script stops when the south band
would fall below 41 um. That floor comes from the south band's content: per bank about 1,150
flops (four 128-bit fill buffers, three 128-bit write-back lines, the read and write port
registers) and their muxes, about 1,000 um2, so 4,000 um2 over 12,200 um2 of a 41 um band is
the 30 to 35% that DR-13 expects.

Columns
-------

A column is a mirrored macro (MY) on the left and an unmirrored one (R0) on the right, so the
pins of both face the channel between them. The upper pair holds way groups 0 and 1, the lower
pair groups 2 and 3. Banks 0 to 3 run from west to east.

* The channel is 14 um (14.006 um, so that the right macro starts on a site). It holds the
  bank's 4:1 read mux and write-data buffers and carries about 280 wires up and down the
  column (128 read, 128 write, address and control). M3 and M5 give 680 tracks across 14 um,
  so the wires take about 40% of them. 9.7 um of rows remain between the halos.
* A column is 47.45 um wide and 172.32 um high with its halos.
* The gaps between columns are 16 um (11.7 um of rows) and hold the hit-way fan-out repeaters,
  the mesh repeaters and miss-buffer entries.
* Four columns and three gaps span 237.80 um, which leaves 30.79 um for each strip. The script
  stops below 20 um: a strip holds 1,152 mesh flops (stage 1 of one link and stage 2 of the
  other), their port buffers and part of the miss buffer, about 1,700 um2 over the 172 um of
  the column band at 50%.

Tags
----

The eight tag macros form four pairs, again mirrored on the left and unmirrored on the right
of a 14 um channel, and the pairs abut back to back, so no row is left between them. Tags 0 to
3 lie west and 4 to 7 east of a central gap of 26.78 um, which is the span of the request,
clock and response pins plus two halos. The T0 registers and the address drivers of T1 sit in
that gap, right under their pins. The whole tag row is 149.9 um wide and centred.

Regions
-------

Coordinates are those of the trial outline, in um.

============  ==================  ==================  ============================================
region        x                   y                   contents
============  ==================  ==================  ============================================
north band    2.16 to 301.54      219.31 to 251.64    tags, pipeline, ECC, updater, write queue,
                                                      responses, ring node
south band    2.16 to 301.54      2.16 to 46.99       fill buffers and path, write-back data,
                                                      memory interface, one slice per column
west strip    2.16 to 32.94       46.99 to 219.31     mesh stage 1 of west-east, stage 2 of
                                                      east-west, miss-buffer entries
east strip    270.74 to 301.54    46.99 to 219.31     the other two mesh stages, miss buffer
channel b     x0 + 16.72 + 63.45b, 14.0 wide          bank b read mux and write-data buffers
gap b/b+1     16.0 wide between columns               repeaters, miss buffer, control
============  ==================  ==================  ============================================

Halos
-----

Every macro has a 2.16 um keep-out on all sides. ``macros.tcl`` puts a hard placement blockage
over each macro and its halo, so that global placement stays out, and the flow's tap step cuts
the rows there (MACRO_ROWS_HALO_X and MACRO_ROWS_HALO_Y). The macros of a tag pair abut back to back, the two of a column stand 0.576 um apart
(inside both halos, so no row is left there), and the rest face a channel of at least 14 um, and stand at least 30 um from the west and east core edges, so no row shorter
than 9.7 um is left beside a macro. In a trial of the platform's tap step, rows of 9.7 um and
even 3.6 um got a tap cell at each end, because the end cap is the tap cell on this platform.

Pins
----

Pins are found by name in the netlist and sit on the preferred tracks of their layer, with the
shapes 0.192 um deep from the die edge.

=====  =====  ===========================================  =================================
edge   layer  ports, west to east or south to north         place and pitch
=====  =====  ===========================================  =================================
north  M5     ``scan_en``, ``scan_in``                      west of the tags, 0.192 um
north  M5     ``ha_req_*``, ``core_clk``, ``core_rst_n``,    over the tag gap, 0.192 um
              ``ha_rsp_*``, ``ha_fill_*``
north  M5     ``ring_*``, ``scan_out``                      east of the tags, 0.192 um
south  M5     ``mc_rdata`` and ``mc_wdata`` bits            under column b, 0.144 um
              128b to 128b+127, interleaved by bit
south  M5     ``mc_rdata_valid/ready``, ``mc_req_*``,        gap 1/2, 0.192 um
              ``mc_wdata_valid/ready``
west   M4     ``mesh_we_in``, ``mesh_ew_out``, low bits      south band, 0.144 um
west   M6     the same buses, high bits                     column band only, 0.192 um
east   M4/M6  ``mesh_we_out``, ``mesh_ew_in``, as the west  the same heights as the west
=====  =====  ===========================================  =================================

The north pins take four M5 tracks each (0.192 um), which keeps the 117 pins of the centre
group within the tag gap. A bank slice of 256 south pins at the widest whole pitch that stays
under its 47.45 um column takes three tracks (0.144 um, 36.9 um).

Each mesh bit leaves the block at the same height and on the same layer as it enters, so the
link crosses in a straight line. The pins of both links alternate by bit. M4 serves the south
band, where the rows are, and M6 the column band, where the macros block M1 to M4. The north
band's M6 is left to the tag buses.
The 1,152 pins of a side are shared in proportion to the tracks of each layer in its height,
which on the frozen RTL's floorplan gives 299 pins on M4 and 853 on M6 (``fp-check``).

Supply grid
-----------

``flow/pdn.tcl`` builds the grid from M1 to M7. Nothing is drawn above M7.

=====  ==========  ========  ========  ===========================================
layer  direction   width um  pitch um  role
=====  ==========  ========  ========  ===========================================
M1/M2  rows        0.018     0.54      rails along the rows
M5     vertical    0.12      5.4       over the rows
M5     vertical    0.12      2.16      grid over each data macro, to its M4 pins
M5     vertical    0.12      1.08      grid over each tag macro, to its M4 pins
M6     horizontal  0.288     17.28     whole core, counted from the tag row
M7     vertical    0.544     10.8      block supply pins
=====  ==========  ========  ========  ===========================================

Each pitch is per net, with the VDD and VSS straps of a pair side by side. The M7 pitch was
21.6 um and the tag macros' M5 pitch 2.16 um until flow commit a79cd90, which halved both
after sign-off's drop analysis of the second full pass (runs/third-full-pass.rst). The
estimate under Static drop was made with the earlier grid. The core's M5
straps stop at the macro grids' halos, so their pitch of 5.4 um puts at least one pair into
every channel and gap, whose rows are 9.7 um wide. The pairs take 11% of the M5 tracks over the rows. The M6 pitch of
17.28 um keeps the straps within 35 um of each other over the data macros and within 20 um
over the tag macros. Its offset is taken from the tag row, found by query, so that two pairs
cross every tag macro. At that pitch the M6 pairs take 6% of
the M6 tracks, which leaves the third that the feedthroughs need with room to spare. The
M6 to M7 vias use a cut pitch of 0.08 um, because the generated arrays stand 34 nm apart
and the V6 spacing rule wants 45 nm.

Static drop
-----------

The budget is 2.5% of 0.7 V, 17.5 mV, on each rail. The loads are 2.5 mW per data macro,
0.8 mW per tag macro and 20 mW of logic, 66.4 mW in all. Because the M7 straps are the
block's pins, they are taken as ideal and the drop is that of M6, M5, the rails and the vias
between them.

We estimated each layer as a strap fed at both ends with a uniform load, so its largest drop
is J s r L^2 / 8, with J the current density, s the width that the strap serves, r its
resistance per um and L the distance between feeds. Sheet resistances are those of the
platform's layer RC (M5 0.46, M6 0.38 and M7 0.40 ohm a square), with 11.8 ohm a V5 cut and
8.2 ohm a V6 cut.

=================  ============  =======  =======  =======  ======  ========
region             J uA/um2      rails    M5       M6       vias    total mV
=================  ============  =======  =======  =======  ======  ========
logic              0.67          0.04     0.52     0.89     0.47    1.9
data macro         2.54                   0.79     3.38     0.93    5.1
tag macro          4.88                   1.52     8.1      1.29    10.9
=================  ============  =======  =======  =======  ======  ========

For the logic, J is 20 mW over the 42,500 um2 of rows. Over a data macro the M6 figure
takes the macro's density along the whole span between M7 straps, which overstates it. A tag
macro's current (1.14 mA) reaches M6 on two VDD straps, and two abutting tags can load one
strap between M7 feeds 21.6 um apart, which we take as a point load in the middle
(I r L / 4). The largest estimate, 10.9 mV, is 1.6% of the supply, against 2.5%. The tag
macros set the M6 width. At 0.416 um the tag figure would fall to about 8 mV.

The trial was also run through OpenROAD's ``analyze_power_grid`` after detailed placement,
with every macro given its budgeted power and the logic's 20 mW spread by cell area. The
section Trial result says why that run does not count yet.

Scripts
-------

=========================  ==============================================================
script                     call
=========================  ==============================================================
``floorplan.py``           ``openroad -python -exit flow/floorplan.py <1_synth.odb or
                           netlist> <out>`` writes ``floorplan.mk``, ``macros.tcl``
                           (MACRO_PLACEMENT_TCL) and ``pins.tcl`` (in place of the random
                           pin placement)
``pdn.tcl``                PDN_TCL, reads MACRO_ROWS_HALO_X and MACRO_ROWS_HALO_Y
``region_util.py``         ``openroad -python -exit flow/region_util.py <3_3_place_gp.odb>
                           <report>`` writes the table of utilisation by region
``check_floorplan.py``     ``openroad -python -exit flow/check_floorplan.py <placed odb>
                           [--config flow/config.mk] [--before-scan]``, exit 1 on a failure
=========================  ==============================================================

The check fails unless:

* the core is 1.2:1 within 1% and cells and macros fill 46% of it within 1 point (taps and
  fill left out),
* every macro stands where the plan puts it, in its planned orientation, and is not free to
  move,
* every macro's halo is covered by a hard placement blockage and holds no row,
* every port lies on its planned edge and layer and on a track, and each ``mc_rdata`` and
  ``mc_wdata`` slice under its bank column,
* no layer setting in ``flow/config.mk`` and no supply shape or pin lies above M7,
* 16 scan chains run from ``scan_in[k]`` to ``scan_out[k]``, chains 0 to 14 clocked from
  ``core_clk`` and chain 15 from ``ring_clk``. Before the chains are stitched, ``--before-scan``
  prints a note in place of this item.

Trial result
------------

The trial netlist (10,007 um2) went through ``floorplan.py``, the platform's tap step,
``pdn.tcl``, global placement and detailed placement in OpenROAD, outside the ORFS make flow.

* ``check_floorplan.py`` passed every item on the globally placed database, with the scan
  item left out by ``--before-scan``. With ``ha_req_valid`` moved to the south edge it failed
  on that port, and with the blockage of bank 2 group 1 removed it failed on that halo, exit 1
  both times.
* On a second trial netlist of 3,204 um2 the script stopped before writing anything: "columns
  need 237.80 um and two strips of 20.0 um, the core is 268.11 um wide; north band 32.33 um,
  columns with halos 172.32 um and a south band of at least 41.0 um need 245.65 um, the core
  is 223.56 um high".
* pdngen built the grid with no error. The M6 to M7 arrays have 32 nm cuts 48 nm apart, and
  the V5 arrays 34 nm apart.
* The utilisation by region after global placement followed the trial's own logic, which is
  not the design's (43% in the south band, 3% in the north band), so it says nothing about the
  bands yet.

The drop analysis in OpenROAD did not give a usable figure. With ``-source_type FULL`` and
with ``STRAPS`` it reported the same worst node of -5 V on VDD, and the voltage fell from
about 0.63 V in the upper rows of the columns to about 0 V in the south band, as if the grid
were fed from the north alone. No resistive grid of these sizes gives that, so the sources
were not where we meant them. The estimate above stands until that run is repaired, and
sign-off's own drop analysis is the judge. VSS was not analysed.
