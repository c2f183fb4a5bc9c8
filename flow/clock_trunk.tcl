# ======================================================================
# clock_trunk.tcl   Clock trunk from the corner pin to the root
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

# The tree is built of SLVT buffers, and synthesis keeps the RVT gate of
# the clock gate wrapper. A gate of another flavour than the buffers
# around it scales differently from SS to FF, so each one moves its
# branch against the rest of the tree at the fast corner, where hold is
# repaired. Every clock gate takes the SLVT cell of its size.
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

# Each macro is clocked through a gate of its own. The gates leave the
# clock net here, so that the tree is balanced over the registers alone,
# and each is hung on the register tree beside its macro once the tree is
# built. Fed from the tree builder's own branches, the macros were clocked
# well before the registers, which cost hold buffers on every macro input.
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
# Trunk route
# ----------------------------------------------------------------------

# The trunk ends at the centre of the sinks, macro clock pins included.
proc iterm_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

set sum_x 0.0
set sum_y 0.0
set sinks 0
foreach iterm [$clock_net getITerms] {
  lassign [iterm_centre $iterm] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
  incr sinks
}
foreach pair $::macro_clock_gates {
  lassign [iterm_centre [[$block findInst [lindex $pair 1]] findITerm clk]] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
  incr sinks
}

set core [$block getCoreArea]
set root_x [expr {round($sum_x / $sinks)}]
set root_y [expr {round($sum_y / $sinks)}]

set pin_box [lindex [[lindex [$clock_port getBPins] 0] getBoxes] 0]
set start_x [expr {max([$pin_box xMax], [$core xMin]) + 2 * $dbu}]
set start_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

# One buffer at the pin, then one at least every CLOCK_TRUNK_SPAN along
# the way to the root, on M6 and M7.
set span      [expr {$::env(CLOCK_TRUNK_SPAN) * $dbu}]
set distance  [expr {abs($root_x - $start_x) + abs($root_y - $start_y)}]
set stages    [expr {max(2, int(ceil(double($distance) / $span)) + 1)}]
set trunk_buffer [$db findMaster $::env(CLOCK_TRUNK_BUFFER)]
if {$trunk_buffer eq "NULL"} {
  error "clock_trunk: no cell $::env(CLOCK_TRUNK_BUFFER)"
}

# ----------------------------------------------------------------------
# Trunk buffers
# ----------------------------------------------------------------------

set sinks_of_clock {}
foreach iterm [$clock_net getITerms] {
  lappend sinks_of_clock $iterm
}

# With CLOCK_TRUNK_CORNER set, the trunk instead has three buffers: at
# the pin, at the corner of an L that runs east along the pin's row and
# then north, and at the root. Each trunk net is then one straight wire,
# which the router cannot fold onto a thin layer. A two-buffer trunk's
# L-shaped net was routed 48 um up the west edge on M5 at minimum width,
# which added 40 ps to its first buffer (run r53).
set stage_points {}
if {[info exists ::env(CLOCK_TRUNK_CORNER)] && $::env(CLOCK_TRUNK_CORNER)} {
  set stages 3
  lappend stage_points [list $start_x $start_y] [list $root_x $start_y] [list $root_x $root_y]
} else {
  for {set stage 0} {$stage < $stages} {incr stage} {
    set share [expr {double($stage) / ($stages - 1)}]
    lappend stage_points [list [expr {round($start_x + $share * ($root_x - $start_x))}] \
      [expr {round($start_y + $share * ($root_y - $start_y))}]]
  }
}

set input_net $clock_net
set trunk_insts {}
set trunk_nets {}
for {set stage 0} {$stage < $stages} {incr stage} {
  lassign [lindex $stage_points $stage] x y

  set inst [odb::dbInst_create $block $trunk_buffer clock_trunk_$stage]
  set output_net [odb::dbNet_create $block clock_trunk_net_$stage]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  $inst setLocation [expr {$x - [$trunk_buffer getWidth] / 2}] [expr {$y - [$trunk_buffer getHeight] / 2}]
  $inst setPlacementStatus PLACED
  lappend trunk_insts $inst
  lappend trunk_nets $output_net
  set input_net $output_net
}
set root_net $input_net
set ::clock_root_net [$root_net getName]

foreach iterm $sinks_of_clock {
  $iterm disconnect
  $iterm connect $root_net
}
global_connect

# Legal sites for the trunk, then it stays where it is and as it is. The
# tree builder then starts from the clock port, keeps the trunk and
# grows the tree below its root. Given the root and the gated nets as a
# list instead, it balanced no gated branch against the rest (290 ps of
# skew).
detailed_placement
foreach inst $trunk_insts {
  $inst setPlacementStatus FIRM
  set_dont_touch [get_cells [$inst getName]]
}
foreach net [lrange $trunk_nets 0 end-1] {
  set_dont_touch [get_nets [$net getName]]
}

# Wide trunk wires
# Where CLOCK_TRUNK_WIDTH is set, the trunk's nets up to the root take
# wires of that width on CLOCK_TRUNK_LAYERS, which cuts their resistance
# and the trunk's share of the insertion delay on a long trunk.
if {[info exists ::env(CLOCK_TRUNK_WIDTH)] && $::env(CLOCK_TRUNK_WIDTH) ne ""} {
  create_ndr -name clock_trunk_rule -width [list $::env(CLOCK_TRUNK_LAYERS) $::env(CLOCK_TRUNK_WIDTH)] \
    -spacing [list $::env(CLOCK_TRUNK_LAYERS) $::env(CLOCK_TRUNK_SPACING)]
  foreach net [lrange $trunk_nets 0 end-1] {
    assign_ndr -ndr clock_trunk_rule -net [$net getName]
  }
}

puts [format "clock_trunk: %d buffers from (%.1f, %.1f) to the root at (%.1f, %.1f) um, %d sinks" \
  $stages [expr {$start_x / double($dbu)}] [expr {$start_y / double($dbu)}] \
  [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}] $sinks]
