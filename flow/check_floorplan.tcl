# ======================================================================
# check_floorplan.tcl   Floorplan and scan targets on the placed design
# ======================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set faults {}

proc um {value} {
  return [format %.2f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

proc fault {text} {
  lappend ::faults $text
}

set spec_utilization 53.0
set spec_die_area    $::env(DIE_AREA_LIMIT)
set spec_chains      16
set spec_balance     0.02
set corner_reach     [expr {30 * $dbu}]
set flush            [expr {$dbu / 10}]
set min_gap          [expr {round($::env(MACRO_CHANNEL) * $dbu)}]

# ----------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------

# Starting utilization counts the synthesized cells and the macros.
set netlist [open $::env(SYNTH_NETLIST_FILES)]
set text [read $netlist]
close $netlist
set synth_area 0.0
foreach {match master} [regexp -all -inline -line {^\s*([A-Za-z0-9_]+)\s+\S+\s*\($} $text] {
  set lib_master [[ord::get_db] findMaster $master]
  if {$lib_master ne "NULL"} {
    set synth_area [expr {$synth_area + [$lib_master getWidth] * double([$lib_master getHeight])}]
  }
}
set core_area [expr {[$core dx] * double([$core dy])}]
set utilization [expr {100.0 * $synth_area / $core_area}]
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE_SPACER}} {
    set placed_area [expr {$placed_area + [$master getWidth] * double([$master getHeight])}]
  }
}
puts [format "utilization: starting %.1f%%, placed %.1f%%, core %s x %s um" \
  $utilization [expr {100.0 * $placed_area / $core_area}] [um [$core dx]] [um [$core dy]]]
puts [format "FIGURE starting_utilization_pct %.1f" $utilization]
if {abs($utilization - $spec_utilization) > 0.5} {
  fault "starting utilization [format %.1f $utilization]% is not $spec_utilization%"
}

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# The die is drawn 2:1 on the placement grid, within one row of exact,
# and stays inside the outline frozen with the RTL.
set outline   [$block getDieArea]
set site      [[lindex [$block getRows] 0] getSite]
set row_pitch [$site getHeight]
set die_w     [$outline dx]
set die_h     [$outline dy]
set die_area  [expr {$die_w * double($die_h) / ($dbu * $dbu)}]
puts [format "outline: die %s x %s um, %.1f um2, long side over short %.4f" \
  [um $die_w] [um $die_h] $die_area [expr {$die_w / double($die_h)}]]
puts [format "FIGURE die_area_um2 %.1f" $die_area]
if {abs($die_w - 2 * $die_h) > $row_pitch} {
  fault "die is [um $die_w] x [um $die_h] um, more than one row from 2:1 east-west"
}
if {$die_area > $spec_die_area} {
  fault [format "die area %.1f um2 exceeds %.0f um2" $die_area $spec_die_area]
}
if {[$outline xMin] % [$site getWidth] || $die_w % [$site getWidth] || [$outline yMin] % $row_pitch || $die_h % $row_pitch} {
  fault "die edges are off the placement grid of [um [$site getWidth]] x [um $row_pitch] um"
}

# ----------------------------------------------------------------------
# Macros: roles, orientation and spacing
# ----------------------------------------------------------------------

# All macro pins are on the left edge of the LEF view.
proc pin_side {inst} {
  switch [$inst getOrient] {
    R0 - MX { return west }
    MY - R180 { return east }
    default { return turned }
  }
}

