{
  "top": "aoa",
  "files": [
    "rtl/aoa_pkg.sv",
    "rtl/aoa.sv",
    "rtl/aoa_angle_solver.sv",
    "rtl/aoa_clock_gate.sv",
    "rtl/aoa_config_cdc.sv",
    "rtl/aoa_cordic.sv",
    "rtl/aoa_covariance.sv",
    "rtl/aoa_ctrl.sv",
    "rtl/aoa_ingest.sv",
    "rtl/aoa_isqrt.sv",
    "rtl/aoa_path_sorter.sv",
    "rtl/aoa_report.sv",
    "rtl/aoa_reset_sync.sv",
    "rtl/aoa_ring_node.sv",
    "rtl/aoa_search.sv",
    "rtl/aoa_sram_256x64.sv",
    "rtl/aoa_sync.sv",
    "rtl/aoa_tap_store.sv"
  ],
  "inc": [
    "rtl"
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
      "tb/aoa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=2",
      "+test=backpressure",
      "+test=config_mid",
      "+test=reset_core +seed=3",
      "+test=reset_ring +seed=4",
      "+test=reset_both +seed=5",
      "+test=handshake_sweep",
      "+test=framing",
      "+test=edges",
      "+test=registers",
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
