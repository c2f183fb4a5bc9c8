# ======================================================================
# clock_trunk.tcl   Clock trunk and branches of the eight-lane derivative
# ======================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set clock_port [$block findBTerm clk]
set clock_net  [$clock_port getNet]

# Tree buffers are sized against M5 wires, where the tree's levels run.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------
# Clock gates in the tree's flavour
# ----------------------------------------------------------------------

# The tree is built of SLVT buffers, and each clock gate takes the SLVT
# cell of its size, so that no gate moves its branch against the rest of
# the tree between SS and FF.
set swapped_gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(ICGx[0-9a-zA-Z]+_ASAP7_75t)_(R|L)$} $master -> base]} {
    set target [$db findMaster ${base}_SL]
    if {$target eq "NULL"} {
      error "clock_trunk: no cell ${base}_SL"
    }
    $inst swapMaster $target
    incr swapped_gates
  }
}
puts "clock_trunk: $swapped_gates clock gates now SLVT"

# ----------------------------------------------------------------------
# Macro clock gates off the tree
# ----------------------------------------------------------------------

# Each macro's clock gate leaves the clock net here, so that the tree is
# balanced over the registers alone, and is hung on the register tree
# beside its macro once the tree is built.
set ::macro_clock_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro_clock [[$inst findITerm clk] getNet]
  set gate ""
  foreach iterm [$macro_clock getITerms] {
    if {[$iterm isOutputSignal] && [string match $::env(CLOCK_GATE_CELLS) [[[$iterm getInst] getMaster] getName]]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || [llength [$macro_clock getITerms]] != 2} {
    error "clock_trunk: [$inst getName]/clk is not driven by a clock gate of its own"
  }
  set gate_clock [$gate findITerm CLK]
  if {[$gate_clock getNet] ne $clock_net} {
    error "clock_trunk: clock gate [$gate getName] is not on clk"
  }
  $gate_clock disconnect
  lappend ::macro_clock_gates [list [$gate getName] [$inst getName]]
}
if {[llength $::macro_clock_gates] != $::env(MACRO_COUNT)} {
  error "clock_trunk: [llength $::macro_clock_gates] macro clock gates, not $::env(MACRO_COUNT)"
}

# ----------------------------------------------------------------------
# Trunk plan
# ----------------------------------------------------------------------

# The trunk runs from the pin along the south edge and up the middle of
# the core to a split, where a north branch toward the reference banks
# and a south branch leave it. Each branch ends in a west and an east
# tap, and every register hangs on one tap. The registers are shared out
# by count, north and south of the median height and then west and east
# of each half's median, so that the four leaf trees have about the same
# depth and none spans more than about a quarter of the core. A clock
# gate counts with the registers behind it, since its own tree hangs on
# its tap. A tap stands at the centre of its registers.
proc iterm_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc registers_behind {iterm} {
  set inst [$iterm getInst]
  if {![string match $::env(CLOCK_GATE_CELLS) [[$inst getMaster] getName]]} {
    return 1
  }
  set count 0
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal]} {
          incr count [registers_behind $load]
        }
      }
    }
  }
  return [expr {max(1, $count)}]
}

set core [$block getCoreArea]
set sinks_of_clock {}
foreach iterm [$clock_net getITerms] {
  lassign [iterm_centre $iterm] x y
  lappend sinks_of_clock [list $iterm $x $y [registers_behind $iterm]]
}
if {[llength $sinks_of_clock] < 4} {
  error "clock_trunk: [llength $sinks_of_clock] sinks on clk"
}

# Splits a list of sinks, sorted along one axis, where half the
# registers lie on each side
proc weighted_halves {members} {
  set total 0
  foreach member $members {
    incr total [lindex $member 3]
  }
  set running 0
  set index 0
  foreach member $members {
    if {2 * ($running + [lindex $member 3]) > $total && $index > 0} {
      break
    }
    incr running [lindex $member 3]
    incr index
  }
  return [list [lrange $members 0 [expr {$index - 1}]] [lrange $members $index end]]
}

set groups {}
foreach branch {south north} members [weighted_halves [lsort -integer -index 2 $sinks_of_clock]] {
  foreach side {west east} part [weighted_halves [lsort -integer -index 1 $members]] {
    dict set groups $branch.$side $part
  }
}