proc box_of {role} {
  set box [[dict get $::macros $role] getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc expect_side {role side} {
  if {![dict exists $::macros $role]} {
    return
  }
  set actual [pin_side [dict get $::macros $role]]
  if {$actual ne $side} {
    fault "$role pins face $actual, not $side"
  }
}

# The roles of the level's macros and the rules of their arrangement
set macros {}
source $::env(MACRO_RULES_TCL)

# Macros abut, stand flush, or leave room for tapped rows beside them.
# Rows are cut only beside a macro, so the rule holds along x.
set roles [dict keys $macros]
foreach first $roles {
  lassign [box_of $first] ax0 ay0 ax1 ay1
  foreach {edge gap} [list west [expr {$ax0 - [$core xMin]}] east [expr {[$core xMax] - $ax1}]] {
    if {$gap < 0 || ($gap > $flush && $gap < $min_gap)} {
      fault "$first is [um $gap] um from the $edge core edge"
    }
  }
  if {$ay0 < [$core yMin] || $ay1 > [$core yMax]} {
    fault "$first lies outside the core"
  }
  foreach second $roles {
    if {$first eq $second} {
      continue
    }
    lassign [box_of $second] bx0 by0 bx1 by1
    if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
      fault "$first overlaps $second"
    } elseif {$ay0 < $by1 && $by0 < $ay1 && $bx0 >= $ax1} {
      set gap [expr {$bx0 - $ax1}]
      if {$gap > $flush && $gap < $min_gap} {
        fault "$first and $second stand [um $gap] um apart"
      }
    }
  }
}

# ----------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------

set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set blockages {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set keepouts {}
dict for {role inst} $macros {
  set halo [$inst getHalo]
  if {$halo eq "NULL" || [$halo xMin] < $halo_x || [$halo yMin] < $halo_y ||
      [$halo xMax] < $halo_x || [$halo yMax] < $halo_y} {
    fault "$role has no halo of $::env(MACRO_ROWS_HALO_X) x $::env(MACRO_ROWS_HALO_Y) um"
  }
  lassign [box_of $role] x0 y0 x1 y1
  lappend keepouts [list $role [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]]

  set mouth 0
  set pin_x [expr {[pin_side $inst] eq "east" ? $x1 : $x0}]
  foreach box $blockages {
    lassign $box bx0 by0 bx1 by1
    if {($bx0 == $pin_x || $bx1 == $pin_x) && $by0 < $y1 && $y0 < $by1} {
      set mouth 1
    }
  }
  if {!$mouth} {
    fault "$role has no soft blockage before its pin edge"
  }
}

set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout role kx0 ky0 kx1 ky1
    if {[$box xMin] < $kx1 && $kx0 < [$box xMax] && [$box yMin] < $ky1 && $ky0 < [$box yMax]} {
      incr intruders
      if {$intruders <= 5} {
        fault "cell [$inst getName] lies in the halo of $role"
      }
    }
  }
}

# ----------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------

set die [$block getDieArea]
set ref_gap_x0 [lindex [box_of ref0.1.odd] 2]
set ref_gap_x1 [lindex [box_of ref1.0.even] 0]

proc port_edge {bterm} {
  set die [[ord::get_db_block] getDieArea]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] <= [$die xMin]} { return [list west $x $y $layer] }
      if {[$box xMax] >= [$die xMax]} { return [list east $x $y $layer] }
      if {[$box yMin] <= [$die yMin]} { return [list south $x $y $layer] }
      if {[$box yMax] >= [$die yMax]} { return [list north $x $y $layer] }
      return [list inside $x $y $layer]
    }
  }
  return [list none 0 0 none]
}

set top_layer [[[ord::get_db] getTech] findLayer $::env(MAX_ROUTING_LAYER)]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lassign [port_edge $bterm] edge x y layer
  set level [[[[ord::get_db] getTech] findLayer $layer] getRoutingLevel]
  if {$layer eq "none" || $level > [$top_layer getRoutingLevel]} {
    fault "port $name is on $layer, above $::env(MAX_ROUTING_LAYER)"
  }
  switch -regexp -- $name {
    {^ref_} {
      if {$edge ne "north" || $x < $ref_gap_x0 || $x > $ref_gap_x1} {
        fault "port $name is on the $edge edge at x [um $x], not north between the reference groups"
      }
    }
    {^(src|cand)_} {
      if {$edge ne "west"} {
        fault "port $name is on the $edge edge, not west"
      }
    }
    {^res_} {
      if {$edge ne "east"} {
        fault "port $name is on the $edge edge, not east"
      }
    }
    {^(clk|rst_n|test_mode|scan_en|scan_in|scan_out)} {
      if {$edge ni {west south} || $x - [$die xMin] > $corner_reach || $y - [$die yMin] > $corner_reach} {
        fault "port $name is at ([um $x], [um $y]), not at the southwest corner"
      }
    }
    default {
      fault "port $name has no edge in the floorplan"
    }
  }
}

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------

