# ======================================================================
# metal_eco.tcl   Release 1.2 change wired onto the spare cells
# ======================================================================

read_db $::env(METAL_ECO_DATABASE)
set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set out   $::env(RESULTS_DIR)

# ----------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------

# Instances go by their names in the routed netlist, in which the
# synthesized registers keep the RTL's names.
proc instance {pattern} {
  set found {}
  set glob [string map {[ \\[ ] \\]} $pattern]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $glob [string map {\\ ""} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "metal_eco: $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "metal_eco: [$inst getName]/$pin is not connected"
  }
  return [[$inst findITerm $pin] getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "metal_eco: net [$net getName] has no driving cell"
}

proc expect_master {inst pattern} {
  if {![string match $pattern [[$inst getMaster] getName]]} {
    error "metal_eco: [$inst getName] is [[$inst getMaster] getName], not $pattern"
  }
  return $inst
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

proc mean {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# ----------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------

# Every pin that moves marks its old and new nets, whose wires are then
# removed and routed again.
set ::changed {}

proc mark {net} {
  if {$net ne "NULL"} {
    dict set ::changed [$net getName] 1
  }
}

# The spares and their tie nets are held against repair, and the hold is
# lifted only while a pin moves.
set ::held {}

proc release {object} {
  if {$object ne "NULL" && [$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend ::held $object
  }
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal_eco: [$inst getName] has no pin $pin"
  }
  release $inst
  release $net
  release [$iterm getNet]
  mark [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  mark $net
}

proc disconnect {inst pin} {
  set iterm [$inst findITerm $pin]
  release $inst
  release [$iterm getNet]
  mark [$iterm getNet]
  $iterm disconnect
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  mark $net
  return $net
}

# ----------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------

# A spare is free while its output is open. A group takes the nearest
# cluster that still holds every cell that it needs.
set ::clusters {}
set ::ties {}
set ::used {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_(\d+)_([a-z0-9]+)_(\d+)$} [$inst getName] -> column row kind index]} {
    dict lappend ::clusters ${column}_$row $inst
  }
  if {[regexp {^spare_(\d+)_(\d+)_tie$} [$inst getName] -> column row]} {
    dict set ::ties ${column}_$row $inst
  }
}

proc free_spares {cluster kind} {
  set free {}
  foreach inst [dict get $::clusters $cluster] {
    if {![regexp {_([a-z0-9]+)_\d+$} [$inst getName] -> own] || $own ne $kind} {
      continue
    }
    set open 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set open 0
      }
    }
    if {$open} {
      lappend free $inst
    }
  }
  return [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $free]
}

proc take_group {group anchor needs} {
  set best ""
  foreach cluster [dict keys $::clusters] {
    set enough 1
    foreach {kind count} $needs {
      if {[llength [free_spares $cluster $kind]] < $count} {
        set enough 0
      }
    }
    if {!$enough} {
      continue
    }
    set place [centre [dict get $::ties $cluster]]
    set gap [distance $place $anchor]
    if {$best eq "" || $gap < [lindex $best 1]} {
      set best [list $cluster $gap]
    }
  }
  if {$best eq ""} {
    error "metal_eco: no cluster holds $needs for $group"
  }
  lassign $best cluster gap
  set taken {}
  foreach {kind count} $needs {
    dict set taken $kind [lrange [free_spares $cluster $kind] 0 [expr {$count - 1}]]
  }
  puts [format "metal_eco: %-8s cluster spare_%s, %.1f um from its logic" $group $cluster [expr {$gap / $::dbu}]]
  dict set ::used $group [list $cluster $taken]
  return $taken
}

proc cell {taken kind index} {
  return [lindex [dict get $taken $kind] $index]
}

# ----------------------------------------------------------------------
# Wires above M5
# ----------------------------------------------------------------------

# The change keeps V5 and M6 to M9 as they are, so a net is routed again
# only if its wires stay on M5 and below. Where a signal has several
# nets, the change takes one of those.
proc top_level {net} {
  set wire [$net getWire]
  set top 0
  if {$wire eq "NULL"} {
    return $top
  }
  set shapes [odb::dbWireShapeItr]
  set shape  [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set layer [[$shape getTechVia] getTopLayer]
    } else {
      set layer [$shape getTechLayer]
    }
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top} {
      set top [$layer getRoutingLevel]
    }
  }
  return $top
}

proc low {net} {
  return [expr {[top_level $net] <= 5}]
}

