# ======================================================================
# layer_rc.tcl   Wire parasitics by layer
# ======================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives the supply layers no resistance, which stops the
# drop analysis of the final report. Values from the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
