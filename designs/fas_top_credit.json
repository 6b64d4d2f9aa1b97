{
  "top": "fas_top",
  "files": [
    "build/credit/src/rtl/fas_pkg.sv",
    "build/credit/src/rtl/fas_check_enable.sv",
    "build/credit/src/rtl/fas_clock_gate.sv",
    "build/credit/src/rtl/fas_sram_frame.sv",
    "build/credit/src/rtl/fas_slice_fifo.sv",
    "build/credit/src/rtl/fas_slice_bank.sv",
    "build/credit/src/rtl/fas_slice_context.sv",
    "build/credit/src/rtl/fas_slice_descriptor.sv",
    "build/credit/src/rtl/fas_slice_egress.sv",
    "build/credit/src/rtl/fas_slice_ingress.sv",
    "build/credit/src/rtl/fas_slice_slot_table.sv",
    "build/credit/src/rtl/fas_slice.sv",
    "build/credit/src/rtl/fas_sram_seq.sv",
    "build/credit/src/rtl/fas_sram_credit.sv",
    "build/credit/src/rtl/fas_sched_queue.sv",
    "build/credit/src/rtl/fas_sched_seq.sv",
    "build/credit/src/rtl/fas_sched_credit.sv",
    "build/credit/src/rtl/fas_sched_issue.sv",
    "build/credit/src/rtl/fas_sched_book.sv",
    "build/credit/src/rtl/fas_sched_choice.sv",
    "build/credit/src/rtl/fas_sched.sv",
    "build/credit/src/rtl/fas_sync.sv",
    "build/credit/src/rtl/fas_top_reset.sv",
    "build/credit/src/rtl/fas_top_pipe.sv",
    "build/credit/src/rtl/fas_top_credit.sv",
    "build/credit/src/rtl/fas_top_crossbar.sv",
    "build/credit/src/rtl/fas_version_cells.sv",
    "build/credit/src/rtl/fas_top_ahb.sv",
    "build/credit/src/rtl/fas_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "fas_tb",
    "files": [
      "build/credit/src/tb/fas_tb_pkg.sv",
      "build/credit/src/tb/fas_tb_host.sv",
      "build/credit/src/tb/fas_tb_adapter.sv",
      "build/credit/src/tb/fas_tb_egress.sv",
      "build/credit/src/tb/fas_tb_ahb.sv",
      "build/credit/src/tb/fas_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=lengths",
      "+test=contexts",
      "+test=timeout",
      "+test=length_field",
      "+test=credit_early",
      "+test=two_planes",
      "+test=backlog16",
      "+test=reset",
      "+test=registers",
      "+test=collisions",
      "+test=starve"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fas_model.py",
  "macros": [
    "fas_slice",
    "fas_sched",
    "fakeram_256x128",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fas_top/config.mk",
    "sdc": [
      "flow/constraints/fas_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_decisions_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