# The nets that carry an input port's value, found back through buffers
# and inverters, with the number of inversions on the way.
proc port_nets {port} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    set inversions 0
    set at $net
    for {set depth 0} {$depth < 16} {incr depth} {
      if {[$at getBTerms] ne "" && [[lindex [$at getBTerms] 0] getName] eq $port} {
        lappend found [list $net [expr {$inversions % 2}]]
        break
      }
      set source ""
      foreach iterm [$at getITerms] {
        if {[$iterm isOutputSignal]} {
          set source [$iterm getInst]
        }
      }
      if {$source eq "" || ![regexp {^(BUF|INV)} [[$source getMaster] getName]]} {
        break
      }
      if {[string match INV* [[$source getMaster] getName]]} {
        incr inversions
      }
      set at [pin_net $source A]
    }
  }
  return $found
}

proc nearest_net {nets place} {
  set best ""
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set gap [distance $place [centre [$iterm getInst]]]
      if {$best eq "" || $gap < [lindex $best 1]} {
        set best [list $net $gap]
      }
    }
  }
  if {$best eq ""} {
    error "metal_eco: no net to choose from"
  }
  return [lindex $best 0]
}

# ----------------------------------------------------------------------
# Logic of release 1.1
# ----------------------------------------------------------------------

set first_q          [instance {u_cost_select.first_q$_*}]
set outside_q        [instance {u_cost_select.outside_q$_*}]
set decide_outside_q [instance {u_cost_select.decide_outside_q$_*}]

# The gate that forms the next out-of-range flag feeds the enable gate
# of outside_q. Its B input is decide_outside, through an inverter of
# the register's inverted output.
set outside_enable [expect_master [driver [pin_net $outside_q D]] AO32x*]
set outside_gate   [expect_master [driver [pin_net $outside_enable A1]] AO21x*]
set decide_outside [pin_net $outside_gate B]
expect_master [driver $decide_outside] INVx*
if {[pin_net [driver $decide_outside] A] ne [pin_net $decide_outside_q QN]} {
  error "metal_eco: [$outside_gate getName]/B is not decide_outside"
}

# Pass flag i takes the AND of its macro's inverted fail flag and the
# reset. The new register applies the reset itself, so the tree takes
# the inverted fail flag, found back through buffers from the AND, which
# spares it the reset's late arrival. Where that net runs above M5, the
# AND output stands in.
set ::pass_next {}
set ::pass_places {}
for {set flag 0} {$flag < 16} {incr flag} {
  set register [instance "u_bist_controller.pass_flags\[$flag\]\$_*"]
  set gate [expect_master [driver [pin_net $register D]] AND2x*]
  set choice ""
  foreach pin {A B} {
    set net [pin_net $gate $pin]
    while {[string match BUF* [[[driver $net] getMaster] getName]]} {
      set net [pin_net [driver $net] A]
    }
    if {[[[driver $net] getMaster] isSequential] && [low $net]} {
      set choice $net
    }
  }
  if {$choice eq ""} {
    set choice [pin_net $register D]
  }
  if {![low $choice]} {
    error "metal_eco: pass flag $flag has no next value below M6"
  }
  lappend ::pass_next $choice
  set pins {}
  foreach iterm [$choice getITerms] {
    lappend pins [centre [$iterm getInst]]
  }
  lappend ::pass_places [mean $pins]
  puts "metal_eco: pass flag $flag from [$choice getName]"
}

# The port register of res_data[57] takes an AO32 of the queue head's
# tag bit 13, whose two selects (result direct, result from the queue)
# are both 0 only when a status packet is loaded.
set port_57     [instance {u_cost_select.port_data[57]$_*}]
set port_57_old [pin_net $port_57 D]
set port_mux    [expect_master [driver $port_57_old] AO32x*]
if {[pin_net $port_mux A2] ne [pin_net $port_mux A3]} {
  error "metal_eco: [$port_mux getName] has two direct selects"
}
set select_direct [pin_net $port_mux A2]
set select_queue  [pin_net $port_mux B2]

# The result clock is the gated clock of the pass flags, and its leaf
# nets are those that reach the flags' clock pins.
set result_leaves {}
for {set flag 0} {$flag < 16} {incr flag} {
  set register [instance "u_bist_controller.pass_flags\[$flag\]\$_*"]
  dict set result_leaves [[pin_net $register CLK] getName] [pin_net $register CLK]
}

# ----------------------------------------------------------------------
# Out-of-range flag: all pairs out, not any
# ----------------------------------------------------------------------

