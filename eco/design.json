{
  "top": "motion_search",
  "files": [
    "build/motion_search/patched/rtl/clock_gate.sv",
    "build/motion_search/patched/rtl/sram_collar.sv",
    "build/motion_search/patched/rtl/ref_tile_ram.sv",
    "build/motion_search/patched/rtl/grad_ram.sv",
    "build/motion_search/patched/rtl/source_ram.sv",
    "build/motion_search/patched/rtl/rate_ram.sv",
    "build/motion_search/patched/rtl/bist_controller.sv",
    "build/motion_search/patched/rtl/packet_decoder.sv",
    "build/motion_search/patched/rtl/tile_loader.sv",
    "build/motion_search/patched/rtl/source_loader.sv",
    "build/motion_search/patched/rtl/tile_fetch.sv",
    "build/motion_search/patched/rtl/gradient_lane.sv",
    "build/motion_search/patched/rtl/correlation_accumulator.sv",
    "build/motion_search/patched/rtl/flow_solver.sv",
    "build/motion_search/patched/rtl/refine_lane.sv",
    "build/motion_search/patched/rtl/distortion_accumulator.sv",
    "build/motion_search/patched/rtl/rate_lookup.sv",
    "build/motion_search/patched/rtl/cost_select.sv",
    "build/motion_search/patched/rtl/pass_sequencer.sv",
    "build/motion_search/patched/rtl/motion_search.sv"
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
      "build/motion_search/patched/tb/pair_check_pkg.sv",
      "build/motion_search/patched/tb/motion_search_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/motion_search/patched/cases"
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
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/motion_search/patched/model/motion_search_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram7_128x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/bist.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "pair_interval",
    "claimed": 64
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "ITU-T H.266, Versatile Video Coding, clause 8.5.6.5"
    ]
  }
}
