# ======================================================================
# pdn.tcl   Power grid from M1 rails to M8/M9 supply pins
# ======================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.16  -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32  -offset 1.504
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 4.32  -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.0   -pitch 17.28 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.0   -pitch 17.28 -offset 4.0

# Default via arrays between M6 and M7, and between M8 and M9, break the
# cut spacing rules, so their cut pitch is set.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------

# M5 straps over each macro reach its M4 supply pins. The offset keeps
# the outer straps clear of both macro edges, where the vias would not
# fit on the pins.
define_pdn_grid -name large_macros -macro -cells $::env(PDN_LARGE_MACROS) \
  -voltage_domains CORE -halo {0 0 0 0}

add_pdn_stripe -grid large_macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0

add_pdn_connect -grid large_macros -layers {M4 M5}
add_pdn_connect -grid large_macros -layers {M5 M6}
add_pdn_connect -grid large_macros -layers {M6 M7} -cut_pitch 0.078

# The rate tables and source buffers draw a large macro's current on a
# fraction of its area. Their drop accrued along the M6 straps to the
# nearest M7 strap and along the thin M4 pins between vias, so their own
# grid has M5 at twice the density and M6 at twice the core's.
define_pdn_grid -name small_macros -macro -cells $::env(PDN_SMALL_MACROS) \
  -voltage_domains CORE -halo {0 0 0 0}

add_pdn_stripe -grid small_macros -layer M5 -width 0.12  -spacing 0.072 -pitch 1.08 -offset 0.5
add_pdn_stripe -grid small_macros -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.3

add_pdn_connect -grid small_macros -layers {M4 M5}
add_pdn_connect -grid small_macros -layers {M5 M6}
add_pdn_connect -grid small_macros -layers {M6 M7} -cut_pitch 0.078
