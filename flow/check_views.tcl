# ======================================================================
# check_views.tcl   Hand-off views read back and held to the specification
# ======================================================================

set views   $::env(VIEWS_DIR)
set results $::env(VIEWS_CHECK_DIR)
set design  $::env(DESIGN_NAME)
set step    $::env(VIEWS_CHECK_STEP)
set faults  {}
set port_faults {}

# Faults of single ports are gathered by text and reported by bus.
proc fault {text {port ""}} {
  if {$port eq ""} {
    lappend ::faults $text
  } else {
    dict lappend ::port_faults $text $port
  }
}

proc view {name} {
  set path $::views/$name
  if {![file exists $path] || [file size $path] == 0} {
    error "check_views: FAIL view $name is missing or empty"
  }
  return $path
}

# Bits of one bus are reported as one item, such as cand_data[28:31,38].
proc ports_text {ports} {
  set buses {}
  foreach port [lsort -dictionary $ports] {
    if {[regexp {^(.*)\[(\d+)\]$} $port -> base bit]} {
      dict lappend buses $base $bit
    } else {
      dict set buses $port {}
    }
  }
  set items {}
  dict for {base bits} $buses {
    if {$bits eq ""} {
      lappend items $base
    } else {
      set runs {}
      set bits [lsort -integer $bits]
      set first [lindex $bits 0]
      set last $first
      foreach bit [lrange $bits 1 end] {
        if {$bit != $last + 1} {
          lappend runs [expr {$first == $last ? $first : "$first:$last"}]
          set first $bit
        }
        set last $bit
      }
      lappend runs [expr {$first == $last ? $first : "$first:$last"}]
      lappend items "$base\[[join $runs ,]\]"
    }
  }
  return [join $items ", "]
}

proc verdict {} {
  dict for {text ports} $::port_faults {
    lappend ::faults "$text: [ports_text $ports]"
  }
  foreach text $::faults {
    puts "check_views: FAIL $::step: $text"
  }
  if {$::faults ne ""} {
    error "check_views: $::step: [llength $::faults] faults"
  }
  puts "check_views: $::step passed"
}

# ----------------------------------------------------------------------
# Specification
# ----------------------------------------------------------------------

# Port edges and the reach of the southwest corner group
set edges {
  {^ref_}                                            north
  {^(src|cand)_}                                     west
  {^res_}                                            east
  {^(clk|rst_n|test_mode|scan_en|scan_in|scan_out)}  southwest
}
set corner_reach 30.0
set signal_levels {1 7}
set supply_layers {M8 M9}

# Periods by mode, in ps, from the level's settings
if {![info exists ::env(VIEWS_PERIODS)] || [llength $::env(VIEWS_PERIODS)] != 6} {
  error "check_views: FAIL no periods by mode in VIEWS_PERIODS"
}
set periods $::env(VIEWS_PERIODS)

# Port budgets in ps, counted from the clock arrival at the block's
# registers. The reset and the test pins take 400 ps at the functional
# period and 2 ns in shift.
proc budget {port period} {
  switch -regexp -- $port {
    {^ref_}                      { return 500 }
    {^(src|cand)_}               { return 400 }
    {^res_}                      { return 450 }
    {^(rst_n$|test_mode|scan_)}  { return [expr {$period > 1000 ? 2000 : 400}] }
  }
  error "check_views: FAIL no budget for port $port"
}
set setup_uncertainty 30
set hold_uncertainty  8
set port_driver       BUFx2_ASAP7_75t_R
set port_load         10
set ocv_derate        0.05

# A model may time a port at most this much better than the flat
# netlist, in ps.
set model_tolerance   1.0

# The models are written from the constraints of one mode each, and
# serve the modes listed.
set model_modes {func {func bist} shift {shift}}

proc model_file {model corner} {
  if {$model eq "func"} {
    return ${::design}_$corner.lib
  }
  return ${::design}_${model}_$corner.lib
}

# ----------------------------------------------------------------------
# SoC side of the ports
# ----------------------------------------------------------------------

