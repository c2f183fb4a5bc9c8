# ======================================================================
# macro_rules.tcl   Macro roles and arrangement, motion search unit
# ======================================================================

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {u_ref([01])_tile([01])_(even|odd)\M} $name -> ref tile bank]} {
    set role ref$ref.$tile.$bank
  } elseif {[regexp {u_(grad|source|rate)([0-9])\M} $name -> kind index]} {
    set role $kind$index
  } else {
    fault "macro $name has no role"
    continue
  }
  dict set macros $role $inst
}
if {[dict size $macros] != 16} {
  fault "[dict size $macros] macros found by role, not 16"
}

# Reference banks face their partner across the pin channel, and the two
# middle banks of a reference abut.
foreach ref {0 1} {
  foreach tile {0 1} {
    expect_side ref$ref.$tile.even east
    expect_side ref$ref.$tile.odd west
    if {[dict exists $macros ref$ref.$tile.even] && [dict exists $macros ref$ref.$tile.odd]} {
      set channel [expr {[lindex [box_of ref$ref.$tile.odd] 0] - [lindex [box_of ref$ref.$tile.even] 2]}]
      if {abs($channel - $min_gap) > $flush} {
        fault "reference $ref tile $tile channel is [um $channel] um"
      }
    }
  }
  if {[dict exists $macros ref$ref.0.odd] && [dict exists $macros ref$ref.1.even]} {
    if {abs([lindex [box_of ref$ref.1.even] 0] - [lindex [box_of ref$ref.0.odd] 2]) > $flush} {
      fault "middle banks of reference $ref do not abut"
    }
  }
}

# Each gradient buffer stands under its reference's middle banks, pins
# toward the other buffer.
foreach ref {0 1} side {east west} {
  expect_side grad$ref $side
  if {[dict exists $macros grad$ref] && [dict exists $macros ref$ref.0.odd]} {
    lassign [box_of grad$ref] x0 y0 x1 y1
    lassign [box_of ref$ref.0.odd] bank_x0 bank_y0
    lassign [box_of ref$ref.1.even] - - bank_x1
    if {abs($y1 - $bank_y0) > $flush || $x0 < $bank_x0 - $flush || $x1 > $bank_x1 + $flush} {
      fault "grad$ref is not abutted under the middle banks of reference $ref"
    }
  }
}

# Source columns stand back to back, rate tables face into the core.
expect_side source0 west
expect_side source1 west
expect_side source2 east
expect_side source3 east
expect_side rate0 east
expect_side rate1 east
