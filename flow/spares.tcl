# ======================================================================
# spares.tcl   Spare cell clusters for metal-only changes
# ======================================================================

source [file join [file dirname [info script]] spare_plan.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
lassign $::env(SPARE_TIE) tie_cell tie_port

# ----------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------

# Each cluster has its own tie cell, which holds every input low. The
# outputs stay open and the flops stay off the scan chains. Cells stand
# in two rows about the cluster's place, and detailed placement makes
# them legal.
set spare_cells 0
set spare_flops {}
set places [spare_places $block]
foreach place $places {
  lassign $place column row x y
  set prefix spare_${column}_${row}

  set tie [odb::dbInst_create $block [$db findMaster $tie_cell] ${prefix}_tie]
  set low [odb::dbNet_create $block ${prefix}_low]
  [$tie findITerm $tie_port] connect $low
  set members [list $tie]

  foreach {cell count} $::spare_contents {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      error "spares: no cell $cell"
    }
    set kind [string tolower [lindex [split $cell _] 0]]
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
      if {[$master isSequential]} {
        lappend spare_flops $inst
      }
      lappend members $inst
      incr spare_cells
    }
  }

  set width 0
  foreach inst $members {
    set width [expr {$width + [[$inst getMaster] getWidth]}]
  }
  set half [expr {$width / 2}]
  set cursor_x [expr {$x - $half / 2}]
  set cursor_y [expr {$y - $row_height}]
  foreach inst $members {
    if {$cursor_x - ($x - $half / 2) > $half} {
      set cursor_x [expr {$x - $half / 2}]
      set cursor_y [expr {$cursor_y + $row_height}]
    }
    $inst setLocation $cursor_x $cursor_y
    $inst setPlacementStatus PLACED
    set cursor_x [expr {$cursor_x + [[$inst getMaster] getWidth]}]
  }
  global_connect

  # Repair must neither buffer the tie nor remove or resize the gates.
  # The flops stay free until the tree is built, which stops on a held
  # flop; the clock tree script holds them after.
  set_dont_touch [get_nets ${prefix}_low]
  foreach inst $members {
    if {[lsearch -exact $spare_flops $inst] < 0} {
      set_dont_touch [get_cells [$inst getName]]
    }
  }
}

puts [format "spares: %d clusters of %d cells, %d cells and %d tie cells" \
  [llength $places] [expr {$spare_cells / max(1, [llength $places])}] $spare_cells [llength $places]]
