# ======================================================================
# signoff_classes.tcl   Worst path by class on sign-off's extraction
# ======================================================================

# Reads the database, extraction and libraries that a sign-off run
# left in its folder (SIGNOFF_OUT) for one mode at SS, and writes the
# worst setup path of each class to REPORTS_DIR/MODE_classes.txt.
set out  $::env(SIGNOFF_OUT)
set mode $::env(CLASS_MODE)
set here $out/timing/$mode/SS

set channel [open $here/sta.tcl]
set script [read $channel]
close $channel
if {![regexp -line {^set ::so::libs (.*)$} $script -> library_list]} {
  error "signoff_classes: no library list in $here/sta.tcl"
}
namespace eval ::so {}
set ::so::libs [subst $library_list]
foreach library $::so::libs {
  read_liberty $library
}
read_db $out/layout/final.odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $out/parasitics/SS.spef] 1]
read_spef $out/parasitics/SS.spef
sta::set_path_divider /

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
source flow/path_classes.tcl
path_classes $mode
