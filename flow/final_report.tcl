# ======================================================================
# final_report.tcl   Extracted timing of the final database per corner
# ======================================================================

source [file join [file dirname [info script]] timing_summary.tcl]

# The stock report reads the extraction once for all corners; each corner
# reads it again so that hold at the fast corner uses it too.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
timing_summary final
source [file join [file dirname [info script]] path_classes.tcl]
path_classes final
report_clock_skew -setup
report_clock_skew -hold
