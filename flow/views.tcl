# ======================================================================
# views.tcl   Hand-off timing model, abstract and SDC of the block
# ======================================================================

set corner $::env(VIEW_CORNER)
set views  $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)

# One corner a session, because with several loaded every timing model
# gets the slow corner's clock-to-output.
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(VIEW_DATABASE)
set ::clock_tree_built 1

# The constraints take as the port budgets' reference the register whose
# clock arrival lies nearest the mean, so the parasitics are read first.
# Without them the choice falls on a register 12 ps off the mean.
read_spef $::env(VIEW_SPEF)

# ----------------------------------------------------------------------
# Constraints of one mode
# ----------------------------------------------------------------------

if {[info exists ::env(VIEW_MODE)]} {
  read_sdc $::env(VIEW_SDC)
  write_sdc -no_timestamp $views/${design}_$::env(VIEW_MODE).sdc
  puts "views: $::env(VIEW_MODE) constraints written to $views"
  exit
}

# ----------------------------------------------------------------------
# Timing model and abstract
# ----------------------------------------------------------------------

# The SoC drives the block's inputs itself, so the model is written
# without the constraints' driving cell, which would count its delay
# into every arc. Port budgets and loads stay as constrained.
set drivers {}
rename set_driving_cell constrained_driving_cell
proc set_driving_cell {args} {
  lappend ::drivers $args
}

# The design-wide OCV derates are kept for the model's delay arcs.
set derates {}
rename set_timing_derate constrained_timing_derate
proc set_timing_derate {args} {
  constrained_timing_derate {*}$args
  set words [lsearch -all -inline -not -glob $args -*]
  if {[llength $words] == 1} {
    foreach side {early late} {
      if {"-$side" in $args} {
        dict set ::derates $side [lindex $words 0]
      }
    }
  }
}

read_sdc $::env(VIEW_SDC)
foreach side {early late} {
  if {![dict exists $derates $side]} {
    error "views: the constraints set no $side derate for the design"
  }
}

