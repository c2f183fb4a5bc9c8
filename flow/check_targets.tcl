# ======================================================================
# check_targets.tcl   Clock, SLVT and macro margin targets
# ======================================================================

set limit_insertion  350.0
set limit_skew        80.0
set limit_slvt        35.0
set limit_margin      40.0

# A trial clock tree is held to the clock targets alone.
set targets {clock slvt margin}
if {[info exists ::env(CHECK_TARGETS)] && $::env(CHECK_TARGETS) ne ""} {
  set targets $::env(CHECK_TARGETS)
}

# ----------------------------------------------------------------------
# Layout, slow corner and functional constraints
# ----------------------------------------------------------------------

foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
if {[file extension $::env(CHECK_DEF)] eq ".odb"} {
  read_db $::env(CHECK_DEF)
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
}

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
source $::env(LAYER_PARASITICS_FILE)

# Extracted parasitics where the final stage wrote them, else estimates
# from the placement.
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  set parasitics "extracted"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

set block  [ord::get_db_block]
set misses {}

proc figure {name value limit} {
  puts [format "FIGURE %s %.1f" $name $value]
  if {$value > $limit} {
    lappend ::misses [format "%s %.1f over %.1f" $name $value $limit]
  }
}

proc floor_figure {name value limit} {
  puts [format "FIGURE %s %.1f" $name $value]
  if {$value < $limit} {
    lappend ::misses [format "%s %.1f under %.1f" $name $value $limit]
  }
}

# ----------------------------------------------------------------------
# Clock insertion delay and skew over every sink
# ----------------------------------------------------------------------

# Sinks are the clock pins of the registers and of the macros. A clock
# gate is a node of the tree, not a sink, and a spare flop's clock pin is
# tied off until a metal change joins it to the tree, when it is a sink.
set sinks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set iterm [$inst findITerm clk]
    if {$iterm ne "NULL"} {
      lappend sinks [$inst getName]/clk
    }
  } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
    set clock [[$inst findITerm CLK] getNet]
    if {[string match spare_* [$inst getName]]
        && ($clock eq "NULL" || [string match spare_*_low [$clock getName]])} {
      continue
    }
    lappend sinks [$inst getName]/CLK
  }
}

set earliest ""
set latest ""
foreach name $sinks {
  set arrival [get_property [get_pins $name] arrival_max_rise]
  if {$arrival eq "" || ![string is double -strict $arrival] || abs($arrival) > 1e6} {
    lappend misses "clock pin $name has no arrival"
    continue
  }
  if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
    set earliest [list $arrival $name]
  }
  if {$latest eq "" || $arrival > [lindex $latest 0]} {
    set latest [list $arrival $name]
  }
}
puts "check_targets: [llength $sinks] clock sinks at the slow corner, $parasitics"
puts [format "check_targets: earliest %.1f ps at %s" {*}$earliest]
puts [format "check_targets: latest %.1f ps at %s" {*}$latest]
figure clock_insertion_ps [lindex $latest 0] $limit_insertion
figure clock_skew_ps [expr {[lindex $latest 0] - [lindex $earliest 0]}] $limit_skew

# ----------------------------------------------------------------------
# SLVT share of the cells
# ----------------------------------------------------------------------

if {"slvt" in $targets} {
  # Fill, taps and decaps carry no logic and are not counted. Spare cells
  # are counted, and shown apart.
  set cells 0
  set slvt 0
  set spares 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP CORE_ANTENNACELL}} {
      continue
    }
    if {[string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
      continue
    }
    incr cells
    if {[string match spare_* [$inst getName]]} {
      incr spares
    }
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  puts "check_targets: $slvt SLVT cells of $cells, counting $spares spare and tie cells"
  figure slvt_share_pct [expr {100.0 * $slvt / $cells}] $limit_slvt
}

# ----------------------------------------------------------------------
# Setup margin into and out of the macros
# ----------------------------------------------------------------------

if {"margin" in $targets} {
  # Paths into a macro end at its inputs; paths out of it pass its read
  # data outputs. The mode's constraints hold, so this is the slack that
  # sign-off sees.
  set into_worst ""
  set out_worst ""
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
        continue
      }
      set name [$inst getName]/[[$iterm getMTerm] getName]
      if {[[$iterm getMTerm] getName] eq "clk"} {
        continue
      }
      set slack [get_property [get_pins $name] slack_max]
      if {$slack eq "" || $slack eq "INF"} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        if {$out_worst eq "" || $slack < [lindex $out_worst 0]} {
          set out_worst [list $slack $name]
        }
      } elseif {$into_worst eq "" || $slack < [lindex $into_worst 0]} {
        set into_worst [list $slack $name]
      }
    }
  }
  # The macro clock gates latch the chip enables, so their enable pins end
  # paths into the macros too.
  set macro_gates 0
  foreach inst [$block getInsts] {
    if {![string match *u_macro_gate* [$inst getName]] || ![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    incr macro_gates
    set name [$inst getName]/ENA
    set slack [get_property [get_pins $name] slack_max]
    if {$slack eq "" || $slack eq "INF"} {
      lappend misses "macro clock gate enable $name is not timed"
      continue
    }
    if {$into_worst eq "" || $slack < [lindex $into_worst 0]} {
      set into_worst [list $slack $name]
    }
  }
  if {$macro_gates != $::env(MACRO_COUNT)} {
    lappend misses "$macro_gates macro clock gates, not $::env(MACRO_COUNT)"
  }
  puts "check_targets: $macro_gates macro clock gate enables among the paths into the macros"

  if {$into_worst eq "" || $out_worst eq ""} {
    lappend misses "no timed path into or out of the macros"
  } else {
    puts [format "check_targets: worst path into a macro ends at %s" [lindex $into_worst 1]]
    puts [format "check_targets: worst path out of a macro leaves %s" [lindex $out_worst 1]]
    floor_figure macro_setup_margin_in_ps [lindex $into_worst 0] $limit_margin
    floor_figure macro_setup_margin_out_ps [lindex $out_worst 0] $limit_margin
  }
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

foreach text $misses {
  puts "check_targets: MISS $text"
}
if {$misses ne ""} {
  error "check_targets: [llength $misses] targets missed"
}
puts "check_targets: passed"
