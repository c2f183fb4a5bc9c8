# ======================================================================
# post_cts.tcl   Macro clock pins, constraints on the tree, repair
# ======================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Register tree leaves
# ----------------------------------------------------------------------

# Walks the tree from the root through buffers and inverters, never
# through a clock gate, and keeps each driver whose net reaches a
# register clock pin.
proc tree_leaves {net} {
  set leaves {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend leaves {*}[tree_leaves [$output getNet]]
        }
      }
    } elseif {![$inst isBlock] && [[$inst getMaster] isSequential] && ![string match $::env(CLOCK_GATE_CELLS) $master]} {
      incr registers
    }
  }
  if {$registers > 0} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend leaves [$iterm getInst]
      }
    }
  }
  return $leaves
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------
# Spare flops
# ----------------------------------------------------------------------

# The tree is built, so the spare flops are now held like the other
# spare cells.
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
    set_dont_touch [get_cells [$inst getName]]
    incr spare_flops
  }
}
puts "post_cts: $spare_flops spare flops held"

# ----------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------

# The constraints switch to propagated clocks and tree latencies once
# this is set, so the repair sees the port budgets as sign-off does.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
read_sdc $::env(LAYOUT_EXTRA_SDC)
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Macro clock pins on the register tree
# ----------------------------------------------------------------------

# Each macro's clock gate stands beside the macro's clock pin, with a
# buffer between them for the pin's 25 fF. The gate is fed from the net,
# among those above the nearest register leaf, that brings the pin
# closest to the registers' median arrival at the slow corner.
proc arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc pin_net {inst output} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal] == $output && [$iterm getSigType] ni {POWER GROUND}} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

set root_net [$block findNet $::clock_root_net]
set leaves [lsort -unique [tree_leaves $root_net]]
if {$leaves eq ""} {
  error "post_cts: no register leaf under [$root_net getName]"
}

