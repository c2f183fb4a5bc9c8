# ----------------------------------------------------------------------
# shift.sdc   Scan shift and capture mode, eight-lane derivative
# ----------------------------------------------------------------------

set clock_period 5000
source constraints/clock.sdc

# ----------------------------------------------------------------------
# Case analysis
# ----------------------------------------------------------------------

# Scan test holds every macro disabled with its bypass on, so the logic
# on both sides is shifted and captured through the bypass. scan_en is
# left free to time both shift and capture paths.
set_case_analysis 1 [get_ports test_mode]

set test_budget 2000
source constraints/ports.sdc
