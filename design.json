{
  "top": "rename",
  "files": [
    "rtl/rename_checkpoint.sv",
    "rtl/rename_clock_gate.sv",
    "rtl/rename_core.sv",
    "rtl/rename_decode_input.sv",
    "rtl/rename_dispatch_credit.sv",
    "rtl/rename_freelist.sv",
    "rtl/rename_freelist_staging.sv",
    "rtl/rename_freelist_window.sv",
    "rtl/rename_group_count.sv",
    "rtl/rename_history.sv",
    "rtl/rename_log.sv",
    "rtl/rename_map.sv",
    "rtl/rename_queue.sv",
    "rtl/rename_ram_64x256.sv",
    "rtl/rename_recovery.sv",
    "rtl/rename_regfile_32x46.sv",
    "rtl/rename_regfile_64x64.sv",
    "rtl/rename_register_port.sv",
    "rtl/rename_retire.sv",
    "rtl/rename_slot_state.sv",
    "rtl/rename_stage1.sv",
    "rtl/rename_stage2.sv",
    "rtl/rename.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "rename_tb",
    "files": [
      "model/rename_model.sv",
      "tb/rename_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=flush",
      "+test=starve",
      "+test=credit",
      "+test=queue_full",
      "+test=inflight",
      "+test=reset",
      "+test=regport",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rename_model.sv",
  "macros": [
    "fakeregfile_32x46",
    "fakeregfile_64x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/rename.sdc"
    ]
  },
  "goal": {
    "figure": "bench_uops_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
