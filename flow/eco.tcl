# ======================================================================
# eco.tcl   Hold repair and threshold voltages on the routed database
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

# ----------------------------------------------------------------------
# Threshold voltage by slack
# ----------------------------------------------------------------------

# A cell whose every pin has VT_SWAP_SLACK of setup slack in every mode
# takes the next higher threshold voltage (SLVT to LVT, LVT to RVT). The
# flavours of a cell share its footprint and pins, so no wire changes.
# Each mode is then timed again, and the swapped cells on any path under
# the repair margin go back, until every mode holds the margin. Clock
# tree cells and held cells keep their flavour.
set vt_next {_SL _L _L _R}
set vt_slack $::env(VT_SWAP_SLACK)
set margin $::env(SETUP_SLACK_MARGIN)

proc cell_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc swap_candidate {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock] || [string match ICG* $master]
      || [regexp {^(clkbuf_|clock_trunk_|spare_|port_buffer_)} $name] || [string match *_clock $name]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$iterm isOutputSignal]} {
      return ""
    }
  }
  foreach {from to} $::vt_next {
    if {[string match *_ASAP7_75t$from $master]} {
      set target [[ord::get_db] findMaster [string range $master 0 end-[string length $from]]$to]
      if {$target ne "NULL"} {
        return $target
      }
    }
  }
  return ""
}

# A mode's file adds to the constraints before it, so the case analysis
# of the other modes is taken off first.
# The layout's own constraints follow, so that the macro paths keep
# their margin.
proc read_mode {sdc} {
  foreach pin [list [get_ports test_mode] [get_ports scan_en] [get_pins u_bist_controller.u_active_drive/Y]] {
    catch {unset_case_analysis $pin}
  }
  read_sdc $sdc
  read_sdc $::env(LAYOUT_EXTRA_SDC)
}

# Worst slack of each cell over the modes
set slacks {}
foreach sdc $::env(MODE_SDC_FILES) {
  read_mode $sdc
  foreach inst [$block getInsts] {
    if {[swap_candidate $inst] eq ""} {
      continue
    }
    set slack [cell_slack $inst]
    set name [$inst getName]
    if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
      dict set slacks $name $slack
    }
  }
}

set swapped {}
dict for {name slack} $slacks {
  if {$slack < $vt_slack} {
    continue
  }
  set inst [$block findInst $name]
  set target [swap_candidate $inst]
  dict set swapped $name [[$inst getMaster] getName]
  $inst swapMaster $target
}
puts "eco: [dict size $swapped] cells of [dict size $slacks] one threshold voltage up"

# Back where a mode loses the margin
for {set round 0} {$round < 10} {incr round} {
  set restored 0
  foreach sdc $::env(MODE_SDC_FILES) {
    read_mode $sdc
    foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst eq "NULL"} {
          continue
        }
        set name [$inst getName]
        if {[dict exists $swapped $name]} {
          $inst swapMaster [[ord::get_db] findMaster [dict get $swapped $name]]
          dict unset swapped $name
          incr restored
        }
      }
    }
  }
  puts "eco: round $round, $restored cells back to their threshold voltage"
  if {$restored == 0} {
    break
  }
}
# Back where a cell's output slew loses the margin. A higher threshold
# voltage drives more weakly, and the timing rounds above do not see
# slew: a swapped inverter on one 170 um write data net of four banks
# reached 331 ps against a limit of 320 ps. Where VT_SWAP_SLEW_MARGIN is
# set, a swapped cell that drives a pin within that share of its limit
# takes its old flavour again.
if {[info exists ::env(VT_SWAP_SLEW_MARGIN)]} {
  set share [expr {1.0 - $::env(VT_SWAP_SLEW_MARGIN) / 100.0}]
  for {set round 0} {$round < 10} {incr round} {
    tee -quiet -variable report {report_check_types -max_slew -max_count 2000 -digits 1}
    set restored 0
    foreach {match pin limit slew} [regexp -all -inline -line {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+} $report] {
      if {$slew <= $share * $limit} {
        continue
      }
      set net [get_nets -of_objects [get_pins $pin]]
      foreach driver [get_pins -of_objects $net -filter "direction == output"] {
        set name [get_full_name [get_cells -of_objects $driver]]
        if {[dict exists $swapped $name]} {
          [$block findInst $name] swapMaster [[ord::get_db] findMaster [dict get $swapped $name]]
          dict unset swapped $name
          incr restored
        }
      }
    }
    puts "eco: slew round $round, $restored cells back to their threshold voltage"
    if {$restored == 0} {
      break
    }
  }
}

set flavours {}
foreach name [dict keys $swapped] {
  set master [[[$block findInst $name] getMaster] getName]
  dict incr flavours [lindex [split $master _] end]
}
puts "eco: [dict size $swapped] cells stay one threshold voltage up ($flavours)"
foreach sdc [lreverse $::env(MODE_SDC_FILES)] {
  read_mode $sdc
  timing_summary [file rootname [file tail $sdc]]_vt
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
    if {$before eq $now || ([lrange $before 1 2] eq [lrange $now 1 2]
        && [regsub {_ASAP7_75t_(SL|L|R)$} [lindex $before 0] {}] eq [regsub {_ASAP7_75t_(SL|L|R)$} [lindex $now 0] {}])} {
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
