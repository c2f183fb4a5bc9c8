# ======================================================================
# scan_stitch.tcl   Scan chains stitched by placed location
# ======================================================================

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)

# ----------------------------------------------------------------------
# First placement
# ----------------------------------------------------------------------

global_placement -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

# ----------------------------------------------------------------------
# Scan flops around the southwest corner
# ----------------------------------------------------------------------

set core     [$block getCoreArea]
set origin_x [$core xMin]
set origin_y [$core yMin]

set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  set dx [expr {([$box xMin] + [$box xMax]) / 2.0 - $origin_x}]
  set dy [expr {([$box yMin] + [$box yMax]) / 2.0 - $origin_y}]
  lappend flops [list $inst [expr {atan2($dy, $dx)}] [expr {hypot($dx, $dy)}]]
}
set count [llength $flops]
if {$count < 2 * $chains} {
  error "scan_stitch: $count scan flops for $chains chains"
}

# Each chain takes an equal share of a fan of sectors. It runs out along
# one half of its sector and back along the other, so that both ends lie
# at the test pins; within bands of radius it turns like a serpentine.
set band [expr {10.0 * $dbu}]

proc leg_order {flops band outward} {
  set bands {}
  foreach flop $flops {
    dict lappend bands [expr {int([lindex $flop 2] / $band)}] $flop
  }
  set keys [lsort -integer [dict keys $bands]]
  if {!$outward} {
    set keys [lreverse $keys]
  }
  set order {}
  set rising 1
  foreach key $keys {
    set members [lsort -real -index 1 [dict get $bands $key]]
    if {!$rising} {
      set members [lreverse $members]
    }
    lappend order {*}$members
    set rising [expr {!$rising}]
  }
  return $order
}

set flops [lsort -real -index 1 $flops]
set chain_members {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last  [expr {($chain + 1) * $count / $chains - 1}]
  set sector [lrange $flops $first $last]
  set half [expr {[llength $sector] / 2}]
  set outward [leg_order [lrange $sector 0 [expr {$half - 1}]] $band 1]
  set inward  [leg_order [lrange $sector $half end] $band 0]
  dict set chain_members $chain [concat $outward $inward]
}

# ----------------------------------------------------------------------
# Release the ties and the constant scan outputs
# ----------------------------------------------------------------------

proc remove_if_unloaded {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return
      }
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
      odb::dbNet_destroy $net
    } else {
      lappend inputs $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        remove_if_unloaded [$iterm getInst]
      }
    }
  }
}

foreach flop $flops {
  set si [[lindex $flop 0] findITerm SI]
  set net [$si getNet]
  $si disconnect
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      remove_if_unloaded [$iterm getInst]
    }
  }
}

# ----------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

set db                   [ord::get_db]
set scan_out_gate_master AND2x2_ASAP7_75t_R
set test_mode            [[$block findBTerm test_mode] getNet]
if {$test_mode eq "NULL"} {
  error "scan_stitch: test_mode drives nothing"
}

dict for {chain members} $chain_members {
  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan_stitch: no scan port pair for chain $chain"
  }

  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  set link 0
  foreach flop $members {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $net
    set net [output_net [$inst findITerm QN] scan_chain${chain}_[incr link]]
  }

  # The constant that held the scan output goes once nothing else reads it.
  set old_net [$scan_out getNet]
  $scan_out disconnect
  if {$old_net ne "NULL"} {
    set loads [llength [$old_net getBTerms]]
    foreach iterm [$old_net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$old_net getITerms] {
        set driver [$iterm getInst]
        $iterm disconnect
        remove_if_unloaded $driver
      }
      odb::dbNet_destroy $old_net
    }
  }
  # The chain ends on data registers that have no reset, so the output is
  # gated to keep it known and quiet in functional operation. The gate
  # takes test_mode, which every mode holds constant, so no input reaches
  # an output in the same cycle. With scan_en, shift had such a path.
  set gate [odb::dbInst_create $block [$db findMaster $scan_out_gate_master] scan_out_gate_$chain]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $test_mode
  set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm Y] connect $gated
  $scan_out connect $gated

  puts "scan_stitch: chain $chain has [llength $members] flops"
}

# Supplies of the scan output gates
global_connect
