# ======================================================================
# global_place_hook.tcl   Cells that scripts place after global placement
# ======================================================================

source [file join [file dirname [info script]] reset_place.tcl]
source [file join [file dirname [info script]] spares.tcl]
