# ======================================================================
# ir_steps.tcl   Static drop with one step of the grid made ideal
# ======================================================================

# Where the static drop accrues: the drop is solved again with the
# resistance of one step of the grid made negligible, and the fall of
# the worst drop is that step's share. The inputs are the sign-off
# command's own: its layout database, its instance power table and the
# sheet and cut resistances that it gives the kit's layers. The figure
# that counts is the command's; this serves the diagnosis only.
#
# Environment: IR_DB (the database, or a DEF with the kit's LEFs),
# IR_POWER (power/instances.tsv), IR_NET, IR_STEP (a step below, or
# none) and IR_OUT (instance voltages).
set ohms {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
          M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401}
set steps {
  none   {}
  rails  {M1 V1 M2}
  stacks {V2 M3 V3 M4 V4}
  upper  {M5 V5 M6 V6 M7}
  mesh   {V7 M8 V8 M9}
  m4     {M4}
  m5     {M5}
  m6     {M6}
  m7     {M7}
  m8     {M8}
}
set macro_mw {fakeram_256x128 3.0 fakeram7_64x256 3.0 fakeram7_128x64 1.5 fakeram7_64x28 0.5}

if {[string match *.def $::env(IR_DB)]} {
  set lefs /opt/orfs/flow/platforms/asap7/lef
  read_lef $lefs/asap7_tech_1x_201209.lef
  foreach lef [glob $lefs/asap7sc7p5t_28_*_1x_220121a.lef $lefs/asap7sc7p5t_DF*.lef $lefs/fakeram7_64x28.lef $lefs/fakeram7_128x64.lef $lefs/fakeram7_64x256.lef $lefs/fakeram_256x128.lef] { read_lef $lef }
  read_def $::env(IR_DB)
} else {
  read_db $::env(IR_DB)
}
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set ideal [dict get $steps $::env(IR_STEP)]
dict for {layer value} $ohms {
  if {$layer in $ideal} { set value 1e-5 }
  [$tech findLayer $layer] setResistance $value
}
set_pdnsim_net_voltage -net VDD -voltage 0.63
set_pdnsim_net_voltage -net VSS -voltage 0

# Instance power
set table [open $::env(IR_POWER)]
gets $table
while {[gets $table line] >= 0} {
  set fields [split $line \t]
  set inst [$block findInst [lindex $fields 0]]
  if {$inst eq "NULL" || ![$inst isPlaced]} { continue }
  set watts [lindex $fields end]
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_mw $master]} {
    set watts [expr {$watts + 1e-3 * [dict get $macro_mw $master]}]
  }
  psm::set_inst_power $inst [sta::cmd_scene] $watts
}
close $table

# Feed at the M9 pin shapes only, as wires of the net below them
set net [$block findNet $::env(IR_NET)]
set wire [odb::dbSWire_create $net ROUTED]
set feeds {}
foreach bterm [$net getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      odb::dbSBox_create $wire $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      if {[$layer getName] eq "M9"} { lappend feeds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
    }
    odb::dbBPin_destroy $bpin
  }
}
set bpin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
foreach feed $feeds { odb::dbBox_create $bpin [$tech findLayer M9] {*}$feed }
$bpin setPlacementStatus FIRM
analyze_power_grid -net $::env(IR_NET) -voltage_file $::env(IR_OUT)
