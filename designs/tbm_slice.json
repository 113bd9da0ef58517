{
  "top": "tbm_slice",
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
    "rtl/slice/tbm_write_tracker.sv"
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
    "top": "tbm_slice_tb",
    "files": [
      "tb/cells/ICGx1_ASAP7_75t_R.sv",
      "tb/common/tbm_tb_pkg.sv",
      "tb/common/tbm_ring_driver.sv",
      "tb/slice/tbm_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/slice"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=single_beat",
      "+test=full_frames",
      "+test=record_pressure",
      "+test=overflow",
      "+test=early_w",
      "+test=beat_order",
      "+test=enable_reload",
      "+test=resets",
      "+test=registers",
      "+test=latency",
      "+test=table_patterns"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tbm_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tbm_slice.tcl",
    "sdc": [
      "constraints/tbm_slice_func.sdc"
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
