# ======================================================================
# floorplan.tcl   Macro placement of the eight-lane derivative
# ======================================================================

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

# The tool layer's settings of the repairs are stored in the database, so
# every later stage keeps them.
if {[info exists ::env(LAYOUT_TOOL_TCL)] && $::env(LAYOUT_TOOL_TCL) ne ""} {
  source $::env(LAYOUT_TOOL_TCL)
}

proc to_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value origin pitch direction} {
  set steps [expr {($value - $origin) / double($pitch)}]
  if {$direction eq "up"} {
    return [expr {$origin + int(ceil($steps - 1e-9)) * $pitch}]
  }
  return [expr {$origin + int(floor($steps + 1e-9)) * $pitch}]
}

set core    [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]

set site_width  [[[lindex [$block getRows] 0] getSite] getWidth]
set track_pitch [[$tech findLayer M4] getPitch]

# ----------------------------------------------------------------------
# Macros by role
# ----------------------------------------------------------------------

set roles {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {u_ref([01])_tile([01])_(even|odd)\M} $name -> ref tile bank]} {
    set role ref.$ref.$tile.$bank
  } elseif {[regexp {u_grad([01])_(low|high)\M} $name -> index half]} {
    set role grad.$index.$half
  } elseif {[regexp {u_source([0-3])_(low|high)\M} $name -> index half]} {
    set role source.$index.$half
  } elseif {[regexp {u_rate([01])\M} $name -> index]} {
    set role rate.$index
  } else {
    error "floorplan: macro $name has no place in the floorplan"
  }
  if {[dict exists $roles $role]} {
    error "floorplan: macros [[dict get $roles $role] getName] and $name share the place $role"
  }
  dict set roles $role $inst
}

set expected {}
foreach ref {0 1} {
  foreach tile {0 1} {
    foreach bank {even odd} {
      lappend expected ref.$ref.$tile.$bank
    }
  }
}
foreach index {0 1} {
  lappend expected grad.$index.low grad.$index.high rate.$index
}
foreach index {0 1 2 3} {
  lappend expected source.$index.low source.$index.high
}
set missing {}
foreach role $expected {
  if {![dict exists $roles $role]} {
    lappend missing $role
  }
}
if {$missing ne "" || [dict size $roles] != $::env(MACRO_COUNT)} {
  error "floorplan: [dict size $roles] of the $::env(MACRO_COUNT) macros found, missing: $missing"
}

proc master_size {inst} {
  set master [$inst getMaster]
  return [list [$master getWidth] [$master getHeight]]
}

lassign [master_size [dict get $roles ref.0.0.even]] ref_w ref_h
lassign [master_size [dict get $roles grad.0.low]]   grad_w grad_h
lassign [master_size [dict get $roles source.0.low]] source_w source_h
lassign [master_size [dict get $roles rate.0]]       rate_w rate_h

# ----------------------------------------------------------------------
# Cells named by the constraints
# ----------------------------------------------------------------------

# Case analysis and exceptions anchor on cells placed by hand in the RTL.
# The repairs of every stage would otherwise be free to remove them.
foreach sdc $::env(MODE_SDC_FILES) {
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  foreach {match query pattern} [regexp -all -inline {(get_pins|get_cells)\s+(\{[^\}]*\}|[^\s\]]+)} $text] {
    if {[string match {*$*} $pattern] || [string match -* $pattern]} {
      continue
    }
    foreach object [$query -quiet [string trim $pattern "{}"]] {
      if {$query eq "get_pins"} {
        set object [get_cells -of_objects $object]
      }
      set_dont_touch $object
      puts "floorplan: [get_full_name $object] kept for the constraints"
    }
  }
}

# ----------------------------------------------------------------------
# Outline checks
# ----------------------------------------------------------------------

