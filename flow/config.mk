# ======================================================================
# config.mk   Layout flow settings, motion search unit
# ======================================================================

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR    := $(PROJECT_DIR)/flow

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

export DESIGN_NAME          = motion_search
export DESIGN_NICKNAME      = motion_search
export PLATFORM             = asap7
export ASAP7_USE_VT         = LVT RVT SLVT

export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/motion_search/synth/motion_search.v
export SDC_FILE            ?= $(PROJECT_DIR)/constraints/bist.sdc
export MODE_SDC_FILES      ?= $(foreach mode,func bist shift,$(PROJECT_DIR)/constraints/$(mode).sdc)

# The flow unsets SDC_FILE after synthesis, so the clock tree hook reads this one.
export FLOW_SDC_FILE        = $(SDC_FILE)

# Signals on M2 to M7 over the cells' M1; M8 and M9 carry the supplies.
export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M7

MACRO_MASTERS               = fakeram_256x128 fakeram7_64x256 fakeram7_128x64 fakeram7_64x28
export ADDITIONAL_LEFS      = $(foreach master,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(master).lef)
export ADDITIONAL_LIBS      = $(foreach master,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(master).lib)

# ----------------------------------------------------------------------
# Corners and parasitics
# ----------------------------------------------------------------------

# The macros have a typical view only, which stands in at both corners.
export CORNER               = WC
export CORNERS              = slow fast
export SLOW_LIB_FILES       = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES       = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl
export SKIP_REPORT_METRICS  = 1

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# Synthesized cells and macros over the core, long side east-west.
export CORE_UTILIZATION    ?= 53
export CORE_ASPECT_RATIO    = 0.5
export CORE_MARGIN          = 2

export REMOVE_ABC_BUFFERS   = 0
export FOOTPRINT_TCL        = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS       = $(FLOW_DIR)/pins.tcl

# Macro halos, pin channels and the gap between the reference groups
# under the reference pins. Rows narrower than a channel get no taps.
export MACRO_ROWS_HALO_X    = 2
export MACRO_ROWS_HALO_Y    = 2
export MACRO_CHANNEL        = 14
export MACRO_GROUP_GAP      = 36

export PDN_TCL              = $(FLOW_DIR)/pdn.tcl

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

export PLACE_DENSITY        = 0.62
export GPL_TIMING_DRIVEN    = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS          = 16

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# Timing is repaired in the hook, once the constraints are read again
# with the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL         = $(FLOW_DIR)/post_cts.tcl
export SETUP_SLACK_MARGIN   = 0
export HOLD_SLACK_MARGIN    = 10

# ----------------------------------------------------------------------
# Routing and finishing
# ----------------------------------------------------------------------

export MIN_CLK_ROUTING_LAYER = M4
export GDS_ALLOW_EMPTY      = fakeram.*
