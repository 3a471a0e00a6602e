First placement
===============

The first run of ``make -f flow/flow.mk synth floorplan place`` on the full RTL (the working
tree before commit 33eaed4, with ``MB_ENTRIES`` at 16) on 8 threads. It reached detailed
placement with setup repair in 51 minutes and missed setup at SS by 397 ps.

Settings
--------

``PLACE_DENSITY`` 0.60, routability-driven and timing-driven global placement, the platform's
layer adjustment of 0.25 on M2 to M7, and ``constraints/func.sdc`` with ``scan_en`` free and
timed against both clocks.

What the tools said
-------------------

The floorplan step's setup repair found its worst endpoints on the clock gates' test enables,
which ``scan_en`` drives::

    final |  0 | ... | -41332.285 | -504781.0 | -510297120.0 | 19004 | u_fill/gen_buffer\[0\]...u_gate/u_icg/SE
    [WARNING RSZ-0062] Unable to repair all setup violations.

Global placement (22 minutes)::

    [INFO GPL-0106] Timing-driven: worst slack -5e-09
    [INFO GPL-0107] Timing-driven: repair_design delta area: 1851.536 um^2 (+16.19%)
    [INFO GPL-0047] Routability iteration weighted routing congestion: 1.0791
    ...
    [INFO GPL-0047] Routability iteration weighted routing congestion: 1.0659
    [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
    [INFO GPL-1005] Routability final weighted congestion: 1.1340
    Elapsed time: 22:25.81[h:]min:sec.

Detailed placement with setup repair (17 minutes)::

    final | 10 | 1485 | 93 | 31 | 137 | +0.1% | -397.313 | -247534.6 | -2212106.8 | 12425 | u_fill/gen_buffer\[2\]...
    Elapsed time: 16:39.70[h:]min:sec.

Diagnosis
---------

We ran a global route on the globally placed database (``global_route -allow_congestion``,
same layer adjustments) and mapped its congestion report by floorplan region with
``flow/region_util.py``. The overflow is almost all horizontal and sits over the macros of the
two centre bank columns and over the centre tag macros, where M1 to M4 are blocked and M6 is
the only horizontal layer (M8 and M9 are gone). 98% of the overflow lies over a macro or its
halo. The strips, the south band and the outer columns are clear.

==============  ========  ========  ======  ==========
region          rows um2  cell um2  util %  overflow H
==============  ========  ========  ======  ==========
north band          6976      1611    23.1         154
south band         14714      4942    33.6          10
west strip          5304       577    10.9           0
east strip          5313       255     4.8           0
channel 0           1624       364    22.4           0
channel 1           1624       941    57.9           0
channel 2           1624       945    58.2           0
channel 3           1624       558    34.4           0
gap 0/1             1960       439    22.4           0
gap 1/2             1960      1159    59.1           0
gap 2/3             1960      1032    52.7           0
macros, halos                                    10324
==============  ========  ========  ======  ==========

.. image:: first-placement.png

The picture shows cell density in blue and global-route overflow in red, macros in grey with
their halos. The placer drew the logic to the centre and packed the centre channels and gaps to
the density bound of 0.60, while the strips stayed near 10%. About 2,000 nets cross the middle
of column 1 in the column band (miss buffer 308, data array 277, write queue 203, the rest
mostly mesh links), against about 1,800 M6 tracks there after the adjustment.

The routability passes inflate cells in congested bins, but no cell sits over a macro, so the
13 passes could not lower the overflow and only moved the weighted congestion from 1.079 to
1.066. The timing-driven passes and the floorplan repair chased ``scan_en``, whose paths into
the clock gates and the scan flops' SE pins were timed although the tester holds it low in
function. The setup repair after legalisation then spent 17 minutes on 12,425 failing
endpoints whose paths have 36 to 43 logic levels (``u_fill`` pointer to entry, ``u_tag``
bypass way to the miss buffer), which the RTL has to shorten.

Fix that followed
-----------------

* ``scan_en`` held at 0 by case analysis in ``func.sdc`` (1 in ``shift.sdc``).
* Routability passes off, placement density 0.45, layer adjustment 0.10 on M6 and M7.
* Timing-driven passes off (see ``second-placement``), setup repaired after legalisation only.
* The floorplan step's repair held off, so that its database shows the starting utilisation.
* Setup repair after placement on the worst tenth of the failing endpoints.

The RTL changed at the same time (commit 2ba11a9), so the run record ``second-placement``
shows both changes together. It was not repeated on this RTL.

Figures
-------

==============================  ==============
placed cells (no taps)          88,117
synthesized cells               76,467
core                            303.75 x 253.26 um (76,928 um2)
setup WNS / TNS at SS           -397.2 ps / -2,215.9 ns
hold WNS at SS / FF             +11.1 / -0.2 ps
global-route overflow           10,582 (M4 8,102, M6 1,759, M2 626)
SLVT share                      17.9% of placed cells
run time to ``3_place.odb``     51 min (global placement 22, repair 17)
==============================  ==============

Not checked: routing, the clock tree and hold after it. The database was not kept in the
build folder once the new RTL was synthesized there.