# outside = decide_outside & (first | outside_q). The AO21 of release
# 1.1 keeps its output net and takes decide_outside and a spare NAND2 of
# the registers' inverted outputs, with B held low by the spare's tie.
set taken [take_group outside [centre $outside_gate] {nand2x1 1}]
set gate  [cell $taken nand2x1 0]
set either [new_net eco_outside_either]
connect $gate A [pin_net $first_q QN]
connect $gate B [pin_net $outside_q QN]
connect $gate Y $either
set tie [pin_net [dict get $::ties [lindex [dict get $::used outside] 0]] L]
connect $outside_gate A1 $decide_outside
connect $outside_gate A2 $either
connect $outside_gate B  $tie

# ----------------------------------------------------------------------
# Fault seen: the AND of the sixteen next pass flags
# ----------------------------------------------------------------------

proc flag_net {flag} {
  return [lindex $::pass_next $flag]
}

proc flag_places {flags} {
  set places {}
  foreach flag $flags {
    lappend places [lindex $::pass_places $flag]
  }
  return [mean $places]
}

# Each group gives the NAND of its flags (fail_) or their AND (pass_).
# An AOI21 with B on the tie, or an OAI21 with both A inputs on one net,
# serves as a NAND2, and an AO22 with both B inputs on the tie as an AND2.
proc nand {gate a b out} {
  switch -glob [[$gate getMaster] getName] {
    NAND2* {
      connect $gate A $a
      connect $gate B $b
    }
    AOI21* {
      connect $gate A1 $a
      connect $gate A2 $b
    }
    OAI21* {
      connect $gate A1 $a
      connect $gate A2 $a
      connect $gate B  $b
    }
  }
  connect $gate Y $out
}

proc nor {gate a b out} {
  connect $gate A $a
  connect $gate B $b
  connect $gate Y $out
}

proc and {gate a b out} {
  connect $gate A1 $a
  connect $gate A2 $b
  connect $gate Y  $out
}

# The join takes its cluster first, beside the port register, so that
# each group knows how far its output runs.
set join_taken [take_group join [centre $port_57] {nor2x1 2 nand2x1 2 invx2 2 aoi21x1 1 ao22x1 1 sdfhx1 1}]

# West, flags 10 to 15
set taken [take_group west [flag_places {10 11 12 13 14 15}] {nand2x1 1 aoi21x1 1 nor2x1 1 ao22x1 1 oai21x1 1}]
set west_a  [new_net eco_fault_west_a]
set west_b  [new_net eco_fault_west_b]
set west_ab [new_net eco_fault_west_ab]
set west_c  [new_net eco_fault_west_c]
set fail_west [new_net eco_fault_west]
nand [cell $taken nand2x1 0] [flag_net 10] [flag_net 11] $west_a
nand [cell $taken aoi21x1 0] [flag_net 12] [flag_net 13] $west_b
nor  [cell $taken nor2x1 0]  $west_a $west_b $west_ab
and  [cell $taken ao22x1 0]  [flag_net 14] [flag_net 15] $west_c
nand [cell $taken oai21x1 0] $west_ab $west_c $fail_west

# Centre, flags 0, 4, 5, 7, 8 and 9
set taken [take_group centre [flag_places {0 4 5 7 8 9}] {nand2x1 2 nor2x1 1 ao22x1 1 aoi21x1 1}]
set centre_a  [new_net eco_fault_centre_a]
set centre_b  [new_net eco_fault_centre_b]
set centre_ab [new_net eco_fault_centre_ab]
set centre_c  [new_net eco_fault_centre_c]
set fail_centre [new_net eco_fault_centre]
nand [cell $taken nand2x1 0] [flag_net 0] [flag_net 4] $centre_a
nand [cell $taken nand2x1 1] [flag_net 7] [flag_net 8] $centre_b
nor  [cell $taken nor2x1 0]  $centre_a $centre_b $centre_ab
and  [cell $taken ao22x1 0]  [flag_net 9] [flag_net 5] $centre_c
nand [cell $taken aoi21x1 0] $centre_ab $centre_c $fail_centre

# East, flags 1, 2, 3 and 6
set taken [take_group east [flag_places {1 2 3 6}] {nand2x1 2 nor2x1 1}]
set east_a [new_net eco_fault_east_a]
set east_b [new_net eco_fault_east_b]
set pass_east [new_net eco_fault_east]
nand [cell $taken nand2x1 0] [flag_net 2] [flag_net 3] $east_a
nand [cell $taken nand2x1 1] [flag_net 1] [flag_net 6] $east_b
nor  [cell $taken nor2x1 0]  $east_a $east_b $pass_east

