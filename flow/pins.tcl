# ======================================================================
# pins.tcl   Pin placement by edge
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
set_io_pin_constraint -pin_names [ports_matching {^ref_}] -group -order \
  -region top:[microns [expr {[lindex $ref0 2] + $margin}]]-[microns [expr {[lindex $ref1 0] - $margin}]]

# ----------------------------------------------------------------------
# Results: east, below the reference banks
# ----------------------------------------------------------------------

set_io_pin_constraint -pin_names [ports_matching {^res_}] -group -order \
  -region right:[microns [expr {[$core yMin] + $margin}]]-[microns [expr {[lindex $ref1 1] - $margin}]]

# ----------------------------------------------------------------------
# Clock and test: southwest corner
# ----------------------------------------------------------------------

# The corner band on the west edge ends where the source pins start, and
# the scan pairs take the south edge west of the source columns.
set sources [macro_box {u_source}]
set corner_top [expr {[$core yMin] + 8 * $dbu}]
set_io_pin_constraint -pin_names {clk rst_n test_mode scan_en} -group -order \
  -region left:[microns [$core yMin]]-[microns $corner_top]

set scan_pins {}
foreach scan_in [ports_matching {^scan_in}] scan_out [ports_matching {^scan_out}] {
  lappend scan_pins $scan_in $scan_out
}
set_io_pin_constraint -pin_names $scan_pins -group -order \
  -region bottom:[microns [$core xMin]]-[microns [expr {[lindex $sources 0] - $margin / 2}]]

# ----------------------------------------------------------------------
# Source and candidates: west, beside the source columns and rate tables
# ----------------------------------------------------------------------

set_io_pin_constraint -pin_names [ports_matching {^src_}] -group -order \
  -region left:[microns [expr {$corner_top + $margin}]]-[microns [lindex $sources 3]]

set rates [macro_box {u_rate}]
set_io_pin_constraint -pin_names [ports_matching {^cand_}] -group -order \
  -region left:[microns [expr {[lindex $rates 3] + $margin / 2}]]-[microns [expr {[lindex $rates 3] + 34 * $dbu}]]

place_pins -hor_layers M4 -ver_layers M5
