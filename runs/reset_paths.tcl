# ======================================================================
# reset_paths.tcl   Reset tree, reset paths and port-to-port paths
# ======================================================================

# Reads the database, extraction and libraries of a sign-off run
# (SIGNOFF_OUT) for one mode and corner (RESET_MODE, RESET_CORNER) and
# writes tab-separated tables into RESET_TABLES. Run from the root.
set out    $::env(SIGNOFF_OUT)
set mode   $::env(RESET_MODE)
set corner $::env(RESET_CORNER)
set tables $::env(RESET_TABLES)
set here   $out/timing/$mode/$corner

# ----------------------------------------------------------------------
# Libraries, layout, extraction and constraints as sign-off read them
# ----------------------------------------------------------------------

set channel [open $here/sta.tcl]
set script [read $channel]
close $channel
if {![regexp -line {^set ::so::libs (.*)$} $script -> library_list]} {
  error "reset_paths: no library list in $here/sta.tcl"
}
namespace eval ::so {}
set ::so::libs [subst $library_list]
foreach library $::so::libs {
  read_liberty $library
}
read_db $out/layout/final.odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $out/parasitics/$corner.spef] 1]
read_spef $out/parasitics/$corner.spef
sta::set_path_divider /

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc microns {value} {
  format %.2f [expr {$value / double($::dbu)}]
}

proc centre {box} {
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Routed length of a net in um, from its wire's path points
proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.00
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set total 0
  set last {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set last {}
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne ""} {
        incr total [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    }
  }
  return [microns $total]
}

proc db_instance {pin} {
  sta::sta_to_db_inst [lindex [get_cells -of_objects $pin] 0]
}

# ----------------------------------------------------------------------
# Reset tree from the rst_n port to its sinks
# ----------------------------------------------------------------------

# The tree is followed through buffers and inverters. Every other input
# pin on it is a sink. Written once, from the functional mode at SS.
if {$mode eq "func" && $corner eq "SS"} {
  set port [$block findBTerm rst_n]
  lassign [centre [$port getBBox]] port_x port_y
  set port_file [open $tables/tree_port.tsv w]
  puts $port_file "port\tx_um\ty_um"
  puts $port_file "rst_n\t$port_x\t$port_y"
  close $port_file
  set nets_file  [open $tables/tree_nets.tsv w]
  set sinks_file [open $tables/tree_sinks.tsv w]
  puts $nets_file  "net\tlevel\tdriver\tdriver_cell\tloads\tbuffers\tsinks\tlength_um\tpath_length_um"
  puts $sinks_file "instance\tcell\tpin\tnet\tlevel\tx_um\ty_um\tport_distance_um\tpath_length_um"

  set queue [list [list [$port getNet] 0 rst_n port 0.0]]
  for {set at 0} {$at < [llength $queue]} {incr at} {
    lassign [lindex $queue $at] net level driver driver_cell above
    set length [wire_length $net]
    set path_length [format %.2f [expr {$above + $length}]]
    set loads 0
    set buffers 0
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      set output [$inst findITerm Y]
      if {[regexp {^(BUF|INV|HB)} $cell] && $output ne "NULL" && [$output getNet] ne "NULL"} {
        incr buffers
        lappend queue [list [$output getNet] [expr {$level + 1}] [$inst getName] $cell $path_length]
        continue
      }
      incr sinks
      lassign [centre [$inst getBBox]] x y
      set distance [format %.2f [expr {abs($x - $port_x) + abs($y - $port_y)}]]
      puts $sinks_file [join [list [$inst getName] $cell [[$iterm getMTerm] getName] [$net getName] \
        $level $x $y $distance $path_length] \t]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        incr loads
        incr sinks
        lassign [centre [$bterm getBBox]] x y
        set distance [format %.2f [expr {abs($x - $port_x) + abs($y - $port_y)}]]
        puts $sinks_file [join [list [$bterm getName] port - [$net getName] $level $x $y $distance $path_length] \t]
      }
    }
    puts $nets_file [join [list [$net getName] $level $driver $driver_cell $loads $buffers $sinks $length $path_length] \t]
  }
  close $nets_file
  close $sinks_file
  puts "reset_paths: tree of [llength $queue] nets written"
}

# ----------------------------------------------------------------------
# Register endpoints of rst_n
# ----------------------------------------------------------------------

