# ----------------------------------------------------------------------
# layout_settings.tcl   laypnr settings of the repairs
# ----------------------------------------------------------------------

# Setup repair that cannot close the worst end goes on to close the
# others. Without this, repair stopped once rst_n to ref_ready stayed
# short, and left the gradient lanes' products anywhere from -12 to
# +44 ps on the final layout from one variant to the next (runs r20, r22).
set_opt_config -close_reachable 1
