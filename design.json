{
  "top": "tcb",
  "files": [
    "rtl/tcb_pkg.sv",
    "rtl/tcb_sram_256x32.sv",
    "rtl/tcb_sram_64x256.sv",
    "rtl/tcb_sram_256x128.sv",
    "rtl/tcb_sram_256x64.sv",
    "rtl/tcb_sram_128x64.sv",
    "rtl/tcb_clock_gate.sv",
    "rtl/tcb_sync.sv",
    "rtl/tcb_reset_sync.sv",
    "rtl/tcb_apb.sv",
    "rtl/tcb_command_port.sv",
    "rtl/tcb_host.sv",
    "rtl/tcb_rule_match.sv",
    "rtl/tcb_classifier.sv",
    "rtl/tcb_meter_gather.sv",
    "rtl/tcb_meter.sv",
    "rtl/tcb_counters.sv",
    "rtl/tcb_buckets.sv",
    "rtl/tcb_input.sv",
    "rtl/tcb_transit.sv",
    "rtl/tcb_slots.sv",
    "rtl/tcb_dispatch.sv",
    "rtl/tcb_bamap.sv",
    "rtl/tcb_verdict.sv",
    "rtl/tcb_verdict_fifo.sv",
    "rtl/tcb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tcb_tb",
    "files": [
      "tb/tcb_ref_pkg.sv",
      "tb/tcb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=sweep",
      "+test=backpressure",
      "+test=mixed +seed=2",
      "+test=registers",
      "+test=resets",
      "+test=case +case=tests/cases/classify.hex",
      "+test=case +case=tests/cases/rules.hex",
      "+test=case +case=tests/cases/rates.hex",
      "+test=case +case=tests/cases/meter_write.hex",
      "+test=case +case=tests/cases/buckets.hex"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tcb_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/tcb_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mdesc_per_s",
    "claimed": 530.16
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
