{
  "top": "tomatillo_bm",
  "files": [
    "rtl/bm_ahb_slave.sv",
    "rtl/bm_alloc_pool.sv",
    "rtl/bm_allocator.sv",
    "rtl/bm_backend.sv",
    "rtl/bm_bank_credit.sv",
    "rtl/bm_bank_mapper.sv",
    "rtl/bm_bank_scheduler.sv",
    "rtl/bm_block_lists.sv",
    "rtl/bm_clock_gate.sv",
    "rtl/bm_core_regs.sv",
    "rtl/bm_dequeue.sv",
    "rtl/bm_desc_out.sv",
    "rtl/bm_egress.sv",
    "rtl/bm_find_first.sv",
    "rtl/bm_free_engine.sv",
    "rtl/bm_group_count.sv",
    "rtl/bm_headroom_array.sv",
    "rtl/bm_headroom_read.sv",
    "rtl/bm_ingress.sv",
    "rtl/bm_queue_acct.sv",
    "rtl/bm_read_fifo.sv",
    "rtl/bm_reorder.sv",
    "rtl/bm_reorder_half.sv",
    "rtl/bm_reorder_records.sv",
    "rtl/bm_reset_sync.sv",
    "rtl/bm_segmenter.sv",
    "rtl/bm_sram_bitmap.sv",
    "rtl/bm_sram_block_desc.sv",
    "rtl/bm_sram_block_state.sv",
    "rtl/bm_sram_command.sv",
    "rtl/bm_sram_queue.sv",
    "rtl/bm_sram_reorder.sv",
    "rtl/bm_sram_staging.sv",
    "rtl/bm_staging.sv",
    "rtl/bm_sync.sv",
    "rtl/bm_write_lane.sv",
    "rtl/tomatillo_bm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tomatillo_bm_tb",
    "files": [
      "tb/bm_tb_pkg.sv",
      "tb/bm_memory_model.sv",
      "tb/bm_traffic_manager.sv",
      "tb/bm_egress_sink.sv",
      "tb/bm_ingress_source.sv",
      "tb/bm_ahb_master.sv",
      "tb/bm_scoreboard.sv",
      "tb/tomatillo_bm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=buffer_full",
      "+test=lengths",
      "+test=tag_wrap",
      "+test=backpressure",
      "+test=backpressure +seed=2",
      "+test=ahb",
      "+test=single",
      "+test=protocol+return_order"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tomatillo_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeram7_256x256",
    "fakeram7_2048x39",
    "fakeram7_128x64",
    "fakeram_256x64",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "SmartMem: network processor memory subsystem thesis, sections 3.2.2 and 4.4"
    ]
  }
}
