{
  "top": "aoa",
  "files": [
    "build/eco161/src/rtl/aoa_pkg.sv",
    "build/eco161/src/rtl/aoa.sv",
    "build/eco161/src/rtl/aoa_angle_solver.sv",
    "build/eco161/src/rtl/aoa_clock_gate.sv",
    "build/eco161/src/rtl/aoa_config_cdc.sv",
    "build/eco161/src/rtl/aoa_cordic.sv",
    "build/eco161/src/rtl/aoa_covariance.sv",
    "build/eco161/src/rtl/aoa_ctrl.sv",
    "build/eco161/src/rtl/aoa_ingest.sv",
    "build/eco161/src/rtl/aoa_isqrt.sv",
    "build/eco161/src/rtl/aoa_path_sorter.sv",
    "build/eco161/src/rtl/aoa_report.sv",
    "build/eco161/src/rtl/aoa_reset_sync.sv",
    "build/eco161/src/rtl/aoa_ring_node.sv",
    "build/eco161/src/rtl/aoa_search.sv",
    "build/eco161/src/rtl/aoa_sram_256x64.sv",
    "build/eco161/src/rtl/aoa_sync.sv",
    "build/eco161/src/rtl/aoa_tap_store.sv"
  ],
  "inc": [
    "build/eco161/src/rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "aoa_tb",
    "files": [
      "build/eco161/src/tb/aoa_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco15/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +period_ns=0.833",
      "+test=stalls +seed=2 +period_ns=0.833",
      "+test=backpressure +period_ns=0.833",
      "+test=config_mid +then=config_pipeline +period_ns=0.833",
      "+test=reset_core +seed=3 +then=long_frame_resets +period_ns=0.833",
      "+test=reset_ring +seed=4 +then=copy_window +period_ns=0.833",
      "+test=reset_both +seed=5 +then=reset_512 +period_ns=0.833",
      "+test=handshake_sweep +then=status_holdoff +period_ns=0.833",
      "+test=framing +then=frame_kinds +period_ns=0.833",
      "+test=edges +then=edges_streamed +period_ns=0.833",
      "+test=registers +then=revision +period_ns=0.833",
      "+test=corners +seed=12 +then=ties +period_ns=0.833"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/aoa_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/aoa_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_measurement_cycles",
    "claimed": 512
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
