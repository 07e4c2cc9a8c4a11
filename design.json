{
  "top": "attn_tile",
  "files": [
    "rtl/attn_checks_pkg.sv",
    "rtl/sync_bit.sv",
    "rtl/clock_gate.sv",
    "rtl/core_reset.sv",
    "rtl/sram_wrap.sv",
    "rtl/load_unit.sv",
    "rtl/kv_broadcast.sv",
    "rtl/sequencer.sv",
    "rtl/ring_node.sv",
    "rtl/mul_array.sv",
    "rtl/score_tree.sv",
    "rtl/value_acc.sv",
    "rtl/lane.sv",
    "rtl/softmax_unit.sv",
    "rtl/reciprocal.sv",
    "rtl/bf16_round.sv",
    "rtl/output_buffer.sv",
    "rtl/normalizer.sv",
    "rtl/attn_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "attn_tile_tb",
    "files": [
      "tb/attn_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=full",
      "+test=back_to_back",
      "+test=short",
      "+test=backpressure",
      "+test=random +seed=1",
      "+test=stalls",
      "+test=special",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=status",
      "+test=hops"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/attn_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
