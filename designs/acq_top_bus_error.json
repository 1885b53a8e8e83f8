{
  "top": "acq_top",
  "files": [
    "build/eco/top_bus_error/rtl/sram_256x16.sv",
    "build/eco/top_bus_error/rtl/sram_256x32.sv",
    "build/eco/top_bus_error/rtl/clock_gate.sv",
    "build/eco/top_bus_error/rtl/carrier_nco.sv",
    "build/eco/top_bus_error/rtl/code_delay_line.sv",
    "build/eco/top_bus_error/rtl/correlator_bank.sv",
    "build/eco/top_bus_error/rtl/energy_stats.sv",
    "build/eco/top_bus_error/rtl/noise_floor.sv",
    "build/eco/top_bus_error/rtl/acq_tile.sv",
    "build/eco/top_bus_error/rtl/sync_2ff.sv",
    "build/eco/top_bus_error/rtl/reset_sync.sv",
    "build/eco/top_bus_error/rtl/ahb_regs.sv",
    "build/eco/top_bus_error/rtl/config_sender.sv",
    "build/eco/top_bus_error/rtl/config_receiver.sv",
    "build/eco/top_bus_error/rtl/status_sender.sv",
    "build/eco/top_bus_error/rtl/status_receiver.sv",
    "build/eco/top_bus_error/rtl/acq_ctrl.sv",
    "build/eco/top_bus_error/rtl/gold_generator.sv",
    "build/eco/top_bus_error/rtl/sample_buffer.sv",
    "build/eco/top_bus_error/rtl/replay_sequencer.sv",
    "build/eco/top_bus_error/rtl/cfar_threshold.sv",
    "build/eco/top_bus_error/rtl/tong_verifier.sv",
    "build/eco/top_bus_error/rtl/detection_queue.sv",
    "build/eco/top_bus_error/rtl/engine_control.sv",
    "build/eco/top_bus_error/rtl/acq_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.14,
      "target_ns": 7.14
    },
    {
      "port": "hclk",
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
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "acq_tb",
    "files": [
      "build/eco/top_bus_error/tb/acq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=nnc1",
      "+test=late",
      "+test=fraction",
      "+test=spur",
      "+test=verify",
      "+test=backpressure",
      "+test=fast",
      "+test=resets",
      "+test=control",
      "+test=bus_error"
    ]
  },
  "spec": "build/eco/top_bus_error/doc/interface.rst",
  "model": "build/eco/top_bus_error/model/acq_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "acq_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/acq_top/config.mk",
    "sdc": [
      "constraints/acq_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cells_per_block",
    "claimed": 1024
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
