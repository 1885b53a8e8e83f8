{
  "top": "acq_top",
  "files": [
    "rtl/sram_256x16.sv",
    "rtl/sram_256x32.sv",
    "rtl/clock_gate.sv",
    "rtl/carrier_nco.sv",
    "rtl/code_delay_line.sv",
    "rtl/correlator_bank.sv",
    "rtl/energy_stats.sv",
    "rtl/noise_floor.sv",
    "rtl/acq_tile.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/ahb_regs.sv",
    "rtl/config_sender.sv",
    "rtl/config_receiver.sv",
    "rtl/status_sender.sv",
    "rtl/status_receiver.sv",
    "rtl/acq_ctrl.sv",
    "rtl/gold_generator.sv",
    "rtl/sample_buffer.sv",
    "rtl/replay_sequencer.sv",
    "rtl/cfar_threshold.sv",
    "rtl/tong_verifier.sv",
    "rtl/detection_queue.sv",
    "rtl/engine_control.sv",
    "rtl/acq_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.25,
      "target_ns": 6.25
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
      "tb/acq_tb.sv"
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
      "+test=bus_error",
      "+test=clock_hold"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/acq_model.py",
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
