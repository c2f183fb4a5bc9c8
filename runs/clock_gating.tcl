# ======================================================================
# clock_gating.tcl   Registers and macros behind clock gates
# ======================================================================

# Reads a database (GATING_DB) and writes GATING_OUT, one row a clock
# sink: the sink, its kind (register or macro), the unit (first name in
# its path) and the clock gate above it, or "-" for a sink clocked
# straight from the tree. Spare flops are left out.
read_db $::env(GATING_DB)
set block [ord::get_db_block]

# Up the clock from a pin through buffers and inverters to a gate or the root
proc gate_above {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return "-"
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getName]
    }
    if {![regexp {^(BUF|INV|CKINV)} $master]} {
      error "clock_gating: [$driver getName] ($master) drives a clock net"
    }
    set net [[$driver findITerm A] getNet]
  }
  return "-"
}

set channel [open $::env(GATING_OUT) w]
puts $channel "sink\tkind\tunit\tgate"
set registers 0
set gated 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[string match spare_* $name]} {
    continue
  }
  if {[$master isBlock]} {
    set kind macro
    set iterm [$inst findITerm clk]
  } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
    set kind register
    set iterm [$inst findITerm CLK]
  } else {
    continue
  }
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "clock_gating: $name has no clock"
  }
  set gate [gate_above $iterm]
  set unit [lindex [split $name .] 0]
  puts $channel "$name\t$kind\t$unit\t$gate"
  if {$kind eq "register"} {
    incr registers
    if {$gate ne "-"} {
      incr gated
    }
  }
}
close $channel
if {$registers == 0} {
  error "clock_gating: no register found"
}
puts [format "clock_gating: %d of %d registers behind a clock gate (%.1f%%)" \
  $gated $registers [expr {100.0 * $gated / $registers}]]
