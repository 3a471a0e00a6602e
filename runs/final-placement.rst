Final placement of the session
==============================

The flow from synthesis through placement with setup repair, on the RTL of commit 5cd0dfa
(``MB_ENTRIES`` 24, the first run that builds the RTL's own default), on 8 threads from an
empty build folder, with the settings of the second placement. It reached the end of the
resize step in 18 minutes (synthesis 5:31, floorplan steps 3:00, global placement 2:41,
resize 6:10). Setup repair after legalisation ran to its end in 39 minutes, the first run
to do so, and left 9 failing endpoints. Two of them, both into the tag macros' mask
registers, miss the stage's goal of -56 ps.

What the tools said
-------------------

After the resize step (``place_report.tcl`` on ``3_4_place_resized.odb``, estimated
parasitics, ideal clocks)::

    corner  setup_wns    setup_tns   hold_wns     hold_tns
    slow       -561.5    -262135.0       11.4          0.0
    fast        135.8          0.0       -8.8       -781.8
    u_pipe -> u_repl     15   -561.5  u_pipe/t0_data[*] -> u_repl/victim_way[*]
    u_fill -> u_fill    216   -433.6  u_fill/check_pointer[*] -> u_fill/error_mode
    u_pipe -> u_pipe    118   -406.5  u_pipe/t3_read_macro[*] -> u_pipe/rsp_data[*]
    u_pipe -> u_tag      22   -280.7  u_pipe/mb_t2_line[*] -> u_tag/held_select[*]
    u_mb -> u_mb         89   -278.3  u_mb/issue_line[*] -> u_mb/ready_count[*]
    u_pipe -> u_data   1167   -277.5  u_pipe/t6_hit_valid -> u_data/...u_ram

    [INFO RSZ-0027] Inserted 1767 BUFx2_ASAP7_75t_L input buffers.
    [INFO RSZ-0028] Inserted 1786 BUFx2_ASAP7_75t_L output buffers.
    [INFO RSZ-0038] Inserted 5629 buffers in 2310 nets.

Setup repair after legalisation (its own log, worst slack, TNS of the repaired endpoints)::

       0* | ... | -560.806 | -122951.7 | -274030.2 | 2301 | u_repl/victim_way\[1\]
     500* | ... | -152.481 |  -51356.1 |  -83025.5 | 2301 | u_repl/victim_way\[0\]
     960* | ... |  -86.799 |  -30107.8 |  -33386.1 | 2301 | u_repl/victim_way\[0\]
    1510* | ... |  -49.384 |  -21669.0 |  -13215.3 | 2301 | u_repl/victim_way\[0\]
    2544* | ... |  -32.166 |  -14596.7 |   -3196.7 | 2301 | u_data/gen_bank\[1\].gen_group\[0\]...
    final | ... | -122.473 |  -14238.0 |    -281.1 |    7 | u_tag/gen_macro\[7\].mask\[40\]

After detailed placement (``place_report.tcl`` on ``3_place.odb``)::

    corner  setup_wns    setup_tns   hold_wns     hold_tns
    slow       -122.5       -284.0       11.1          0.0
    fast        196.6          0.0       -8.8       -856.8
    u_fill -> u_tag   1  -122.5  u_fill/tag_write_way[*] -> u_tag/gen_macro[*].mask[*]
    u_init -> u_tag   1  -110.3  u_init/flush_clear -> u_tag/gen_macro[*].mask[*]
    u_pipe -> u_repl  2   -27.7  u_pipe/t0_data[*] -> u_repl/victim_way[*]
    u_pipe -> u_pipe  1    -3.2  u_pipe/mb_t2_line[*] -> u_pipe/data_read_group[*]
    u_fill -> u_fill  2    -2.1  u_fill/install_pointer[*] -> ...check_value[*]

The repair's last pass moved the worst endpoint from -32 ps to -122 ps: the tag macros'
mask registers, fed by the fill's tag-write way and the flush's clear, are the last two
paths. Their mask copies sit by the tag macros in the north band, and their sources in the
south band and in ``u_init``, so the next fix is a register stage on the way, near the tag
row, or the fill's tag-write way decided a cycle earlier.

Utilisation by region after global placement (``flow/region_util.py``, with the overflow of
a global route of the placed cells)::

    region               rows um2   cells   cell um2  util %  ovfl H  ovfl V
    north band              7160   12054       1412    19.7      60       0
    south band             16552   28973       4238    25.6       1       0
    west strip              5806   11859       1697    29.2       0       0
    east strip              5816   10399       1459    25.1       0       0
    channels 0 to 3         1624 each              22.3 / 40.5 / 39.7 / 16.2
    gaps 0/1, 1/2, 2/3      1960 each              28.3 / 41.9 / 39.8
    macros, halos                    1261       2145     120
    all                    47708  100256      12887    27.0    2206     120

The picture (``final-placement.png``) shows cell density in blue and global-route overflow in
red. The overflow sits over the two centre tag macros of the north band, where M6 is the only
free horizontal layer.

Figures
-------

==============================  ==========  ==========  ==================
figure                          2ba11a9     038527c     5cd0dfa
==============================  ==========  ==========  ==================
``MB_ENTRIES`` built            16          16          24
synthesized cells               75,955      75,854      82,878
SS setup WNS after resize       -1,390.5    -764.4      -561.5
SS setup WNS after repair       -538 (1)    not run     -122.5 (2)
placed cells, without taps      84,211      83,760      91,563
SLVT share placed               21.6%       24.1%       24.3%
==============================  ==========  ==========  ==================

(1) stopped after 20 minutes. (2) after the repair ran to its end and detailed placement; 9 endpoints fail, TNS -0.284 ns.

Not checked
-----------

Hold (it waits for the clock tree, since the macros' clocks will lead the flops), the shift
mode's timing, routing, and extracted parasitics. The placed figures rest on estimated
parasitics and ideal clocks, and will move after the clock tree and routing.

Placed cells by unit (``place_cells_by_unit.txt`` on ``3_place.odb``)::

    Placed netlist, after scan and repair
    unit                        cells     area_um2     slvt
    (top)                        6956       1253.8       55
    macros                         24      24344.3        0
    u_core_sync                     2          0.7        0
    u_data                       8027        975.9     2695
    u_ecc                         515         86.3      430
    u_fill                      16393       2412.7     4246
    u_init                        858        119.6      223
    u_mb                        18433       3001.2     3691
    u_mcif                       1454        274.2      147
    u_mesh                       4610        972.1        0
    u_pipe                       6409        949.7     1240
    u_repl                       2099        260.4      734
    u_ring                       1643        264.5      602
    u_ring_sync                     2          0.7        0
    u_tag                        8137        967.6     3575
    u_updater                      96          9.4       43
    u_wbb                        5314        931.7     1327
    u_wq                        10615       1681.4     3252
    standard cells              91563                 24.3%
    taps, fill and decap        15714