# A group's output that runs more than 50 um to the join cluster is
# driven by a spare BUFx2 of the group's own cluster, and by one more at
# the cluster nearest each further 60 um of the way, since the east
# group's gate alone gave a 550 ps slew over its 130 um. The way runs
# east-west first, below the reference banks, and then up the channel to
# the join: a buffer placed between two banks took the wire round them.
proc manhattan {a b} {
  return [expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / $::dbu}]
}

proc nearest_buffer {place} {
  set best ""
  foreach cluster [dict keys $::clusters] {
    set free [free_spares $cluster bufx2]
    if {$free eq ""} {
      continue
    }
    set gap [distance [centre [dict get $::ties $cluster]] $place]
    if {$best eq "" || $gap < [lindex $best 1]} {
      set best [list [lindex $free 0] $gap]
    }
  }
  if {$best eq ""} {
    error "metal_eco: no spare BUFx2 left"
  }
  return [lindex $best 0]
}

proc buffered {group net place} {
  set start [centre [driver $net]]
  set gap [manhattan $start $place]
  if {$gap <= 50} {
    return $net
  }
  set stages [expr {1 + int(($gap - 50) / 60.0)}]
  set cluster [lindex [dict get $::used $group] 0]
  for {set stage 0} {$stage < $stages} {incr stage} {
    if {$stage == 0} {
      set buffer [lindex [free_spares $cluster bufx2] 0]
    } else {
      lassign $start start_x start_y
      lassign $place end_x end_y
      set along [expr {$::dbu * $gap * $stage / $stages}]
      set run_x [expr {abs($end_x - $start_x)}]
      if {$along <= $run_x} {
        set point [list [expr {$start_x + ($end_x > $start_x ? $along : -$along)}] $start_y]
      } else {
        set rise [expr {$along - $run_x}]
        set point [list $end_x [expr {$start_y + ($end_y > $start_y ? $rise : -$rise)}]]
      }
      set buffer [nearest_buffer $point]
    }
    if {$buffer eq ""} {
      error "metal_eco: no spare BUFx2 left in spare_$cluster"
    }
    set far [new_net [$net getName]_$stage]
    connect $buffer A $net
    connect $buffer Y $far
    dict lappend ::buffers $group $buffer
    set net $far
  }
  puts [format "metal_eco: %-8s output over %.0f um, buffered by %s" $group $gap \
    [join [lmap buffer [dict get $::buffers $group] {$buffer getName}] ", "]]
  return $net
}

set ::buffers {}
set join_place [centre [dict get $::ties [lindex [dict get $::used join] 0]]]
set fail_west   [buffered west $fail_west $join_place]
set fail_centre [buffered centre $fail_centre $join_place]
set pass_east   [buffered east $pass_east $join_place]

# Join, the new register and the port. The register holds fault_flag and
# gives its inverse, so D = rst & ~(~fault & all_pass), an AOI21 of the
# inverted output, the AND of all flags and the inverted reset.
set taken $join_taken
set pass_west_centre [new_net eco_fault_pass_wc]
set fail_any   [new_net eco_fault_any]
set pass_all   [new_net eco_fault_pass_all]
set fault_next [new_net eco_fault_next]
set fault_low  [new_net eco_fault_low]
set fault      [new_net eco_fault_seen]
set status     [new_net eco_port_status]
set port_57_new [new_net eco_port_57]
nor  [cell $taken nor2x1 0]  $fail_west $fail_centre $pass_west_centre
nand [cell $taken nand2x1 0] $pass_west_centre $pass_east $fail_any
set gate [cell $taken invx2 0]
connect $gate A $fail_any
connect $gate Y $pass_all

set flop [cell $taken sdfhx1 0]
set resets {}
foreach entry [port_nets rst_n] {
  lassign $entry net inverted
  if {[low $net] && [$net getName] ne "rst_n"} {
    dict set resets [$net getName] $entry
  }
}
set reset_entry [dict get $resets [[nearest_net [lmap entry [dict values $resets] {lindex $entry 0}] [centre $flop]] getName]]
lassign $reset_entry reset_net inverted
if {$inverted} {
  set reset_low $reset_net
} else {
  set reset_low [new_net eco_fault_reset_low]
  set gate [cell $taken invx2 1]
  connect $gate A $reset_net
  connect $gate Y $reset_low
}
puts "metal_eco: reset from [$reset_net getName][expr {$inverted ? ", inverted" : ""}]"

