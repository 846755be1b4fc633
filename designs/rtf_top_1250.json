{
  "top": "rtf_top",
  "files": [
    "rtl/rtf_top.sv",
    "rtl/rtf_reset_pipeline.sv",
    "rtl/rtf_axil_registers.sv",
    "rtl/rtf_command_receiver.sv",
    "rtl/rtf_core_control.sv",
    "rtl/rtf_build_ingress.sv",
    "rtl/rtf_probe_ingress.sv",
    "rtl/rtf_spine.sv",
    "rtl/rtf_mask_collector.sv",
    "rtl/rtf_partition.sv",
    "rtl/rtf_partition_control.sv",
    "rtl/rtf_probe_fifo.sv",
    "rtl/rtf_fence_index.sv",
    "rtl/rtf_search_stage.sv",
    "rtl/rtf_layout_map.sv",
    "rtl/rtf_pair_arbiter.sv",
    "rtl/rtf_merge_engine.sv",
    "rtl/rtf_run_loader.sv",
    "rtl/rtf_merge_stream.sv",
    "rtl/rtf_bist_engine.sv",
    "rtl/rtf_bank.sv",
    "rtl/rtf_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "clk_cfg",
      "period_ns": 1.6,
      "target_ns": 1.6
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
      "tb/rtf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 5,
    "plusargs": [
      "+test=workload +period_ns=0.8",
      "+test=rebuild +period_ns=0.8",
      "+test=fences +period_ns=0.8",
      "+test=backpressure +period_ns=0.8",
      "+test=resets +period_ns=0.8",
      "+test=bist +period_ns=0.8",
      "+test=bist +bank_fault=3,5,77,13 +period_ns=0.8",
      "+test=bist +mode=bist +bank_fault=6,2,200,63 +period_ns=0.8",
      "+test=bist +bank_fault=2,6,77,13:2,1,77,13:5,0,3,40 +period_ns=0.8",
      "+test=registers +period_ns=0.8",
      "+test=collide +period_ns=0.8",
      "+test=bist_result +bank_fault=4,3,150,9 +period_ns=0.8"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rtf_model.py",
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
