{
  "top": "frt_slice",
  "files": [
    "rtl/frt_pkg.sv",
    "rtl/frt_clock_gate.sv",
    "rtl/frt_sram.sv",
    "rtl/frt_classifier.sv",
    "rtl/frt_interval_merge.sv",
    "rtl/frt_slice_merge.sv",
    "rtl/frt_slice_lookup.sv",
    "rtl/frt_sweeper.sv",
    "rtl/frt_cpl_queue.sv",
    "rtl/frt_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.1494,
      "target_ns": 1.1494
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "frt_tb",
    "files": [
      "rtl/frt_admission.sv",
      "rtl/frt_config.sv",
      "rtl/frt_cpl_centre.sv",
      "rtl/frt_cpl_merge.sv",
      "rtl/frt_dispatch.sv",
      "rtl/frt_hash.sv",
      "rtl/frt_reset.sv",
      "rtl/frt_sync.sv",
      "rtl/frt_timebase.sv",
      "rtl/frt_verdict_chain.sv",
      "rtl/frt_top.sv",
      "model/frt_model.sv",
      "tb/frt_tb_pkg.sv",
      "tb/frt_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_slice_0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=hazards_classify +seed=2",
      "+test=aging +seed=4",
      "+test=credits +seed=5",
      "+test=config_flush +seed=6",
      "+test=backpressure +seed=8",
      "+test=reset_core +seed=9",
      "+test=reset_ref +seed=10",
      "+test=reset_both +seed=11",
      "+test=random +seed=12",
      "+test=one_slice +seed=14",
      "+test=deadline +seed=15 +slice=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/frt_model.sv",
  "macros": [
    {
      "name": "fakeregfile_128x64",
      "model": "model/fakeregfile_128x64.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/frt_slice.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
