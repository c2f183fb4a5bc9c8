# ----------------------------------------------------------------------
# synth.tcl   gatesyn synthesis of the motion search unit
# ----------------------------------------------------------------------

lassign $argv out_dir threads design_file
if {$design_file eq ""} {
    set design_file design.json
}
file mkdir $out_dir
set_thread_count $threads

# ----------------------------------------------------------------------
# Design description
# ----------------------------------------------------------------------

# The bench's object holds a second "files" list, so it is cut first.
set fh [open $design_file]
set design [read $fh]
close $fh
regsub {"bench"\s*:\s*\{[^\}]*\}} $design {} design
regexp {"top"\s*:\s*"([^"]+)"} $design -> top
regexp {"files"\s*:\s*\[([^\]]*)\]} $design -> file_list
regexp {"macros"\s*:\s*\[([^\]]*)\]} $design -> macro_list
regexp {"sdc"\s*:\s*\[([^\]]*)\]} $design -> sdc_list
set rtl_files [regexp -all -inline {[^",\s]+} $file_list]
set macros    [regexp -all -inline {[^",\s]+} $macro_list]

# Synthesis times the first mode of the flow, the functional one.
set sdc_file  [lindex [regexp -all -inline {[^",\s]+} $sdc_list] 0]

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set cell_libs {}
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        lappend cell_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
# Macros go last: the first library sets the units (ps, fF).
set libraries $cell_libs
foreach macro $macros {
    lappend libraries $lib_dir/$macro.lib
}
read_liberty {*}$libraries

# Layers and wires of the kit, for the estimate of the layout
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform_dir/lef/$macro.lef
}
flow_source $platform_dir/setRC.tcl

set fh [open $out_dir/libraries.txt w]
puts $fh [join $libraries \n]
close $fh

# ----------------------------------------------------------------------
# Cell choice
# ----------------------------------------------------------------------

# Plain flops are DFFHQNx1 to x3 alone, since each has the scan twin
# SDFHx1 to x3 that the scan swap puts in its place. Clock gates come
# only from the RTL's own instances. The platform's bars on the smallest
# sizes (xp, x1p) hold as in layout.
set_dont_use {
    DFFHQx4_* DFFLQ* DFFLQN* DFFASRHQN* DHL* DLL* SDF* ICG*
    *x1p*_ASAP7* *xp*_ASAP7*
}

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ----------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------

read_rtl -top $top {*}$rtl_files
set_keep_hierarchy -all -across
link_design

# Units are the instances of the top, named before they are flattened.
set unit_module {}
foreach cell [get_cells *] {
    if {[get_property $cell is_hierarchical]} {
        dict set unit_module [get_full_name $cell] [get_property $cell ref_name]
    }
}

# Instantiated kit cells (clock gates, the bist_active driver) stay.
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell liberty_cell]
    if {$master ne "" && ![get_property $cell is_macro]} {
        set_dont_touch $cell
    }
}

read_sdc -read_dir /opt/signoff -read_dir constraints $sdc_file

# Port budgets count from the mean clock arrival at the registers, while
# synthesis would count them from the clock port and move them by its
# estimate of the tree. A latency of 0 puts them back at the registers.
set_clock_latency 0 [all_clocks]

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

# Paths between registers get 12% more than the constraints' derate, as
# room for what placement and the clock tree lose against the estimate.
# At 5% the lanes' products left synthesis at 820 ps and missed sign-off
# by 5.5 ps once a lane's registers hung on different tree branches; at
# 12% they leave at 767 ps (run r20).
set_layout_estimate -figures {derate 0.12}
synthesize -effort high -stages $out_dir/stages

write_netlist -flat -paths $out_dir/$top.v
write_register_record -flat $out_dir/registers.tsv

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

report_results               > $out_dir/results.txt
report_cell_usage            > $out_dir/cell_usage.txt
report_estimate              > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/setup_paths.txt

# Cells, area and SLVT cells by unit; macros are counted apart.
set macro_count 0
set macro_area  0.0
foreach cell [get_cells *] {
    set area [get_property $cell area]
    if {[get_property $cell is_macro]} {
        incr macro_count
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set head [lindex [split [get_full_name $cell] /] 0]
    set unit [expr {[dict exists $unit_module $head] ? $head : "(top)"}]
    if {![info exists unit_cells($unit)]} {
        set unit_cells($unit) 0
        set unit_area($unit)  0.0
        set unit_slvt($unit)  0
    }
    incr unit_cells($unit)
    set unit_area($unit) [expr {$unit_area($unit) + $area}]
    if {[string match *_ASAP7_75t_SL [get_property $cell ref_name]]} {
        incr unit_slvt($unit)
    }
}

set fh [open $out_dir/cells_by_unit.txt w]
puts $fh [format "%-28s %-26s %8s %10s %6s" instance module cells "area um2" slvt]
set cells 0
set area 0.0
set slvt 0
foreach unit [lsort [array names unit_cells]] {
    set module [expr {[dict exists $unit_module $unit] ? [dict get $unit_module $unit] : $top}]
    puts $fh [format "%-28s %-26s %8d %10.1f %6d" $unit $module \
        $unit_cells($unit) $unit_area($unit) $unit_slvt($unit)]
    incr cells $unit_cells($unit)
    set area [expr {$area + $unit_area($unit)}]
    incr slvt $unit_slvt($unit)
}
close $fh

set fh [open $out_dir/summary.txt w]
puts $fh [format "%-24s %d" "standard cells" $cells]
puts $fh [format "%-24s %.1f um2" "standard cell area" $area]
puts $fh [format "%-24s %d (%.1f%%)" "SLVT cells" $slvt [expr {100.0 * $slvt / max($cells, 1)}]]
puts $fh [format "%-24s %d, %.1f um2" "macros" $macro_count $macro_area]
# The estimate counts wires, buffers and the clock tree of the layout;
# the timing report takes ideal clocks and unbuffered nets.
set estimate {}
set fh_estimate [open $out_dir/estimate.txt]
foreach line [split [read $fh_estimate] \n] {
    if {[regexp {, slack (-?[0-9.]+)$} $line -> slack]} {
        lappend estimate $slack
    }
}
close $fh_estimate
puts $fh [format "%-24s %.1f ps" "setup slack, estimate" [tcl::mathfunc::min {*}$estimate]]
puts $fh [format "%-24s %.1f ps" "setup slack, ideal" [worst_slack -max]]
close $fh