set taps {}
set tap_registers {}
dict for {key members} $groups {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach member $members {
    set weight [lindex $member 3]
    set sum_x [expr {$sum_x + $weight * [lindex $member 1]}]
    set sum_y [expr {$sum_y + $weight * [lindex $member 2]}]
    incr count $weight
  }
  dict set taps $key [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
  dict set tap_registers $key $count
}

set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set north_y  [expr {([lindex [dict get $taps north.west] 1] + [lindex [dict get $taps north.east] 1]) / 2}]
set south_y  [expr {([lindex [dict get $taps south.west] 1] + [lindex [dict get $taps south.east] 1]) / 2}]
set middle_y [expr {($north_y + $south_y) / 2}]

set pin_box [lindex [[lindex [$clock_port getBPins] 0] getBoxes] 0]
set start_x [expr {max([$pin_box xMax], [$core xMin]) + 2 * $dbu}]
set start_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

set span [expr {$::env(CLOCK_TRUNK_SPAN) * $dbu}]
set trunk_buffer [$db findMaster $::env(CLOCK_TRUNK_BUFFER)]
if {$trunk_buffer eq "NULL"} {
  error "clock_trunk: no cell $::env(CLOCK_TRUNK_BUFFER)"
}

# ----------------------------------------------------------------------
# Trunk buffers
# ----------------------------------------------------------------------

set ::trunk_insts {}
set ::trunk_nets  {}

# Buffers along a Manhattan route, one at its end and one at least every
# CLOCK_TRUNK_SPAN before it, or from its start to its end where the
# route leaves the pin; returns the net at the end.
proc trunk_segment {name input_net points stages {from_start 0}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)]
  set length 0.0
  foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set net $input_net
  for {set stage 1} {$stage <= $stages} {incr stage} {
    if {$from_start} {
      set along [expr {$length * ($stage - 1) / max(1, $stages - 1)}]
    } else {
      set along [expr {$length * $stage / $stages}]
    }
    foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
      set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$along <= $leg || $x1 == [lindex $points end-1] && $y1 == [lindex $points end]} {
        set share [expr {$leg > 0 ? min(1.0, $along / $leg) : 0.0}]
        set x [expr {round($x0 + $share * ($x1 - $x0))}]
        set y [expr {round($y0 + $share * ($y1 - $y0))}]
        break
      }
      set along [expr {$along - $leg}]
    }
    set inst [odb::dbInst_create $block $master clock_${name}_$stage]
    set output [odb::dbNet_create $block clock_${name}_net_$stage]
    $output setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    lappend ::trunk_insts $inst
    lappend ::trunk_nets $output
    set net $output
  }
  return $net
}

proc stages_for {points span} {
  set length 0
  foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return [expr {max(1, int(ceil(double($length) / $span)))}]
}

# Pin to the middle: east along the south edge, then north
set trunk_points [list $start_x $start_y $middle_x $start_y $middle_x $middle_y]
set middle_net [trunk_segment trunk $clock_net $trunk_points [expr {1 + [stages_for $trunk_points $span]}] 1]
set ::clock_root_net [$middle_net getName]

# Branches: both get the stage count of the longer one
set north_points [list $middle_x $middle_y $middle_x $north_y]
set south_points [list $middle_x $middle_y $middle_x $south_y]
set branch_stages [expr {max([stages_for $north_points $span], [stages_for $south_points $span])}]
set north_net [trunk_segment north $middle_net $north_points $branch_stages]
set south_net [trunk_segment south $middle_net $south_points $branch_stages]

set tap_nets {}
foreach branch {north south} branch_net [list $north_net $south_net] branch_y [list $north_y $south_y] {
  foreach side {west east} {
    lassign [dict get $taps $branch.$side] x y
    set points [list $middle_x $branch_y $x $branch_y $x $y]
    set tap_net [trunk_segment ${branch}_$side $branch_net $points [stages_for $points $span]]
    dict set tap_nets $branch.$side $tap_net
  }
}

# ----------------------------------------------------------------------
# Sinks to their taps
# ----------------------------------------------------------------------

dict for {key members} $groups {
  set tap_net [dict get $tap_nets $key]
  foreach member $members {
    set iterm [lindex $member 0]
    $iterm disconnect
    $iterm connect $tap_net
  }
}
global_connect

# Legal sites for the trunk, then it stays where it is and as it is. The
# tree builder then starts from the clock port, keeps the trunk and grows
# a tree below each tap.
detailed_placement
foreach inst $::trunk_insts {
  $inst setPlacementStatus FIRM
  set_dont_touch [get_cells [$inst getName]]
}
set tap_names {}
dict for {key net} $tap_nets {
  lappend tap_names [$net getName]
}
foreach net $::trunk_nets {
  if {[$net getName] ni $tap_names} {
    set_dont_touch [get_nets [$net getName]]
  }
}

dict for {key value} $taps {
  lassign $value x y
  puts [format "clock_trunk: tap %s at (%.1f, %.1f) um drives %d sinks, %d registers" $key \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength [dict get $groups $key]] \
    [dict get $tap_registers $key]]
}
puts [format "clock_trunk: %d buffers from (%.1f, %.1f) um, split at (%.1f, %.1f) um" \
  [llength $::trunk_insts] [expr {$start_x / double($dbu)}] [expr {$start_y / double($dbu)}] \
  [expr {$middle_x / double($dbu)}] [expr {$middle_y / double($dbu)}]]
