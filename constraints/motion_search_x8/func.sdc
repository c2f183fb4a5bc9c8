# ----------------------------------------------------------------------
# func.sdc   Functional mode, eight-lane derivative
# ----------------------------------------------------------------------

set clock_period 1000
source constraints/clock.sdc

# ----------------------------------------------------------------------
# Case analysis
# ----------------------------------------------------------------------

# Functional operation runs with scan test off, the macros enabled and
# their bypass unused.
set_case_analysis 0 [get_ports test_mode]

# Scan shift is off in functional operation, so every clock gate is
# controlled by its functional enable alone.
set_case_analysis 0 [get_ports scan_en]

# bist_active is 0 in functional operation. It rises only on a BIST start
# packet taken while both passes, both loaders and all configuration
# writes are idle, and the readies stay low until two cycles after it
# falls, so no functional transfer meets the collar select changing. The
# select paths are timed at full speed in the bist mode.
set_case_analysis 0 [get_pins u_bist_controller.u_active_drive/Y]

set test_budget 400
source constraints/ports.sdc
