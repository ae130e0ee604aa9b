{
  "top": "aoa",
  "files": [
    "build/eco14/src/rtl/aoa_pkg.sv",
    "build/eco14/src/rtl/aoa.sv",
    "build/eco14/src/rtl/aoa_angle_solver.sv",
    "build/eco14/src/rtl/aoa_clock_gate.sv",
    "build/eco14/src/rtl/aoa_config_cdc.sv",
    "build/eco14/src/rtl/aoa_cordic.sv",
    "build/eco14/src/rtl/aoa_covariance.sv",
    "build/eco14/src/rtl/aoa_ctrl.sv",
    "build/eco14/src/rtl/aoa_ingest.sv",
    "build/eco14/src/rtl/aoa_isqrt.sv",
    "build/eco14/src/rtl/aoa_path_sorter.sv",
    "build/eco14/src/rtl/aoa_report.sv",
    "build/eco14/src/rtl/aoa_reset_sync.sv",
    "build/eco14/src/rtl/aoa_ring_node.sv",
    "build/eco14/src/rtl/aoa_search.sv",
    "build/eco14/src/rtl/aoa_sram_256x64.sv",
    "build/eco14/src/rtl/aoa_sync.sv",
    "build/eco14/src/rtl/aoa_tap_store.sv"
  ],
  "inc": [
    "build/eco14/src/rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "build/eco14/src/tb/aoa_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco14/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=2",
      "+test=backpressure",
      "+test=config_mid",
      "+test=reset_core +seed=3 +then=long_frame_resets",
      "+test=reset_ring +seed=4",
      "+test=reset_both +seed=5",
      "+test=handshake_sweep",
      "+test=framing +then=frame_kinds",
      "+test=edges",
      "+test=registers +then=revision",
      "+test=corners +seed=12"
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