# One path to each endpoint: setup at SS, hold at FF. Case analysis
# differs by mode, so every mode gets its own table.
set side [expr {$corner eq "FF" ? "min" : "max"}]
set channel [open $tables/reset_ends_${mode}_$corner.tsv w]
puts $channel "endpoint\tcell\tside\tslack_ps\tx_um\ty_um"
set ends [find_timing_paths -from [get_ports rst_n] -path_delay $side -group_path_count 1000000 \
  -endpoint_path_count 1 -unconstrained]
set rows {}
foreach path_end $ends {
  set end [get_property $path_end endpoint]
  lappend rows [list $end [get_property $path_end slack]]
}
foreach row $rows {
  lassign $row end slack
  set name [get_full_name $end]
  if {[get_property $end is_port]} {
    set box [[$block findBTerm $name] getBBox]
    set cell port
  } else {
    set inst [db_instance $end]
    set box [$inst getBBox]
    set cell [[$inst getMaster] getName]
  }
  puts $channel [join [list $name $cell $side [format %.1f $slack] {*}[centre $box]] \t]
}
close $channel
puts "reset_paths: [llength $rows] endpoints of rst_n in $mode at $corner ($side)"

# ----------------------------------------------------------------------
# Paths from an input port to an output port
# ----------------------------------------------------------------------

# For each output, the worst path from the inputs is taken and its
# startpoint dropped, until no input reaches the output. The clock port
# is left out, since paths from it are launched by registers.
set inputs {}
foreach port [get_ports -filter "direction == input" *] {
  if {[get_full_name $port] ne "clk"} {
    dict set inputs [get_full_name $port] $port
  }
}
set channel [open $tables/port_paths_${mode}_$corner.tsv w]
puts $channel "start\tend\tside\tdelay_ps\tslack_ps"
set found 0
foreach side {max min} {
  foreach output [get_ports -filter "direction == output" *] {
    set end_name [get_full_name $output]
    set remaining $inputs
    while {[dict size $remaining]} {
      set paths [find_timing_paths -from [dict values $remaining] -to $output -path_delay $side \
        -group_path_count 1 -endpoint_path_count 1 -unconstrained]
      if {![llength $paths]} {
        break
      }
      set path_end [lindex $paths 0]
      set start [get_full_name [get_property $path_end startpoint]]
      set slack [get_property $path_end slack]
      set points [get_property $path_end points]
      set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
      if {![dict exists $remaining $start]} {
        error "reset_paths: path to $end_name starts at $start, not at an input"
      }
      set slack_text [expr {$slack eq "INF" || abs($slack) > 1e20 ? "unconstrained" : [format %.1f $slack]}]
      puts $channel [join [list $start $end_name $side [format %.1f $delay] $slack_text] \t]
      incr found
      dict unset remaining $start
    }
  }
}
close $channel
puts "reset_paths: $found port-to-port paths in $mode at $corner"

# ----------------------------------------------------------------------
# Paths from the reset registers
# ----------------------------------------------------------------------

# Release 2.2's reset registers: every endpoint that each one reaches,
# with its slack and its distance from the register. A layout without
# them writes an empty table.
set side [expr {$corner eq "FF" ? "min" : "max"}]
set channel [open $tables/stage_ends_${mode}_$corner.tsv w]
puts $channel "register\tendpoint\tcell\tside\tslack_ps\tx_um\ty_um\tdistance_um"
set count 0
foreach inst [$block getInsts] {
  if {![regexp {^u_reset_stages\.([a-z]+_q)\M} [$inst getName] -> register]} {
    continue
  }
  lassign [centre [$inst getBBox]] register_x register_y
  set ends [find_timing_paths -from [get_cells [$inst getName]] -path_delay $side \
    -group_path_count 1000000 -endpoint_path_count 1 -unconstrained]
  foreach path_end $ends {
    set end [get_property $path_end endpoint]
    set name [get_full_name $end]
    if {[get_property $end is_port]} {
      set box [[$block findBTerm $name] getBBox]
      set cell port
    } else {
      set end_inst [db_instance $end]
      set box [$end_inst getBBox]
      set cell [[$end_inst getMaster] getName]
    }
    lassign [centre $box] x y
    set distance [format %.2f [expr {abs($x - $register_x) + abs($y - $register_y)}]]
    puts $channel [join [list $register $name $cell $side [format %.1f [get_property $path_end slack]] \
      $x $y $distance] \t]
    incr count
  }
}
close $channel
puts "reset_paths: $count endpoints of the reset registers in $mode at $corner ($side)"
