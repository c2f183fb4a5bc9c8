# ======================================================================
# floorplan.tcl   Macro placement, halos and channel blockages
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

set ref_banks {}
set grads     {}
set sources   {}
set rates     {}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {u_ref([01])_tile([01])_(even|odd)\M} $name -> ref tile bank]} {
    dict set ref_banks $ref $tile $bank $inst
  } elseif {[regexp {u_grad([01])\M} $name -> index]} {
    dict set grads $index $inst
  } elseif {[regexp {u_source([0-3])\M} $name -> index]} {
    dict set sources $index $inst
  } elseif {[regexp {u_rate([01])\M} $name -> index]} {
    dict set rates $index $inst
  } else {
    error "floorplan: macro $name has no place in the floorplan"
  }
}

set found [expr {[llength [dict keys $grads]] + [llength [dict keys $sources]] + [llength [dict keys $rates]]}]
foreach ref {0 1} {
  foreach tile {0 1} {
    foreach bank {even odd} {
      if {[dict exists $ref_banks $ref $tile $bank]} {
        incr found
      }
    }
  }
}
if {$found != 16} {
  error "floorplan: found $found of the 16 macros"
}

proc master_size {inst} {
  set master [$inst getMaster]
  return [list [$master getWidth] [$master getHeight]]
}

lassign [master_size [dict get $ref_banks 0 0 even]] ref_w ref_h
lassign [master_size [dict get $grads 0]]            grad_w grad_h
lassign [master_size [dict get $sources 0]]          source_w source_h
lassign [master_size [dict get $rates 0]]            rate_w rate_h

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
set group_w   [expr {4 * $ref_w + 2 * $channel}]

if {$ref_h + $grad_h > $core_y1 - $core_y0} {
  error "floorplan: reference bank and gradient buffer ([expr {($ref_h + $grad_h) / double($dbu)}] um) exceed the core height"
}
if {$grad_w > 2 * $ref_w} {
  error "floorplan: gradient buffer is wider than the two middle banks of a group"
}
set west_strip [expr {$core_x1 - 2 * $group_w - $group_gap - $core_x0}]
if {$west_strip < $channel} {
  error "floorplan: [expr {$west_strip / double($dbu)}] um left west of the reference banks"
}

# ----------------------------------------------------------------------
# Reference banks and gradient buffers
# ----------------------------------------------------------------------

# Reference 1 stands flush with the east edge, reference 0 one gap to the
# west. Each tile buffer is a facing pair around its pin channel, and the
# two pairs of a reference abut on their pinless edges. Macro origins lie
# on the M4 track pitch, which puts every macro pin on a track.
set ref_y [snap [expr {$core_y1 - $ref_h}] 0 $track_pitch down]
set group_x(1) [snap [expr {$core_x1 - $group_w}] $core_x0 $site_width down]
set group_x(0) [snap [expr {$group_x(1) - $group_gap - $group_w}] $core_x0 $site_width down]

set placements {}
foreach ref {0 1} {
  foreach tile {0 1} {
    set pair_x [expr {$group_x($ref) + $tile * (2 * $ref_w + $channel)}]
    lappend placements [dict get $ref_banks $ref $tile even] $pair_x $ref_y MY
    lappend placements [dict get $ref_banks $ref $tile odd] [expr {$pair_x + $ref_w + $channel}] $ref_y R0
  }
}

# Under the pinless feet of the two middle banks, pins toward the lanes
# between the two buffers.
set grad_y [expr {$ref_y - $grad_h}]
foreach ref {0 1} orient {MY R0} {
  set middle_x [expr {$group_x($ref) + $ref_w + $channel}]
  set grad_x [expr {$middle_x + (2 * $ref_w - $grad_w) / 2}]
  lappend placements [dict get $grads $ref] $grad_x $grad_y $orient
}

# ----------------------------------------------------------------------
# Source queue and rate tables
# ----------------------------------------------------------------------

# Two columns back to back on the south edge, one channel in from the west
# edge: the west column faces the source pins, the east column the lanes.
# Macros stacked in a column keep a small gap, because the lowest read
# pin of the upper one lies 48 nm above its edge, closer to the lower
# one's obstruction than M4 spacing allows.
set stack_gap [snap [to_dbu $::env(MACRO_STACK_GAP)] 0 $track_pitch up]
set source_x [snap [expr {$core_x0 + $channel}] $core_x0 $site_width up]
set source_y [snap $core_y0 0 $track_pitch up]
foreach index {0 1 2 3} {
  set column [expr {$index / 2}]
  set row    [expr {$index % 2}]
  set x [expr {$source_x + $column * $source_w}]
  set y [expr {$source_y + $row * ($source_h + $stack_gap)}]
  lappend placements [dict get $sources $index] $x $y [lindex {R0 MY} $column]
}

set rate_y [snap [expr {$source_y + 2 * $source_h + $stack_gap + $channel}] 0 $track_pitch up]
foreach index {0 1} {
  lappend placements [dict get $rates $index] $core_x0 [expr {$rate_y + $index * ($rate_h + $stack_gap)}] MY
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
}

puts "floorplan: core [expr {($core_x1 - $core_x0) / double($dbu)}] x [expr {($core_y1 - $core_y0) / double($dbu)}] um, 16 macros placed"
