# ======================================================================
# path_classes.tcl   Worst setup path of each unit and interface
# ======================================================================

# Each class is the set of endpoints (or, for macro outputs and input
# ports, startpoints) named by its patterns. The line gives the worst
# setup slack, the clock arrival at the launch and capture registers
# once the tree is built, and the path's two ends.
set ::path_class_list {
  {gradient lanes}       to   {g_gradient*}
  {gradient terms}       to   {g_gradient*.term_*}
  {correlation sums}     to   {u_correlation_accumulator.*}
  {flow solver}          to   {u_flow_solver.*}
  {refinement}           to   {g_refine*}
  {distortion}           to   {u_distortion_accumulator.*}
  {rate and argmin}      to   {u_rate_lookup.* u_cost_select.*}
  {tile fetch}           to   {u_tile_fetch.*}
  {decode and loaders}   to   {u_packet_decoder.* u_tile_loader.* u_source_loader.* u_pass_sequencer.*}
  {collars and BIST}     to   {*.u_collar.* u_bist_controller.*}
  {into macros}          to   macros
  {out of macros}        from macros
  {input ports}          from ports
  {output ports}         to   ports
}

proc path_class_objects {patterns side} {
  if {$patterns eq "macros"} {
    return [get_cells -filter "ref_name =~ fakeram*" *]
  }
  if {$patterns eq "ports"} {
    if {$side eq "from"} {
      return [get_ports -filter "direction == input" {ref_* src_* cand_* res_* rst_n scan_* test_mode}]
    }
    return [all_outputs]
  }
  return [get_cells $patterns]
}

proc clock_arrival {pin} {
  if {$pin eq "" || [get_property $pin is_port] || ![get_property [get_clocks clk] is_propagated]} {
    return ""
  }
  return [format "%.1f" [get_property $pin arrival_max_rise]]
}

proc path_classes {stage} {
  set channel [open $::env(REPORTS_DIR)/${stage}_classes.txt w]
  puts $channel [format "%-20s %9s %8s %8s  %s" class slack launch capture "start -> end"]
  foreach {name side patterns} $::path_class_list {
    set objects [path_class_objects $patterns $side]
    if {[llength $objects] == 0} {
      close $channel
      error "path_classes: class '$name' matches nothing"
    }
    set paths [find_timing_paths -path_delay max -group_path_count 1 -$side $objects]
    if {[llength $paths] == 0} {
      puts $channel [format "%-20s %9s" $name "no path"]
      continue
    }
    # Later queries may retime the design and free the path, so its
    # fields are read first.
    set path  [lindex $paths 0]
    set slack [get_property $path slack]
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    set launch ""
    set start_inst [get_cells -quiet -of_objects $start]
    if {$start_inst ne ""} {
      set launch_pin [get_pins -quiet -of_objects $start_inst -filter "is_clock == 1"]
      set launch [clock_arrival [lindex $launch_pin 0]]
    }
    set capture ""
    if {![get_property $end is_port]} {
      set capture_pin [get_pins -quiet -of_objects [get_cells -of_objects $end] -filter "is_clock == 1"]
      set capture [clock_arrival [lindex $capture_pin 0]]
    }
    puts $channel [format "%-20s %9.1f %8s %8s  %s -> %s" $name $slack \
      $launch $capture [get_full_name $start] [get_full_name $end]]
  }
  close $channel
}