# The flat netlist and each model are timed against the same SoC side:
# the specification's driver on every input and the clock, its load on
# every output, and the SoC's registers on a virtual clock that reaches
# them when the clock reaches the reference register of the views' SDC.
proc soc_side {period early late} {
  set_driving_cell -lib_cell $::port_driver -pin Y [all_inputs]
  set_load $::port_load [all_outputs]
  create_clock -name soc -period $period
  set_clock_latency -min $early [get_clocks soc]
  set_clock_latency -max $late [get_clocks soc]
  set_clock_uncertainty -setup $::setup_uncertainty [all_clocks]
  set_clock_uncertainty -hold $::hold_uncertainty [all_clocks]
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name ne "clk"} {
      set_input_delay -clock soc -max [budget $name $period] $port
      set_input_delay -clock soc -min 0 $port
    }
  }
  foreach port [all_outputs] {
    set_output_delay -clock soc -max [budget [get_full_name $port] $period] $port
    set_output_delay -clock soc -min 0 $port
  }
}

# Setup and hold slack of every port but the clock, INF where untimed
proc port_slacks {} {
  set slacks {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name ne "clk"} {
      dict set slacks $name [list [get_property $port slack_max] [get_property $port slack_min]]
    }
  }
  return $slacks
}

# Period, reference arrival and ports of the block step's record
proc block_record {corner mode} {
  set path $::results/block_${corner}_$mode.txt
  if {![file exists $path]} {
    error "check_views: FAIL no record of the block step at $corner in $mode"
  }
  set record [open $path]
  set found [dict create ports {}]
  while {[gets $record line] >= 0} {
    switch -- [lindex $line 0] {
      period { dict set found period [lindex $line 1] }
      origin { dict set found origin [lrange $line 1 2] }
      port   { dict set found ports [lindex $line 1] [lrange $line 2 3] }
    }
  }
  close $record
  foreach key {period origin} {
    if {![dict exists $found $key]} {
      error "check_views: FAIL record of the block step at $corner in $mode has no $key"
    }
  }
  return $found
}

# ----------------------------------------------------------------------
# Abstract against the die and the netlist
# ----------------------------------------------------------------------

if {$step eq "abstract"} {
  set def [open $::env(CHECK_DEF)]
  set die {}
  while {[gets $def line] >= 0} {
    regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> def_units
    if {[regexp {^\s*DIEAREA\s+(.*);} $line -> points]} {
      set die [regexp -all -inline {[-0-9]+} $points]
      break
    }
  }
  close $def
  if {[llength $die] != 4 || ![info exists def_units]} {
    error "check_views: FAIL no rectangular DIEAREA in $::env(CHECK_DEF)"
  }
  lassign [lmap value $die { expr {$value / double($def_units)} }] die_x0 die_y0 die_x1 die_y1
  set die_w [expr {$die_x1 - $die_x0}]
  set die_h [expr {$die_y1 - $die_y0}]

  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
  }
  read_verilog [view $design.v]
  link_design $design
  set block [ord::get_db_block]

  # The abstract is read after the link, so that its master cannot stand
  # in for the netlist's top module.
  read_lef [view $design.lef]
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    error "check_views: FAIL $design.lef has no macro $design"
  }
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set width  [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  puts [format "abstract: %.3f x %.3f um, die %.3f x %.3f um, %d pins" \
    $width $height $die_w $die_h [llength [$master getMTerms]]]
  if {abs($width - $die_w) > 0.5 / $dbu || abs($height - $die_h) > 0.5 / $dbu} {
    fault [format "abstract is %.3f x %.3f um, the die %.3f x %.3f um" $width $height $die_w $die_h]
  }
  if {[$master getType] ne "BLOCK"} {
    fault "abstract is of class [$master getType], not BLOCK"
  }

  # Signal pins: one shape each, on its edge and a signal layer
  set ports {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    dict set ports $name [$bterm getIoType]
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
      fault "port of the netlist without a pin in the abstract" $name
      continue
    }
    if {[$mterm getIoType] ne [$bterm getIoType]} {
      fault "pin direction differs from the netlist" $name
    }
    set boxes {}
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
    if {[llength $boxes] != 1} {
      fault "port without exactly one pin shape" $name
      continue
    }
    set box [lindex $boxes 0]
    set layer [$box getTechLayer]
    set level [$layer getRoutingLevel]
    if {$level < [lindex $signal_levels 0] || $level > [lindex $signal_levels 1]} {
      fault "pin on [$layer getName], not on M1 to M7" $name
    }
    set x0 [expr {[$box xMin] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    set on {}
    if {$x0 <= 0} { lappend on west }
    if {$x1 >= $width} { lappend on east }
    if {$y0 <= 0} { lappend on south }
    if {$y1 >= $height} { lappend on north }
    set edge ""
    foreach {pattern side} $edges {
      if {[regexp $pattern $name]} {
        set edge $side
        break
      }
    }
    switch -- $edge {
      "" {
        fault "port with no edge in the floorplan" $name
      }
      southwest {
        if {![llength $on] || [lindex $on 0] ni {west south} || $x0 > $corner_reach || $y0 > $corner_reach} {
          fault "pin not at the southwest corner" $name
        }
      }
      default {
        if {$edge ni $on} {
          fault "pin not on its edge" $name
        }
      }
    }
  }

  # Pins of the abstract that are no port, and the supplies
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
      set layers {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
      set layers [lsort -unique $layers]
      puts "abstract: supply $name on [join $layers {, }]"
      if {$layers ne $supply_layers} {
        fault "supply $name has pins on [join $layers {, }], not on M8 and M9"
      }
      dict set supplies $name 1
    } elseif {![dict exists $ports $name]} {
      fault "pin of the abstract that the netlist lacks" $name
    }
  }
  foreach supply {VDD VSS} {
    if {![info exists supplies] || ![dict exists $supplies $supply]} {
      fault "supply $supply has no pin in the abstract"
    }
  }
  puts "abstract: [dict size $ports] ports of the netlist checked"
  verdict
  exit
}