set channel   [to_dbu $::env(MACRO_CHANNEL)]
set group_gap [to_dbu $::env(MACRO_GROUP_GAP)]
set stack_gap [snap [to_dbu $::env(MACRO_STACK_GAP)] 0 $track_pitch up]
set group_w   [expr {4 * $ref_w + 2 * $channel}]
set column_h  [expr {$ref_h + 2 * $grad_h + 2 * $stack_gap}]

if {$column_h > $core_y1 - $core_y0} {
  error "floorplan: reference bank over two gradient macros ([expr {$column_h / double($dbu)}] um) exceeds the core height"
}
if {$grad_w > $ref_w} {
  error "floorplan: gradient macro is wider than the inner middle bank above it"
}
set west_strip [expr {$core_x1 - 2 * $group_w - $group_gap - $core_x0}]
if {$west_strip < $channel} {
  error "floorplan: [expr {$west_strip / double($dbu)}] um left west of the reference banks"
}

# ----------------------------------------------------------------------
# North band: reference banks
# ----------------------------------------------------------------------

# Reference 1 stands flush with the east edge, reference 0 one gap to the
# west, and the tile loader and the reference pins take the gap. Each
# tile buffer is a facing pair around its pin channel, and the two pairs
# of a reference abut on their pinless edges. Macro origins lie on the
# M4 track pitch, which puts every macro pin on a track.
set ref_y [snap [expr {$core_y1 - $ref_h}] 0 $track_pitch down]
set group_x(1) [snap [expr {$core_x1 - $group_w}] $core_x0 $site_width down]
set group_x(0) [snap [expr {$group_x(1) - $group_gap - $group_w}] $core_x0 $site_width down]

set placements {}
foreach ref {0 1} {
  foreach tile {0 1} {
    set pair_x [expr {$group_x($ref) + $tile * (2 * $ref_w + $channel)}]
    lappend placements [dict get $roles ref.$ref.$tile.even] $pair_x $ref_y MY
    lappend placements [dict get $roles ref.$ref.$tile.odd] [expr {$pair_x + $ref_w + $channel}] $ref_y R0
  }
}

# ----------------------------------------------------------------------
# Gradient buffers
# ----------------------------------------------------------------------

# Both macros of a buffer stand in one column under the inner middle bank
# of their reference (tile 1 even of reference 0, tile 0 odd of
# reference 1), and their pins face the lanes between the two columns.
# Side by side, one of the two would face away from the lanes, since all
# pins lie on one edge. The bank's pins face the lanes too, and its
# lowest read pin lies 48 nm above its foot, so the low macro keeps the
# stack gap under the bank as under another macro. Abutted, the wire into
# that pin broke M4 spacing to the low macro's obstruction in both
# columns. A lower macro that would leave less than a channel to the
# south edge stands flush with it.
set inner_x(0) [expr {$group_x(0) + 2 * $ref_w + $channel}]
set inner_x(1) [expr {$group_x(1) + $ref_w + $channel}]
set upper_y [snap [expr {$ref_y - $stack_gap - $grad_h}] 0 $track_pitch down]
set lower_y [snap [expr {$upper_y - $stack_gap - $grad_h}] 0 $track_pitch down]
if {$lower_y - $core_y0 < $channel} {
  set lower_y [snap $core_y0 0 $track_pitch up]
}
foreach index {0 1} orient {MY R0} {
  set x [expr {$inner_x($index) + ($ref_w - $grad_w) / 2}]
  lappend placements [dict get $roles grad.$index.low] $x $upper_y $orient
  lappend placements [dict get $roles grad.$index.high] $x $lower_y $orient
}

# ----------------------------------------------------------------------
# Source queue and rate tables
# ----------------------------------------------------------------------

