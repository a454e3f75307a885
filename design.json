{
  "top": "seguidilla_attn",
  "files": [
    "rtl/seguidilla_pkg.sv",
    "rtl/apb_regs.sv",
    "rtl/bf16_divider.sv",
    "rtl/clock_gate.sv",
    "rtl/core_cdc.sv",
    "rtl/exp_table.sv",
    "rtl/fill_unit.sv",
    "rtl/fp32_acc.sv",
    "rtl/gated_register.sv",
    "rtl/normalizer.sv",
    "rtl/out_buffer.sv",
    "rtl/pv_array.sv",
    "rtl/pv_dot16.sv",
    "rtl/qk_array.sv",
    "rtl/qk_carry_save_tree.sv",
    "rtl/qk_leading_zero_count.sv",
    "rtl/qk_prefix_adder.sv",
    "rtl/query_buffer.sv",
    "rtl/reset_sync.sv",
    "rtl/result_port.sv",
    "rtl/ring.sv",
    "rtl/seguidilla_attn.sv",
    "rtl/sequencer.sv",
    "rtl/softmax.sv",
    "rtl/softmax_running_sum.sv",
    "rtl/softmax_score_convert.sv",
    "rtl/sram_output.sv",
    "rtl/sram_query.sv",
    "rtl/sram_ring_bank.sv",
    "rtl/sync_bit.sv",
    "rtl/walker.sv",
    "rtl/walker_offset_class.sv",
    "rtl/walker_scan_pointer.sv",
    "rtl/walker_slot_allocator.sv",
    "rtl/walker_stepper.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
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
    "top": "seguidilla_attn_tb",
    "files": [
      "tb/tb_probe_pkg.sv",
      "tb/seguidilla_attn_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=workload",
      "+test=extents",
      "+test=backpressure",
      "+test=backpressure +verilator+seed+2",
      "+test=busy",
      "+test=abort",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=arith +case=arith",
      "+test=arith +case=underflow"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/seguidilla/reference.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_64x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/seguidilla_attn.func.sdc"
    ]
  },
  "goal": {
    "figure": "cube_cycles_at_width_32",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
