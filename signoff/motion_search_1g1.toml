# ----------------------------------------------------------------------
# motion_search_1g1.toml   Sign-off of the 1.1 GHz grade
# ----------------------------------------------------------------------

include = "signoff/motion_search_1g1.limits.toml"
design  = "design.json"

[files]
synth = "build/motion_search/synth/motion_search.v"
def   = "build/motion_search/eco/motion_search.def"
gds   = "build/motion_search/eco/motion_search.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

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
# corner. Like the data ports they keep the external delays of the 1.0 GHz
# grade: 400 ps in the functional modes and 2 ns in shift.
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
# to 2.0% per rail (12.6 mV), which leaves the SoC grid 1.0% (6.3 mV) to
# feed four copies.
[[goal]]
figure = "ir_drop_pct"
max    = 2.0

# ----------------------------------------------------------------------
# Power on the workload
# ----------------------------------------------------------------------

# Release 2.1 gates the macro clocks on their accesses and draws at most
# 90 mW at SS on the testbench's whole sustained workload, the macros'
# figures of the specification included.
[[goal]]
figure = "power_mw"
max    = 90.0

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/sram/fakeram_256x128.sv"]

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

# The ports show only each block's winning pair. This copy of the testbench
# binds a monitor into cost_select that compares every pair's cost with the
# model, so it reaches inside the design and stands apart from the portable
# bench. It drops out where cost_select is flattened away. A second monitor
# holds every macro's clock pin to its chip enable in each cycle and prints
# each macro's access duty. Its probes sit in the macro models, which stay
# whole in a flat netlist. The two runs with the cases of status_queue hold
# a block result on the stalled port while 255 status requests are taken
# and the next one waits (DR-29).
[[extra_bench]]
top      = "motion_search_tb"
files    = ["tb/sram/sram_fault_pkg.sv", "tb/pair_check_pkg.sv", "tb/cost_monitor.sv",
            "tests/macro_clock_monitor.sv", "tb/motion_search_tb.sv"]
plusargs = ["+test=workload", "+test=blocks", "+test=ranges", "+test=backpressure", "+test=reset",
            "+test=bist", "+test=bist_race", "+test=test_mode", "+test=range_flag",
            "+test=bist +cases=tests/cases/status_queue", "+test=backpressure +cases=tests/cases/status_queue"]
defines  = { CASES_DIR = '"tests/cases"' }

# ----------------------------------------------------------------------
# Port edges around a reset
# ----------------------------------------------------------------------

# A bench of the project's own drives every port at every edge around a
# reset and checks the edges of the interface description, section 3:
# readies and res_valid from R to E + 3, RATE packets, BIST starts and
# status requests at R - 3 to R, one-cycle and back-to-back resets, the
# first accepting edge, and resets in mid-traffic. A further run checks
# the edges at which a test's lock ends (section 4.3). It reads the rate
# tables and buffers from copies taken at the macro models' write pins,
# which stay whole in a flat netlist.
[[extra_bench]]
top      = "reset_edges_tb"
files    = ["tests/macro_words.sv", "tests/reset_edges_tb.sv"]
plusargs = ["+case=ports", "+case=res", "+case=rate", "+case=bist", "+case=pulse", "+case=first",
            "+case=traffic", "+case=restart"]

# ----------------------------------------------------------------------
# Check blocks of the flow solve
# ----------------------------------------------------------------------

# Two one-pair blocks at lambda 0 whose costs were worked out by hand from
# ITU-T H.266 clause 8.5.6.5 at full pel (blocks A and B). The design's
# testbench builds every tile from a texture descriptor, which cannot give
# their windows, so a bench of the project's own sends the window words
# of tests/cases/flow_clause.
[[extra_bench]]
top      = "flow_clause_tb"
files    = ["tests/flow_clause_tb.sv"]
plusargs = ["+cases=tests/cases/flow_clause/flow_clause.hex"]

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["cand_data[28]", "cand_data[29]", "cand_data[30]", "cand_data[31]", "cand_data[38]", "cand_data[39]"]
reason = "no candidate packet format uses these bits, so the decoder ignores them"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------

# Each own check of make signoff, and each monitor of the pair bench, fails
# on a planted fault. The faults edit built files or sources and start no
# layout stage, but make hashes every stage's inputs on the way to the
# final DEF, so the copies need those stages' outputs. The sign-off
# command runs before the hand-off views are written, so a fault in a
# view writes the views first.
[[fault]]
name    = "turned_macro"
build   = "bash tests/faults/turn_macro.sh"
command = "make layout-check CHECK_DEF=build/motion_search/eco/motion_search.def"
says    = "ref0.0.even pins face west, not east"
release = true
needs   = ["build/motion_search/synth/motion_search.v", "build/motion_search/floorplan/2_floorplan.odb",
           "build/motion_search/place/motion_search.def", "build/motion_search/cts/4_cts.odb",
           "build/motion_search/grt/5_1_grt.odb", "build/motion_search/route/5_route.odb",
           "build/motion_search/final/motion_search.def", "build/motion_search/eco/motion_search.def"]

[[fault]]
name    = "slvt_everywhere"
build   = "bash tests/faults/slvt_everywhere.sh"
command = "make layout-targets TARGETS_DEF=build/motion_search/eco/motion_search.def TARGETS_SPEF=build/motion_search/eco/motion_search.spef"
says    = "MISS slvt_share_pct"
release = true
needs   = ["build/motion_search/synth/motion_search.v", "build/motion_search/floorplan/2_floorplan.odb",
           "build/motion_search/place/motion_search.def", "build/motion_search/cts/4_cts.odb",
           "build/motion_search/grt/5_1_grt.odb", "build/motion_search/route/5_route.odb",
           "build/motion_search/final/motion_search.def", "build/motion_search/eco/motion_search.def",
           "build/motion_search/eco/motion_search.spef"]