if {$::env(MAX_ROUTING_LAYER) ne "M7"} {
  fault "signals may route up to $::env(MAX_ROUTING_LAYER), not M7"
}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
    continue
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    if {[[$shape getTechLayer] getRoutingLevel] > [$top_layer getRoutingLevel]} {
      fault "net [$net getName] has wires on [[$shape getTechLayer] getName]"
      break
    }
  }
}
foreach net {VDD VSS} {
  set layers {}
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  if {[lsort -unique $layers] ne {M8 M9}} {
    fault "supply $net has pins on [lsort -unique $layers], not M8 and M9"
  }
}

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

# Follows a chain through the buffers and inverters that repair added,
# clock inverters among them, and through the test_mode gate in front of
# each scan output.
proc next_stage {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
              || [string match scan_out_gate_* [$inst getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[next_stage [$output getNet]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[regexp {^scan_out\[} [$bterm getName]]} {
      lappend found [list port $bterm]
    }
  }
  return $found
}

# A metal-only change names the spares that it uses, one a line with
# its group, and those are checked as logic: a used flop is scanned.
set used_spares {}
if {[info exists ::env(CHECK_SPARES)] && $::env(CHECK_SPARES) ne ""} {
  set fh [open $::env(CHECK_SPARES)]
  foreach line [split [read $fh] \n] {
    if {[string match #* [string trim $line]] || [string trim $line] eq ""} {
      continue
    }
    set name [lindex $line 0]
    if {[$block findInst $name] eq "NULL"} {
      fault "used spare $name is not in the layout"
    }
    dict set used_spares $name [lindex $line 1]
  }
  close $fh
  puts "spares: [dict size $used_spares] used by the change"
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"
      && (![string match spare_* [$inst getName]] || [dict exists $used_spares [$inst getName]])} {
    incr scan_flops
  }
}

set lengths {}
set chained 0
for {set chain 0} {$chain < $spec_chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    fault "chain $chain has no scan_in port"
    continue
  }
  set stages [next_stage [$scan_in getNet]]
  set length 0
  set end ""
  while {[llength $stages] == 1 && [lindex $stages 0 0] eq "flop"} {
    set flop [lindex $stages 0 1]
    incr length
    if {$length > $scan_flops} {
      break
    }
    set stages [next_stage [[$flop findITerm QN] getNet]]
  }
  if {[llength $stages] != 1 || [lindex $stages 0 0] ne "port"} {
    fault "chain $chain breaks after $length flops"
    continue
  }
  set end [[lindex $stages 0 1] getName]
  if {$end ne "scan_out\[$chain\]"} {
    fault "chain $chain ends at $end"
  }
  lappend lengths $length
  incr chained $length
}

if {[llength $lengths] == $spec_chains} {
  set longest  [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  puts "scan: $spec_chains chains of $shortest to $longest flops, $chained of $scan_flops scan flops"
  if {$longest - $shortest > $spec_balance * $longest} {
    fault "chains of $shortest to $longest flops differ by more than [expr {100 * $spec_balance}]%"
  }
  if {$chained != $scan_flops} {
    fault "[expr {$scan_flops - $chained}] scan flops are on no chain"
  }
}

foreach inst [$block getInsts] {
  set se [$inst findITerm SE]
  if {$se ne "NULL" && [$se getNet] eq "NULL"} {
    fault "scan flop [$inst getName] has no scan enable"
    break
  }
}

# ----------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------

# Every planned cluster stands complete at its place, its inputs on its
# own tie cell and its outputs open unless a change uses it, and every
# register has a cluster within reach.
source [file join [file dirname [info script]] spare_plan.tcl]

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set spare_reach   [expr {30.0 * $dbu}]
set spare_spread  [expr {10 * $dbu}]
lassign $::env(SPARE_TIE) tie_cell tie_port

set clusters {}
set spare_count 0
set logic_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}
      || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr logic_count
  if {[regexp {^spare_(\d+)_(\d+)_(\w+)$} [$inst getName] -> column row member]} {
    dict lappend clusters "$column $row" $inst
    if {$member ne "tie"} {
      incr spare_count
    }
  }
}