# ----------------------------------------------------------------------
# Corners against each other
# ----------------------------------------------------------------------

# The block step's records of every corner must time the same ports in
# each mode, and the clock must reach the reference register later at
# each slower corner, early and late. A view written with another
# corner's libraries would break that order.
if {$step eq "corners"} {
  set corners $::env(VIEW_CORNERS)
  if {[llength $corners] < 2} {
    error "check_views: FAIL corners: [llength $corners] corners given, not two or more"
  }
  foreach mode [dict keys $periods] {
    set records {}
    foreach corner $corners {
      dict set records $corner [block_record $corner $mode]
    }
    set first [lindex $corners 0]
    set ports [dict get $records $first ports]
    foreach corner [lrange $corners 1 end] {
      set other [dict get $records $corner ports]
      dict for {name sides} $ports {
        if {![dict exists $other $name]} {
          fault "$mode: port recorded at $first, not at $corner" $name
        } elseif {[dict get $other $name] ne $sides} {
          fault "$mode: timed otherwise at $corner than at $first" $name
        }
      }
      dict for {name sides} $other {
        if {![dict exists $ports $name]} {
          fault "$mode: port recorded at $corner, not at $first" $name
        }
      }
    }

    set arrivals {}
    foreach corner $corners {
      lassign [dict get $records $corner origin] early late
      lappend arrivals [format "%s %.1f to %.1f ps" $corner $early $late]
    }
    puts "corners $mode: reference arrival [join $arrivals {, }]"
    foreach slower [lrange $corners 0 end-1] faster [lrange $corners 1 end] {
      foreach side {early late} slow_arrival [dict get $records $slower origin] \
          fast_arrival [dict get $records $faster origin] {
        if {$fast_arrival >= $slow_arrival} {
          fault [format "%s: %s reference arrival %.1f ps at %s, not under the %.1f ps at %s" \
            $mode $side $fast_arrival $faster $slow_arrival $slower]
        }
      }
    }
  }
  verdict
  exit
}

# ----------------------------------------------------------------------
# Flat views of one corner and mode
# ----------------------------------------------------------------------

# The netlist, SPEF and SDC of the views are timed flat with the kit's
# libraries. The step records the mode's period, the clock arrival that
# the port budgets count from, and the ports that the mode times, for
# the model step.
set corner $::env(VIEW_CORNER)

proc read_block {corner} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
  }
  read_verilog [view $::design.v]
  link_design $::design
  read_spef [view ${::design}_$corner.spef]
}

