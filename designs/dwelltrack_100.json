{
  "top": "dwelltrack",
  "files": [
    "rtl/dwelltrack_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/fine_gate.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_256x32.sv",
    "rtl/reset_control.sv",
    "rtl/region_hold.sv",
    "rtl/gate_control.sv",
    "rtl/front_end.sv",
    "rtl/correlator_tree.sv",
    "rtl/magnitude.sv",
    "rtl/peak_search.sv",
    "rtl/correlator.sv",
    "rtl/power_meter.sv",
    "rtl/tracker.sv",
    "rtl/comparator.sv",
    "rtl/sram_arbiter.sv",
    "rtl/register_port.sv",
    "rtl/cfg_bridge_smp.sv",
    "rtl/log_control.sv",
    "rtl/record_stream.sv",
    "rtl/dwelltrack.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_smp",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_fab",
      "period_ns": 16,
      "target_ns": 16
    },
    {
      "port": "clk_cfg",
      "period_ns": 50,
      "target_ns": 50
    }
  ],
  "reset": {
    "port": "rst_smp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_dwelltrack",
    "files": [
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=tracking",
      "+test=plan+sync_credit+early_sync+short_frames+sync_pairs+sync_swaps+short_slot_sync",
      "+test=regport",
      "+test=pattern",
      "+test=log",
      "+test=threshold+late_payload+short_payload+short_header+short_span+held_end+four_payloads+three_contexts+four_contexts",
      "+test=reset_smp",
      "+test=reset_fab",
      "+test=reset_cfg",
      "+test=reset_min",
      "+test=masks"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dwelltrack_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/dwelltrack_100_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": [
    "DWELLTRACK_100"
  ]
}