set gate [cell $taken aoi21x1 0]
connect $gate A1 $fault_low
connect $gate A2 $pass_all
connect $gate B  $reset_low
connect $gate Y  $fault_next
connect $flop D  $fault_next
connect $flop QN $fault_low
nand [cell $taken nand2x1 1] $fault_low $fault_low $fault

# The port register takes fault_flag when neither result select is 1.
nor [cell $taken nor2x1 1] $select_direct $select_queue $status
set gate [cell $taken ao22x1 0]
connect $gate A1 $status
connect $gate A2 $fault
connect $gate B1 $port_57_old
connect $gate B2 $port_57_old
connect $gate Y  $port_57_new
connect $port_57 D $port_57_new

# ----------------------------------------------------------------------
# Clock and scan of the new register
# ----------------------------------------------------------------------

# The clock pin joins the nearest leaf of the result clock. The register
# goes into the scan chain right after the nearest scan flop on that
# leaf, so that the two shift on one leaf, and it takes over the path to
# that flop's successor with any hold buffers on it. Its scan enable is
# the nearest scan_en net that stays below M6.
proc chain_load {net depth} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
    if {$depth > 0 && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      if {[chain_load [pin_net $inst Y] [expr {$depth - 1}]] ne ""} {
        return $iterm
      }
    }
  }
  return ""
}

set place [centre $flop]
set best ""
foreach net [dict values $result_leaves] {
  if {![low $net]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set sink [$iterm getInst]
    if {![[$sink getMaster] isSequential] || [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    if {![low [pin_net $sink QN]]} {
      continue
    }
    set link [chain_load [pin_net $sink QN] 8]
    if {$link eq ""} {
      continue
    }
    set gap [distance $place [centre $sink]]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $net $sink $link]
    }
  }
}
if {$best eq ""} {
  error "metal_eco: no scan flop on a leaf of the result clock"
}
lassign $best gap leaf previous link
puts [format "metal_eco: clock leaf %s, after %s in the chain, %.1f um" \
  [$leaf getName] [$previous getName] [expr {$gap / $::dbu}]]

set enables {}
foreach entry [port_nets scan_en] {
  lassign $entry net inverted
  if {!$inverted && [low $net] && [$net getName] ne "scan_en"} {
    lappend enables $net
  }
}
set enable [nearest_net $enables $place]
puts "metal_eco: scan enable from [$enable getName]"

connect $flop CLK $leaf
connect $flop SE  $enable
connect $flop SI  [pin_net $previous QN]
connect [$link getInst] [[$link getMTerm] getName] $fault_low

foreach object $::held {
  $object setDoNotTouch 1
}

# ----------------------------------------------------------------------
# Spares used and left
# ----------------------------------------------------------------------

set fh [open $out/spares.txt w]
puts $fh [format "%-12s %-8s %s" cluster group cells]
foreach group [dict keys $::used] {
  lassign [dict get $::used $group] cluster taken
  set names {}
  foreach kind [dict keys $taken] {
    foreach inst [dict get $taken $kind] {
      lappend names [$inst getName]
    }
  }
  if {[dict exists $::buffers $group]} {
    foreach buffer [dict get $::buffers $group] {
      lappend names [$buffer getName]
    }
  }
  puts $fh [format "%-12s %-8s %s" spare_$cluster $group [join $names " "]]
}
set used_cells 0
set left_cells 0
foreach cluster [lsort -dictionary [dict keys $::clusters]] {
  set used 0
  set left 0
  foreach inst [dict get $::clusters $cluster] {
    set open 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set open 0
      }
    }
    incr [expr {$open ? "left" : "used"}]
  }
  incr used_cells $used
  incr left_cells $left
  if {$used > 0} {
    puts $fh [format "%-12s used %2d, left %2d" spare_$cluster $used $left]
  }
}
puts $fh [format "all clusters used %d, left %d" $used_cells $left_cells]
close $fh
puts "metal_eco: $used_cells spare cells used, $left_cells left"

# ----------------------------------------------------------------------
# Nets to route again
# ----------------------------------------------------------------------

set fh [open $out/changed_nets.txt w]
foreach name [lsort [dict keys $::changed]] {
  set net [$block findNet $name]
  if {![low $net]} {
    error "metal_eco: net $name has wires above M5"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $fh $name
}
close $fh
puts "metal_eco: [dict size $::changed] nets to route again"

write_def $out/edited.def
write_db $out/edited.odb
