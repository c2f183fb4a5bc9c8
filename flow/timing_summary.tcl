# ======================================================================
# timing_summary.tcl   One line of slacks for a stage's report
# ======================================================================

# Setup is worst at the slow corner and hold at the fast one, so the
# worst over both corners stands for each.
proc last_number {command} {
  tee -quiet -variable report $command
  regexp {(-?[0-9.]+(e[-+]?[0-9]+)?|INF|-INF)\s*$} [string trim $report] -> value
  return $value
}

proc timing_summary {stage} {
  set line [format "%-6s setup WNS %8s TNS %10s   hold WNS %8s TNS %10s" $stage \
    [last_number {report_worst_slack -max -digits 1}] [last_number {report_tns -max -digits 1}] \
    [last_number {report_worst_slack -min -digits 1}] [last_number {report_tns -min -digits 1}]]
  set channel [open $::env(REPORTS_DIR)/timing_summary.txt a]
  puts $channel $line
  close $channel
  puts "timing: $line"
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance input_pin} > $::env(REPORTS_DIR)/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance input_pin} > $::env(REPORTS_DIR)/${stage}_hold.rpt
  return $line
}
