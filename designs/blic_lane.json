{
  "top": "blic_lane",
  "files": [
    "rtl/blic_clock_gate.sv",
    "rtl/blic_sram_256x32.sv",
    "rtl/blic_sram_64x28.sv",
    "rtl/blic_lane_input.sv",
    "rtl/blic_row_store.sv",
    "rtl/blic_template.sv",
    "rtl/blic_decision_seq.sv",
    "rtl/blic_context.sv",
    "rtl/blic_mq_context_table.sv",
    "rtl/blic_mq_interval.sv",
    "rtl/blic_mq_code_register.sv",
    "rtl/blic_mq_byte_queue.sv",
    "rtl/blic_mq_flush.sv",
    "rtl/blic_ctx_store.sv",
    "rtl/blic_mq_coder.sv",
    "rtl/blic_byte_packer.sv",
    "rtl/blic_lane_ctrl.sv",
    "rtl/blic_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "blic_tb",
    "files": [
      "rtl/blic_sync.sv",
      "rtl/blic_reset_sync.sv",
      "rtl/blic_sram_256x64.sv",
      "rtl/blic_distributor.sv",
      "rtl/blic_byte_buffer.sv",
      "rtl/blic_crc32.sv",
      "rtl/blic_framer.sv",
      "rtl/blic_lane_counters.sv",
      "rtl/blic_apb_regs.sv",
      "rtl/blic_cdc.sv",
      "rtl/blic.sv",
      "tb/blic_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=unbalanced",
      "+test=busy_runs",
      "+test=stripe_turn",
      "+test=coder_states",
      "+test=byteout",
      "+test=contexts",
      "+test=apb_reset",
      "+test=core_reset",
      "+test=segment_ends",
      "+test=backpressure",
      "+test=control_change"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/blic_model.py",
  "macros": [
    {
      "name": "fakeram7_256x32"
    },
    {
      "name": "fakeram7_64x28",
      "model": [
        "models/fakeram7_64x28.sv"
      ]
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/blic_lane.sdc"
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
