# ======================================================================
# spare_plan.tcl   Places and contents of the spare cell clusters
# ======================================================================

# Cells of one cluster, as master and count. The kit has no two-input
# mux, so AO22 with an inverter stands for one.
set ::spare_contents {
  INVx2_ASAP7_75t_R   2
  BUFx2_ASAP7_75t_R   2
  NAND2x1_ASAP7_75t_R 2
  NOR2x1_ASAP7_75t_R  2
  AOI21x1_ASAP7_75t_R 1
  OAI21x1_ASAP7_75t_R 1
  XOR2x1_ASAP7_75t_R  1
  AO22x1_ASAP7_75t_R  1
  SDFHx1_ASAP7_75t_R  2
}

# Cluster places in dbu, as {column row x y}. The core is cut into
# SPARE_COLUMNS by SPARE_ROWS equal cells and a cluster goes to the
# centre of each. A centre that falls on a macro, its halo or a hard
# placement blockage moves to the nearest free point within half a cell;
# with none, the cell gets no cluster, since it holds no registers
# either.
proc spare_places {block} {
  set dbu     [$block getDbUnitsPerMicron]
  set core    [$block getCoreArea]
  set columns $::env(SPARE_COLUMNS)
  set rows    $::env(SPARE_ROWS)
  set pitch_x [expr {[$core dx] / double($columns)}]
  set pitch_y [expr {[$core dy] / double($rows)}]

  # A cluster takes about 6 x 2 um, so it keeps that far from a macro's
  # halo and from the core's edge.
  set margin_x [expr {4 * $dbu}]
  set margin_y [expr {2 * $dbu}]
  set keepouts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set halo [$inst getHalo]
      set halo_x [expr {$halo eq "NULL" ? 0 : max([$halo xMin], [$halo xMax])}]
      set halo_y [expr {$halo eq "NULL" ? 0 : max([$halo yMin], [$halo yMax])}]
      lappend keepouts [list [expr {[$box xMin] - $halo_x - $margin_x}] [expr {[$box yMin] - $halo_y - $margin_y}] \
        [expr {[$box xMax] + $halo_x + $margin_x}] [expr {[$box yMax] + $halo_y + $margin_y}]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend keepouts [list [expr {[$box xMin] - $margin_x}] [expr {[$box yMin] - $margin_y}] \
        [expr {[$box xMax] + $margin_x}] [expr {[$box yMax] + $margin_y}]]
    }
  }
  set x_low  [expr {[$core xMin] + $margin_x}]
  set x_high [expr {[$core xMax] - $margin_x}]
  set y_low  [expr {[$core yMin] + $margin_y}]
  set y_high [expr {[$core yMax] - $margin_y}]

  set step   [expr {$dbu / 2}]
  set reach  [expr {min($pitch_x, $pitch_y) / 2.0}]
  set places {}
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set centre_x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
      set centre_y [expr {round([$core yMin] + ($row + 0.5) * $pitch_y)}]
      set best ""
      for {set ring 0} {$ring * $step <= $reach && $best eq ""} {incr ring} {
        set found {}
        for {set i -$ring} {$i <= $ring} {incr i} {
          foreach {dx dy} [list $i -$ring $i $ring -$ring $i $ring $i] {
            set x [expr {$centre_x + $dx * $step}]
            set y [expr {$centre_y + $dy * $step}]
            if {$x < $x_low || $x > $x_high || $y < $y_low || $y > $y_high} {
              continue
            }
            set free 1
            foreach keepout $keepouts {
              lassign $keepout kx0 ky0 kx1 ky1
              if {$x > $kx0 && $x < $kx1 && $y > $ky0 && $y < $ky1} {
                set free 0
                break
              }
            }
            if {$free} {
              lappend found [list [expr {hypot($x - $centre_x, $y - $centre_y)}] $x $y]
            }
          }
        }
        if {$found ne ""} {
          set best [lindex [lsort -real -index 0 $found] 0]
        }
      }
      if {$best ne "" && [lindex $best 0] <= $reach} {
        lappend places [list $column $row [lindex $best 1] [lindex $best 2]]
      }
    }
  }
  return $places
}
