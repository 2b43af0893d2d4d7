{
  "top": "lcc_channel",
  "files": [
    "build/eco/src/rtl/sram_256x64.v",
    "build/eco/src/rtl/clock_gate.v",
    "build/eco/src/rtl/sync_cell.v",
    "build/eco/src/rtl/reset_sync.v",
    "build/eco/src/rtl/thumb_decimator.v",
    "build/eco/src/rtl/cam_builder.v",
    "build/eco/src/rtl/disp_builder.v",
    "build/eco/src/rtl/ring_memory.v",
    "build/eco/src/rtl/disp_memory.v",
    "build/eco/src/rtl/window_feeder.v",
    "build/eco/src/rtl/mac_lane.v",
    "build/eco/src/rtl/lane_reduce.v",
    "build/eco/src/rtl/score_unit.v",
    "build/eco/src/rtl/search_ctrl.v",
    "build/eco/src/rtl/ring_node.v",
    "build/eco/src/rtl/lcc_channel.v"
  ],
  "inc": [
    "build/eco/src/rtl"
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
      "build/eco/src/rtl/stream_pipe.v",
      "build/eco/src/rtl/channel_monitor.v",
      "build/eco/src/rtl/swap_detector.v",
      "build/eco/src/rtl/alarm_unit.v",
      "build/eco/src/rtl/lcc_top.v",
      "build/eco/src/tb/lcc_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb",
      "build/eco/src/rtl"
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
      "+test=cases +cases=r4_swap_pan,busy_cameras",
      "+test=cases +cases=r9_framing,uniform_lines",
      "+test=cases +cases=wrong_view,r8_reset",
      "+test=ring",
      "+test=reset_domains",
      "+test=reset_sweep",
      "+test=reset_random +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=cases +cases=floor_flat,floor_equal",
      "+test=cases +cases=floor_write"
    ],
    "instance": "dut.u_channel0"
  },
  "spec": "doc/plan.rst",
  "model": "model/lcc_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/lcc_channel.sdc"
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
