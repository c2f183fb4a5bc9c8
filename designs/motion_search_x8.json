{
  "top": "motion_search_x8",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sram_collar.sv",
    "rtl/wide_tile_ram.sv",
    "rtl/grad_ram.sv",
    "rtl/source_ram.sv",
    "rtl/rate_ram.sv",
    "rtl/bist_controller.sv",
    "rtl/packet_decoder.sv",
    "rtl/tile_loader.sv",
    "rtl/source_loader.sv",
    "rtl/wide_tile_fetch.sv",
    "rtl/gradient_lane.sv",
    "rtl/wide_correlation_accumulator.sv",
    "rtl/flow_solver.sv",
    "rtl/refine_lane.sv",
    "rtl/distortion_accumulator.sv",
    "rtl/rate_lookup.sv",
    "rtl/cost_select.sv",
    "rtl/wide_pass_sequencer.sv",
    "rtl/reset_stages.sv",
    "rtl/motion_search_x8.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "motion_search_tb",
    "files": [
      "tb/sram/sram_fault_pkg.sv",
      "tb/pair_check_pkg.sv",
      "tb/motion_search_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=blocks",
      "+test=ranges",
      "+test=backpressure",
      "+test=reset",
      "+test=bist",
      "+test=bist_fault",
      "+test=bist_race",
      "+test=test_mode",
      "+test=range_flag",
      "+test=fault_seen",
      "+test=status_timing"
    ],
    "defines": {
      "EIGHT_LANES": "1"
    }
  },
  "spec": "doc/plan.rst",
  "model": "model/motion_search_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_64x256",
    "fakeram7_128x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/motion_search_x8/config.mk",
    "sdc": [
      "constraints/motion_search_x8/func.sdc",
      "constraints/motion_search_x8/bist.sdc",
      "constraints/motion_search_x8/shift.sdc"
    ]
  },
  "goal": {
    "figure": "pair_interval",
    "claimed": 32
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "ITU-T H.266, Versatile Video Coding, clause 8.5.6.5"
    ]
  }
}
