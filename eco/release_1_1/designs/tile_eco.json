{
  "top": "ldpc_tile",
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
    "rtl/ldpc_engine.sv",
    "build/tile_eco/src/rtl/sync_bit.sv",
    "build/tile_eco/src/rtl/reset_sync.sv",
    "build/tile_eco/src/rtl/cdc_config.sv",
    "build/tile_eco/src/rtl/cdc_status.sv",
    "build/tile_eco/src/rtl/ldpc_regs.sv",
    "build/tile_eco/src/rtl/ldpc_passthru.sv",
    "build/tile_eco/src/rtl/ldpc_station.sv",
    "build/tile_eco/src/rtl/ldpc_intake.sv",
    "build/tile_eco/src/rtl/ldpc_window.sv",
    "build/tile_eco/src/rtl/ldpc_coupling.sv",
    "build/tile_eco/src/rtl/ldpc_hd.sv",
    "build/tile_eco/src/rtl/ldpc_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ldpc_tile_tb",
    "files": [
      "build/tile_eco/src/tb/ldpc_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/tile_eco/src/tests/cases"
    ],
    "timescale": "1ns/1ps",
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
  "model": "build/tile_eco/src/model/ldpc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64",
    "ldpc_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/config.mk",
    "sdc": [
      "constraints/tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_coded_bits_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