set planned [spare_places $block]
set centres {}
foreach place $planned {
  lassign $place column row x y
  if {![dict exists $clusters "$column $row"]} {
    fault "spare cluster $column,$row is missing from ([um $x], [um $y])"
    continue
  }
  set members [dict get $clusters "$column $row"]
  dict unset clusters "$column $row"
  lappend centres [list $x $y]

  set expected [dict create $tie_cell 1]
  foreach {cell count} $::spare_contents {
    dict incr expected $cell $count
  }
  set found {}
  set low ""
  foreach inst $members {
    dict incr found [[$inst getMaster] getName]
    lassign [inst_centre $inst] cx cy
    if {abs($cx - $x) + abs($cy - $y) > $spare_spread} {
      fault "spare [$inst getName] stands [um [expr {abs($cx - $x) + abs($cy - $y)}]] um from its cluster's place"
    }
    if {[[$inst getMaster] getName] eq $tie_cell} {
      set low [[$inst findITerm $tie_port] getNet]
    }
  }
  if {[lsort -stride 2 $found] ne [lsort -stride 2 $expected]} {
    fault "spare cluster $column,$row holds [lsort -stride 2 $found]"
  }
  foreach inst $members {
    if {[dict exists $used_spares [$inst getName]]} {
      set driving 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set driving 1
        }
      }
      if {!$driving} {
        fault "spare [$inst getName] of the change drives nothing"
      }
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isInputSignal] && ($low eq "" || $low eq "NULL" || [$iterm getNet] ne $low)} {
        fault "spare [$inst getName] pin [[$iterm getMTerm] getName] is not on its cluster's tie"
      }
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$inst getMaster] getName] ne $tie_cell} {
        fault "spare [$inst getName] output [[$iterm getMTerm] getName] is connected"
      }
    }
  }
}
dict for {key members} $clusters {
  fault "spare cluster [join $key ,] is not in the plan"
}

set farthest 0.0
set far_register ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [string match spare_* [$inst getName]]} {
    continue
  }
  lassign [inst_centre $inst] rx ry
  set nearest ""
  foreach centre $centres {
    set distance [expr {hypot($rx - [lindex $centre 0], $ry - [lindex $centre 1])}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest eq "" || $nearest > $farthest} {
    set farthest [expr {$nearest eq "" ? 1e12 : $nearest}]
    set far_register [$inst getName]
  }
}
puts [format "spares: %d clusters, %d cells (%.2f%% of %d logic cells, spares and tie cells counted), farthest register %s um from a cluster (%s)" \
  [llength $centres] $spare_count [expr {100.0 * $spare_count / max(1, $logic_count)}] $logic_count \
  [um $farthest] $far_register]
puts "FIGURE spare_cells $spare_count"
if {$farthest > $spare_reach} {
  fault "register $far_register is [um $farthest] um from the nearest spare cluster"
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

foreach text $faults {
  puts "check_floorplan: FAULT $text"
}
if {$faults ne ""} {
  error "check_floorplan: [llength $faults] faults"
}
puts "check_floorplan: passed"
