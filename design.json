{
  "top": "iowa_mqm",
  "files": [
    "rtl/iowa_pkg.sv",
    "rtl/iowa_sram_1p512x32.sv",
    "rtl/iowa_sram_2p512x32.sv",
    "rtl/iowa_sram_2p512x16.sv",
    "rtl/iowa_clock_gate.sv",
    "rtl/iowa_reset_sync.sv",
    "rtl/iowa_queue_decode.sv",
    "rtl/iowa_enqueue_input.sv",
    "rtl/iowa_replicator.sv",
    "rtl/iowa_register_file.sv",
    "rtl/iowa_axi_slave.sv",
    "rtl/iowa_queue_file.sv",
    "rtl/iowa_admission.sv",
    "rtl/iowa_allocator.sv",
    "rtl/iowa_copy_count.sv",
    "rtl/iowa_free_fifo.sv",
    "rtl/iowa_dequeue.sv",
    "rtl/iowa_queue_manager.sv",
    "rtl/iowa_mqm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.8125,
      "target_ns": 7.8125
    },
    {
      "port": "axi_clk",
      "period_ns": 15.625,
      "target_ns": 15.625
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "iowa_mqm_tb",
    "files": [
      "tb/iowa_ref_model.sv",
      "tb/iowa_mqm_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=multicast",
      "+test=hazards",
      "+test=handles",
      "+test=registers",
      "+test=resets",
      "+test=errors",
      "+test=backpressure",
      "+test=depth",
      "+test=multicast +seed=2",
      "+test=hazards +seed=2",
      "+test=resets +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/iowa_ref_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_enqueued_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
