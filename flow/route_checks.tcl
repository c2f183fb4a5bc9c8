# ======================================================================
# route_checks.tcl   Placement, wiring, antennas and rules after routing
# ======================================================================

set block   [ord::get_db_block]
set top     [[[ord::get_db] getTech] findLayer $::env(MAX_ROUTING_LAYER)]
set reports $::env(REPORTS_DIR)
set faults  {}

# ----------------------------------------------------------------------
# Placement with filler cells
# ----------------------------------------------------------------------

if {[catch {check_placement -verbose -report_file_name $reports/5_3_placement.rpt} message]} {
  lappend faults "check_placement: $message"
}

# ----------------------------------------------------------------------
# Wiring
# ----------------------------------------------------------------------

# Every signal net with two or more pins has wire, and none above the
# top signal layer.
set unrouted 0
set too_high 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {$pins > 1} {
      incr unrouted
      if {$unrouted <= 10} {
        lappend faults "net [$net getName] has no wire"
      }
    }
    continue
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set layer [$shape getTechLayer]
    if {[$layer getRoutingLevel] > [$top getRoutingLevel]} {
      incr too_high
      lappend faults "net [$net getName] has wire on [$layer getName]"
      break
    }
  }
}
puts "route_checks: $unrouted unrouted signal nets, $too_high above $::env(MAX_ROUTING_LAYER)"

# ----------------------------------------------------------------------
# Antennas and design rules
# ----------------------------------------------------------------------

set antennas [check_antennas -report_file $reports/5_3_antennas.rpt]
if {$antennas ne "" && $antennas > 0} {
  lappend faults "$antennas antenna violations"
}

drt::check_drc -output_file $reports/5_3_drc.rpt
set markers 0
set category [$block findMarkerCategory DRC]
if {$category ne "NULL"} {
  set markers [$category getMarkerCount]
}
puts "route_checks: $antennas antenna violations, $markers rule violations"
if {$markers > 0} {
  lappend faults "$markers rule violations, see 5_3_drc.rpt"
}

foreach fault $faults {
  puts "route_checks: FAULT $fault"
}
if {$faults ne ""} {
  error "route_checks: [llength $faults] faults"
}
