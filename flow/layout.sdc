# ----------------------------------------------------------------------
# layout.sdc   Flow-only constraints read over the mode's
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Macro paths
# ----------------------------------------------------------------------

# Every functional path into and out of a macro keeps 40 ps of setup
# margin, which sign-off does not time. The flow carries it as 40 ps
# more setup uncertainty at the macro clock pins, for paths into a
# macro, and as 40 ps more clock-to-output, for paths out of one. The
# views give a flat 218 ps access time, so the late derate of 1.10 rises
# by 40/218. A derate on the instances replaces the one on their library
# cells, so the early one is set again.
set macro_margin  40
set macro_access  218
set macro_cells   [get_cells -filter "ref_name =~ fakeram*" *]

set_clock_uncertainty -setup [expr {30 + $macro_margin}] [get_pins -of_objects $macro_cells -filter "name == clk"]

# A macro's clock gate latches the chip enable, so its enable path is a
# path into the macro and keeps the same margin at the gate's clock pin.
set macro_gates [get_cells -filter "ref_name =~ ICG*" *u_macro_gate*]
set_clock_uncertainty -setup [expr {30 + $macro_margin}] [get_pins -of_objects $macro_gates -filter "name == CLK"]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late [expr {1.10 + double($macro_margin) / $macro_access}] -cell_delay $macro_cells
