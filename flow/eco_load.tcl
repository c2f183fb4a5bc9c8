# ======================================================================
# eco_load.tcl   Database of the metal-only change from its DEF
# ======================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(METAL_ECO_DEF)

write_db $::env(RESULTS_DIR)/6_1_fill.odb
