{
  "top": "acq_tile",
  "files": [
    "rtl/sram_256x16.sv",
    "rtl/sram_256x32.sv",
    "rtl/clock_gate.sv",
    "rtl/carrier_nco.sv",
    "rtl/code_delay_line.sv",
    "rtl/correlator_bank.sv",
    "rtl/energy_stats.sv",
    "rtl/noise_floor.sv",
    "rtl/acq_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.25,
      "target_ns": 6.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tile_tb",
    "files": [
      "tb/tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=dwells",
      "+test=carrier",
      "+test=offsets",
      "+test=strong"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/acq_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/acq_tile/config.mk",
    "sdc": [
      "constraints/acq_tile.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cells_per_block",
    "claimed": 256
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
