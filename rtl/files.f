rtl/ds_pkg.sv
rtl/ds_sync.sv
rtl/ds_clock_gate.sv
rtl/ds_ecc_correct.sv
rtl/ds_ecc_check.sv
rtl/ds_ecc.sv
rtl/ds_updater.sv
rtl/ds_repl.sv
rtl/ds_ring_core.sv
rtl/ds_ring.sv
rtl/ds_mesh.sv
rtl/ds_tag_array.sv
rtl/ds_data_array.sv
rtl/ds_wq.sv
rtl/ds_mb.sv
rtl/ds_fill.sv
rtl/ds_wbb.sv
rtl/ds_mcif.sv
rtl/ds_init.sv
rtl/ds_req_pipe.sv
rtl/dirslice.sv
