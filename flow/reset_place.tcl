# ======================================================================
# reset_place.tcl   Reset registers fixed beside the pin and in regions
# ======================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The reset registers drive one net each across a region or the whole
# die, and the placer weighs such a net little against the two-pin net
# from the register before, so it draws them all to the pin. Each one is
# fixed once the placer has run: the first stage in the row beside the
# pin, a region register at the centre of its loads.
set registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_reset_stages\.(pin|open|fetch|lanes|control|result)_q\M} [$inst getName] -> stage]} {
    dict set registers $stage $inst
  }
}
if {[dict size $registers] != 6} {
  error "reset_place: [dict size $registers] reset registers, not 6"
}

# ----------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------

# Fixed cells and hard blockages are in the way. Other cells are not
# legal yet, and detailed placement moves them around a fixed one.
set ::reset_obstacles {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} {
    lappend ::reset_obstacles [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend ::reset_obstacles [$blockage getBBox]
  }
}

proc overlaps {left bottom right top obstacles} {
  foreach box $obstacles {
    if {$left < [$box xMax] && $right > [$box xMin] && $bottom < [$box yMax] && $top > [$box yMin]} {
      return 1
    }
  }
  return 0
}

# The free site nearest a point, in the rows nearest it
proc place_near {inst x y {status FIRM}} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set width [[$inst getMaster] getWidth]
  # Rows are cut at the macros, so a row is as near as its nearest site
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set dx [expr {max(0, [$box xMin] - $x, $x - [$box xMax])}]
    set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    lappend rows [list $row [expr {$dx + $dy}]]
  }
  foreach entry [lsort -integer -index 1 $rows] {
    set row  [lindex $entry 0]
    set box  [$row getBBox]
    set site [[$row getSite] getWidth]
    set start [expr {max([$box xMin], min([$box xMax] - $width, $x - $width / 2))}]
    set start [expr {[$box xMin] + (($start - [$box xMin]) / $site) * $site}]
    for {set step 0} {$step < 400} {incr step} {
      foreach candidate [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
        if {$candidate < [$box xMin] || $candidate + $width > [$box xMax]} {
          continue
        }
        if {![overlaps $candidate [$box yMin] [expr {$candidate + $width}] [$box yMax] $::reset_obstacles]} {
          $inst setOrient [$row getOrient]
          $inst setLocation $candidate [$box yMin]
          $inst setPlacementStatus $status
          lappend ::reset_obstacles [$inst getBBox]
          puts [format "reset_place: %s at %.2f %.2f um" [$inst getName] \
            [expr {double($candidate) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
          return
        }
      }
    }
  }
  error "reset_place: no free site for [$inst getName]"
}

# ----------------------------------------------------------------------
# First stage beside the pin
# ----------------------------------------------------------------------

set pin [$block findBTerm rst_n]
if {$pin eq "NULL" || [llength [$pin getBPins]] == 0} {
  error "reset_place: rst_n has no pin"
}
set pin_box [[lindex [$pin getBPins] 0] getBBox]
set pin_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set core    [$block getCoreArea]

foreach stage {pin open} {
  place_near [dict get $registers $stage] [$core xMin] $pin_y
}

# The gates that form the first stage's inputs from rst_n and pin_q stand
# beside them too, or rst_n runs out to wherever the placer left them and
# back. Detailed placement makes them legal.
set queue {}
foreach stage {pin open} {
  lappend queue [[dict get $registers $stage] findITerm D]
}
set moved [dict create]
while {[llength $queue] > 0} {
  set queue [lassign $queue input]
  set net [$input getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {![$iterm isOutputSignal] || [dict exists $moved [$driver getName]]
        || [[$driver getMaster] findMTerm CLK] ne "NULL"} {
      continue
    }
    dict set moved [$driver getName] 1
    place_near $driver [$core xMin] $pin_y PLACED
    foreach driver_input [$driver getITerms] {
      if {[$driver_input isInputSignal]} {
        lappend queue $driver_input
      }
    }
  }
}

# ----------------------------------------------------------------------
# Region registers among their loads
# ----------------------------------------------------------------------

# Loads are found through the inverters and buffers behind the register
proc reset_loads {inst} {
  set loads {}
  set queue [list $inst]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue driver]
    foreach iterm [$driver getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach sink [[$iterm getNet] getITerms] {
        if {![$sink isInputSignal] || [[$sink getMTerm] getName] in {SI SE}} {
          continue
        }
        set load [$sink getInst]
        if {[dict exists $seen [$load getName]]} {
          continue
        }
        dict set seen [$load getName] 1
        if {[regexp {^(INV|BUF)} [[$load getMaster] getName]]} {
          lappend queue $load
        } else {
          lappend loads $load
        }
      }
    }
  }
  return $loads
}

foreach stage {fetch lanes control result} {
  set loads [reset_loads [dict get $registers $stage]]
  if {[llength $loads] == 0} {
    error "reset_place: $stage register has no loads"
  }
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    set box [$load getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength $loads]
  puts "reset_place: $stage register has $count loads"
  place_near [dict get $registers $stage] [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}