if {$step eq "block"} {
  set mode $::env(VIEW_MODE)
  read_block $corner

  # Every net with a load must be in the SPEF. Open outputs and nets
  # without a load (unused carry outputs of adders) are not extracted.
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set missing 0
  foreach line [split $text \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    set pins [get_pins -quiet $name]
    if {$pins eq ""} {
      set pins [get_ports -quiet $name]
    }
    set net ""
    if {$pins ne ""} {
      set net [get_nets -quiet -of_objects $pins]
    }
    if {$net in {"" NULL}} {
      continue
    }
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0
        || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
      incr missing
      if {$missing <= 5} {
        fault "driver $name has loads and no parasitics in ${design}_$corner.spef"
      }
    }
  }

  set ::clock_tree_built 1
  set sdc [view ${design}_$mode.sdc]
  read_sdc $sdc
  set clock [get_clocks -quiet clk]
  if {$clock eq ""} {
    error "check_views: FAIL ${design}_$mode.sdc defines no clock clk"
  }
  set period [get_property $clock period]
  if {abs($period - [dict get $periods $mode]) > 0.01} {
    fault "${design}_$mode.sdc has a period of $period ps, not [dict get $periods $mode] ps"
  }

  # The constraints name as reference pin the register whose clock
  # arrival lies nearest the mean of all registers. The port budgets
  # start at its late arrival for setup and its early arrival for hold.
  set file [open $sdc]
  set constraints [read $file]
  close $file
  if {![regexp -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $constraints -> reference]} {
    error "check_views: FAIL ${design}_$mode.sdc has no reference pin for the port budgets"
  }
  with_output_to_variable text [list report_arrival [get_pins $reference]]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "check_views: FAIL no clock arrival at $reference"
  }
  puts [format "block %s %s: period %.0f ps, budgets from %.1f ps early and %.1f ps late at %s" \
    $corner $mode $period $early $late $reference]

  set record [open $results/block_${corner}_$mode.txt w]
  puts $record "period $period"
  puts $record "origin $early $late"
  set timed 0
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name eq "clk"} {
      continue
    }
    set sides {}
    if {[get_property $port slack_max] ne "INF"} { lappend sides setup }
    if {[get_property $port slack_min] ne "INF"} { lappend sides hold }
    puts $record [list port $name [get_property $port direction] $sides]
    if {$sides ne ""} {
      incr timed
    }
  }
  close $record
  puts "block $corner $mode: [llength [get_ports *]] ports, $timed timed"
  verdict
  exit
}

# ----------------------------------------------------------------------
# Flat netlist against the SoC side
# ----------------------------------------------------------------------

# The netlist and SPEF are timed with the views' SDC of the mode, its
# port delays, drivers and loads left out, against the SoC side that the
# model step uses. The slack of every port is recorded for the model
# step to compare.
if {$step eq "flat"} {
  set mode $::env(VIEW_MODE)
  set block [block_record $corner $mode]
  read_block $corner

  set sdc [view ${design}_$mode.sdc]
  set file [open $sdc]
  set constraints [split [read $file] \n]
  close $file
  set inside $results/flat_${corner}_$mode.sdc
  set file [open $inside w]
  foreach line $constraints {
    if {![regexp {^\s*(set_input_delay|set_output_delay|set_driving_cell|set_load)\s} $line]} {
      puts $file $line
    }
  }
  close $file
  set ::clock_tree_built 1
  read_sdc $inside
  soc_side [dict get $block period] {*}[dict get $block origin]

  set record [open $results/flat_${corner}_$mode.txt w]
  dict for {name slacks} [port_slacks] {
    puts $record [list slack $name {*}$slacks]
    set sides {}
    if {[lindex $slacks 0] ne "INF"} { lappend sides setup }
    if {[lindex $slacks 1] ne "INF"} { lappend sides hold }
    if {![dict exists $block ports $name]} {
      fault "port that the block step did not record" $name
    } elseif {$sides ne [lindex [dict get $block ports $name] 1]} {
      fault "timed otherwise against the SoC side than by the views' SDC" $name
    }
  }
  close $record
  puts [format "flat %s %s: SoC registers at %.1f to %.1f ps" $corner $mode {*}[dict get $block origin]]
  verdict
  exit
}

# ----------------------------------------------------------------------
# Timing model of one corner
# ----------------------------------------------------------------------

