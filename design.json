{
  "top": "lcc_top",
  "files": [
    "rtl/*.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "clk_ring",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lcc_tb",
    "files": [
      "tb/lcc_tb.sv"
    ],
    "inc": [
      "tb",
      "rtl"
    ],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=cases +cases=r1_scores,r7_black,single_delay,rgb_display,faint_scores",
      "+test=cases +cases=r2_static_flip,r3_overlap",
      "+test=cases +cases=r4_swap_pan,busy_cameras,swap_resend",
      "+test=cases +cases=r9_framing,uniform_lines",
      "+test=cases +cases=wrong_view,r8_reset,swap_cam_end",
      "+test=ring",
      "+test=reset_domains",
      "+test=reset_sweep",
      "+test=reset_random +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=cases +cases=floor_flat,floor_equal",
      "+test=cases +cases=floor_write"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/lcc_model.py",
  "macros": [
    "fakeram_256x64",
    "lcc_channel"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/lcc_top.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
