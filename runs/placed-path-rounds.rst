Placed-path rounds
==================

Two placements of the flow settings of the second placement (density 0.45, no routability or
timing-driven passes, M6/M7 adjustment 0.10) judged the RTL rounds that followed it. Both ran
on 8 threads from an empty build folder, through the resize step (``3_4``) in about 16
minutes. Their setup repair after legalisation was stopped, as in the second placement, so the
figures are those of ``3_4_place_resized.odb`` with estimated parasitics and ideal clocks,
reported by ``flow/hooks/place_report.tcl`` with ``DS_REPORT_ODB``.

Both runs built 16 miss-buffer entries. ``flow/config.mk`` passed ``MB_ENTRIES`` 16 to
synthesis as a top parameter, which overrode the RTL's default of 24 in the second run. The
flow now takes the RTL's default (commit 5cd0dfa).

What the tools said
-------------------

Commit 84ca53f (victim choice at T1, allocation at T3, port outputs from flops; +83 ps
synthesized)::

    corner  setup_wns    setup_tns   hold_wns     hold_tns
    slow       -879.4    -398967.2        5.1          0.0
    fast        -31.6        -31.6      -12.7      -6141.9
    u_fill -> u_fill    263   -879.4  u_fill/error_mode -> u_fill/written[*]
    u_fill -> u_mb       16   -835.5  u_fill/error_mode -> u_mb/live[*]
    u_pipe -> u_pipe     75   -707.4  u_pipe/err_info[*] -> u_pipe/rsp_data[*]
    u_pipe -> u_data   1756   -265.3  u_pipe/err_info[*] -> u_data/...u_ram

Its setup repair reached -276 ps after 410 iterations in about 20 minutes, still on
``u_mb/live[10]``, and was stopped.

Commit 038527c (read after victim retirement, one-hot selects, staging register; +178 ps
synthesized)::

    corner  setup_wns    setup_tns   hold_wns     hold_tns
    slow       -764.4    -387488.5       11.4          0.0
    fast         18.4          0.0       -8.6       -836.1
    u_fill -> u_fill    260   -764.4  u_fill/install_stale[*] -> u_fill/written[*]
    u_pipe -> u_pipe    163   -764.1  u_pipe/err_info[*] -> u_pipe/rsp_data[*]
    u_fill -> u_mb       16   -709.7  u_fill/install_stale[*] -> u_mb/live[*]
    u_pipe -> u_data   1897   -378.9  u_pipe/wq_write_valid -> u_data/...u_ram
    u_mb -> u_wbb       140   -195.0  u_mb/retire_select[*] -> u_wbb/active_way[*]

Diagnosis
---------

The synthesized slack had risen by 95 ps between the two commits and the placed slack by
115 ps, so the placed paths are not logic depth alone. Each worst path crosses the core in
one cycle with logic at both ends: the fill (south band) asks the data array for a bank,
the tag array (north band) for a write slot and the miss buffer for its release, and the
answers return to the fill in the same cycle. The T6 space check of the write queue waits
for the data array's drain grant in the same way. The write queue's T7 write fanned out
from the pipeline to every macro of the bank (1,897 endpoints).

Fix that followed (commit 5cd0dfa)
----------------------------------

The fill writes its tag the cycle after its last data word, from its registered write state,
and repeats the bank grant from the pipeline's T3 read flops. The tag array answers the fill
from a flop. The write queue registers its own T7 write. The retire and issue pointers'
set, way, tag and dirty bit are kept in registers. The write-queue space check still uses
the same cycle's drain grant, which is open.

==========  ================  =================  ==================  ============
commit      synthesized WNS   placed WNS (SS)    placed TNS (SS)     placed cells
==========  ================  =================  ==================  ============
2ba11a9     -703 ps           -1,390.5 ps        -2,210.7 ns         84,211
84ca53f     +83 ps            -879.4 ps          -399.0 ns           83,390
038527c     +178 ps           -764.4 ps          -387.5 ns           83,760
==========  ================  =================  ==================  ============

Placed cells leave out 15,602 taps. Not checked: hold after the clock tree, routing, and the
shift mode.