set register_arrivals {}
foreach leaf $leaves {
  foreach iterm [[pin_net $leaf 1] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isOutputSignal] && [$master isSequential] && ![string match $::env(CLOCK_GATE_CELLS) [$master getName]]} {
      lappend register_arrivals [arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
}
set register_arrivals [lsort -real $register_arrivals]
set target [lindex $register_arrivals [expr {[llength $register_arrivals] / 2}]]
puts [format "post_cts: register arrivals %.1f to %.1f ps, median %.1f" \
  [lindex $register_arrivals 0] [lindex $register_arrivals end] $target]

set offset [expr {3 * $dbu}]
set macro_buffer [$db findMaster $::env(MACRO_CLOCK_BUFFER)]
foreach pair $::macro_clock_gates {
  lassign $pair gate_name inst_name
  set gate [$block findInst $gate_name]
  set macro [$block findInst $inst_name]
  set iterm [$macro findITerm clk]
  set gated_net [$iterm getNet]
  lassign [$iterm getAvgXY] found pin_x pin_y

  set nearest ""
  set best 0
  foreach leaf $leaves {
    lassign [inst_centre $leaf] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }

  set name [string map {. _} $inst_name]_clock
  set buffer [odb::dbInst_create $block $macro_buffer $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm disconnect
  $iterm connect $net
  [$buffer findITerm A] connect $gated_net

  # Buffer next to the pin, gate outside it
  set box [$macro getBBox]
  set gate_width [[$gate getMaster] getWidth]
  if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
    set x [expr {[$box xMin] - $offset - [$macro_buffer getWidth]}]
    set gate_x [expr {$x - $gate_width}]
  } else {
    set x [expr {[$box xMax] + $offset}]
    set gate_x [expr {$x + [$macro_buffer getWidth]}]
  }
  set y [expr {min($pin_y, [[$block getCoreArea] yMax] - [$macro_buffer getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $gate setLocation $gate_x $y
  $gate setPlacementStatus PLACED
  global_connect

  # Up the tree from the leaf's own input, one level at a time
  set choice ""
  set feed [pin_net $nearest 0]
  set gate_clock [$gate findITerm CLK]
  while {$feed ne "NULL" && ![$feed isDoNotTouch]} {
    $gate_clock connect $feed
    estimate_parasitics -placement
    set value [arrival $inst_name/clk]
    if {$choice eq "" || abs($value - $target) < abs([lindex $choice 1] - $target)} {
      set choice [list $feed $value]
    }
    $gate_clock disconnect
    if {[$feed getName] eq [$root_net getName]} {
      break
    }
    set driver ""
    foreach term [$feed getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
      break
    }
    set feed [pin_net $driver 0]
  }
  $gate_clock connect [lindex $choice 0]
  puts [format "post_cts: %s/clk through %s from %s, %.1f ps against %.1f" $inst_name $gate_name \
    [[lindex $choice 0] getName] [lindex $choice 1] $target]
}
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Macro clock pins, chosen again
# ----------------------------------------------------------------------

# Each gate above was hung on its net alone, and the gates after it load
# the same nets. On the eight-lane die three far gates on one leaf's net
# made every register below it 60 ps later. Where MACRO_CLOCK_SWEEPS is
# set, each gate is chosen again that many times with all others in
# place, directly or through a buffer of its own, and a choice that makes
# the latest sink of the tree later pays MACRO_CLOCK_LATE_WEIGHT times
# each picosecond, against one for each picosecond that the macro's pin
# lies off the registers' median.
proc latest_arrival {pins} {
  set latest 0.0
  foreach pin $pins {
    set value [get_property $pin arrival_max_rise]
    if {[string is double -strict $value] && abs($value) < 1e6 && $value > $latest} {
      set latest $value
    }
  }
  return $latest
}

if {[info exists ::env(MACRO_CLOCK_SWEEPS)] && $::env(MACRO_CLOCK_SWEEPS) > 0} {
  set sink_pins {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend sink_pins [get_pins [$inst getName]/clk]
    } elseif {[$master isSequential] && ![string match $::env(CLOCK_GATE_CELLS) [$master getName]]} {
      set clock [[$inst findITerm CLK] getNet]
      if {$clock ne "NULL" && [$clock getSigType] eq "CLOCK"} {
        lappend sink_pins [get_pins [$inst getName]/CLK]
      }
    }
  }

  # A feed buffer stands at the pin of the register tree nearest to its
  # gate, never at another macro's gate or feed buffer. Placed beside
  # those, the north band's feeds collected at the banks, and the 150 um
  # wire up to them loaded a level-three net of the register tree, whose
  # 2,543 registers then came 16 ps later than the rest (run r46).
  set macro_feed_cells {}
  foreach pair $::macro_clock_gates {
    lassign $pair gate_name inst_name
    lappend macro_feed_cells $gate_name [string map {. _} $inst_name]_clock_feed
  }
  set late_weight $::env(MACRO_CLOCK_LATE_WEIGHT)
  set direct_reach [expr {$::env(MACRO_CLOCK_DIRECT_REACH) * $dbu}]

  set feed_master [$db findMaster $::env(MACRO_CLOCK_BUFFER)]
  for {set sweep 1} {$sweep <= $::env(MACRO_CLOCK_SWEEPS)} {incr sweep} {
    foreach pair $::macro_clock_gates {
      lassign $pair gate_name inst_name
      set gate [$block findInst $gate_name]
      lassign [[[$block findInst $inst_name] findITerm clk] getAvgXY] found pin_x pin_y
      lassign [inst_centre $gate] gate_x gate_y

      set nearest ""
      set best 0
      foreach leaf $leaves {
        lassign [inst_centre $leaf] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $best} {
          set nearest $leaf
          set best $distance
        }
      }

      # A far feed is reached through a buffer of its own, so that the
      # long wire loads that buffer and not the tree's net.
      set name [string map {. _} $inst_name]_clock_feed
      set feed_buffer [$block findInst $name]
      if {$feed_buffer eq "NULL"} {
        set feed_buffer [odb::dbInst_create $block $feed_master $name]
        set feed_net [odb::dbNet_create $block ${name}_net]
        $feed_net setSigType CLOCK
        [$feed_buffer findITerm Y] connect $feed_net
      }
      set feed_net [[$feed_buffer findITerm Y] getNet]
      set feed_input [$feed_buffer findITerm A]
      set gate_clock [$gate findITerm CLK]
      $gate_clock disconnect
      $feed_input disconnect
      estimate_parasitics -placement
      set before [latest_arrival $sink_pins]

      set choice ""
      set feed [pin_net $nearest 0]
      while {$feed ne "NULL" && ![$feed isDoNotTouch]} {
        set tap ""
        set tap_distance 0
        foreach term [$feed getITerms] {
          if {[[$term getInst] getName] in $macro_feed_cells} {
            continue
          }
          lassign [inst_centre [$term getInst]] x y
          set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
          if {$tap eq "" || $distance < $tap_distance} {
            set tap [list $x $y]
            set tap_distance $distance
          }
        }
        # A gate farther than MACRO_CLOCK_DIRECT_REACH from the net's
        # register tree pins is fed through its buffer alone. Joined
        # directly, such a gate's wire slowed the whole branch below the
        # net, though not always the branch that was latest at the time.
        set options {0 1}
        if {$tap_distance > $direct_reach} {
          set options {1}
        }
        foreach buffered $options {
          if {$buffered} {
            $feed_input connect $feed
            $gate_clock connect $feed_net
            $feed_buffer setLocation [lindex $tap 0] [lindex $tap 1]
            $feed_buffer setPlacementStatus PLACED
          } else {
            $gate_clock connect $feed
          }
          estimate_parasitics -placement
          set value [arrival $inst_name/clk]
          set latest [latest_arrival $sink_pins]
          set score [expr {abs($value - $target) + $late_weight * max(0.0, $latest - $before)}]
          if {$choice eq "" || $score < [lindex $choice 2]} {
            set choice [list $feed $value $score $latest $buffered $tap]
          }
          $gate_clock disconnect
          $feed_input disconnect
        }
        if {[$feed getName] eq [$root_net getName]} {
          break
        }
        set driver ""
        foreach term [$feed getITerms] {
          if {[$term isOutputSignal]} {
            set driver [$term getInst]
          }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
          break
        }
        set feed [pin_net $driver 0]
      }

      lassign $choice feed value score latest buffered tap
      if {$buffered} {
        $feed_input connect $feed
        $gate_clock connect $feed_net
        $feed_buffer setLocation [lindex $tap 0] [lindex $tap 1]
        $feed_buffer setPlacementStatus PLACED
      } else {
        $gate_clock connect $feed
        odb::dbInst_destroy $feed_buffer
        odb::dbNet_destroy $feed_net
      }
      puts [format "post_cts: sweep %d, %s/clk from %s%s, %.1f ps, latest sink %.1f ps" $sweep $inst_name \
        [$feed getName] [expr {$buffered ? " through a buffer" : ""}] $value $latest]
    }
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
  puts [format "post_cts: latest sink %.1f ps after the sweeps" [latest_arrival $sink_pins]]
}
report_clock_skew -setup
report_clock_skew -hold

# ----------------------------------------------------------------------
# Loaded branches
# ----------------------------------------------------------------------

# The macro clock gates join nets of a tree that was balanced without
# them, and in release 1.0 six macro clock buffers gave a level-two
# buffer a 67 ps slew and its registers 55 ps of delay. Every buffer of
# the register tree that drives other buffers or clock gates is listed
# with its load and slew at the slow corner, and one over
# CLOCK_BRANCH_SLEW takes the trunk's larger buffer in its place.
# Splitting such a buffer instead widened the skew.
proc tree_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      continue
    }
    lappend found $inst
    set output [pin_net $inst 1]
    if {$output ne "NULL"} {
      lappend found {*}[tree_buffers $output]
    }
  }
  return $found
}

set larger [$db findMaster $::env(CLOCK_TRUNK_BUFFER)]
foreach inst [tree_buffers $root_net] {
  set loads 0
  foreach iterm [[pin_net $inst 1] getITerms] {
    set load_master [[[$iterm getInst] getMaster] getName]
    if {![$iterm isOutputSignal] && ([regexp {^(BUF|INV|CKINV)} $load_master] || [string match $::env(CLOCK_GATE_CELLS) $load_master])} {
      incr loads
    }
  }
  if {$loads == 0} {
    continue
  }
  set slew [get_property [get_pins [$inst getName]/Y] slew_max]
  puts [format "post_cts: %s %s drives %d buffers and gates, %.1f ps" [$inst getName] \
    [[$inst getMaster] getName] $loads $slew]
  if {$slew > $::env(CLOCK_BRANCH_SLEW) && ![$inst isDoNotTouch]} {
    $inst swapMaster $larger
    estimate_parasitics -placement
    puts [format "post_cts: %s now %s, %.1f ps" [$inst getName] [$larger getName] \
      [get_property [get_pins [$inst getName]/Y] slew_max]]
  }
}
detailed_placement
estimate_parasitics -placement

# A trial tree is measured as built, before port buffers and repair.
if {[info exists ::env(CLOCK_TRIAL)] && $::env(CLOCK_TRIAL)} {
  return
}

# ----------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------

# Every switching port keeps a buffer of its own between it and the
# logic. Placement's repair can rebuild one away (ref_valid met an
# inverter and a gate), so a missing one is put back, and the port side
# of each is held so that later repairs keep it.
proc port_buffered {net output} {
  set cells {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] == $output} {
      lappend cells [[[$iterm getInst] getMaster] getName]
    }
  }
  return [expr {[llength $cells] == 1 && [regexp {^BUF} [lindex $cells 0]]}]
}

