{
  "top": "dirslice",
  "files": [
    "rtl/ds_pkg.sv",
    "rtl/ds_sync.sv",
    "rtl/ds_clock_gate.sv",
    "rtl/ds_ecc_correct.sv",
    "rtl/ds_ecc_check.sv",
    "rtl/ds_ecc.sv",
    "rtl/ds_updater.sv",
    "rtl/ds_repl.sv",
    "rtl/ds_ring_core.sv",
    "rtl/ds_ring.sv",
    "rtl/ds_mesh.sv",
    "rtl/ds_tag_array.sv",
    "rtl/ds_data_array.sv",
    "rtl/ds_wq.sv",
    "rtl/ds_mb.sv",
    "rtl/ds_fill.sv",
    "rtl/ds_wbb.sv",
    "rtl/ds_mcif.sv",
    "rtl/ds_init.sv",
    "rtl/ds_req_pipe.sv",
    "rtl/dirslice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dirslice_tb",
    "files": [
      "tb/ds_tb_pkg.sv",
      "tb/ds_bench_pkg.sv",
      "tb/ds_runs_pkg.sv",
      "tb/ds_mc_model.sv",
      "tb/ds_ring_master.sv",
      "tb/ds_mesh_checker.sv",
      "tb/ds_scoreboard.sv",
      "tb/dirslice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=workload +seed=3",
      "+test=word_forward",
      "+test=victim",
      "+test=fill_race",
      "+test=fill_bound+victim_bound",
      "+test=fill_updates",
      "+test=set_conflict",
      "+test=ring_reset+disable",
      "+test=ecc_fill",
      "+test=stress +seed=7",
      "+test=vectors+cex"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/dirslice.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lost_slots",
    "claimed": 0
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "the Elbrus-2S directory paper (REALIZATION OF A DIRECTORY FOR HARDWARE SUPPORT OF COHERENCE IN THE COMPUTER SYSTEM ON THE BASIS OF MICROPROCESSOR ELBRUS-2S)"
    ]
  }
}
