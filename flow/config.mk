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

# Every stage's repair, from the floorplan on, aims 40 ps past the setup
# edge. At 10 ps the gradient lanes' products kept 13 ps in the flow and
# 21 ps at sign-off, where the operand and product registers of a lane
# hang on different level-two branches and lose about 10 ps to the
# derates on the unshared clock. Hold lost up to 11 ps from the global
# to the detailed route, so hold repair keeps 20 ps in hand.
export SETUP_SLACK_MARGIN   = 40
export HOLD_SLACK_MARGIN    = 20

MACRO_MASTERS               = fakeram_256x128 fakeram7_64x256 fakeram7_128x64 fakeram7_64x28
export MACRO_COUNT          = 16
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

# A 2:1 die of 5,240 sites by 524 rows, long side east-west, with a core
# six rows in from every edge. The synthesized cells (4,484 um2) and the
# macros (15,968 um2) take 52.9% of the core.
export DIE_AREA             = 0 0 282.96 141.48
export CORE_AREA            = 1.62 1.62 281.34 139.86
export DIE_AREA_LIMIT       = 41224

export REMOVE_ABC_BUFFERS   = 0
export FOOTPRINT_TCL        = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS       = $(FLOW_DIR)/pins.tcl

# Macro halos, pin channels, the gap between the reference groups under
# the reference pins and the gap between macros stacked in a column. Rows
# narrower than a channel get no taps; the stack gap lies inside the
# halos and cuts no row.
export MACRO_ROWS_HALO_X    = 2
export MACRO_ROWS_HALO_Y    = 2
export MACRO_CHANNEL        = 14
export MACRO_GROUP_GAP      = 36
export MACRO_STACK_GAP      = 2.16
export MACRO_RULES_TCL      = $(FLOW_DIR)/macro_rules.tcl

export PDN_TCL              = $(FLOW_DIR)/pdn.tcl
export PDN_LARGE_MACROS     = fakeram_256x128 fakeram7_64x256
export PDN_SMALL_MACROS     = fakeram7_128x64 fakeram7_64x28

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

export PLACE_DENSITY        = 0.62
export GPL_TIMING_DRIVEN    = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS          = 16

# The reset registers are fixed beside the reset pin and among their
# loads once the placer has run. Fixed before it, they moved the other
# cells enough that the tree builder took 486 to 604 clock buffers in
# place of 398 (run r34). Spare clusters stand on a grid of 9 by 4 over
# the core, about 31 by 35 um, so that every register has one within
# 30 um.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_hook.tcl
export SPARE_COLUMNS        = 9
export SPARE_ROWS           = 4
export SPARE_TIE            = TIELOx1_ASAP7_75t_R L

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# A trunk of large buffers runs from the clock pin at the southwest
# corner to the centre of the sinks, one buffer every 120 um, and the
# tree grows from its end. SLVT buffers took 60 ps off the insertion
# delay against LVT, which missed the 350 ps target.
export PRE_CTS_TCL          = $(FLOW_DIR)/clock_trunk.tcl
export CLOCK_TRUNK_BUFFER   = BUFx24_ASAP7_75t_SL
export CLOCK_TRUNK_SPAN     = 120
export CLOCK_TREE_BUFFERS   = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export CLOCK_GATE_CELLS     = ICGx*
export MACRO_CLOCK_BUFFER   = BUFx12f_ASAP7_75t_SL
export PORT_BUFFER          = BUFx2_ASAP7_75t_L
export CLOCK_BRANCH_SLEW    = 50
# The tree builder's own options, such as its bound on skew, come from
# the tool layer as CLOCK_TREE_TOOL_ARGS.
CLOCK_TREE_TOOL_ARGS       ?=
export CTS_ARGS             = -sink_clustering_enable -repair_clock_nets -buf_list "$(CLOCK_TREE_BUFFERS)" \
                              $(CLOCK_TREE_TOOL_ARGS)

# Timing is repaired in the hook, once the constraints are read again
# with the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL         = $(FLOW_DIR)/post_cts.tcl
export LAYOUT_EXTRA_SDC     = $(FLOW_DIR)/layout.sdc
export SHIFT_SDC_FILE       = $(filter %/shift.sdc,$(MODE_SDC_FILES))

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------

# Repair keeps a tenth of the slew and load limits in hand, which the
# extraction at sign-off took up to 3% over the routed estimate.
export SLEW_MARGIN          = 10
export CAP_MARGIN           = 10

# Clock nets above the leaves, the trunk among them, route on M6 and M7.
export MIN_CLK_ROUTING_LAYER = M6
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_checks.tcl

# Detailed routing starts only from a global route within this setup
# slack, in ps, at the slow corner. The global route's estimate of the
# worst path, rst_n to ref_ready across the die, read 45 to 56 ps below
# sign-off's extraction in run r20 (-14.0 against +41.8 ps on its last
# variant), and that of the lanes' products 25 ps below.
export ROUTE_SETUP_FLOOR    = -50

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

export POST_FILLCELL_TCL    = $(FLOW_DIR)/route_checks.tcl

# ----------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------

export GDS_ALLOW_EMPTY      = fakeram.*
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl

# ----------------------------------------------------------------------
# Hold ECO
# ----------------------------------------------------------------------

# Sign-off's extraction gives the vias their resistance and read hold at
# FF about 4 ps worse than the flow's on the same end. Repair to 20 ps
# leaves 10 at sign-off, the margin that flat timing at the SoC takes.
export ECO_HOLD_MARGIN      = 20

# A threshold voltage step slows a cell by a fifth or so. Cells with
# 100 ps of setup slack in every mode take the next one, and paths that
# fall under the repair margin get theirs back.
export VT_SWAP_SLACK        = 100

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

# Libraries of the typical corner, which only the views use. The
# macros' typical view is their only one.
export TYPICAL_LIB_FILES    = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Periods by mode, in ps, that the views check holds the views' SDC to
export VIEWS_PERIODS        = func 909 bist 909 shift 5000