# Two columns of four back to back on the south edge, one channel in from
# the west edge, one queue entry a row: the low macros face the source
# pins, the high macros the lanes. Macros stacked in a column keep a
# small gap, because the lowest read pin of the upper one lies 48 nm
# above its edge, closer to the lower one's obstruction than M4 spacing
# allows.
set source_x [snap [expr {$core_x0 + $channel}] $core_x0 $site_width up]
set source_y [snap $core_y0 0 $track_pitch up]
foreach index {0 1 2 3} {
  set y [expr {$source_y + $index * ($source_h + $stack_gap)}]
  lappend placements [dict get $roles source.$index.low] $source_x $y R0
  lappend placements [dict get $roles source.$index.high] [expr {$source_x + $source_w}] $y MY
}

# Rate tables flush with the west edge above the queue, facing the core
set rate_y [snap [expr {$source_y + 4 * $source_h + 3 * $stack_gap + $channel}] 0 $track_pitch up]
foreach index {0 1} {
  lappend placements [dict get $roles rate.$index] $core_x0 [expr {$rate_y + $index * ($rate_h + $stack_gap)}] MY
}

foreach {inst x y orient} $placements {
  place_macro -macro_name [$inst getName] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------
# Halos and pin channel blockages
# ----------------------------------------------------------------------

set halo_x [to_dbu $::env(MACRO_ROWS_HALO_X)]
set halo_y [to_dbu $::env(MACRO_ROWS_HALO_Y)]

# The reference channels are choked where they open to the band below, so
# their mouths are kept free of logic for the bank pins' routes. Other
# macros face open core and get a strip along the pin edge.
set mouth_length [to_dbu 10]
set mouth_depth  [to_dbu 4]

# The rows in a channel end in fixed tap cells against the halos, which
# a hard blockage must leave out.
set end_cap  [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set end_room [expr {$halo_x + [$end_cap getWidth] + $site_width}]

foreach {inst x y orient} $placements {
  odb::dbBox_create $inst $halo_x $halo_y $halo_x $halo_y

  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  if {[regexp {u_ref} [$inst getName]]} {
    set depth [expr {$channel / 2}]
    set top [expr {$y0 + $mouth_length}]
  } else {
    set depth $mouth_depth
    set top $y1
  }
  if {$orient eq "MY"} {
    set mouth [list $x1 $y0 [expr {min($x1 + $depth, $core_x1)}] $top]
  } else {
    set mouth [list [expr {max($x0 - $depth, $core_x0)}] $y0 $x0 $top]
  }
  set blockage [odb::dbBlockage_create $block {*}$mouth]
  $blockage setSoft

  # Reference channels carry the 256-bit read and write data of two banks.
  # Cells placed among the pins took the channels' lower layers and sent
  # their own nets over the next bank on M6, the one free layer there, so
  # each channel stays clear of cells from its foot up to the highest pin
  # of the buses that MACRO_CHANNEL_CLEAR names.
  if {[regexp {u_ref} [$inst getName]]} {
    set pin_top 0
    foreach mterm [[$inst getMaster] getMTerms] {
      regsub {\[.*} [$mterm getName] {} bus
      if {$bus ni $::env(MACRO_CHANNEL_CLEAR)} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
          set pin_top [expr {max($pin_top, [$geometry yMax])}]
        }
      }
    }
    if {$orient eq "MY"} {
      set keepout [list [expr {$x1 + $end_room}] $y0 [expr {min($x1 + $depth, $core_x1)}] [expr {$y0 + $pin_top}]]
    } else {
      set keepout [list [expr {max($x0 - $depth, $core_x0)}] $y0 [expr {$x0 - $end_room}] [expr {$y0 + $pin_top}]]
    }
    odb::dbBlockage_create $block {*}$keepout
  }
}

puts [format "floorplan: core %.2f x %.2f um, %d macros placed, reference gap from %.2f to %.2f um" \
  [expr {($core_x1 - $core_x0) / double($dbu)}] [expr {($core_y1 - $core_y0) / double($dbu)}] \
  [dict size $roles] [expr {($group_x(0) + $group_w) / double($dbu)}] [expr {$group_x(1) / double($dbu)}]]
