# ======================================================================
# global_route_checks.tcl   Congestion and timing on the global route
# ======================================================================

source [file join [file dirname [info script]] timing_summary.tcl]

# ----------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------

# The router stops on any gcell edge short of tracks. Edges that only eat
# into the platform's reserve of a quarter of the tracks are counted for
# the run record, from the router's last report.
set reserve_edges 0
set report $::global_route_congestion_report
if {[file exists $report]} {
  set channel [open $report]
  set reserve_edges [regexp -all -line {^\s*comment: capacity:} [read $channel]]
  close $channel
}
puts "global_route_checks: no gcell edge short of tracks, $reserve_edges into the reserve"

# ----------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------

report_design_area
timing_summary grt
source [file join [file dirname [info script]] path_classes.tcl]
path_classes grt

set setup_wns [last_number {report_worst_slack -max -digits 1}]
if {$setup_wns < $::env(ROUTE_SETUP_FLOOR)} {
  error "global_route_checks: setup WNS $setup_wns ps is below $::env(ROUTE_SETUP_FLOOR) ps"
}