[[fault]]
name    = "dropped_inversion"
build   = "make views && bash tests/faults/drop_inversion.sh"
command = "make scan-shift SCAN_NETLIST=build/motion_search/eco/motion_search.v SCAN_STIL=build/motion_search/views/motion_search.stil"
says    = "cells FAIL"
release = true
needs   = ["build/motion_search/synth/motion_search.v", "build/motion_search/floorplan/2_floorplan.odb",
           "build/motion_search/place/motion_search.def", "build/motion_search/cts/4_cts.odb",
           "build/motion_search/grt/5_1_grt.odb", "build/motion_search/route/5_route.odb",
           "build/motion_search/final/motion_search.def", "build/motion_search/eco/motion_search.def",
           "build/motion_search/eco/6_final.odb", "build/motion_search/eco/6_final.spef",
           "build/motion_search/eco/motion_search.gds", "build/motion_search/eco/motion_search.v"]

[[fault]]
name    = "res_valid_unreset"
build   = "python3 tests/faults/res_valid_unreset.py"
command = "make reset-x RESET_X_NETLIST=build/motion_search/eco/motion_search.v"
says    = "res_valid x"
release = true
needs   = ["build/motion_search/eco/motion_search.v"]

[[fault]]
name    = "collar_raw_compare"
patch   = "tests/faults/collar_raw_compare.patch"
command = "make scan-collar"
says    = "comparator unknown"
release = true

[[fault]]
name    = "lanes_beat_count"
patch   = "tests/faults/beats_fixed.patch"
command = "make lanes"
says    = "lanes 2: FAIL"
release = true

[[fault]]
name    = "open_read_bit"
build   = "python3 tests/faults/open_read_bit.py"
command = "make gatesim-bist BIST_NETLIST=build/motion_search/eco/motion_search.v"
says    = "BIST pass flags fXff"
release = true
needs   = ["build/motion_search/eco/motion_search.v"]

[[fault]]
name    = "pair_cost_off"
build   = "python3 tests/faults/pair_cost_off.py"
command = "make bench-pairs"
says    = "pair cost: tag 1000 pair 3 of 16"
release = true

[[fault]]
name    = "flow_clause_cost"
build   = "python3 tests/faults/flow_clause_cost.py"
command = "make flow-clause"
says    = "block 000a: cost 0x000d400, expected 0x000d401"
release = true

[[fault]]
name    = "macro_gate_always_on"
patch   = "tests/faults/macro_gate_always_on.patch"
command = "make bench-pairs"
says    = "clock pin rose with chip enable 0 and scan_en 0"
release = true

[[fault]]
name    = "macro_gate_never_on"
patch   = "tests/faults/macro_gate_never_on.patch"
command = "make bench-pairs"
says    = "clock pin did not rise with chip enable 1 and scan_en 0"
release = true

[[fault]]
name    = "logic_power_high"
build   = "python3 tests/faults/logic_power_high.py"
command = "make power-limit"
says    = "MISS logic_power_mw"
release = true

[[fault]]
name    = "views_short_arc"
build   = "make views && python3 tests/faults/views_short_arc.py"
command = "make views-check"
says    = "optimistic against the flat netlist"
release = true
needs   = ["build/motion_search/synth/motion_search.v", "build/motion_search/floorplan/2_floorplan.odb",
           "build/motion_search/place/motion_search.def", "build/motion_search/cts/4_cts.odb",
           "build/motion_search/grt/5_1_grt.odb", "build/motion_search/route/5_route.odb",
           "build/motion_search/final/motion_search.def", "build/motion_search/eco/motion_search.def",
           "build/motion_search/eco/6_final.odb", "build/motion_search/eco/6_final.spef",
           "build/motion_search/eco/motion_search.gds", "build/motion_search/eco/motion_search.v",
           "build/motion_search/views/*"]

[[fault]]
name    = "reset_port_late"
patch   = "tests/faults/reset_port_late.patch"
command = "make reset-edges"
says    = "reset edges: cand_ready high at R+1"
release = true

[[fault]]
name    = "views_port_arc"
build   = "make views && python3 tests/faults/views_port_arc.py"
command = "make port-paths"
says    = "res_ready -> res_valid, combinational"
release = true
needs   = ["build/motion_search/synth/motion_search.v", "build/motion_search/floorplan/2_floorplan.odb",
           "build/motion_search/place/motion_search.def", "build/motion_search/cts/4_cts.odb",
           "build/motion_search/grt/5_1_grt.odb", "build/motion_search/route/5_route.odb",
           "build/motion_search/final/motion_search.def", "build/motion_search/eco/motion_search.def",
           "build/motion_search/eco/6_final.odb", "build/motion_search/eco/6_final.spef",
           "build/motion_search/eco/motion_search.gds", "build/motion_search/eco/motion_search.v",
           "build/motion_search/views/*"]

[[fault]]
name    = "moved_spare_cluster"
build   = "python3 tests/faults/move_spare_cluster.py"
command = "make layout-check CHECK_DEF=build/motion_search/eco/motion_search.def"
says    = "from its cluster's place"
release = true
needs   = ["build/motion_search/synth/motion_search.v", "build/motion_search/floorplan/2_floorplan.odb",
           "build/motion_search/place/motion_search.def", "build/motion_search/cts/4_cts.odb",
           "build/motion_search/grt/5_1_grt.odb", "build/motion_search/route/5_route.odb",
           "build/motion_search/final/motion_search.def", "build/motion_search/eco/motion_search.def"]
