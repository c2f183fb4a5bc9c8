# ======================================================================
# pins.tcl   Pin places by edge, held from release 1.0
# ======================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  return [format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  if {$names eq ""} {
    error "pins: no port matches $pattern"
  }
  return [lsort -dictionary $names]
}

proc macro_box {pattern} {
  set x0 {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      set box [$inst getBBox]
      if {$x0 eq ""} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      } else {
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
      }
    }
  }
  if {$x0 eq ""} {
    error "pins: no macro matches $pattern"
  }
  return [list $x0 $y0 $x1 $y1]
}

set core [$block getCoreArea]
set margin [expr {2 * $dbu}]

# ----------------------------------------------------------------------
# Reference port: north, over the gap between the two reference groups
# ----------------------------------------------------------------------

set ref0 [macro_box {u_ref0_}]
set ref1 [macro_box {u_ref1_}]
set ref_pins [ports_matching {^ref_}]
set ref_region [list [expr {[lindex $ref0 2] + $margin}] [expr {[lindex $ref1 0] - $margin}]]

# ----------------------------------------------------------------------
# Results: east, below the reference banks
# ----------------------------------------------------------------------

set res_pins [ports_matching {^res_}]
set res_region [list [expr {[$core yMin] + $margin}] [expr {[lindex $ref1 1] - $margin}]]

# ----------------------------------------------------------------------
# Clock and test: southwest corner
# ----------------------------------------------------------------------

# The corner band on the west edge ends where the source pins start, and
# the scan pairs take the south edge west of the source columns.
set sources [macro_box {u_source}]
set corner_top [expr {[$core yMin] + 8 * $dbu}]
set corner_pins {clk rst_n test_mode scan_en}
set corner_region [list [$core yMin] $corner_top]

set scan_pins {}
foreach scan_in [ports_matching {^scan_in}] scan_out [ports_matching {^scan_out}] {
  lappend scan_pins $scan_in $scan_out
}
set scan_region [list [$core xMin] [expr {[lindex $sources 0] - $margin / 2}]]

# ----------------------------------------------------------------------
# Source and candidates: west, beside the source columns and rate tables
# ----------------------------------------------------------------------

set src_pins [ports_matching {^src_}]
set src_region [list [expr {$corner_top + $margin}] [lindex $sources 3]]

set rates [macro_box {u_rate}]
set cand_pins [ports_matching {^cand_}]
set cand_region [list [expr {[lindex $rates 3] + $margin / 2}] [expr {[lindex $rates 3] + 34 * $dbu}]]

# ----------------------------------------------------------------------
# Pin places
# ----------------------------------------------------------------------

# Each group starts at a fixed place and its pins follow in the order
# listed, one M4 or M5 track (0.096 um) apart. The west and south groups
# keep release 1.0's places. The north and east groups keep theirs
# relative to the reference banks, which stand against the north-east
# corner, to the nearest track: 34 tracks west and 17 tracks south of
# release 1.0's, on the die that is 3.24 um narrower and 1.62 um lower. A group that
# leaves the region that the macros give it stops the floorplan. Pins are
# 0.084 um deep from the die edge and 0.024 um wide.
set ::pin_pitch 0.096
set ::pin_depth 0.084
set ::pin_width 0.024

proc place_group {names side start region} {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set dbu   [$block getDbUnitsPerMicron]
  set pitch $::pin_pitch
  set depth $::pin_depth
  set width $::pin_width
  set end [expr {$start + $pitch * ([llength $names] - 1)}]
  if {$start * $dbu < [lindex $region 0] || $end * $dbu > [lindex $region 1]} {
    error [format "pins: %s to %s at %.3f to %.3f um leave the region %s to %s um" [lindex $names 0] \
      [lindex $names end] $start $end [microns [lindex $region 0]] [microns [lindex $region 1]]]
  }
  set edge_x [expr {[$die xMax] / double($dbu) - $depth / 2}]
  set edge_y [expr {[$die yMax] / double($dbu) - $depth / 2}]
  set index 0
  foreach name $names {
    set along [format %.3f [expr {$start + $pitch * $index}]]
    switch $side {
      left   { set layer M4; set location [list [expr {$depth / 2}] $along]; set size [list $depth $width] }
      right  { set layer M4; set location [list $edge_x $along];          set size [list $depth $width] }
      bottom { set layer M5; set location [list $along [expr {$depth / 2}]]; set size [list $width $depth] }
      top    { set layer M5; set location [list $along $edge_y];          set size [list $width $depth] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr index
  }
  puts [format "pins: %d on the %s edge from %.3f to %.3f um" [llength $names] $side $start $end]
}

place_group $ref_pins    top    156.396 $ref_region
place_group $res_pins    right  47.532  $res_region
place_group $corner_pins left   9.324   $corner_region
place_group $scan_pins   bottom 11.628  $scan_region
place_group $src_pins    left   21.228  $src_region
place_group $cand_pins   left   76.236  $cand_region