# write_timing_model takes the derates into the setup and hold arcs, but
# writes the clock-to-output, through and clock tree delays nominal, so
# the model timed a port up to 28 ps better than the flat netlist. The
# cell delay tables of those arcs are scaled here: the early groups
# (with an sdf_cond, and the minimum clock tree path) by the early derate
# and the others by the late one.
proc derate_model {path early late} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set kinds {combinational rising_edge falling_edge min_clock_tree_path max_clock_tree_path}
  set out {}
  set group {}
  set depth 0
  foreach line $lines {
    if {$depth == 0 && [regexp {^\s*ways_through : "(\d+) ([-0-9.]+)";} $line -> count delay]} {
      regsub {"[^"]*"} $line [format {"%d %.5f"} $count [expr {$delay * $early}]] line
    }
    if {$depth == 0 && ![regexp {^\s*timing\(\) \{} $line]} {
      lappend out $line
      continue
    }
    lappend group $line
    incr depth [regexp -all {\{} $line]
    incr depth -[regexp -all {\}} $line]
    if {$depth > 0} {
      continue
    }
    set text [join $group \n]
    set group {}
    if {![regexp {timing_type : (\w+);} $text -> kind] || $kind ni $kinds} {
      lappend out $text
      continue
    }
    set factor $late
    if {[string match *sdf_cond* $text] || $kind eq "min_clock_tree_path"} {
      set factor $early
    }
    set table ""
    foreach row [split $text \n] {
      if {[regexp {^\s*(\w+)\(\w*\) \{} $row -> name]} {
        set table $name
      }
      if {$table in {cell_rise cell_fall} && [regexp {^\s*(?:values\()?"([^"]*)"} $row -> numbers]} {
        set values [lmap number [split $numbers ,] { format %.2f [expr {$number * $factor}] }]
        regsub {"[^"]*"} $row "\"[join $values ,]\"" row
      }
      lappend out $row
    }
  }
  set file [open $path w]
  puts -nonewline $file [join $out \n]
  close $file
}

# ----------------------------------------------------------------------
# Early capacitance of the inputs
# ----------------------------------------------------------------------

# A Liberty pin has one capacitance, so the SoC's driver sees the whole
# port wire lumped at the pin. On the long wires from the pins of scan_in
# and ref_word the constraints' BUFx2 came out 3 ps slower than on the
# extracted wire, and hold of those ports 3 ps optimistic. For early
# timing every data input therefore takes the capacitance at which that
# driver is as fast as on the extracted wire. Late timing keeps the
# whole capacitance.

# Rise and fall delay of the driver against its load at the input
# transition of the constraints, from its Liberty table, as {load delay}
# at each load of the table
proc driver_curve {options} {
  set cell [dict get $options -lib_cell]
  set path [get_property [get_lib_cells */$cell] filename]
  set file [open $path rb]
  set text [read $file]
  close $file
  if {[string match *.gz $path]} {
    set text [zlib gunzip $text]
  }
  set start [string first "cell ($cell)" $text]
  set start [string first "pin ([dict get $options -pin])" $text $start]
  set curves {}
  foreach edge {rise fall} {
    set table [string range $text [string first "cell_$edge " $text $start] end]
    if {![regexp {^[^\{]*\{\s*index_1 \("([^"]*)"\);\s*index_2 \("([^"]*)"\);\s*values \(([^)]*)\)} \
          $table -> slews loads values]} {
      error "views: no cell_$edge table of $cell in [file tail $path]"
    }
    set slews [split [string map {" " ""} $slews] ,]
    set loads [split [string map {" " ""} $loads] ,]
    set rows [lmap row [regexp -all -inline {"[^"]*"} $values] { split [string map {\" "" " " ""} $row] , }]

    # Rows on either side of the transition, extrapolated past the
    # table's edge as the timer does
    set transition 0.0
    if {[dict exists $options -input_transition_$edge]} {
      set transition [dict get $options -input_transition_$edge]
    }
    set index 0
    while {$index < [llength $slews] - 2 && $transition > [lindex $slews $index+1]} {
      incr index
    }
    set slew0 [lindex $slews $index]
    set slew1 [lindex $slews $index+1]
    set weight [expr {($transition - $slew0) / ($slew1 - $slew0)}]
    set curve {}
    foreach load $loads low [lindex $rows $index] high [lindex $rows $index+1] {
      lappend curve $load [expr {$low + $weight * ($high - $low)}]
    }
    dict set curves $edge $curve
  }
  return $curves
}

# Load at which the driver's delay exceeds its delay into no load by the
# given delay, on the piecewise linear curve. The timer counts only that
# excess at a port, the rest being part of the input delay.
proc load_for_delay {curve delay} {
  lassign $curve load0 delay0 load1 delay1
  set base [expr {$delay0 - ($delay1 - $delay0) * $load0 / ($load1 - $load0)}]
  set target [expr {$base + $delay}]
  set points [llength $curve]
  for {set index 0} {$index < $points - 4} {incr index 2} {
    if {$target <= [lindex $curve $index+3]} {
      break
    }
  }
  lassign [lrange $curve $index $index+3] load0 delay0 load1 delay1
  return [expr {max(0.0, $load0 + ($target - $delay0) * ($load1 - $load0) / ($delay1 - $delay0))}]
}

proc early_capacitance {path early} {
  if {[llength $::drivers] != 1} {
    error "views: the constraints set [llength $::drivers] driving cells, not one"
  }
  set options [lrange [lindex $::drivers 0] 0 end-1]
  constrained_driving_cell {*}[lindex $::drivers 0]
  set curves [driver_curve $options]

  # Driver delay into the extracted wire, early, as the ports' first line
  # of a path report gives it
  set loads {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      with_output_to_variable text [list report_checks -path_delay min -${edge}_from $port -unconstrained -digits 4]
      foreach line [split $text \n] {
        if {[lindex $line end] eq "(in)" && [lindex $line end-1] eq $name} {
          dict set loads $name $edge [load_for_delay [dict get $curves $edge] [expr {[lindex $line end-4] / $early}]]
          break
        }
      }
    }
  }

  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set name ""
  set out {}
  foreach line $lines {
    regexp {^\s*pin\("([^"]+)"\)} $line -> name
    if {[regexp {^(\s*)(rise|fall)_capacitance_range \(([-0-9.e]+), ([-0-9.e]+)\);} $line -> indent edge low high]
        && [dict exists $loads $name $edge]} {
      set low [format %.6f [expr {min($high, [dict get $loads $name $edge])}]]
      set line "$indent${edge}_capacitance_range ($low, $high);"
    }
    lappend out $line
  }
  set file [open $path w]
  puts -nonewline $file [join $out \n]
  close $file
  puts "views: early capacitance of [dict size $loads] inputs set for [dict get $options -lib_cell]"
}

# The functional model serves the func and bist modes, whose constraints
# hold scan_en, so it has no arc on scan_en or the scan outputs. The
# shift model carries those.
if {$::env(VIEW_MODEL) ne "func"} {
  set model ${design}_$::env(VIEW_MODEL)_$corner
  write_timing_model -library_name $model $views/$model.lib
  derate_model $views/$model.lib [dict get $derates early] [dict get $derates late]
  early_capacitance $views/$model.lib [dict get $derates early]
  puts "views: $::env(VIEW_MODEL) model of $corner written to $views"
  exit
}
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
derate_model $views/${design}_$corner.lib [dict get $derates early] [dict get $derates late]
early_capacitance $views/${design}_$corner.lib [dict get $derates early]
file copy -force $::env(VIEW_SPEF) $views/${design}_$corner.spef

if {$corner eq [lindex $::env(CORNERS) 0]} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
puts "views: $corner written to $views"
