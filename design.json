{
  "top": "tbm_top",
  "files": [
    "rtl/common/tbm_clock_gate.sv",
    "rtl/common/tbm_ram_128x64.sv",
    "rtl/common/tbm_ram_64x28.sv",
    "rtl/common/tbm_ram_64x64.sv",
    "rtl/common/tbm_reset_sync.sv",
    "rtl/common/tbm_sync.sv",
    "rtl/slice/tbm_engine.sv",
    "rtl/slice/tbm_engine_entries.sv",
    "rtl/slice/tbm_engine_free_list.sv",
    "rtl/slice/tbm_engine_wdone.sv",
    "rtl/slice/tbm_frame_decoder.sv",
    "rtl/slice/tbm_record_builder.sv",
    "rtl/slice/tbm_ring_bridge.sv",
    "rtl/slice/tbm_ring_node.sv",
    "rtl/slice/tbm_slice.sv",
    "rtl/slice/tbm_slice_regs.sv",
    "rtl/slice/tbm_steer.sv",
    "rtl/slice/tbm_write_tracker.sv",
    "rtl/top/tbm_capture.sv",
    "rtl/top/tbm_frame_trunk.sv",
    "rtl/top/tbm_merge_node.sv",
    "rtl/top/tbm_merge_pick.sv",
    "rtl/top/tbm_record_merge.sv",
    "rtl/top/tbm_ring_head.sv",
    "rtl/top/tbm_router.sv",
    "rtl/top/tbm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9524,
      "target_ns": 0.9524
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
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
    "top": "tbm_top_tb",
    "files": [
      "tb/common/tbm_tb_pkg.sv",
      "tb/common/tbm_ring_driver.sv",
      "tb/top/tbm_top_tb_pkg.sv",
      "tb/top/tbm_top_tb.sv"
    ],
    "inc": [
      "tb/top"
    ],
    "data": [],
    "seconds": 38,
    "plusargs": [
      "+test=workload",
      "+test=routing",
      "+test=latency",
      "+test=ring",
      "+test=resets",
      "+test=stream",
      "+test=gaps"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tbm_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeram7_64x28",
    "tbm_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tbm_top.tcl",
    "sdc": [
      "constraints/tbm_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frames_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
