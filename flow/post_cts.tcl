# ======================================================================
# post_cts.tcl   Constraints again on the built tree, then repair
# ======================================================================

# The constraints switch to propagated clocks and tree latencies once
# this is set, so the repair sees the port budgets as sign-off does.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
