{
  "top": "sfc",
  "files": [
    "rtl/sfc_clock_gate.v",
    "rtl/sfc_sync.v",
    "rtl/sfc_reset_sync.v",
    "rtl/sfc_band_ram.v",
    "rtl/sfc_delay_ram.v",
    "rtl/sfc_unpack.v",
    "rtl/sfc_band.v",
    "rtl/sfc_delay.v",
    "rtl/sfc_gather.v",
    "rtl/sfc_check.v",
    "rtl/sfc_recip.v",
    "rtl/sfc_triangulate.v",
    "rtl/sfc_pack.v",
    "rtl/sfc_thermal.v",
    "rtl/sfc.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "sensor_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "sensor_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sfc_tb",
    "files": [
      "tb/sfc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=edges",
      "+test=gaps",
      "+test=config",
      "+test=streams",
      "+test=reset_core",
      "+test=reset_sensor",
      "+test=reset_both",
      "+test=thermal",
      "+test=test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sfc_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128",
    "thermal_sensor"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
