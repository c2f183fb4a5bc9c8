# ======================================================================
# macro_rules.tcl   Macro roles and arrangement, eight-lane derivative
# ======================================================================

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {u_ref([01])_tile([01])_(even|odd)\M} $name -> ref tile bank]} {
    set role ref$ref.$tile.$bank
  } elseif {[regexp {u_(grad|source)([0-9])_(low|high)\M} $name -> kind index half]} {
    set role $kind$index.$half
  } elseif {[regexp {u_rate([0-9])\M} $name -> index]} {
    set role rate$index
  } else {
    fault "macro $name has no role"
    continue
  }
  dict set macros $role $inst
}
if {[dict size $macros] != $::env(MACRO_COUNT)} {
  fault "[dict size $macros] macros found by role, not $::env(MACRO_COUNT)"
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

# Each gradient buffer is one column under its reference's inner middle
# bank, the low macro one stack gap under the bank and the high one below
# it, and both face the lanes between the two columns.
set m4_pitch  [[[[ord::get_db] getTech] findLayer M4] getPitch]
set stack_gap [expr {int(ceil(round($::env(MACRO_STACK_GAP) * $dbu) / double($m4_pitch))) * $m4_pitch}]
foreach ref {0 1} side {east west} inner {ref0.1.even ref1.0.odd} {
  if {![dict exists $macros $inner] || ![dict exists $macros grad$ref.low] || ![dict exists $macros grad$ref.high]} {
    continue
  }
  lassign [box_of $inner] bank_x0 bank_y0 bank_x1
  lassign [box_of grad$ref.low] low_x0 low_y0 low_x1 low_y1
  lassign [box_of grad$ref.high] high_x0 high_y0 high_x1 high_y1
  foreach half {low high} {
    expect_side grad$ref.$half $side
    lassign [box_of grad$ref.$half] x0 - x1
    if {$x0 < $bank_x0 - $flush || $x1 > $bank_x1 + $flush} {
      fault "grad$ref.$half is not in the column under $inner"
    }
  }
  if {abs($bank_y0 - $low_y1 - $stack_gap) > $flush} {
    fault "grad$ref.low is not one stack gap under $inner"
  }
  if {$high_y1 > $low_y0 || abs($high_x0 - $low_x0) > $flush} {
    fault "grad$ref.high is not stacked under grad$ref.low"
  }
}

# Source columns stand back to back, one queue entry a row: the low
# macros face the source pins, the high macros the lanes.
foreach index {0 1 2 3} {
  expect_side source$index.low west
  expect_side source$index.high east
  if {[dict exists $macros source$index.low] && [dict exists $macros source$index.high]} {
    lassign [box_of source$index.low] - low_y0 low_x1
    lassign [box_of source$index.high] high_x0 high_y0
    if {abs($high_x0 - $low_x1) > $flush || abs($high_y0 - $low_y0) > $flush} {
      fault "source$index.low and source$index.high do not stand back to back"
    }
  }
}

# Rate tables face into the core.
expect_side rate0 east
expect_side rate1 east
