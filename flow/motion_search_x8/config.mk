# ======================================================================
# config.mk   Layout flow settings, eight-lane derivative
# ======================================================================

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_DIR    := $(PROJECT_DIR)/flow
LEVEL_DIR   := $(FLOW_DIR)/motion_search_x8

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

export DESIGN_NAME          = motion_search_x8
export DESIGN_NICKNAME      = motion_search_x8
export PLATFORM             = asap7
export ASAP7_USE_VT         = LVT RVT SLVT

export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/motion_search_x8/synth/motion_search_x8.v
export SDC_FILE            ?= $(PROJECT_DIR)/constraints/motion_search_x8/bist.sdc
export MODE_SDC_FILES      ?= $(foreach mode,func bist shift,$(PROJECT_DIR)/constraints/motion_search_x8/$(mode).sdc)

# The flow unsets SDC_FILE after synthesis, so the clock tree hook reads this one.
export FLOW_SDC_FILE        = $(SDC_FILE)

# Signals on M2 to M7 over the cells' M1; M8 and M9 carry the supplies.
export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M7

# Repair margins of the four-lane flow
export SETUP_SLACK_MARGIN   = 40
export HOLD_SLACK_MARGIN    = 20

MACRO_MASTERS               = fakeram7_256x256 fakeram7_64x256 fakeram7_128x64 fakeram7_64x28
export MACRO_COUNT          = 22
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

# A 2:1 die of 7,230 sites by 723 rows, long side east-west, with a core
# six rows in from every edge. The synthesized cells (7,432 um2) and the
# macros (31,633 um2) take 52.6% of the core. The die two rows lower
# would take 52.9%, but its west strip would leave only 13.4 um between
# the rate tables and the first reference bank, under one channel.
export DIE_AREA             = 0 0 390.42 195.21
export CORE_AREA            = 1.62 1.62 388.8 193.59
export DIE_AREA_LIMIT       = 78124

