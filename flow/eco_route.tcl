# ======================================================================
# eco_route.tcl   Routing of the changed ECO nets among held wiring
# ======================================================================

# ----------------------------------------------------------------------
# Libraries and edited design
# ----------------------------------------------------------------------

# The session reads and writes DEF only, so that no database of the flow
# takes on the held nets' special wiring.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_ROUTE_DEF)
set_thread_count $::env(ECO_ROUTE_THREADS)

set block  [ord::get_db_block]
set tech   [[ord::get_db] getTech]
set bottom $::env(MIN_ROUTING_LAYER)
# V5 and the metals above keep the release's masks.
set top    M5
if {[info exists ::env(ECO_ROUTE_TOP_LAYER)]} {
  set top $::env(ECO_ROUTE_TOP_LAYER)
}
set start  [clock milliseconds]

# ----------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------

set changed [dict create]
set list [open $::env(ECO_ROUTE_NETS)]
foreach line [split [read $list] \n] {
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_route: net $name of the list is not in the design"
  }
  if {[$net getSigType] in {POWER GROUND}} {
    error "eco_route: net $name of the list is a supply net"
  }
  dict set changed $name $net
}
close $list
if {[dict size $changed] == 0} {
  error "eco_route: no nets in $::env(ECO_ROUTE_NETS)"
}

dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
}

# ----------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------

# Every other net becomes special and its wires special wires, the same
# rectangles and vias, so that both routers take them as fixed shapes.
# Wires of ordinary nets, even FIXED ones, are moved to make way.
set shapes [odb::dbWireShapeItr]
set shape  [odb::dbShape]
set held_nets   0
set held_shapes 0
foreach net [$block getNets] {
  if {[dict exists $changed [$net getName]] || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $swire [$shape getTechLayer] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
      incr held_shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held_nets
}
set instances [llength [$block getInsts]]
puts "eco_route: [dict size $changed] nets to route, $held_nets held with $held_shapes shapes"

# ----------------------------------------------------------------------
# Global and detailed route
# ----------------------------------------------------------------------

set_routing_layers -signal $bottom-$top -clock $bottom-$top
global_route -verbose

# ECO_ROUTE_ARGS carries the router's own options, such as those that
# keep its antenna repair to metal, because a metal-only change may
# add no cell.
set report [file rootname $::env(ECO_ROUTE_OUT)].drc.rpt
set extra  [expr {[info exists ::env(ECO_ROUTE_ARGS)] ? $::env(ECO_ROUTE_ARGS) : ""}]
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $report -verbose 1 {*}$extra
set violations [detailed_route_num_drvs]
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
puts "eco_route: $violations violations after routing, [format %.1f $seconds] s"

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

set faults {}
if {$violations != 0} {
  lappend faults "$violations routing violations, see $report"
}
if {[llength [$block getInsts]] != $instances} {
  lappend faults "routing changed the cell count from $instances to [llength [$block getInsts]]"
}

# Pins and wires of a net are joined where shapes on one metal touch,
# and a via joins its own shapes.
proc join_root {name} {
  upvar parent parent
  while {$parent($name) ne $name} {
    set parent($name) $parent($parent($name))
    set name $parent($name)
  }
  return $name
}

proc net_is_joined {net} {
  array set parent {}
  set boxes {}
  set pins {}
  set count 0
  foreach iterm [$net getITerms] {
    lappend pins $count
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend boxes [list $count [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    set parent($count) $count
    incr count
  }
  foreach bterm [$net getBTerms] {
    lappend pins $count
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list $count [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set parent($count) $count
    incr count
  }
  if {[llength $pins] < 2} {
    return 1
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set shapes [odb::dbWireShapeItr]
  set shape  [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] ne "ROUTING"} {
          continue
        }
        lappend boxes [list $count [$layer getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
          [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
      }
    } else {
      set rect [$shape getBox]
      lappend boxes [list $count [[$shape getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    set parent($count) $count
    incr count
  }
  set boxes [lsort -index 1 $boxes]
  set total [llength $boxes]
  for {set i 0} {$i < $total} {incr i} {
    lassign [lindex $boxes $i] a layer ax0 ay0 ax1 ay1
    for {set j [expr {$i + 1}]} {$j < $total} {incr j} {
      lassign [lindex $boxes $j] b other bx0 by0 bx1 by1
      if {$other ne $layer} {
        break
      }
      if {$bx0 <= $ax1 && $ax0 <= $bx1 && $by0 <= $ay1 && $ay0 <= $by1} {
        set parent([join_root $a]) [join_root $b]
      }
    }
  }
  set root [join_root [lindex $pins 0]]
  foreach pin $pins {
    if {[join_root $pin] ne $root} {
      return 0
    }
  }
  return 1
}

set top_level [[$tech findLayer $top] getRoutingLevel]
dict for {name net} $changed {
  if {![net_is_joined $net]} {
    lappend faults "net $name is left open"
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layer [$via getTopLayer]
    } else {
      set layer [$shape getTechLayer]
    }
    if {[$layer getRoutingLevel] > $top_level} {
      lappend faults "net $name has wire on [$layer getName]"
      break
    }
  }
}

foreach fault $faults {
  puts "eco_route: $fault"
}
if {[llength $faults] > 0} {
  error "eco_route: [llength $faults] faults"
}

write_def $::env(ECO_ROUTE_OUT)
