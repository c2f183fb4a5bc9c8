# ======================================================================
# place_checks.tcl   Placed design checks and timing by mode
# ======================================================================

set mode   $::env(PLACE_CHECK_MODE)
set sdc    $::env(PLACE_CHECK_SDC)
set faults {}

# Sign-off times one corner at a time, so only the slow libraries are read.
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(LAYER_PARASITICS_FILE)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

if {$::env(PLACE_CHECK_LAYOUT)} {
  set core [$block getCoreArea]
  set grid [$tech getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box  [$inst getBBox]
    lappend macros $inst
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "macro $name is off the manufacturing grid"
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {$first eq $second || [$first getName] > [$second getName]} {
        continue
      }
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "macros [$first getName] and [$second getName] overlap"
      }
    }
  }
  if {[llength $macros] != $::env(MACRO_COUNT)} {
    lappend faults "[llength $macros] macros in the design, not $::env(MACRO_COUNT)"
  }

  # --------------------------------------------------------------------
  # Cells and supplies
  # --------------------------------------------------------------------

  if {[catch {check_placement -verbose} message]} {
    lappend faults "check_placement: $message"
  }

  set unconnected 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr unconnected
        if {$unconnected <= 10} {
          lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
      }
    }
  }
  if {$unconnected > 10} {
    lappend faults "[expr {$unconnected - 10}] more supply pins unconnected"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      lappend faults "check_power_grid $net: $message"
    }
  }

  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        lappend physical [$master getName]
      }
    }
  }
  write_def $::env(RESULTS_DIR)/3_place.def
  write_verilog -remove_cells $physical $::env(RESULTS_DIR)/3_place.v
}

# ----------------------------------------------------------------------
# Constraints of the mode
# ----------------------------------------------------------------------

# A query in the constraints that finds nothing is a fault, unless it is
# written with -quiet.
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  rename ::$command ::all_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set objects [::all_COMMAND {*}$args]
    if {$objects eq "" && "-quiet" ni $args} {
      lappend ::unmatched "COMMAND $args"
    }
    return $objects
  }]
}

tee -variable sdc_report [list read_sdc $sdc]
foreach query $::unmatched {
  lappend faults "[file tail $sdc]: $query matches nothing"
}
foreach line [split $sdc_report "\n"] {
  if {[regexp -nocase {warning.*not found|not found.*warning} $line]} {
    lappend faults "[file tail $sdc]: [string trim $line]"
  }
}

tee -variable setup_report {check_setup -unconstrained_endpoints -verbose}
if {[regexp -nocase {unconstrained} $setup_report]} {
  lappend faults "$mode: [string trim $setup_report]"
}

# ----------------------------------------------------------------------
# Timing at the slow corner
# ----------------------------------------------------------------------

estimate_parasitics -placement

proc last_number {command} {
  tee -quiet -variable report $command
  regexp {(-?[0-9.]+(e[-+]?[0-9]+)?)\s*$} [string trim $report] -> value
  return $value
}

set setup_wns [last_number {report_worst_slack -max -digits 1}]
set setup_tns [last_number {report_tns -max -digits 1}]
set hold_wns  [last_number {report_worst_slack -min -digits 1}]
set hold_tns  [last_number {report_tns -min -digits 1}]

set reports $::env(REPORTS_DIR)
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance input_pin} > $reports/3_timing_${mode}_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance input_pin} > $reports/3_timing_${mode}_hold.rpt

set summary [format "%-6s setup WNS %8s TNS %10s   hold WNS %8s TNS %10s" $mode $setup_wns $setup_tns $hold_wns $hold_tns]
set channel [open $reports/3_timing_summary.txt a]
puts $channel $summary
close $channel
puts "place_checks: $summary"

if {$mode eq "func"} {
  source [file join [file dirname [info script]] path_classes.tcl]
  path_classes 3_place_func
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

foreach fault $faults {
  puts "place_checks: FAULT $fault"
}
if {$faults ne ""} {
  error "place_checks: [llength $faults] faults in mode $mode"
}
