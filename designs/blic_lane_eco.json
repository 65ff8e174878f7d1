{
  "top": "blic_lane",
  "files": [
    "build/eco/rtl/blic_clock_gate.sv",
    "build/eco/rtl/blic_sram_256x32.sv",
    "build/eco/rtl/blic_sram_64x28.sv",
    "build/eco/rtl/blic_lane_input.sv",
    "build/eco/rtl/blic_row_store.sv",
    "build/eco/rtl/blic_template.sv",
    "build/eco/rtl/blic_decision_seq.sv",
    "build/eco/rtl/blic_context.sv",
    "build/eco/rtl/blic_mq_context_table.sv",
    "build/eco/rtl/blic_mq_interval.sv",
    "build/eco/rtl/blic_mq_code_register.sv",
    "build/eco/rtl/blic_mq_byte_queue.sv",
    "build/eco/rtl/blic_mq_flush.sv",
    "build/eco/rtl/blic_ctx_store.sv",
    "build/eco/rtl/blic_mq_coder.sv",
    "build/eco/rtl/blic_byte_packer.sv",
    "build/eco/rtl/blic_lane_ctrl.sv",
    "build/eco/rtl/blic_lane.sv"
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
      "build/eco/rtl/blic_sync.sv",
      "build/eco/rtl/blic_reset_sync.sv",
      "build/eco/rtl/blic_sram_256x64.sv",
      "build/eco/rtl/blic_distributor.sv",
      "build/eco/rtl/blic_byte_buffer.sv",
      "build/eco/rtl/blic_crc32.sv",
      "build/eco/rtl/blic_framer.sv",
      "build/eco/rtl/blic_lane_counters.sv",
      "build/eco/rtl/blic_apb_regs.sv",
      "build/eco/rtl/blic_cdc.sv",
      "build/eco/rtl/blic.sv",
      "tb/blic_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/eco"
    ],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload +cases=tests/cases/eco",
      "+test=unbalanced +cases=tests/cases/eco",
      "+test=busy_runs +cases=tests/cases/eco",
      "+test=stripe_turn +cases=tests/cases/eco",
      "+test=coder_states +cases=tests/cases/eco",
      "+test=byteout +cases=tests/cases/eco",
      "+test=contexts +cases=tests/cases/eco",
      "+test=apb_reset +cases=tests/cases/eco",
      "+test=core_reset +cases=tests/cases/eco",
      "+test=segment_ends +cases=tests/cases/eco",
      "+test=backpressure +cases=tests/cases/eco",
      "+test=control_change +cases=tests/cases/eco"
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
