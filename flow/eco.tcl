# ======================================================================
# eco.tcl   Hold repair on the routed and extracted database
# ======================================================================

source [file join [file dirname [info script]] timing_summary.tcl]

set reports $::env(REPORTS_DIR)

# ----------------------------------------------------------------------
# Routed database, both corners and their extraction
# ----------------------------------------------------------------------

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(ECO_DATABASE)
set block [ord::get_db_block]

source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}

# ----------------------------------------------------------------------
# Cells in place
# ----------------------------------------------------------------------

remove_fillers

# Every placed cell is locked, so that legalization moves only the hold
# buffers, and is released again once they stand.
set cells {}
set locked {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}

source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# ----------------------------------------------------------------------
# Slew and load repair on the extracted nets
# ----------------------------------------------------------------------

# Repair after the global route reads estimated wires, and a few long
# repair nets came out of detailed routing up to 3% over the slew limit.
# Placed cells keep their masters here, because a larger one would not
# fit between locked neighbours, so repair can only add buffers.
set held {}
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
foreach inst $held {
  $inst setDoNotTouch 0
}
report_check_types -max_slew -max_capacitance -violators > $reports/eco_electrical.rpt

# ----------------------------------------------------------------------
# Hold repair at the fast corner
# ----------------------------------------------------------------------

# Repair runs in each sign-off mode under its own constraints, since
# the layout's constraints hold scan_en at 0 and leave the shift paths
# out. The modes go from shift to func, so that each one's case analysis
# replaces the one before.
set options [expr {[info exists ::env(ECO_HOLD_OPTIONS)] ? $::env(ECO_HOLD_OPTIONS) : ""}]
set ::clock_tree_built 1
foreach sdc [lreverse $::env(MODE_SDC_FILES)] {
  set mode [file rootname [file tail $sdc]]
  read_sdc $sdc
  timing_summary $mode
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) \
    -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose {*}$options
  timing_summary ${mode}_eco
}

detailed_placement
foreach name $locked {
  [$block findInst $name] setPlacementStatus PLACED
}

# ----------------------------------------------------------------------
# Wires of the changed nets
# ----------------------------------------------------------------------

set added 0
set moved 0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $cells $name]} {
    set before [dict get $cells $name]
    if {[lrange $before 1 2] ne [lrange $now 1 2]} {
      incr moved
    }
    if {$before eq $now} {
      continue
    }
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
if {$moved > 0} {
  error "eco: $moved cells of the routed layout moved"
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: $added cells added, [dict size $touched] nets to route again"

global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# ----------------------------------------------------------------------
# Detailed route, filler cells and checks
# ----------------------------------------------------------------------

detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect

source [file join [file dirname [info script]] route_checks.tcl]

write_db $::env(RESULTS_DIR)/6_1_fill.odb
