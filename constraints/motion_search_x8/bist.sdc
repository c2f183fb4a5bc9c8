# ----------------------------------------------------------------------
# bist.sdc   Memory BIST mode, eight-lane derivative
# ----------------------------------------------------------------------

set clock_period 1000
source constraints/clock.sdc

# ----------------------------------------------------------------------
# Case analysis
# ----------------------------------------------------------------------

# Memory BIST runs with scan test off, the macros enabled and their
# bypass unused.
set_case_analysis 0 [get_ports test_mode]

# Memory BIST runs with scan shift off. bist_active is left free, so its
# fan-out to every collar select is timed at 1.0 GHz.
set_case_analysis 0 [get_ports scan_en]

set test_budget 400
source constraints/ports.sdc
