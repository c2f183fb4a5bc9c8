# ======================================================================
# check_port_paths.tcl   No path from an input port to an output port
# ======================================================================

set mode $::env(PORT_PATHS_MODE)

foreach name {PORT_PATHS_DB PORT_PATHS_SPEF PORT_PATHS_SDC} {
  set path $::env($name)
  if {![file exists $path] || [file size $path] == 0} {
    error "check_port_paths: FAIL $mode: $path is missing or empty"
  }
}

# ----------------------------------------------------------------------
# Routed block at the slow corner
# ----------------------------------------------------------------------

foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(PORT_PATHS_DB)
read_spef $::env(PORT_PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PORT_PATHS_SDC)

# A master with signal pins and no timing model would cut the paths
# through its instances.
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
set unmodelled {}
dict for {name master} $masters {
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
    }
  }
  if {$signal && [get_lib_cells -quiet */$name] eq ""} {
    lappend unmodelled $name
  }
}
if {$unmodelled ne ""} {
  error "check_port_paths: FAIL $mode: no timing model for [join $unmodelled {, }]"
}

set inputs {}
foreach port [get_ports -filter "direction == input" *] {
  if {[get_full_name $port] ne "clk"} {
    dict set inputs [get_full_name $port] $port
  }
}
set outputs [get_ports -filter "direction == output" *]
if {[dict size $inputs] == 0 || [llength $outputs] == 0} {
  error "check_port_paths: FAIL $mode: [dict size $inputs] inputs and [llength $outputs] outputs found"
}

# The search must reach the outputs from the registers at all, or an
# empty answer would pass.
if {[llength [find_timing_paths -to $outputs -path_delay max -group_path_count 1]] == 0} {
  error "check_port_paths: FAIL $mode: no path reaches any output port"
}

# ----------------------------------------------------------------------
# Paths from the inputs to each output
# ----------------------------------------------------------------------

# The worst path from the inputs to an output is taken and its start
# dropped, until no input reaches that output. Unconstrained paths
# count too. The clock port is left out, since its paths are launched
# by registers.
set paths 0
foreach output $outputs {
  set end [get_full_name $output]
  set remaining $inputs
  while {[dict size $remaining]} {
    set found [find_timing_paths -from [dict values $remaining] -to $output -path_delay max \
      -group_path_count 1 -endpoint_path_count 1 -unconstrained]
    if {![llength $found]} {
      break
    }
    set path_end [lindex $found 0]
    set start [get_full_name [get_property $path_end startpoint]]
    set points [get_property $path_end points]
    set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    if {![dict exists $remaining $start]} {
      error "check_port_paths: FAIL $mode: a path to $end starts at $start, not at an input"
    }
    puts [format "check_port_paths: FAIL %s: %s -> %s, %.1f ps at the slow corner" $mode $start $end $delay]
    incr paths
    dict unset remaining $start
  }
}

puts [format "check_port_paths: %s: %d paths from %d inputs to %d outputs" \
  $mode $paths [dict size $inputs] [llength $outputs]]