set port_buffer $::env(PORT_BUFFER)
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] eq "clk"} {
    continue
  }
  set output [expr {[$bterm getIoType] eq "OUTPUT"}]
  if {[llength [$net getITerms]] > 0 && ![port_buffered $net $output]} {
    set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer \
      -buffer_name port_buffer_$name -net_name port_net_$name
    puts "post_cts: buffer put back at port [$bterm getName]"
  }
  set_dont_touch [get_nets [[$bterm getNet] getName]]
}

# Placement left about half the port buffers more than 10 um from their
# pins, rst_n's 95 um away, and the held port net then carried 17 fF on
# the driver that the specification gives every input (56 ps and a
# 138 ps slew into the ready path). Each port buffer is moved to the core
# edge beside its pin, so that the held net is a stub and the wire behind
# the buffer stays open to repair.
set core  [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] eq "clk"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set buffer [[lindex $iterms 0] getInst]
  set master [$buffer getMaster]
  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$master getWidth] / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2 - [$master getHeight] / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr moved
}
puts "post_cts: $moved port buffers moved beside their pins"
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] timing_summary.tcl]
repair_timing_helper

# The layout's constraints time what the bist mode times, with scan_en
# held at 0. Shift and capture paths, the scan_en tree among them, are
# timed only in shift, at 5 ns with 2 ns outside at each end, and the
# bypass paths only with test_mode at 1, so both are repaired under the
# shift constraints here, and the mode's constraints are read again
# after.
# Every shift path has most of 5 ns to spare, and a plain setup repair
# under these constraints would resize the whole design for area, which
# undoes the functional repair. Setup is therefore repaired only where a
# shift path misses, and only by larger cells and added buffers.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
read_sdc $::env(SHIFT_SDC_FILE)
if {[sta::worst_slack -max] < $::env(SETUP_SLACK_MARGIN)} {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_size_down -skip_vt_swap \
    -skip_buffer_removal -skip_pin_swap -skip_gate_cloning -verbose
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
timing_summary cts_shift

read_sdc $::env(FLOW_SDC_FILE)
read_sdc $::env(LAYOUT_EXTRA_SDC)

detailed_placement
estimate_parasitics -placement
timing_summary cts
source [file join [file dirname [info script]] path_classes.tcl]
path_classes cts
