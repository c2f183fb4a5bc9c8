# ======================================================================
# clock_paths.tcl   Clock paths of the latest and earliest sinks
# ======================================================================

# Reads a layout (CLOCK_DB, .odb), its extraction where given
# (CLOCK_SPEF, else the placement's estimate) and the functional
# constraints at the slow corner, and prints the clock path of the
# latest and the earliest sink stage by stage. Run in the flow's
# environment (make clock-paths).
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(CLOCK_DB)

set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
source $::env(LAYER_PARASITICS_FILE)

if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "extracted"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc microns {value} {
  expr {$value / double($::dbu)}
}

# Routed length of a net in um, or -1 where it has no wire
proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return -1
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set total 0
  set last {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set last {}
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne ""} {
        incr total [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    }
  }
  return [microns $total]
}

proc arrival {name} {
  set value [get_property [get_pins $name] arrival_max_rise]
  if {$value eq "" || ![string is double -strict $value] || abs($value) > 1e6} {
    error "clock_paths: $name has no arrival"
  }
  return $value
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [microns $x] [microns $y]
}

# ----------------------------------------------------------------------
# Sinks, as the clock targets count them
# ----------------------------------------------------------------------

set sinks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set iterm [$inst findITerm clk]
    if {$iterm ne "NULL"} {
      lappend sinks $iterm
    }
  } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
    set iterm [$inst findITerm CLK]
    set clock [$iterm getNet]
    if {[string match spare_* [$inst getName]]
        && ($clock eq "NULL" || [string match spare_*_low [$clock getName]])} {
      continue
    }
    lappend sinks $iterm
  }
}

set earliest ""
set latest ""
foreach iterm $sinks {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set value [arrival $name]
  if {$earliest eq "" || $value < [lindex $earliest 0]} {
    set earliest [list $value $iterm]
  }
  if {$latest eq "" || $value > [lindex $latest 0]} {
    set latest [list $value $iterm]
  }
}
puts [format "clock_paths: %d sinks at the slow corner, %s" [llength $sinks] $parasitics]

# ----------------------------------------------------------------------
# Path of one sink, from the clock port down
# ----------------------------------------------------------------------

# Each stage is a driver and the net that it drives toward the sink. The
# wire column is the net's routed length, the reach is the distance from
# the driver's output to the next pin on the path, and the span is the
# half perimeter of all the net's pins.
proc clock_path {title iterm} {
  set stages {}
  set pin $iterm
  while {1} {
    set net [$pin getNet]
    if {$net eq "NULL"} {
      error "clock_paths: [[$pin getInst] getName] has an open clock pin"
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    set stages [linsert $stages 0 [list $driver $net $pin]]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      error "clock_paths: no clock input on [$inst getName]"
    }
    set pin $input
  }

  puts ""
  puts "clock_paths: $title"
  puts [format "%-44s %-22s %8s %8s %7s %7s %7s %7s %5s" \
    stage cell at_x at_y arrive delay wire reach loads]
  set before 0.0
  foreach stage $stages {
    lassign $stage driver net load
    set load_name [[$load getInst] getName]/[[$load getMTerm] getName]
    set load_arrival [arrival $load_name]
    set span [$net getTermBBox]
    set loads [expr {[llength [$net getITerms]] - ($driver eq "" ? 0 : 1)}]
    if {$driver eq ""} {
      set driver_name "port [[lindex [$net getBTerms] 0] getName]"
      set cell "-"
      lassign [list 0 0] x y
      set box [[lindex [$net getBTerms] 0] getBBox]
      set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    } else {
      set driver_name [[$driver getInst] getName]
      set cell [[[$driver getInst] getMaster] getName]
      lassign [iterm_xy $driver] x y
    }
    lassign [iterm_xy $load] load_x load_y
    set reach [expr {abs($load_x - $x) + abs($load_y - $y)}]
    set length [wire_length $net]
    puts [format "%-44s %-22s %8.1f %8.1f %7.1f %7.1f %7s %7.1f %5d" \
      [string range $driver_name end-43 end] $cell $x $y $load_arrival [expr {$load_arrival - $before}] \
      [expr {$length < 0 ? "-" : [format %.1f $length]}] $reach $loads]
    set before $load_arrival
  }
  puts [format "clock_paths: %s ends at %s, %.1f ps" $title \
    [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $before]
}

clock_path latest [lindex $latest 1]
clock_path earliest [lindex $earliest 1]
puts [format "FIGURE clock_insertion_ps %.1f" [lindex $latest 0]]
puts [format "FIGURE clock_skew_ps %.1f" [expr {[lindex $latest 0] - [lindex $earliest 0]}]]
