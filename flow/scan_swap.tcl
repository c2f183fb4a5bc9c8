# ======================================================================
# scan_swap.tcl   Scan flops in place of the plain flops
# ======================================================================

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en
}

# ----------------------------------------------------------------------
# Tie for the scan inputs
# ----------------------------------------------------------------------

# Each scan input holds a tie of its own until the chains are stitched,
# so that the first placement sees no net across the whole core.
lassign $::env(TIELO_CELL_AND_PORT) tie_cell tie_port
set tie_net  [odb::dbNet_create $block scan_si_tied]
set tie_inst [odb::dbInst_create $block [$db findMaster $tie_cell] scan_si_tie]
[$tie_inst findITerm $tie_port] connect $tie_net

# ----------------------------------------------------------------------
# Swap DFFHQNx1/2/3 for SDFHx1/2/3
# ----------------------------------------------------------------------

# The two families share the inverting output QN, so the logic around a
# swapped flop stays as it is.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([123])(_ASAP7_75t_[A-Z]+)$} [$master getName] -> drive flavour]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}${flavour}]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no SDFHx${drive}${flavour} for [$inst getName]"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en
  [$scan_inst findITerm SI] connect $tie_net
  incr swapped
}

if {$swapped == 0} {
  error "scan_swap: no flop to swap"
}

set tie_library [get_name [get_property [lindex [get_lib_cells $tie_cell] 0] library]]
repair_tie_fanout -separation 1 $tie_library/$tie_cell/$tie_port
puts "scan_swap: $swapped flops swapped to scan flops"