# The model is instantiated in a host netlist and timed against the
# SoC side, then its slacks are compared with the flat netlist's.
#
# The model's arcs are referred to its clk pin, so they contain the
# block's clock insertion delay. The port budgets count from the clock
# arrival at the block's registers, taken at the reference register of
# the constraints (late for launch, early for capture, as sign-off takes
# it). That arrival was timed with the driver on clk, as the host has
# it, so the SoC's virtual clock takes it as its latency unchanged;
# adding the arrival at the model's clk pin would count the driver twice.
# The block's clock is propagated: with an ideal clock the timer takes
# the model's clock tree path off the clk pin's arrival, as if the SoC's
# tree ended at the block's registers.
if {$step eq "model"} {
  set model $::env(VIEW_MODEL)
  read_lef $::env(TECH_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    if {[regexp {_R_1x} [file tail $lef]]} {
      read_lef $lef
    }
  }
  read_lef [view $design.lef]
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    if {[regexp {INVBUF_RVT} [file tail $library]]} {
      read_liberty $library
    }
  }
  set lib_file [model_file $model $corner]
  read_liberty [view $lib_file]
  set cell [get_lib_cells -quiet */$design]
  if {[llength $cell] != 1} {
    error "check_views: FAIL $lib_file has no single cell $design"
  }

  # Arcs by pin and role
  set arcs {}
  foreach arc_set [$cell timing_arc_sets] {
    set from [get_name [$arc_set from]]
    set to [get_name [$arc_set to]]
    switch -- [$arc_set role] {
      setup          { dict set arcs $to setup $from }
      hold           { dict set arcs $to hold $from }
      "Reg Clk to Q" { dict set arcs $to output $from }
      combinational  { dict lappend arcs $to through $from }
    }
  }

  # Ports of the model against those of the netlist
  set directions {}
  foreach pin [get_lib_pins -of_objects $cell] {
    dict set directions [get_name $pin] [get_property $pin direction]
  }
  set first [lindex [dict get $model_modes $model] 0]
  set netlist [dict map {name sides} [dict get [block_record $corner $first] ports] { lindex $sides 0 }]
  dict for {name direction} $netlist {
    if {![dict exists $directions $name]} {
      fault "port of the netlist missing from $lib_file" $name
    } elseif {[dict get $directions $name] ne $direction} {
      fault "direction in $lib_file differs from the netlist" $name
    }
  }
  dict for {name direction} $directions {
    if {$name ne "clk" && ![dict exists $netlist $name]} {
      fault "pin of $lib_file that the netlist lacks" $name
    }
  }
  if {![dict exists $directions clk]} {
    error "check_views: FAIL $lib_file has no pin clk"
  }

  # Host netlist
  set widths {}
  dict for {name direction} $directions {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
      set known [expr {[dict exists $widths $base] ? [dict get $widths $base] : 0}]
      dict set widths $base [expr {max($known, $bit + 1)}]
      dict set kinds $base $direction
    } else {
      dict set widths $name 0
      dict set kinds $name $direction
    }
  }
  set host_file $results/host_${model}_$corner.v
  set host [open $host_file w]
  puts $host "module host ([join [dict keys $widths] {, }]);"
  dict for {base width} $widths {
    set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
    puts $host "  [dict get $kinds $base] $range$base;"
  }
  set connections [lmap base [dict keys $widths] { string cat . $base ( $base ) }]
  puts $host "  $design u_block ([join $connections {, }]);"
  puts $host "endmodule"
  close $host
  read_verilog $host_file
  link_design host

  # The SoC's own cells take the OCV derates that the block's take in
  # flat timing. The model's arcs carry the block's, so its instance
  # takes none.
  set_timing_derate -early [expr {1 - $ocv_derate}]
  set_timing_derate -late  [expr {1 + $ocv_derate}]
  set_timing_derate -cell_delay -early 1.0 [get_cells u_block]
  set_timing_derate -cell_delay -late  1.0 [get_cells u_block]

  set untimed [dict keys $netlist]
  set optimism {}
  set pessimism {}
  foreach mode [dict get $model_modes $model] {
    set block [block_record $corner $mode]
    set period [dict get $block period]
    set timed [dict map {name sides} [dict get $block ports] { lindex $sides 1 }]

    # Every port that the flat views time in this mode needs its arcs.
    # Ports held by case analysis and inputs that nothing reads need none.
    dict for {name sides} $timed {
      if {$sides ne ""} {
        set untimed [lsearch -all -inline -exact -not $untimed $name]
      }
      if {![dict exists $directions $name]} {
        continue
      }
      if {[dict get $directions $name] eq "input"} {
        foreach side $sides {
          if {![dict exists $arcs $name $side]} {
            fault "$side arc missing from $lib_file, though $mode times the port" $name
          } elseif {[dict get $arcs $name $side] ne "clk"} {
            fault "$side arc from [dict get $arcs $name $side], not clk" $name
          }
        }
      } elseif {"setup" in $sides && ![dict exists $arcs $name output]} {
        fault "clock-to-output arc missing from $lib_file, though $mode times the port" $name
      }
    }

    create_clock -name clk -period $period [get_ports clk]
    set_propagated_clock [get_clocks clk]
    soc_side $period {*}[dict get $block origin]
    set slacks [port_slacks]
    set record [open $results/model_${model}_${corner}_$mode.txt w]
    dict for {name pair} $slacks {
      puts $record [list slack $name {*}$pair]
    }
    close $record

    # Budgets
    set worst {}
    set misses {}
    dict for {name pair} $slacks {
      regsub {\[\d+\]$} $name {} group
      foreach side {setup hold} slack $pair {
        if {$slack eq "INF"} {
          continue
        }
        if {$slack < 0} {
          dict lappend misses $side [list $slack $name]
        }
        if {![dict exists $worst "$group $side"] || $slack < [lindex [dict get $worst "$group $side"] 0]} {
          dict set worst "$group $side" [list $slack $name]
        }
      }
    }
    dict for {side missed} $misses {
      lassign [lindex [lsort -real -index 0 $missed] 0] slack name
      fault [format "%s, %s: %d ports miss their budget, worst %.1f ps at %s: %s" $mode $side \
        [llength $missed] $slack $name [ports_text [lmap item $missed { lindex $item 1 }]]]
    }
    puts [format "model %s, %s: period %.0f ps, SoC registers at %.1f to %.1f ps" \
      $lib_file $mode $period {*}[dict get $block origin]]
    foreach key [lsort [dict keys $worst]] {
      lassign [dict get $worst $key] slack name
      puts [format "  %-24s %-6s slack %8.1f ps  %s" {*}$key $slack $name]
    }

    # Against the flat netlist. A port that the flat netlist times and
    # the model does not counts as optimistic without bound.
    set path $results/flat_${corner}_$mode.txt
    if {![file exists $path]} {
      error "check_views: FAIL no record of the flat step at $corner in $mode"
    }
    set record [open $path]
    set flat {}
    while {[gets $record line] >= 0} {
      if {[lindex $line 0] ne "slack" || [llength $line] != 4} {
        error "check_views: FAIL unreadable line in flat_${corner}_$mode.txt: $line"
      }
      dict set flat [lindex $line 1] [lrange $line 2 3]
    }
    close $record
    set over {}
    dict for {name pair} $flat {
      if {![dict exists $slacks $name]} {
        fault "port of the flat netlist missing from the host" $name
        continue
      }
      foreach side {setup hold} flat_slack $pair model_slack [dict get $slacks $name] {
        if {$flat_slack eq "INF"} {
          continue
        }
        if {$model_slack eq "INF"} {
          fault "$mode, $side: timed flat, not by $lib_file" $name
          continue
        }
        set gap [expr {$model_slack - $flat_slack}]
        set item [list $gap $name $mode $side]
        if {$optimism eq "" || $gap > [lindex $optimism 0]} {
          set optimism $item
        }
        if {$pessimism eq "" || $gap < [lindex $pessimism 0]} {
          set pessimism $item
        }
        if {$gap > $model_tolerance} {
          dict lappend over $side [list $gap $name]
        }
      }
    }
    dict for {side ports} $over {
      lassign [lindex [lsort -real -decreasing -index 0 $ports] 0] gap name
      fault [format "%s, %s: %d ports optimistic against the flat netlist by over %.0f ps, worst %.1f ps at %s: %s" \
        $mode $side [llength $ports] $model_tolerance $gap $name [ports_text [lmap item $ports { lindex $item 1 }]]]
    }
  }
  if {$optimism eq ""} {
    error "check_views: FAIL no port timed both flat and by $lib_file"
  }
  lassign $optimism gap name mode side
  puts [format "compare %s: largest optimism %+.1f ps at %s (%s, %s)" $lib_file $gap $name $mode $side]
  lassign $pessimism gap name mode side
  puts [format "compare %s: largest pessimism %.1f ps at %s (%s, %s)" $lib_file [expr {-$gap}] $name $mode $side]
  puts "model $lib_file: ports no mode of the model times: [ports_text $untimed]"
  verdict
  exit
}

error "check_views: FAIL unknown step $step"
