{
  "top": "dwelltrack",
  "files": [
    "rtl/dwelltrack_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/fine_gate.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_1024x32.sv",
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
      "period_ns": 12.5,
      "target_ns": 12.5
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
      "+test=plan1024/workload",
      "+test=plan1024/tracking",
      "+test=plan1024/plan+plan1024/depth+plan1024/sync_credit+plan1024/early_sync+plan1024/short_frames+plan1024/sync_pairs+plan1024/sync_swaps+plan1024/short_slot_sync",
      "+test=plan1024/regport+plan1024/boundary",
      "+test=plan1024/pattern",
      "+test=plan1024/log",
      "+test=plan1024/threshold+plan1024/late_payload+plan1024/short_payload+plan1024/short_header+plan1024/short_span+plan1024/held_end+plan1024/four_payloads+plan1024/three_contexts+plan1024/four_contexts",
      "+test=plan1024/reset_smp",
      "+test=plan1024/reset_fab",
      "+test=plan1024/reset_cfg",
      "+test=plan1024/reset_min",
      "+test=plan1024/masks"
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
      "constraints/dwelltrack_func.sdc"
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
    "DWELLTRACK_PLAN1024"
  ]
}
