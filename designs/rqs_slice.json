{
  "top": "rqs_slice",
  "files": [
    "rtl/rqs_pkg.sv",
    "rtl/rqs_sync.sv",
    "rtl/rqs_reset_sync.sv",
    "rtl/rqs_reset_seen.sv",
    "rtl/rqs_clock_gate.sv",
    "rtl/rqs_rx_fifo.sv",
    "rtl/rqs_sram_128x64.sv",
    "rtl/rqs_sram_256x32.sv",
    "rtl/rqs_ring_node.sv",
    "rtl/rqs_cost_bin.sv",
    "rtl/rqs_run_table.sv",
    "rtl/rqs_sched.sv",
    "rtl/rqs_enq.sv",
    "rtl/rqs_dispatch.sv",
    "rtl/rqs_steal.sv",
    "rtl/rqs_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rqs_tb",
    "files": [
      "rtl/rqs_ingress_head.sv",
      "rtl/rqs_station.sv",
      "rtl/rqs_egress_head.sv",
      "rtl/rqs_reset_pipe.sv",
      "rtl/rqs_spine_regs.sv",
      "rtl/rqs_top.sv",
      "tb/rqs_tb_pkg.sv",
      "tb/rqs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=burst",
      "+test=backpressure",
      "+test=preempt",
      "+test=enable",
      "+test=ring",
      "+test=steal",
      "+test=full",
      "+test=reset",
      "+test=cases_a",
      "+test=cases_b"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rqs_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rqs_slice/config.mk",
    "sdc": [
      "constraints/rqs_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slice_enq_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "SCMP Architecture: An Asymmetric Multiprocessor System-on-Chip for Dynamic Applications"
    ]
  }
}
