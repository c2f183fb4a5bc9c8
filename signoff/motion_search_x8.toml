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
# around a reset, against the interface description, sections 3 and 8.5.
[[extra_bench]]
top      = "reset_edges_tb"
files    = ["tests/macro_words.sv", "tests/reset_edges_tb.sv"]
plusargs = ["+case=ports", "+case=res", "+case=rate", "+case=bist", "+case=pulse", "+case=first",
            "+case=traffic"]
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