export REMOVE_ABC_BUFFERS   = 0
export FOOTPRINT_TCL        = $(LEVEL_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS       = $(LEVEL_DIR)/pins.tcl

# Macro halos, pin channels, the gap between the reference groups under
# the reference pins and the gap between macros stacked in a column. Rows
# narrower than a channel get no taps; the stack gap lies inside the
# halos and cuts no row.
export MACRO_ROWS_HALO_X    = 2
export MACRO_ROWS_HALO_Y    = 2
export MACRO_CHANNEL        = 14
export MACRO_GROUP_GAP      = 36
export MACRO_STACK_GAP      = 2.16
export MACRO_RULES_TCL      = $(LEVEL_DIR)/macro_rules.tcl

# Reference channels are kept clear of cells from their feet up to the
# highest pin of these buses of their banks, where the 512 read nets of
# a pair leave. Cleared up to the write pins as well, the channels lost
# the spare clusters that the banks' clock gates need within 30 um.
export MACRO_CHANNEL_CLEAR  = rd_out

export PDN_TCL              = $(FLOW_DIR)/pdn.tcl
export PDN_LARGE_MACROS     = fakeram7_256x256 fakeram7_64x256
export PDN_SMALL_MACROS     = fakeram7_128x64 fakeram7_64x28

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

export PLACE_DENSITY        = 0.62
export GPL_TIMING_DRIVEN    = 1
export GPL_ROUTABILITY_DRIVEN = 1

# The feet of the reference channels and the gradient columns' pin edges
# take all of a reference's 1,024 read nets, with M6 the only horizontal
# layer over the banks and columns. Cells there are swollen until the
# routes use 90% of what the layers offer, not the default 100%. On the
# first tree that cut the tracks taken from the global route's reserve
# from 433 to 108.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.9

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS          = 16

# Reset registers and spare clusters as in the four-lane flow. A grid of
# 13 by 6 over the core keeps cells of about 30 by 33 um, so that every
# register has a cluster within 30 um.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_hook.tcl
export SPARE_COLUMNS        = 13
export SPARE_ROWS           = 6
export SPARE_TIE            = TIELOx1_ASAP7_75t_R L

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# The four-lane trunk from the clock pin at the southwest corner to the
# centre of the sinks, with one tree below its root. A trunk split into a
# north and a south branch with four taps missed the insertion delay and
# skew, because the tree builder does not balance one tap's tree against
# another's (run r41).
export PRE_CTS_TCL          = $(FLOW_DIR)/clock_trunk.tcl
export CLOCK_TRUNK_BUFFER   = BUFx24_ASAP7_75t_SL

# The root lies about 240 um from the pin, against 180 um in the
# four-lane die. Each BUFx24 of the routed three-buffer trunk took 39 to
# 40 ps whether it drove 56 or 118 um of its 0.16 um wire, so the
# buffer, not the wire, set the trunk's 118 ps (run r46). A span of
# 250 um leaves the pin's buffer and the root's, and the one net between
# them takes the layers' next width, 0.288 um, for half the resistance.
export CLOCK_TRUNK_SPAN     = 250

# In the die of 390.42 x 195.21 um the trunk's one long net was routed
# up the west edge on M5 at minimum width, and the latest sink came 362.1
# ps after the pin (run r53). Three buffers at the pin, at the corner of
# an L along the pin's row and at the root give two straight wide nets,
# and the latest sink 330.4 ps.
export CLOCK_TRUNK_CORNER   = 1
export CLOCK_TRUNK_WIDTH    = 0.288
export CLOCK_TRUNK_SPACING  = 0.072
export CLOCK_TRUNK_LAYERS   = M6:M7
export CLOCK_TREE_BUFFERS   = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export CLOCK_GATE_CELLS     = ICGx*
export MACRO_CLOCK_BUFFER   = BUFx12f_ASAP7_75t_SL
export PORT_BUFFER          = BUFx2_ASAP7_75t_L
export CLOCK_BRANCH_SLEW    = 50

# The north band's macro clock gates hang 150 um and more from the tree's
# nets, and chosen one at a time they loaded each other's nets until the
# registers below came 60 ps late. Each is chosen again twice with all
# others in place.
export MACRO_CLOCK_SWEEPS   = 2

# Hung on the register tree's nets after it was balanced, the gates made
# a level-three net's registers 16 ps later than the rest at twice the
# weight of a macro's distance from the median (run r46). A picosecond
# of the latest sink now weighs ten, since the insertion delay, not a
# macro's place in the registers' spread, is the tree's limit.
export MACRO_CLOCK_LATE_WEIGHT = 10
export MACRO_CLOCK_DIRECT_REACH = 30
CLOCK_TREE_TOOL_ARGS       ?=
export CTS_ARGS             = -sink_clustering_enable -repair_clock_nets -buf_list "$(CLOCK_TREE_BUFFERS)" \
                              $(CLOCK_TREE_TOOL_ARGS)

export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL         = $(FLOW_DIR)/post_cts.tcl
export LAYOUT_EXTRA_SDC     = $(FLOW_DIR)/layout.sdc
export SHIFT_SDC_FILE       = $(filter %/shift.sdc,$(MODE_SDC_FILES))

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------

export SLEW_MARGIN          = 10
export CAP_MARGIN           = 10

export MIN_CLK_ROUTING_LAYER = M6
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_checks.tcl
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

export ECO_HOLD_MARGIN      = 20
export VT_SWAP_SLACK        = 100

# A swapped cell keeps a tenth of its slew limit in hand, as repair does
# (SLEW_MARGIN). Without this a write data inverter of reference 1 left
# the eco at 331 ps against 320 ps, which sign-off failed.
export VT_SWAP_SLEW_MARGIN  = 10

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

# Libraries of the typical corner, which only the views use. The
# macros' typical view is their only one.
export TYPICAL_LIB_FILES    = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Periods by mode, in ps, that the views check holds the views' SDC to
export VIEWS_PERIODS        = func 1000 bist 1000 shift 5000
