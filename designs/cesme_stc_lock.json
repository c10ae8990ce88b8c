{
  "top": "cesme_stc",
  "files": [
    "build/eco/src/rtl/stc_clock_gate.sv",
    "build/eco/src/rtl/stc_dot_product.sv",
    "build/eco/src/rtl/stc_input_unit.sv",
    "build/eco/src/rtl/stc_ring_node.sv",
    "build/eco/src/rtl/stc_coefficient_bank.sv",
    "build/eco/src/rtl/stc_vertical_filter.sv",
    "build/eco/src/rtl/stc_horizontal_window.sv",
    "build/eco/src/rtl/stc_horizontal_filter.sv",
    "build/eco/src/rtl/stc_tile.sv",
    "build/eco/src/rtl/stc_reset_sync.sv",
    "build/eco/src/rtl/stc_reset_dist.sv",
    "build/eco/src/rtl/stc_stall_dist.sv",
    "build/eco/src/rtl/stc_ingress.sv",
    "build/eco/src/rtl/stc_parser.sv",
    "build/eco/src/rtl/stc_output_stage.sv",
    "build/eco/src/rtl/cesme_stc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "cesme_stc_tb",
    "files": [
      "build/eco/src/tb/cesme_stc_tb.sv"
    ],
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=drops",
      "+test=wait_valid",
      "+test=bubbles +seed=3",
      "+test=config",
      "+test=widths +seed=4",
      "+test=reset +seed=5",
      "+test=random +seed=6",
      "+test=random +seed=7 +case=random2",
      "+test=lock"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 3
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/model/cesme_stc.py",
  "macros": [
    "stc_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/top.mk",
    "sdc": [
      "constraints/cesme_stc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_beats_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
