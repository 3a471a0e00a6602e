tb/ds_tb_pkg.sv
tb/ds_bench_pkg.sv
tb/ds_runs_pkg.sv
tb/ds_mc_model.sv
tb/ds_ring_master.sv
tb/ds_mesh_checker.sv
tb/ds_scoreboard.sv
tb/dirslice_tb.sv
