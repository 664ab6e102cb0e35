{
  "top": "ldpc_engine",
  "files": [
    "rtl/ldpc_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/ram_256x128.sv",
    "rtl/ram_128x64.sv",
    "rtl/ldpc_coef.sv",
    "rtl/ldpc_ecn.sv",
    "rtl/ldpc_cnu.sv",
    "rtl/ldpc_vnu.sv",
    "rtl/ldpc_mem.sv",
    "rtl/ldpc_seq.sv",
    "rtl/ldpc_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ldpc_tile_tb",
    "files": [
      "rtl/sync_bit.sv",
      "rtl/reset_sync.sv",
      "rtl/cdc_config.sv",
      "rtl/cdc_status.sv",
      "rtl/ldpc_regs.sv",
      "rtl/ldpc_passthru.sv",
      "rtl/ldpc_station.sv",
      "rtl/ldpc_intake.sv",
      "rtl/ldpc_window.sv",
      "rtl/ldpc_coupling.sv",
      "rtl/ldpc_hd.sv",
      "rtl/ldpc_tile.sv",
      "tb/ldpc_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_engine0",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=stalls +seed=3",
      "+test=drain",
      "+test=ahb",
      "+test=truncate",
      "+test=decoder_reset +seed=1",
      "+test=decoder_reset +seed=2",
      "+test=fabric_reset +seed=1",
      "+test=reset_sweep +seed=1",
      "+test=reset_sweep +seed=2 +hclk_ps=1987"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ldpc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/engine/config.mk",
    "sdc": [
      "constraints/engine_func.sdc"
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
