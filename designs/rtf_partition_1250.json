{
  "top": "rtf_partition",
  "files": [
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
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rtf_partition_tb",
    "files": [
      "tb/rtf_partition_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 5,
    "plusargs": [
      "+test=workload +period_ns=0.8",
      "+test=builds +period_ns=0.8",
      "+test=fences +period_ns=0.8",
      "+test=credits +period_ns=0.8",
      "+test=resets +period_ns=0.8",
      "+test=bist +period_ns=0.8",
      "+test=bist +bank_fault=0,5,77,13 +period_ns=0.8",
      "+test=bist +mode=bist +bank_fault=0,2,200,63 +period_ns=0.8",
      "+test=bist +bank_fault=0,6,77,13:0,1,77,13:0,3,200,40 +period_ns=0.8",
      "+test=bist +bank_fault=0,7,9,0:0,4,9,1:0,2,9,2 +period_ns=0.8"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rtf_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rtf_partition/config.mk",
    "sdc": [
      "constraints/rtf_partition.sdc"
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
