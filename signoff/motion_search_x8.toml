# ----------------------------------------------------------------------
# motion_search_x8.toml   Sign-off of the eight-lane derivative
# ----------------------------------------------------------------------

include = "signoff/motion_search_x8.limits.toml"
design  = "designs/motion_search_x8.json"

[files]
synth = "build/motion_search_x8/synth/motion_search_x8.v"
def   = "build/motion_search_x8/eco/motion_search_x8.def"
gds   = "build/motion_search_x8/eco/motion_search_x8.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/motion_search_x8/func.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/motion_search_x8/bist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/motion_search_x8/shift.sdc"]

# ----------------------------------------------------------------------
# Reset and test ports
# ----------------------------------------------------------------------

# The specification budgets the data interfaces only. The reset comes from
# the SoC's reset synchronizer beside the southwest corner and loads only
# the first reset stage beside its pin, so it has the 400 ps of the
# source and candidate inputs in the functional modes and 2 ns in shift.
[[timing.port]]
name     = "rst_n"
modes    = ["func", "bist"]
input_ns = [0.0, 0.4]

[[timing.port]]
name     = "rst_n"
modes    = ["shift"]
input_ns = [0.0, 2.0]

# Test pins come from registers of the SoC's test controller near the
# corner: 400 ps outside in the functional modes and 2 ns in shift.
[[timing.port]]
name      = "scan_*"
modes     = ["func", "bist"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name     = "test_mode"
modes    = ["func", "bist"]
input_ns = [0.0, 0.4]

[[timing.port]]
name     = "test_mode"
modes    = ["shift"]
input_ns = [0.0, 2.0]

# ----------------------------------------------------------------------
# Share of the static drop
# ----------------------------------------------------------------------

# The SoC grid's drop from its supply to the block's M9 pins adds to the
# block's own, and the two share the specification's 3%. The block keeps
# to 2.0% per rail (12.6 mV), as the four-lane unit does, which leaves
# the SoC grid 1.0% (6.3 mV).
[[goal]]
figure = "ir_drop_pct"
max    = 2.0

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x256"
model = ["tb/sram/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/sram/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/sram/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["tb/sram/fakeram7_64x28.sv"]

# ----------------------------------------------------------------------
# Pair costs
# ----------------------------------------------------------------------

# As in the four-lane configuration, a copy of the testbench binds a
# monitor into cost_select that compares every pair's cost with the model,
# and a second monitor holds every macro's clock pin to its chip enable in
# each cycle. The two runs with the cases of status_queue hold a block
# result on the stalled port while 255 status requests are taken.
[[extra_bench]]
top      = "motion_search_tb"
files    = ["tb/sram/sram_fault_pkg.sv", "tb/pair_check_pkg.sv", "tb/cost_monitor.sv",
            "tests/macro_clock_monitor.sv", "tb/motion_search_tb.sv"]
plusargs = ["+test=workload", "+test=blocks", "+test=ranges", "+test=backpressure", "+test=reset",
            "+test=bist", "+test=bist_race", "+test=test_mode", "+test=range_flag",
            "+test=bist +cases=tests/cases/status_queue", "+test=backpressure +cases=tests/cases/status_queue"]
defines  = { EIGHT_LANES = "1" }

# ----------------------------------------------------------------------
# Port edges around a reset
# ----------------------------------------------------------------------

# The project's reset-edge bench at eight lanes: every port at every edge
# around a reset and at the end of a test, against the interface
# description, sections 3, 4.3 and 8.5.
[[extra_bench]]
top      = "reset_edges_tb"
files    = ["tests/macro_words.sv", "tests/reset_edges_tb.sv"]
plusargs = ["+case=ports", "+case=res", "+case=rate", "+case=bist", "+case=pulse", "+case=first",
            "+case=traffic", "+case=restart"]
defines  = { EIGHT_LANES = "1" }

# ----------------------------------------------------------------------
# Check blocks of the flow solve
# ----------------------------------------------------------------------

# The four-lane configuration's check blocks, with the window words packed
# for the 256-bit reference port.
[[extra_bench]]
top      = "flow_clause_tb"
files    = ["tests/flow_clause_tb.sv"]
plusargs = ["+cases=tests/cases/flow_clause/x8/flow_clause.hex"]
defines  = { EIGHT_LANES = "1" }

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["cand_data[28]", "cand_data[29]", "cand_data[30]", "cand_data[31]", "cand_data[38]", "cand_data[39]"]
reason = "no candidate packet format uses these bits, so the decoder ignores them"

[[allow]]
what   = "unread_input"
names  = ["ref_data[240]", "ref_data[241]", "ref_data[242]", "ref_data[243]", "ref_data[244]", "ref_data[245]",
          "ref_data[246]", "ref_data[247]", "ref_data[248]", "ref_data[249]", "ref_data[250]", "ref_data[251]",
          "ref_data[252]", "ref_data[253]", "ref_data[254]", "ref_data[255]"]
reason = "a reference word holds 24 samples in bits 239:0, and the tile loader ignores bits 255:240"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------

# The fetch's last read of a pair is issued 26 cycles after the pair is
# taken, and pairs are taken at least 32 cycles apart, so the fetch queue
# of the pass sequencer never holds a second pair. A property proof of the
# sequencer and the fetch together (tb/formal/fetch_queue.sby) shows this
# for every input sequence.
[[coverage.exclude]]
module = "wide_pass_sequencer"
text   = ["if (fetch_pop && fetch_count_q == 2'd2) begin", "if (start_next && fetch_after_pop == 2'd1) begin"]
reason = "the fetch queue's second entry is never filled, since a pair's last tile read is issued 26 cycles after the pair is taken and pairs are taken at least 32 cycles apart (property proof tb/formal/fetch_queue.sby)"

# ----------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------

# Each own check of make signoff at this level, and each monitor of the
# pair bench, fails on a planted fault. The fault scripts take the level
# from DESIGN. As in the four-lane configuration, the faults start no
# layout stage, but make hashes every stage's inputs on the way to the
# final DEF, so the copies need those stages' outputs, and a fault in a
# view writes the views first. make release-equiv is not one of the own
# checks, so it has no fault here.
[[fault]]
name    = "turned_macro"
build   = "DESIGN=motion_search_x8 bash tests/faults/turn_macro.sh"
command = "make DESIGN=motion_search_x8 layout-check CHECK_DEF=build/motion_search_x8/eco/motion_search_x8.def"
says    = "ref0.0.even pins face west, not east"
release = true
needs   = ["build/motion_search_x8/synth/motion_search_x8.v", "build/motion_search_x8/floorplan/2_floorplan.odb",
           "build/motion_search_x8/place/motion_search_x8.def", "build/motion_search_x8/cts/4_cts.odb",
           "build/motion_search_x8/grt/5_1_grt.odb", "build/motion_search_x8/route/5_route.odb",
           "build/motion_search_x8/final/motion_search_x8.def", "build/motion_search_x8/eco/motion_search_x8.def"]

[[fault]]
name    = "moved_spare_cluster"
build   = "DESIGN=motion_search_x8 python3 tests/faults/move_spare_cluster.py"
command = "make DESIGN=motion_search_x8 layout-check CHECK_DEF=build/motion_search_x8/eco/motion_search_x8.def"
says    = "from its cluster's place"
release = true
needs   = ["build/motion_search_x8/synth/motion_search_x8.v", "build/motion_search_x8/floorplan/2_floorplan.odb",
           "build/motion_search_x8/place/motion_search_x8.def", "build/motion_search_x8/cts/4_cts.odb",
           "build/motion_search_x8/grt/5_1_grt.odb", "build/motion_search_x8/route/5_route.odb",
           "build/motion_search_x8/final/motion_search_x8.def", "build/motion_search_x8/eco/motion_search_x8.def"]

[[fault]]
name    = "slvt_everywhere"
build   = "DESIGN=motion_search_x8 bash tests/faults/slvt_everywhere.sh"
command = "make DESIGN=motion_search_x8 layout-targets TARGETS_DEF=build/motion_search_x8/eco/motion_search_x8.def TARGETS_SPEF=build/motion_search_x8/eco/motion_search_x8.spef"
says    = "MISS slvt_share_pct"
release = true
needs   = ["build/motion_search_x8/synth/motion_search_x8.v", "build/motion_search_x8/floorplan/2_floorplan.odb",
           "build/motion_search_x8/place/motion_search_x8.def", "build/motion_search_x8/cts/4_cts.odb",
           "build/motion_search_x8/grt/5_1_grt.odb", "build/motion_search_x8/route/5_route.odb",
           "build/motion_search_x8/final/motion_search_x8.def", "build/motion_search_x8/eco/motion_search_x8.def",
           "build/motion_search_x8/eco/motion_search_x8.spef"]

[[fault]]
name    = "dropped_inversion"
build   = "make DESIGN=motion_search_x8 views && DESIGN=motion_search_x8 bash tests/faults/drop_inversion.sh"
command = "make DESIGN=motion_search_x8 scan-shift SCAN_NETLIST=build/motion_search_x8/eco/motion_search_x8.v SCAN_STIL=build/motion_search_x8/views/motion_search_x8.stil"
says    = "cells FAIL"
release = true
needs   = ["build/motion_search_x8/synth/motion_search_x8.v", "build/motion_search_x8/floorplan/2_floorplan.odb",
           "build/motion_search_x8/place/motion_search_x8.def", "build/motion_search_x8/cts/4_cts.odb",
           "build/motion_search_x8/grt/5_1_grt.odb", "build/motion_search_x8/route/5_route.odb",
           "build/motion_search_x8/final/motion_search_x8.def", "build/motion_search_x8/eco/motion_search_x8.def",
           "build/motion_search_x8/eco/6_final.odb", "build/motion_search_x8/eco/6_final.spef",
           "build/motion_search_x8/eco/motion_search_x8.gds", "build/motion_search_x8/eco/motion_search_x8.v"]

[[fault]]
name    = "res_valid_unreset"
build   = "DESIGN=motion_search_x8 python3 tests/faults/res_valid_unreset.py"
command = "make DESIGN=motion_search_x8 reset-x RESET_X_NETLIST=build/motion_search_x8/eco/motion_search_x8.v"
says    = "res_valid x"
release = true
needs   = ["build/motion_search_x8/eco/motion_search_x8.v"]

[[fault]]
name    = "collar_raw_compare"
patch   = "tests/faults/collar_raw_compare.patch"
command = "make DESIGN=motion_search_x8 scan-collar"
says    = "comparator unknown"
release = true

# The two-lane case of make lanes runs the four-lane top, whose fault the
# four-lane configuration plants, so this one slows the derivative.
[[fault]]
name    = "lanes_interval"
patch   = "tests/faults/pair_interval_33.patch"
command = "make DESIGN=motion_search_x8 lanes"
says    = "lanes 8: FAIL, interval 33 against the specified 32"
release = true

[[fault]]
name    = "open_read_bit"
build   = "DESIGN=motion_search_x8 python3 tests/faults/open_read_bit.py"
command = "make DESIGN=motion_search_x8 gatesim-bist BIST_NETLIST=build/motion_search_x8/eco/motion_search_x8.v"
says    = "BIST pass flags 3ffXff"
release = true
needs   = ["build/motion_search_x8/eco/motion_search_x8.v"]

[[fault]]
name    = "pair_cost_off"
build   = "DESIGN=motion_search_x8 python3 tests/faults/pair_cost_off.py"
command = "make DESIGN=motion_search_x8 bench-pairs"
says    = "pair cost: tag 1000 pair 3 of 16"
release = true

[[fault]]
name    = "flow_clause_cost"
build   = "DESIGN=motion_search_x8 python3 tests/faults/flow_clause_cost.py"
command = "make DESIGN=motion_search_x8 flow-clause"
says    = "block 000a: cost 0x000d400, expected 0x000d401"
release = true

[[fault]]
name    = "macro_gate_always_on"
patch   = "tests/faults/macro_gate_always_on_x8.patch"
command = "make DESIGN=motion_search_x8 bench-pairs"
says    = "clock pin rose with chip enable 0 and scan_en 0"
release = true

[[fault]]
name    = "macro_gate_never_on"
patch   = "tests/faults/macro_gate_never_on.patch"
command = "make DESIGN=motion_search_x8 bench-pairs"
says    = "clock pin did not rise with chip enable 1 and scan_en 0"
release = true

[[fault]]
name    = "views_short_arc"
build   = "make DESIGN=motion_search_x8 views && DESIGN=motion_search_x8 python3 tests/faults/views_short_arc.py"
command = "make DESIGN=motion_search_x8 views-check"
says    = "optimistic against the flat netlist"
release = true
needs   = ["build/motion_search_x8/synth/motion_search_x8.v", "build/motion_search_x8/floorplan/2_floorplan.odb",
           "build/motion_search_x8/place/motion_search_x8.def", "build/motion_search_x8/cts/4_cts.odb",
           "build/motion_search_x8/grt/5_1_grt.odb", "build/motion_search_x8/route/5_route.odb",
           "build/motion_search_x8/final/motion_search_x8.def", "build/motion_search_x8/eco/motion_search_x8.def",
           "build/motion_search_x8/eco/6_final.odb", "build/motion_search_x8/eco/6_final.spef",
           "build/motion_search_x8/eco/motion_search_x8.gds", "build/motion_search_x8/eco/motion_search_x8.v",
           "build/motion_search_x8/views/*"]

[[fault]]
name    = "reset_port_late"
patch   = "tests/faults/reset_port_late.patch"
command = "make DESIGN=motion_search_x8 reset-edges"
says    = "reset edges: cand_ready high at R+1"
release = true

[[fault]]
name    = "views_port_arc"
build   = "make DESIGN=motion_search_x8 views && DESIGN=motion_search_x8 python3 tests/faults/views_port_arc.py"
command = "make DESIGN=motion_search_x8 port-paths"
says    = "res_ready -> res_valid, combinational"
release = true
needs   = ["build/motion_search_x8/synth/motion_search_x8.v", "build/motion_search_x8/floorplan/2_floorplan.odb",
           "build/motion_search_x8/place/motion_search_x8.def", "build/motion_search_x8/cts/4_cts.odb",
           "build/motion_search_x8/grt/5_1_grt.odb", "build/motion_search_x8/route/5_route.odb",
           "build/motion_search_x8/final/motion_search_x8.def", "build/motion_search_x8/eco/motion_search_x8.def",
           "build/motion_search_x8/eco/6_final.odb", "build/motion_search_x8/eco/6_final.spef",
           "build/motion_search_x8/eco/motion_search_x8.gds", "build/motion_search_x8/eco/motion_search_x8.v",
           "build/motion_search_x8/views/*"]

[[fault]]
name    = "pairs_taken_early"
patch   = "tests/faults/pairs_taken_early.patch"
command = "make DESIGN=motion_search_x8 fetch-queue-proof"
says    = "failed assertion fetch_queue_check"
release = true

# The derivative's power groups hold no logic limit, which is the
# four-lane product's, so make power-limit has no meaning here. The
# groups still fail on a macro whose figure the limits lack. The sign-off
# command does not copy its own run's instance table into a fault's copy,
# so a small table of tests/cases stands in, as for the four-lane fault.
[[fault]]
name    = "unlisted_macro"
build   = "python3 tests/faults/unlisted_macro.py"
command = "python3 runs/power_groups.py tests/cases/power_x8/instances.tsv tests/cases/power_x8/gating.tsv signoff/motion_search_x8.limits.toml"
says    = "no figure in signoff/motion_search_x8.limits.toml for the macros fakeram_256x128"
release = true
