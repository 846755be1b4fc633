{
  "top": "rtf_top",
  "files": [
    "build/rtf_top_eco/src/rtl/rtf_top.sv",
    "build/rtf_top_eco/src/rtl/rtf_reset_pipeline.sv",
    "build/rtf_top_eco/src/rtl/rtf_axil_registers.sv",
    "build/rtf_top_eco/src/rtl/rtf_command_receiver.sv",
    "build/rtf_top_eco/src/rtl/rtf_core_control.sv",
    "build/rtf_top_eco/src/rtl/rtf_build_ingress.sv",
    "build/rtf_top_eco/src/rtl/rtf_probe_ingress.sv",
    "build/rtf_top_eco/src/rtl/rtf_spine.sv",
    "build/rtf_top_eco/src/rtl/rtf_mask_collector.sv",
    "build/rtf_top_eco/src/rtl/rtf_partition.sv",
    "build/rtf_top_eco/src/rtl/rtf_partition_control.sv",
    "build/rtf_top_eco/src/rtl/rtf_probe_fifo.sv",
    "build/rtf_top_eco/src/rtl/rtf_fence_index.sv",
    "build/rtf_top_eco/src/rtl/rtf_search_stage.sv",
    "build/rtf_top_eco/src/rtl/rtf_layout_map.sv",
    "build/rtf_top_eco/src/rtl/rtf_pair_arbiter.sv",
    "build/rtf_top_eco/src/rtl/rtf_merge_engine.sv",
    "build/rtf_top_eco/src/rtl/rtf_run_loader.sv",
    "build/rtf_top_eco/src/rtl/rtf_merge_stream.sv",
    "build/rtf_top_eco/src/rtl/rtf_bist_engine.sv",
    "build/rtf_top_eco/src/rtl/rtf_bank.sv",
    "build/rtf_top_eco/src/rtl/rtf_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "clk_cfg",
      "period_ns": 1.7778,
      "target_ns": 1.7778
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rtf_tb",
    "files": [
      "build/rtf_top_eco/src/tb/rtf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=rebuild",
      "+test=fences",
      "+test=backpressure",
      "+test=resets",
      "+test=bist",
      "+test=bist +bank_fault=3,5,77,13",
      "+test=bist +mode=bist +bank_fault=6,2,200,63",
      "+test=bist +bank_fault=2,6,77,13:2,1,77,13:5,0,3,40",
      "+test=registers",
      "+test=collide",
      "+test=bist_result +bank_fault=4,3,150,9"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/rtf_top_eco/src/model/rtf_model.py",
  "macros": [
    "fakeram_256x64",
    "rtf_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rtf_top/config.mk",
    "sdc": [
      "constraints/rtf_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_probe_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
